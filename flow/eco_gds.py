"""GDS of a metal-only ECO on the release's routed chip, and the masks that it changes."""

import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

import gds
from gds import log

# layers that a metal-only ECO may change: the signal routing layers and the vias between them
ROUTING_LAYERS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"]
XOR_TILE = 250.0


class Failure(Exception):
    pass


# release 1.0's fill steps, written out here so that its GDS script stays as it was released

def is_macro(cell):
    return cell.name.startswith("RM_IHPSG13")


def is_pad(cell):
    return cell.name.startswith(("sg13g2_IOPad", "bondpad"))


def is_ring(cell):
    return is_pad(cell) or cell.name.startswith(("sg13g2_Corner", "sg13g2_Filler"))


def is_cell(cell):
    return not cell.name.startswith("VIA")


def drawn_shapes(layout, top, gds_layer, skip, within=None):
    """Shapes of a layer in the top cell and below it, leaving out the cells that skip selects.

    With within, only the shapes that touch that region are taken.
    """
    index = layout.find_layer(gds_layer, 0)
    if index is None:
        return db.Region()
    shapes = top.begin_shapes_rec(index)
    if within is not None:
        shapes.region = within
        shapes.overlapping = False
    shapes.unselect_cells([cell.cell_index() for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and skip(cell)])
    return db.Region(shapes)


def fill_area(layout, top):
    return db.Region(top.bbox().enlarged(-int(gds.SEAL_CLEARANCE / layout.dbu)))


def fill_blockages(layout, top):
    return {
        "ring": gds.instance_boxes(layout, top, is_ring),
        "pads": gds.instance_boxes(layout, top, is_pad),
        "macros": gds.instance_boxes(layout, top, is_macro),
        "cells": gds.instance_boxes(layout, top, is_cell),
    }


def clear_shapes(layout, top, metal_fill, clear_nets):
    return {name: gds.net_shapes(layout, top, metal_fill[name][0], clear_nets) for name in gds.METAL_ORDER}


def fill_obstacles(layout, top, name, gds_layer, blocked_by, within=None):
    """Drawn shapes and cell outlines that the fill of a layer keeps its space from.

    Metal2 to Metal5 are also filled between the supply buses of the pad ring's filler and corner
    cells, and only the pads and bond pads stay empty.
    """
    if name == "Metal1":
        return drawn_shapes(layout, top, gds_layer, is_cell, within), blocked_by["ring"] + blocked_by["cells"]
    if name.startswith("TopMetal"):
        return drawn_shapes(layout, top, gds_layer, is_cell, within), blocked_by["ring"]
    return drawn_shapes(layout, top, gds_layer, lambda cell: is_pad(cell) or is_macro(cell), within), blocked_by["pads"] + blocked_by["macros"]


def free_region(layout, name, rules, area, drawn, blocked, clear):
    """Where the tiles of a layer's fill squares may go, each tile half the fill space wider than its square."""
    dbu = layout.dbu
    _, space, fill_space, _ = rules
    free = area - (drawn + blocked).sized(int(round((space - fill_space / 2) / dbu)))
    level = gds.METAL_ORDER.index(name)
    beside = [clear[other] for other in gds.METAL_ORDER[max(level - 1, 0):level + 2] if other != name]
    free -= clear[name].sized(int(round((max(gds.CLEAR_SPACE, space) - fill_space / 2) / dbu)))
    for region in beside:
        free -= region.sized(int(round(max(gds.CLEAR_BESIDE - fill_space / 2, 0.0) / dbu)))
    return free


def read_net_lists(paths):
    nets = set()
    for path in paths:
        with open(path) as names:
            nets.update(line.strip().replace("\\", "") for line in names if line.strip())
    return nets


def write_gds(layout, path):
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    # no dates in the library and cell headers, so that the same layout gives the same file
    options.gds2_write_timestamps = False
    layout.write(path, options)
    gds.log(f"wrote {path}")


def read_gds(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"cannot read {path}: {error}")
    return layout


def top_cell(layout, name, source):
    cell = layout.cell(name)
    if cell is None:
        raise Failure(f"no cell {name} in {source}")
    return cell


def wiring(layout, top, gds_layer):
    """The top cell's own shapes of a layer and those of its vias: the DEF's routing, without any cell."""
    index = layout.find_layer(gds_layer, 0)
    if index is None:
        return db.Region()
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_cells([cell.cell_index() for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and is_cell(cell)])
    return shapes


