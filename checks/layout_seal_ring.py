#!/usr/bin/env python3
"""The seal ring of the final GDS: on each of its layers, one closed ring around the core, drawn in the
top cell within a band along the die edge, and the die's boundary on EdgeSeal.

The sign-off DRC holds the ring's shapes to the kit's rules, but passes a GDS without a ring or with a
layer of it left out or broken. This check reads the top cell's own shapes in the band (the pads and
bond pads are instances, and the fill keeps further in), merges each layer and asks for exactly one
piece with exactly one hole, and for that hole to hold the whole core side of the band.

Exit 0 when every item passes, 1 when one fails, 2 when the GDS cannot be read.
"""
import argparse
import sys

import klayout.db as db

# the layers of the kit's seal ring, by name and GDS layer/datatype
RING_LAYERS = (
    ("Activ", 1, 0), ("pSD", 14, 0), ("Cont", 6, 0), ("Metal1", 8, 0), ("Via1", 19, 0), ("Metal2", 10, 0),
    ("Via2", 29, 0), ("Metal3", 30, 0), ("Via3", 49, 0), ("Metal4", 50, 0), ("Via4", 66, 0), ("Metal5", 67, 0),
    ("TopVia1", 125, 0), ("TopMetal1", 126, 0), ("TopVia2", 133, 0), ("TopMetal2", 134, 0), ("Passiv", 9, 0),
    ("EdgeSeal", 39, 0),
)
# the die's boundary as the ring's generator marks it
BOUNDARY = ("EdgeSeal.boundary", 39, 4)


class Unreadable(Exception):
    pass


class Findings:
    def __init__(self, verbose):
        self.verbose = verbose
        self.passed = 0
        self.failed = 0

    def ok(self, text):
        self.passed += 1
        if self.verbose:
            print(f"ok    {text}")

    def fail(self, text):
        self.failed += 1
        print(f"FAIL  {text}")


def read_top(path, top_name):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    options.layer_map = db.LayerMap()
    for number, (_, layer, datatype) in enumerate(RING_LAYERS + (BOUNDARY,)):
        options.layer_map.map(db.LayerInfo(layer, datatype), number)
    options.create_other_layers = False
    try:
        layout.read(path, options)
    except RuntimeError as error:
        raise Unreadable(f"{path}: {error}") from error
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise Unreadable(f"{path}: no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise Unreadable(f"{path}: {len(tops)} top cells, name one with --top")
        top = tops[0]
    return layout, top


def own_shapes(layout, top, name, layer, datatype, band_boxes):
    """The top cell's own shapes on one layer that touch the band, merged and clipped to it."""
    index = layout.find_layer(layer, datatype)
    region = db.Region()
    if index is None:
        return region
    for box in band_boxes:
        shapes = top.begin_shapes_rec_overlapping(index, box)
        shapes.max_depth = 0
        region.insert(shapes)
    region.merge()
    return region


def check(args):
    layout, top = read_top(args.gds, args.top)
    findings = Findings(args.verbose)
    dbu = layout.dbu
    die = top.bbox()
    if die.empty():
        raise Unreadable(f"{args.gds}: cell {top.name} is empty")
    band = int(round(args.band / dbu))
    if 2 * band >= min(die.width(), die.height()):
        raise Unreadable(f"band of {args.band} um does not fit the die")
    inner = die.enlarged(-band, -band)
    band_region = db.Region(die) - db.Region(inner)
    strips = [db.Box(die.left, die.bottom, die.right, inner.bottom), db.Box(die.left, inner.top, die.right, die.top),
              db.Box(die.left, inner.bottom, inner.left, inner.top), db.Box(inner.right, inner.bottom, die.right, inner.top)]
    die_text = f"{die.width() * dbu:,.1f} x {die.height() * dbu:,.1f} um"

    name, layer, datatype = BOUNDARY
    boundary = own_shapes(layout, top, name, layer, datatype, [die])
    if boundary.count() == 1 and boundary.bbox() == die and boundary.area() == die.area():
        findings.ok(f"{name}: the die, {die_text}")
    else:
        findings.fail(f"{name}: {boundary.count()} shapes over {boundary.bbox()}, expected the die {die}")

    gaps = []
    for name, layer, datatype in RING_LAYERS:
        ring = own_shapes(layout, top, name, layer, datatype, strips) & band_region
        pieces = list(ring.each_merged())
        if not pieces:
            findings.fail(f"{name}: no shape within {args.band:g} um of the die edge")
            continue
        if len(pieces) != 1:
            findings.fail(f"{name}: {len(pieces)} separate pieces along the edge, expected one ring")
            continue
        ring_polygon = pieces[0]
        if ring_polygon.holes() != 1:
            findings.fail(f"{name}: the ring is not closed ({ring_polygon.holes()} holes)")
            continue
        hole = db.Polygon(list(ring_polygon.each_point_hole(0)))
        if not (db.Region(inner) - db.Region(hole)).is_empty():
            findings.fail(f"{name}: the ring's inside does not hold the core side of the band")
            continue
        outer = ring_polygon.bbox()
        gap = min(outer.left - die.left, outer.bottom - die.bottom, die.right - outer.right, die.top - outer.top) * dbu
        gaps.append(gap)
        findings.ok(f"{name}: one closed ring, {ring.area() * dbu * dbu:,.1f} um2, {gap:.1f} um inside the die edge")

    if findings.failed == 0:
        print(f"seal ring on {len(RING_LAYERS)} layers, each closed around the core, {min(gaps):.1f} to "
              f"{max(gaps):.1f} um inside a die of {die_text}")
    print(f"{findings.passed} passed, {findings.failed} failed")
    return 1 if findings.failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="", help="the top cell, when the GDS has more than one")
    parser.add_argument("--band", type=float, default=60.0, help="width of the band along the die edge, um")
    parser.add_argument("-v", "--verbose", action="store_true", help="list the items that pass too")
    args = parser.parse_args()
    try:
        return check(args)
    except Unreadable as error:
        print(f"seal ring: FAIL, {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
