"""Density of each fill layer in a GDS, over the whole die and in the kit's 800 um windows."""

import argparse
import json
import multiprocessing
import sys

import klayout.db as db

# layer: datatypes that count, datatypes taken away, whether windows are rated
LAYERS = {
    "Activ": ([(1, 0), (1, 20), (1, 22)], [], True),
    "GatPoly": ([(5, 0), (5, 22)], [], False),
    "Metal1": ([(8, 0), (8, 22)], [(8, 24)], True),
    "Metal2": ([(10, 0), (10, 22)], [(10, 24)], True),
    "Metal3": ([(30, 0), (30, 22)], [(30, 24)], True),
    "Metal4": ([(50, 0), (50, 22)], [(50, 24)], True),
    "Metal5": ([(67, 0), (67, 22)], [(67, 24)], True),
    "TopMetal1": ([(126, 0), (126, 22)], [(126, 24)], False),
    "TopMetal2": ([(134, 0), (134, 22)], [(134, 24)], False),
}
WINDOW = 800.0
STEP = 400.0

layout = None
top = None


def window_origins(low, high):
    """Window corners along one axis: a 400 um grid from the die edge, and one window flush with the far edge."""
    origins = []
    position = low
    while position + WINDOW <= high + 1e-9:
        origins.append(position)
        position += STEP
    if not origins:
        return [low]
    if origins[-1] + WINDOW < high - 1e-9:
        origins.append(high - WINDOW)
    return origins


def die_box():
    """The die as the kit's density deck takes it: prBoundary, else the seal ring's boundary, else the extent."""
    for name, layer in (("prBoundary", (189, 0)), ("EdgeSeal boundary", (39, 4))):
        index = layout.find_layer(*layer)
        if index is None:
            continue
        boundary = db.Region(top.begin_shapes_rec(index)).merged()
        if boundary.is_empty():
            continue
        if boundary.count() != 1 or not boundary[0].is_box():
            sys.exit(f"{name} {layer[0]}/{layer[1]} is not one rectangle: {boundary.count()} polygons")
        return name, boundary.bbox()
    return "extent", top.bbox()


def layer_area(task):
    """Area of one layer inside one box, with shapes of the counted datatypes merged."""
    name, box = task
    added, removed, _ = LAYERS[name]
    shapes = db.Region()
    for layer in added:
        index = layout.find_layer(*layer)
        if index is not None:
            shapes.insert(top.begin_shapes_rec_overlapping(index, box))
    cut = db.Region()
    for layer in removed:
        index = layout.find_layer(*layer)
        if index is not None:
            cut.insert(top.begin_shapes_rec_overlapping(index, box))
    return name, box.left, box.bottom, ((shapes - cut) & db.Region(box)).area()


def main():
    global layout, top
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--json", help="also write the figures here")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.gds}")
    dbu = layout.dbu
    source, die = die_box()
    die_area = die.area() * dbu * dbu

    # every window edge becomes a cut, so that each window is a sum of whole pieces
    window_x = [int(round(x / dbu)) for x in window_origins(die.left * dbu, die.right * dbu)]
    window_y = [int(round(y / dbu)) for y in window_origins(die.bottom * dbu, die.top * dbu)]
    step = int(round(WINDOW / dbu))
    cuts_x = sorted({die.left, die.right, *window_x, *(min(x + step, die.right) for x in window_x)})
    cuts_y = sorted({die.bottom, die.top, *window_y, *(min(y + step, die.top) for y in window_y)})
    pieces = [db.Box(left, bottom, right, top_edge)
              for left, right in zip(cuts_x, cuts_x[1:]) for bottom, top_edge in zip(cuts_y, cuts_y[1:])]

    tasks = [(name, piece) for name in LAYERS for piece in pieces]
    with multiprocessing.get_context("fork").Pool(args.threads) as pool:
        results = pool.map(layer_area, tasks, chunksize=1)
    area = {(name, left, bottom): value for name, left, bottom, value in results}

    figures = {"gds": args.gds, "die": source, "die_um2": die_area, "window_um": WINDOW, "step_um": STEP, "layers": {}}
    print(f"die {die.width() * dbu:g} x {die.height() * dbu:g} um ({source}), {len(window_x) * len(window_y)} windows of {WINDOW:g} um")
    print(f"{'layer':<10} {'die %':>7} {'min window %':>13} {'at (um)':>14} {'max window %':>13} {'at (um)':>14}")
    for name, (_, _, windowed) in LAYERS.items():
        total = sum(area[(name, piece.left, piece.bottom)] for piece in pieces) * dbu * dbu
        if total == 0:
            sys.exit(f"{name}: no shapes in the die")
        entry = {"die_percent": 100 * total / die_area}
        line = f"{name:<10} {entry['die_percent']:7.2f}"
        if windowed:
            windows = []
            for x in window_x:
                for y in window_y:
                    window = db.Box(x, y, min(x + step, die.right), min(y + step, die.top))
                    inside = sum(area[(name, piece.left, piece.bottom)] for piece in pieces if window.contains(piece.p1) and window.contains(piece.p2))
                    windows.append((100 * inside / window.area(), x * dbu, y * dbu))
            low, high = min(windows), max(windows)
            entry.update(window_min_percent=low[0], window_min_at=low[1:], window_max_percent=high[0], window_max_at=high[1:])
            line += f" {low[0]:13.2f} {f'{low[1]:g}, {low[2]:g}':>14} {high[0]:13.2f} {f'{high[1]:g}, {high[2]:g}':>14}"
        figures["layers"][name] = entry
        print(line)

    if args.json:
        with open(args.json, "w") as output:
            json.dump(figures, output, indent=1)


if __name__ == "__main__":
    main()