def tiled_xor(pairs, dbu, threads, tile=XOR_TILE):
    """XOR of each pair of inputs (shape iterators or regions), flattened tile by tile on threads.

    The pieces are merged again across the tile edges, so that each result counts whole shapes.
    """
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.tile_size(tile, tile)
    processor.dbu = dbu
    results = {}
    script = []
    for number, (key, first, second) in enumerate(pairs):
        processor.input(f"a{number}", first)
        processor.input(f"b{number}", second)
        results[key] = db.Region()
        processor.output(f"x{number}", results[key])
        script.append(f"_output(x{number}, a{number} ^ b{number});")
    processor.queue("".join(script))
    processor.execute("XOR")
    return {key: region.merged() for key, region in results.items()}


def box_region(boxes):
    region = db.Region()
    region.merged_semantics = False
    for box in boxes:
        region.insert(box)
    return region


def placed_cells(layout, top):
    cells = []
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if is_cell(cell):
            cells.append((cell.name, str(instance.cplx_trans), instance.cell_inst.size()))
    return sorted(cells)


def check_components(release, release_top, layout, top):
    """Every cell instance of the release is in the ECO, in the same place, and no other."""
    before = placed_cells(release, release_top)
    after = placed_cells(layout, top)
    if before != after:
        gone = sorted(set(before) - set(after))
        new = sorted(set(after) - set(before))
        raise Failure(f"not a metal-only ECO: instances gone or moved {len(gone)}, new or moved {len(new)}, first "
                      + "; ".join(f"{name} {where}" for name, where, _ in (gone + new)[:5]))
    log(f"{len(after)} cell instances the same as the release's")


def changed_areas(release, release_top, layout, top, release_nets, nets, threads):
    """Per metal layer, the region whose fill may differ from the release's.

    It is the changed wiring grown by the fill's space, and the changed wiring of the listed nets
    grown by their keep-out on the same layer and the layers above and below.
    """
    dbu = layout.dbu
    # the fill keeps no space from any cut layer, and each via's landing pads are on the metal layers
    pairs = [(name, wiring(release, release_top, rules[0]), wiring(layout, top, rules[0])) for name, rules in gds.METAL_FILL.items()]
    start = time.time()
    changed = tiled_xor(pairs, dbu, threads)
    log("changed wiring: " + ", ".join(f"{name} {changed[name].count()}" for name in gds.METAL_ORDER)
        + f" shapes ({time.time() - start:.0f} s)")

    before = clear_shapes(release, release_top, gds.METAL_FILL, release_nets)
    after = clear_shapes(layout, top, gds.METAL_FILL, nets)
    listed = {name: before[name] ^ after[name] for name in gds.METAL_ORDER}
    log("changed wiring of the listed nets: " + ", ".join(f"{name} {listed[name].count()}" for name in gds.METAL_ORDER) + " shapes")

    areas = {}
    for level, name in enumerate(gds.METAL_ORDER):
        space = gds.METAL_FILL[name][1]
        area = changed[name].sized(int(round(space / dbu)))
        area += listed[name].sized(int(round(max(gds.CLEAR_SPACE, space) / dbu)))
        for other in gds.METAL_ORDER[max(level - 1, 0):level + 2]:
            if other != name:
                area += listed[other].sized(int(round(gds.CLEAR_BESIDE / dbu)))
        areas[name] = area.merged()
    return areas


def release_fill(release, release_top):
    """The release's fill cells, each with its layer and its instances in the top cell."""
    cells = {}
    for cell in release.each_cell():
        if not cell.name.startswith("fill_"):
            continue
        layers = sorted((release.get_info(index).layer, release.get_info(index).datatype)
                        for index in release.layer_indexes() if not cell.shapes(index).is_empty())
        instances = [parent.child_inst() for parent in cell.each_parent_inst()]
        if any(parent.parent_cell_index() != release_top.cell_index() for parent in cell.each_parent_inst()):
            raise Failure(f"release fill cell {cell.name} is placed outside the top cell")
        cells[cell.name] = (layers, cell.bbox(), instances)
    if not cells:
        raise Failure("the release GDS has no fill cells")
    return cells


def split_fill(instances, cell_box, area):
    """Split a fill cell's instances into those kept and the squares that overlap the area."""
    kept, candidates = [], []
    bounds = area.bbox()
    for instance in instances:
        placement = instance.cell_inst
        if area.is_empty() or not instance.bbox().overlaps(bounds):
            kept.append(placement)
            continue
        for trans in placement.each_trans():
            candidates.append(trans)
    if not candidates:
        return kept, []
    boxes = box_region(cell_box.transformed(trans) for trans in candidates)
    overlapping = {(box.left, box.bottom) for box in (polygon.bbox() for polygon in boxes.overlapping(area).each())}
    removed = []
    for trans in candidates:
        box = cell_box.transformed(trans)
        if (box.left, box.bottom) in overlapping:
            removed.append(box)
        else:
            kept.append(db.CellInstArray(0, trans))
    return kept, removed


