#!/usr/bin/env python3
"""The seal-ring check must pass a small made-up chip with a whole ring and fail each broken copy.

Each case writes a 400 um die with a ring on every layer the check expects, changes it or not, and
runs checks/layout_seal_ring.py on it in a scratch folder. Exit 0 when every case ends as expected.
"""
import argparse
import pathlib
import shutil
import subprocess
import sys

import klayout.db as db

HERE = pathlib.Path(__file__).resolve().parent
CHECK = HERE.parent / "layout_seal_ring.py"
sys.path.insert(0, str(HERE.parent))
from layout_seal_ring import BOUNDARY, RING_LAYERS  # noqa: E402

TOP = "chip"
DIE = 400.0


def ring_boxes(offset, width):
    """Four sides of a square ring, offset um inside the die and width um wide."""
    low, high = offset, DIE - offset
    return [db.DBox(low, low, high, low + width), db.DBox(low, high - width, high, high),
            db.DBox(low, low, low + width, high), db.DBox(high - width, low, high, high)]


def base_layout():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(TOP)
    for _, layer, datatype in RING_LAYERS:
        for box in ring_boxes(30.0, 4.0):
            top.shapes(layout.layer(layer, datatype)).insert(box)
    top.shapes(layout.layer(BOUNDARY[1], BOUNDARY[2])).insert(db.DBox(0, 0, DIE, DIE))
    # a pad as an instance, reaching into the band on Metal3, and core metal well inside it
    pad = layout.create_cell("pad")
    pad.shapes(layout.layer(30, 0)).insert(db.DBox(0, 0, 60, 60))
    top.insert(db.DCellInstArray(pad.cell_index(), db.DTrans(100.0, 40.0)))
    top.shapes(layout.layer(30, 0)).insert(db.DBox(150.0, 150.0, 250.0, 250.0))
    return layout


def shapes_of(layout, layer, datatype):
    return layout.cell(TOP).shapes(layout.find_layer(layer, datatype))


def drop_metal3(layout):
    shapes_of(layout, 30, 0).clear()


def gap_in_metal3(layout):
    shapes = shapes_of(layout, 30, 0)
    region = db.Region(shapes) - db.Region(db.DBox(199.0, 0, 201.0, 40.0).to_itype(layout.dbu))
    shapes.clear()
    shapes.insert(region)


def three_sides_of_via2(layout):
    shapes = shapes_of(layout, 29, 0)
    shapes.clear()
    for box in ring_boxes(30.0, 4.0)[:3]:
        shapes.insert(box)


def small_loop_on_via3(layout):
    shapes = shapes_of(layout, 49, 0)
    shapes.clear()
    for box in ring_boxes(30.0, 4.0):
        shapes.insert(box.transformed(db.DCplxTrans(0.1, 0, False, 10.0, 10.0)))


def metal5_too_far_in(layout):
    shapes = shapes_of(layout, 67, 0)
    shapes.clear()
    for box in ring_boxes(80.0, 4.0):
        shapes.insert(box)


def stray_activ(layout):
    shapes_of(layout, 1, 0).insert(db.DBox(5.0, 200.0, 8.0, 203.0))


def drop_boundary(layout):
    shapes_of(layout, BOUNDARY[1], BOUNDARY[2]).clear()


def second_top(layout):
    layout.create_cell("stray")


def write(layout, path):
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    options.gds2_write_timestamps = False
    layout.write(str(path), options)


# name, change (None: as drawn, "truncate": the file cut short), extra arguments, exit status, lines expected
CASES = [
    ("whole ring", None, [], 0, ["seal ring on 18 layers, each closed around the core, 30.0 to 30.0 um inside",
                                 "19 passed, 0 failed"]),
    ("Metal3 left out", drop_metal3, [], 1, ["FAIL  Metal3: no shape within 60 um of the die edge"]),
    ("Metal3 cut", gap_in_metal3, [], 1, ["FAIL  Metal3: the ring is not closed (0 holes)"]),
    ("Via2 on three sides", three_sides_of_via2, [], 1, ["FAIL  Via2: the ring is not closed (0 holes)"]),
    ("Via3 a small loop", small_loop_on_via3, [], 1,
     ["FAIL  Via3: the ring's inside does not hold the core side of the band"]),
    ("Metal5 beyond the band", metal5_too_far_in, [], 1, ["FAIL  Metal5: no shape within 60 um of the die edge"]),
    ("stray Activ in the band", stray_activ, [], 1, ["FAIL  Activ: 2 separate pieces along the edge"]),
    ("no boundary", drop_boundary, [], 1, ["FAIL  EdgeSeal.boundary: 0 shapes"]),
    ("two top cells", second_top, [], 2, ["seal ring: FAIL", "2 top cells"]),
    ("two top cells, named", second_top, ["--top", TOP], 0, ["19 passed, 0 failed"]),
    ("band wider than the die", None, ["--band", "250"], 2, ["does not fit the die"]),
    ("file cut short", "truncate", [], 2, ["seal ring: FAIL"]),
]


def run_case(work, base, name, change, extra, status, expected):
    folder = work / name.replace(" ", "_").replace(",", "")
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    gds = folder / "chip.gds"
    if change is None:
        shutil.copy(base, gds)
    elif change == "truncate":
        gds.write_bytes(base.read_bytes()[:-300])
    else:
        layout = db.Layout()
        layout.read(str(base))
        change(layout)
        write(layout, gds)
    result = subprocess.run([sys.executable, str(CHECK), "--gds", str(gds), "-v"] + extra,
                            capture_output=True, text=True, stdin=subprocess.DEVNULL, timeout=120)
    text = result.stdout + result.stderr
    missing = [line for line in expected if line not in text]
    good = result.returncode == status and not missing
    detail = f"exit {result.returncode}" + "".join(f", no line with '{line}'" for line in missing)
    print(f"{'ok  ' if good else 'FAIL'}  {name}: {detail}")
    if not good:
        print(text)
    return good


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, type=pathlib.Path, help="scratch folder")
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    base = args.work / "base.gds"
    write(base_layout(), base)
    results = [run_case(args.work, base, *case) for case in CASES]
    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
