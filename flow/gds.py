"""Stream the final layout: the DEF with the kit's cell, macro, pad and bond-pad layouts, the kit's
seal ring and density fill, all in the design's top cell."""

import argparse
import os
import subprocess
import sys
import time

import klayout.db as db

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2")
KLAYOUT_TECH = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout")

# fill on each layer: drawn layer, space to drawn shapes, space between fill squares, and the
# square sizes (um), placed largest first with the smaller ones in what is left.
# Metal2 to Metal5 keep the kit's minimum spaces (0.42 um) and go down to the minimum width,
# because the routed core leaves mostly narrow gaps and Metal2 must reach 35 % over the whole die.
# Their spaces are set 0.01 um above the minimum to leave room for the grid snap.
FILL_DATATYPE = 22
METAL_FILL = {
    "Metal1": (8, 1.5, 1.0, [2.0]),
    "Metal2": (10, 0.43, 0.43, [2.0, 1.0]),
    "Metal3": (30, 0.43, 0.43, [2.0, 1.0]),
    "Metal4": (50, 0.43, 0.43, [2.0, 1.0]),
    "Metal5": (67, 0.43, 0.43, [2.0, 1.0]),
    "TopMetal1": (126, 4.5, 3.0, [5.0]),
    "TopMetal2": (134, 4.5, 3.0, [5.0]),
}
# the kit's KLayout rule-value table asks for Metal(n):filler at least 2 um wide and 0.6 um apart, more
# than its deck and layout rules (1.0 and 0.42 um). At those values Metal2 falls below 35 % over the die,
# so they are laid only on request (--table-fill), to compare the densities.
TABLE_FILL = {name: (METAL_FILL[name][0], 0.43, 0.61, [2.0]) for name in ("Metal2", "Metal3", "Metal4", "Metal5")}
# fill keeps further from the nets that --clear-nets lists (the setup paths within the fill's margin):
# this far from their wires on the same layer, and this far beside them on the layers above and below
CLEAR_SPACE = 2.0
CLEAR_BESIDE = 1.0
METAL_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
# Activ and GatPoly fill go together: a poly bar across each Activ square, ends 0.8 um over it
ACTIV, GATPOLY = 1, 5
FRONT_TILE = (6.0, 5.0)
FRONT_SHAPES = {ACTIV: (1.3, 0.8, 4.7, 4.2), GATPOLY: (0.5, 1.8, 5.5, 3.2)}
FRONT_SPACE = 1.1
# fill stays this far inside the die edge, clear of the seal ring
SEAL_CLEARANCE = 60.0
GRID = 0.005


def log(message):
    print(f"{time.strftime('%H:%M:%S')} {message}", flush=True)