def place(top, cell, placements):
    for placement in placements:
        placement.cell_index = cell.cell_index()
        top.insert(placement)


def build(args):
    os.makedirs(args.work, exist_ok=True)
    log(f"reading {args.def_path}")
    layout = gds.merge_cells(gds.read_def(args.def_path, args.lef), args.top, args.gds)
    top = layout.cell(args.top)
    dbu = layout.dbu

    log(f"reading {args.release_def}")
    release_def = gds.read_def(args.release_def, args.lef)
    release_def_top = top_cell(release_def, args.top, args.release_def)
    check_components(release_def, release_def_top, layout, top)
    nets = read_net_lists(args.clear_nets)
    areas = changed_areas(release_def, release_def_top, layout, top, read_net_lists(args.release_clear_nets), nets, args.threads)
    del release_def

    # the seal ring comes after the comparison, which it would otherwise take for changed wiring
    gds.add_seal_ring(layout, top, args.work, args.threads)
    release = read_gds(args.release_gds)
    release_top = top_cell(release, args.top, args.release_gds)
    if release.dbu != dbu:
        raise Failure(f"database units differ: {release.dbu} in the release GDS, {dbu} in the ECO")
    fill = release_fill(release, release_top)
    log(f"read {args.release_gds}: {len(fill)} fill cells")

    area = fill_area(layout, top)
    blocked_by = fill_blockages(layout, top)
    clear = clear_shapes(layout, top, gds.METAL_FILL, nets)
    log("cell outlines read")

    # the refill takes gds.py's own steps, on the cleared area alone
    copied = set()
    for name, rules in gds.METAL_FILL.items():
        gds_layer, space, fill_space, sizes = rules
        halo = int(round(fill_space / 2 / dbu))
        kept, removed = {}, []
        for cell, (layers, cell_box, instances) in fill.items():
            if layers == [(gds_layer, gds.FILL_DATATYPE)]:
                kept[cell], taken = split_fill(instances, cell_box, areas[name])
                removed += taken
        cleared = (areas[name] + box_region(removed).sized(halo)).merged()

        free = db.Region()
        if not cleared.is_empty():
            reach = cleared.sized(int(round((max(gds.CLEAR_SPACE, space) + fill_space + 1.0) / dbu)))
            drawn, blocked = fill_obstacles(layout, top, name, gds_layer, blocked_by, reach)
            free = free_region(layout, name, rules, area & cleared, drawn, blocked, clear)
            nearby = release_top.begin_shapes_rec(release.layer(gds_layer, gds.FILL_DATATYPE))
            nearby.region = reach
            nearby.overlapping = False
            free -= (db.Region(nearby) - box_region(removed)).sized(halo)
        count = gds.fill_squares(layout, top, name, gds_layer, free, fill_space, sizes)

        for cell, placements in kept.items():
            target = layout.cell(cell)
            if target is None or target.bbox() != fill[cell][1]:
                raise Failure(f"release fill cell {cell} is not one that gds.py makes for {name}")
            place(top, target, placements)
            copied.add(cell)
        total = sum(placement.size() for placements in kept.values() for placement in placements)
        log(f"{name}: {total} release squares kept, {len(removed)} taken out, {count} laid again "
            f"in {cleared.area() * dbu * dbu:.1f} um2")

    # the front-end fill depends on the cell outlines alone, which a metal-only ECO keeps
    front = gds.fill_cell(layout, "fill_front", list(gds.FRONT_SHAPES.items()))
    if "fill_front" not in fill or front.bbox() != fill["fill_front"][1]:
        raise Failure("the release GDS has no fill_front cell like the one gds.py makes")
    place(top, front, [instance.cell_inst for instance in fill["fill_front"][2]])
    copied.add("fill_front")
    log(f"Activ and GatPoly: {len(fill['fill_front'][2])} release fill tiles kept")

    left = sorted(set(fill) - copied)
    if left:
        raise Failure(f"release fill cells on no fill layer of gds.py: {' '.join(left)}")
    write_gds(layout, args.output)


def layer_names(path):
    """GDS layer and datatype to the kit's name, from its KLayout layer properties."""
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"cannot read the layer names in {path}: {error}")
    names = {}
    for entry in tree.getroot().iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        if name and source and "/" in source:
            layer, datatype = source.split("@")[0].split("/")
            names[(int(layer), int(datatype))] = name
    return names


