#!/usr/bin/env python3
"""The ECO's mask table must pass an identical copy and flag or fail each changed input.

Each case compares a small made-up chip with a copy of it, changed or not, in a scratch folder.
Exit 0 when every case ends as expected, 1 otherwise.
"""
import argparse
import pathlib
import shutil
import subprocess
import sys

import klayout.db as db

HERE = pathlib.Path(__file__).resolve().parent
TOP = "chip"
# the 10 um tiles cut the Metal2 wires, which must still count as one shape each
TILE = 10.0


def base_layout():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(TOP)
    inverter = layout.create_cell("inv")
    for layer, box in (((1, 0), (0.3, 0.3, 1.7, 2.5)), ((5, 0), (0.9, 0.1, 1.1, 2.9)), ((8, 0), (0.2, 0.0, 1.8, 0.3))):
        inverter.shapes(layout.layer(*layer)).insert(db.DBox(*box))
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(2.0, 2.0), db.DVector(4.0, 0), db.DVector(0, 6.0), 12, 8))
    fill = layout.create_cell("fill_metal2_1")
    fill.shapes(layout.layer(10, 22)).insert(db.DBox(0.215, 0.215, 1.215, 1.215))
    top.insert(db.DCellInstArray(fill.cell_index(), db.DTrans(2.0, 52.0), db.DVector(1.43, 0), db.DVector(0, 1.43), 30, 4))
    metal2 = layout.layer(10, 0)
    for y in (10.0, 20.0, 30.0):
        top.shapes(metal2).insert(db.DBox(3.0, y, 45.0, y + 0.2))
    top.shapes(layout.layer(19, 0)).insert(db.DBox(3.0, 10.0, 3.19, 10.19))
    top.shapes(layout.layer(126, 0)).insert(db.DBox(5.0, 5.0, 35.0, 9.0))
    return layout


def write(layout, path):
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    options.gds2_write_timestamps = False
    layout.write(str(path), options)


def move_wire(layout):
    top = layout.cell(TOP)
    shapes = top.shapes(layout.find_layer(10, 0))
    wire = next(shape for shape in shapes.each() if shape.box.bottom == 20000)
    shapes.erase(wire)
    shapes.insert(db.DBox(3.0, 24.0, 45.0, 24.2))


def grow_activ(layout):
    layout.cell("inv").shapes(layout.find_layer(1, 0)).insert(db.DBox(0.3, 2.4, 1.7, 2.6))


def add_topmetal(layout):
    layout.cell(TOP).shapes(layout.find_layer(126, 0)).insert(db.DBox(40.0, 40.0, 41.0, 41.0))


def drop_via1(layout):
    layout.cell(TOP).shapes(layout.find_layer(19, 0)).clear()


def rename_top(layout):
    layout.cell(TOP).name = "other"


# name, change to the copy (None: the file copied byte for byte, "truncate": cut short), exit status,
# lines that the table or the messages must hold
CASES = [
    ("identical copy", None, 0, ["masks: PASS", "layers that differ: 0", "Metal2.drawing  10/0  same"]),
    ("Metal2 wire moved", move_wire, 0,
     ["masks: PASS", "Metal2.drawing  10/0  differs  16.800  2  3.000 20.000 45.000 24.200", "layers that differ: 1, Metal2.drawing 10/0"]),
    ("Activ grown in a cell", grow_activ, 1, ["Activ.drawing  1/0  differs, not expected  13.440  96", "masks: FAIL"]),
    ("TopMetal1 square added", add_topmetal, 1, ["TopMetal1.drawing  126/0  differs, not expected  1.000  1", "masks: FAIL"]),
    ("Via1 gone", drop_via1, 1, ["Via1.drawing  19/0  missing in the ECO", "FAIL Via1.drawing 19/0 missing in the ECO"]),
    ("top cell renamed", rename_top, 1, ["masks: no cell chip in"]),
    ("file cut short", "truncate", 1, ["masks: cannot read"]),
]


def run_case(work, base, name, change, status, expected):
    folder = work / name.replace(" ", "_")
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    release = folder / "release.gds"
    eco = folder / "eco.gds"
    shutil.copy(base, release)
    if change is None:
        shutil.copy(base, eco)
    elif change == "truncate":
        eco.write_bytes(base.read_bytes()[:-300])
    else:
        layout = db.Layout()
        layout.read(str(base))
        change(layout)
        write(layout, eco)
    table = folder / "masks.txt"
    result = subprocess.run([sys.executable, str(HERE / "eco_gds.py"), "masks", "--release", str(release), "--eco", str(eco),
                             "--top", TOP, "--threads", "2", "--tile", str(TILE), "-o", str(table)],
                            capture_output=True, text=True, stdin=subprocess.DEVNULL, timeout=120)
    text = result.stdout + result.stderr + (table.read_text() if table.is_file() else "")
    normalized = " ".join(text.split())
    missing = [line for line in expected if " ".join(line.split()) not in normalized]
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