def read_def(def_path, lefs):
    tech = db.Technology()
    tech.load(os.path.join(PLATFORM, "sg13g2.lyt"))
    options = tech.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in lefs]
    lefdef.map_file = os.path.join(PLATFORM, "sg13g2.map")
    lefdef.read_lef_with_def = False
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def merge_cells(layout, top_name, gds_files):
    """Empty every cell that the LEF made, read the kit's layouts into them, and keep the top's tree."""
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"no cell {top_name} in the DEF")
    abstracts = [cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA")]
    for name in abstracts:
        layout.cell(name).clear()
    for path in gds_files:
        layout.read(path)
    missing = [name for name in abstracts if layout.cell(name).is_empty()]
    if missing:
        sys.exit(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(top_name).copy_tree(top)
    log(f"merged {len(abstracts)} cells from {len(gds_files)} files")
    return result


def add_seal_ring(layout, top, work, threads):
    die = top.bbox()
    width = die.width() * layout.dbu
    height = die.height() * layout.dbu
    ring = os.path.join(work, "seal_ring.gds")
    env = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=KLAYOUT_TECH)
    subprocess.run(["klayout", "-n", "sg13g2", "-zz", "-t", "-r", os.path.join(KLAYOUT_TECH, "tech/scripts/sealring.py"),
                    "-rd", f"width={width}", "-rd", f"height={height}", "-rd", f"output={ring}"], check=True, env=env)

    # the ring's shapes go into the top cell itself, so that the GDS has no cell the database lacks
    ring_layout = db.Layout()
    ring_layout.read(ring)
    ring_top = ring_layout.top_cell()
    shift = db.Trans(die.left, die.bottom)
    for layer in ring_layout.layer_indexes():
        info = ring_layout.get_info(layer)
        target = layout.layer(info.layer, info.datatype)
        region = db.Region(ring_top.begin_shapes_rec(layer))
        top.shapes(target).insert(region.transformed(shift))
    log(f"seal ring {width:.1f} x {height:.1f} um")


def instance_boxes(layout, top, select):
    region = db.Region()
    for instance in top.each_inst():
        if select(layout.cell(instance.cell_index)):
            region.insert(instance.bbox())
    return region.merged()


def drawn_shapes(layout, top, gds_layer, skip):
    """Shapes of a layer in the top cell and below it, leaving out the cells that skip selects."""
    index = layout.find_layer(gds_layer, 0)
    if index is None:
        return db.Region()
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_cells([cell.cell_index() for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and skip(cell)])
    return db.Region(shapes)


def net_shapes(layout, top, gds_layer, nets):
    """Wires of the listed nets on a layer of the top cell, found by the net name that the DEF gave them."""
    index = layout.find_layer(gds_layer, 0)
    region = db.Region()
    if index is None or not nets:
        return region
    listed = {}
    for shape in top.shapes(index).each():
        if not shape.prop_id:
            continue
        if shape.prop_id not in listed:
            listed[shape.prop_id] = any(value in nets for key, value in layout.properties(shape.prop_id) if key == 1)
        if listed[shape.prop_id]:
            region.insert(shape.polygon)
    return region.merged()


def fill_cell(layout, name, shapes):
    cell = layout.create_cell(name)
    for (gds_layer, box) in shapes:
        cell.shapes(layout.layer(gds_layer, FILL_DATATYPE)).insert(db.DBox(*box))
    return cell


def fill_squares(layout, top, name, gds_layer, free, fill_space, sizes):
    """Fill with squares of each size in turn, the smaller ones only where the larger did not fit.

    Each square sits in a tile that is larger by half the fill space on every side, and tiles never
    overlap, so the squares keep the fill space however the fill shifts its rows.
    """
    dbu = layout.dbu
    margin = fill_space / 2
    scratch = layout.create_cell("fill_scratch")
    for size in sizes:
        box = (margin, margin, margin + size, margin + size)
        cell = fill_cell(layout, f"fill_{name.lower()}_{size:g}".replace(".", "p"), [(gds_layer, box)])
        step = int(round((size + fill_space) / dbu))

        # slivers narrower than a tile are taken out first, because they join the free area into one
        # huge polygon that the fill takes many minutes over
        fits = free.sized(-(step // 2 - 1)).sized(step // 2 - 1) & free
        parts, untouched = db.Region(), db.Region()
        scratch.fill_region(fits, cell.cell_index(), db.Box(0, 0, step, step), db.Vector(step, 0), db.Vector(0, step), None,
                            parts, db.Vector(0, 0), untouched)
        free = (free - fits) + parts + untouched

    # the fill leaves some rows off the 5 nm manufacturing grid, so every placement is rounded onto it
    grid = int(round(GRID / dbu))
    count = 0
    for instance in scratch.each_inst():
        placement = instance.cell_inst
        disp = placement.trans.disp
        placement.trans = db.Trans(db.Vector(round(disp.x / grid) * grid, round(disp.y / grid) * grid))
        top.insert(placement)
        count += placement.size()
    layout.delete_cell(scratch.cell_index())
    return count


def add_fill(layout, top, metal_fill, clear_nets):
    """Fill wherever a square fits clear of drawn shapes, blocked cells, the listed nets and the seal ring."""
    dbu = layout.dbu
    area = db.Region(top.bbox().enlarged(-int(SEAL_CLEARANCE / dbu)))
    is_macro = lambda cell: cell.name.startswith("RM_IHPSG13")
    is_pad = lambda cell: cell.name.startswith(("sg13g2_IOPad", "bondpad"))
    is_ring = lambda cell: is_pad(cell) or cell.name.startswith(("sg13g2_Corner", "sg13g2_Filler"))
    is_cell = lambda cell: not cell.name.startswith("VIA")
    blocked_by = {
        "ring": instance_boxes(layout, top, is_ring),
        "pads": instance_boxes(layout, top, is_pad),
        "macros": instance_boxes(layout, top, is_macro),
        "cells": instance_boxes(layout, top, is_cell),
    }
    log("cell outlines read")

    clear = {name: net_shapes(layout, top, metal_fill[name][0], clear_nets) for name in METAL_ORDER}
    if clear_nets:
        log(f"{len(clear_nets)} nets kept clear: " + ", ".join(f"{name} {clear[name].area() * dbu * dbu / 1e6:.4f} mm2" for name in METAL_ORDER))

    # Metal2 to Metal5 are also filled between the supply buses of the pad ring's filler and corner
    # cells, and only the pads and bond pads stay empty
    for name, (gds_layer, space, fill_space, sizes) in metal_fill.items():
        if name == "Metal1":
            drawn = drawn_shapes(layout, top, gds_layer, is_cell)
            blocked = blocked_by["ring"] + blocked_by["cells"]
        elif name.startswith("TopMetal"):
            drawn = drawn_shapes(layout, top, gds_layer, is_cell)
            blocked = blocked_by["ring"]
        else:
            drawn = drawn_shapes(layout, top, gds_layer, lambda cell: is_pad(cell) or is_macro(cell))
            blocked = blocked_by["pads"] + blocked_by["macros"]
        free = area - (drawn + blocked).sized(int(round((space - fill_space / 2) / dbu)))
        level = METAL_ORDER.index(name)
        beside = [clear[other] for other in METAL_ORDER[max(level - 1, 0):level + 2] if other != name]
        free -= clear[name].sized(int(round((max(CLEAR_SPACE, space) - fill_space / 2) / dbu)))
        for region in beside:
            free -= region.sized(int(round(max(CLEAR_BESIDE - fill_space / 2, 0.0) / dbu)))
        count = fill_squares(layout, top, name, gds_layer, free, fill_space, sizes)
        log(f"{name}: {count} fill squares")

    free = area - blocked_by["cells"].sized(int(FRONT_SPACE / dbu))
    cell = fill_cell(layout, "fill_front", list(FRONT_SHAPES.items()))
    top.fill_region(free, cell.cell_index(), db.DBox(0, 0, *FRONT_TILE).to_itype(dbu), None)
    log(f"Activ and GatPoly: {len(list(cell.each_parent_inst()))} fill tiles")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--table-fill", action="store_true", help="Metal2 to Metal5 fill at the rule-value table's width and space")
    parser.add_argument("--clear-nets", nargs="*", default=[], help="files of net names that the fill keeps further from")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    log(f"reading {args.def_path}")
    layout = merge_cells(read_def(args.def_path, args.lef), args.top, args.gds)
    top = layout.cell(args.top)
    add_seal_ring(layout, top, args.work, args.threads)
    clear_nets = set()
    for path in args.clear_nets:
        with open(path) as names:
            clear_nets.update(line.strip().replace("\\", "") for line in names if line.strip())
    add_fill(layout, top, {**METAL_FILL, **TABLE_FILL} if args.table_fill else METAL_FILL, clear_nets)

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    # no dates in the library and cell headers, so that the same layout gives the same file
    options.gds2_write_timestamps = False
    layout.write(args.output, options)
    log(f"wrote {args.output}")


if __name__ == "__main__":
    main()