def masks(args):
    start = time.time()
    names = layer_names(os.path.join(gds.KLAYOUT_TECH, "tech/sg13g2.lyp"))
    may_change = set(args.may_change)
    unknown = may_change - {name.split(".")[0] for name in names.values()}
    if unknown:
        raise Failure(f"no layers named {' '.join(sorted(unknown))} in the kit")

    release = read_gds(args.release)
    eco = read_gds(args.eco)
    release_top = top_cell(release, args.top, args.release)
    eco_top = top_cell(eco, args.top, args.eco)
    if release.dbu != eco.dbu:
        raise Failure(f"database units differ: {release.dbu} in {args.release}, {eco.dbu} in {args.eco}")
    log(f"read {args.release} and {args.eco}")

    layers_of = lambda layout: {(layout.get_info(index).layer, layout.get_info(index).datatype): index for index in layout.layer_indexes()}
    before, after = layers_of(release), layers_of(eco)
    common = sorted(set(before) & set(after))
    pairs = [(layer, release_top.begin_shapes_rec(before[layer]), eco_top.begin_shapes_rec(after[layer])) for layer in common]
    xor = tiled_xor(pairs, release.dbu, args.threads, args.tile)
    seconds = time.time() - start

    dbu = release.dbu
    rows, problems = [], []
    for layer in sorted(set(before) | set(after)):
        name = names.get(layer, "-")
        text = f"{layer[0]}/{layer[1]}"
        if layer not in after or layer not in before:
            rows.append((name, text, "missing in the " + ("ECO" if layer not in after else "release"), "", "", ""))
            problems.append(f"{name} {text} missing in the {'ECO' if layer not in after else 'release'}")
            continue
        region = xor[layer]
        if region.is_empty():
            rows.append((name, text, "same", "0", "0", ""))
            continue
        box = region.bbox()
        expected = name.split(".")[0] in may_change
        rows.append((name, text, "differs" if expected else "differs, not expected", f"{region.area() * dbu * dbu:.3f}",
                     str(region.count()), f"{box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f}"))
        if not expected:
            problems.append(f"{name} {text} differs")

    heading = ("layer", "gds", "status", "xor area (um2)", "shapes", "bounding box (um)")
    widths = [max(len(row[column]) for row in rows + [heading]) for column in range(len(heading))]
    changed = [f"{row[0]} {row[1]}" for row in rows if row[2].startswith("differs")]
    lines = [f"release {args.release}", f"ECO     {args.eco}",
             f"{len(common)} layers XORed in {seconds:.0f} s on {args.threads} threads in {args.tile:g} um tiles",
             f"may change: {' '.join(args.may_change)}", ""]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [heading] + rows]
    lines += ["", f"layers that differ: {len(changed)}" + "".join(f", {layer}" for layer in changed)]
    lines += [f"FAIL {problem}" for problem in problems]
    lines.append("masks: " + ("FAIL" if problems else "PASS"))
    text = "\n".join(lines) + "\n"
    with open(args.output, "w") as table:
        table.write(text)
    print(text, end="")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    steps = parser.add_subparsers(dest="step", required=True)

    step = steps.add_parser("build", help="the ECO's GDS")
    step.add_argument("--def", dest="def_path", required=True, help="the ECO's routed DEF")
    step.add_argument("--release-def", required=True)
    step.add_argument("--release-gds", required=True)
    step.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    step.add_argument("--gds", nargs="+", required=True)
    step.add_argument("--top", required=True)
    step.add_argument("--work", required=True)
    step.add_argument("--threads", type=int, default=2)
    step.add_argument("--clear-nets", nargs="*", default=[], help="files of net names that the ECO's fill keeps further from")
    step.add_argument("--release-clear-nets", nargs="*", default=[], help="the same lists for the release")
    step.add_argument("-o", "--output", required=True)

    step = steps.add_parser("masks", help="XOR of every layer against the release")
    step.add_argument("--release", required=True, help="the release GDS")
    step.add_argument("--eco", required=True, help="the ECO's GDS")
    step.add_argument("--top", required=True)
    step.add_argument("--threads", type=int, default=2)
    step.add_argument("--tile", type=float, default=XOR_TILE, help="tile size (um)")
    step.add_argument("--may-change", nargs="+", default=ROUTING_LAYERS, help="layers that are allowed to differ")
    step.add_argument("-o", "--output", required=True, help="the table")
    args = parser.parse_args()

    try:
        if args.step == "build":
            build(args)
            return 0
        return masks(args)
    except Failure as error:
        print(f"{args.step}: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
