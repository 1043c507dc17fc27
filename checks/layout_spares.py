#!/usr/bin/env python3
"""Hold a finished layout to the spare-cell rule: one group of spare cells in every square of the
core, each cell with every input tied.

The squares are laid from the core's south-west corner, so those along the north and east edges
may be cut short. A square needs a group when one of its rows can hold the widest group found.
Spare cells are found by instance name (--pattern, a glob such as spare_*), and cells that stand
within --link um of each other form one group.

Exit 0 when the rule is met, 1 when it is missed, 2 when an input can't be read.
"""
import argparse
import fnmatch
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "flow"))
import check_floorplan as floorplan  # noqa: E402

SUPPLY_PINS = {"VDD", "VSS", "vdd", "vss", "VDD!", "VSS!"}


def gap(a, b):
    """Distance between two boxes, zero where they touch or overlap."""
    dx = max(a[0] - b[2], b[0] - a[2], 0.0)
    dy = max(a[1] - b[3], b[1] - a[3], 0.0)
    return max(dx, dy)


def form_groups(boxes, link):
    names = sorted(boxes)
    parent = {name: name for name in names}

    def root(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    ordered = sorted(names, key=lambda n: boxes[n][0])
    for i, first in enumerate(ordered):
        for second in ordered[i + 1:]:
            if boxes[second][0] - boxes[first][2] > link:
                break
            if gap(boxes[first], boxes[second]) <= link:
                parent[root(first)] = root(second)
    groups = {}
    for name in names:
        groups.setdefault(root(name), []).append(name)
    return sorted(groups.values(), key=lambda members: (boxes[members[0]][1], boxes[members[0]][0]))


def bounding(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def squares(core, side):
    found = []
    y = core[1]
    while y < core[3] - 1e-6:
        x = core[0]
        while x < core[2] - 1e-6:
            found.append((x, y, min(x + side, core[2]), min(y + side, core[3])))
            x += side
        y += side
    return found


def longest_row_run(design, square, height):
    longest = 0.0
    for x, y, width, _ in design["rows"]:
        if y < square[1] - 1e-6 or y + height > square[3] + 1e-6:
            continue
        longest = max(longest, min(x + width, square[2]) - max(x, square[0]))
    return longest


def check_ties(report, design, masters, spares):
    index = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            index[connection] = net
    drivers = {}
    outputs = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            component = design["components"].get(inst)
            if component and masters.get(component["master"], {}).get("pins", {}).get(pin) == "OUTPUT":
                drivers.setdefault(net, []).append(component["master"])
                if inst in spares:
                    outputs.setdefault(inst, []).append(net)

    # a spare is used when its output reaches other logic, or a spare that does
    used = set()
    grown = True
    while grown:
        grown = False
        for name in sorted(spares - used):
            loads = [inst for net in outputs.get(name, []) for inst, _ in design["nets"][net] if inst != name]
            if any(inst not in spares or inst in used for inst in loads):
                used.add(name)
                grown = True

    # unused spares keep every input on a tie cell; used ones need a driver on each
    floating = []
    untied = []
    undriven = []
    for name in sorted(spares):
        pins = masters[design["components"][name]["master"]]["pins"]
        for pin, direction in pins.items():
            if pin in SUPPLY_PINS or direction != "INPUT":
                continue
            net = index.get((name, pin))
            if net is None:
                floating.append(f"{name}/{pin}")
            elif name in used:
                if net not in drivers:
                    undriven.append(f"{name}/{pin} on {net}")
            elif not all(master.startswith("sg13g2_tie") for master in drivers.get(net, ["none"])):
                untied.append(f"{name}/{pin} on {net}")
    report.expect(not floating, "every spare input is connected",
                  f"{len(floating)} spare inputs float, such as {floating[:3]}")
    report.expect(not untied, "every input of an unused spare is tied to a tie cell",
                  f"{len(untied)} inputs of unused spares are not driven by a tie cell, such as {untied[:3]}")
    report.expect(not undriven, f"every input of the {len(used)} used spare cells has a driver",
                  f"{len(undriven)} inputs of used spares have no driver, such as {undriven[:3]}")
    return used


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pattern", required=True, help="glob of the spare cells' instance names")
    parser.add_argument("--square", type=float, required=True, help="side of a square in um")
    parser.add_argument("--link", type=float, default=20.0, help="most distance in um between cells of one group")
    parser.add_argument("-v", "--verbose", action="store_true")
    args = parser.parse_args()

    try:
        masters = floorplan.read_lefs(args.lef)
        design = floorplan.read_def(args.layout)
    except (OSError, floorplan.Unreadable, ValueError) as error:
        print(f"layout_spares: can't read the inputs: {error}")
        return 2
    core = floorplan.core_box(design)
    if core is None:
        print(f"layout_spares: {args.layout} has no rows")
        return 2

    report = floorplan.Report()
    spares = [name for name in design["components"] if fnmatch.fnmatchcase(name, args.pattern)]
    missing = sorted({design["components"][n]["master"] for n in spares} - set(masters))
    if missing:
        print(f"layout_spares: no LEF for {missing[:3]}")
        return 2
    boxes = {name: floorplan.cell_box(design, masters, name) for name in spares}
    unplaced = [name for name, box in boxes.items() if box is None]
    report.expect(spares, f"{len(spares)} cells match {args.pattern}", f"no instance matches {args.pattern}")
    report.expect(not unplaced, "every spare cell placed",
                  f"{len(unplaced)} spare cells are not placed, such as {unplaced[:3]}")
    boxes = {name: box for name, box in boxes.items() if box is not None}
    groups = form_groups(boxes, args.link)
    used = check_ties(report, design, masters, set(spares))

    # every group alike
    recipes = {}
    for members in groups:
        recipe = tuple(sorted(design["components"][name]["master"] for name in members))
        recipes.setdefault(recipe, []).append(members)
    common = max(recipes, key=lambda r: len(recipes[r])) if recipes else ()
    odd = [members for recipe, found in recipes.items() if recipe != common for members in found]
    report.expect(not odd, f"{len(groups)} groups of {len(common)} cells each",
                  f"{len(odd)} of {len(groups)} groups differ from the common one of {len(common)} cells, "
                  f"such as {sorted(odd[0])[:4] if odd else ''}")
    spent = [members for members in groups if used & set(members)]

    # one group in every square that can hold one
    height = floorplan.row_height(design)
    widest = max((bounding([boxes[n] for n in members])[2] - bounding([boxes[n] for n in members])[0]
                  for members in groups), default=0.0)
    centres = [((b[0] + b[2]) / 2, (b[1] + b[3]) / 2) for b in (bounding([boxes[n] for n in m]) for m in groups)]
    needed = 0
    empty = []
    for square in squares(core, args.square):
        if longest_row_run(design, square, height) < max(widest, 1e-6):
            continue
        needed += 1
        inside = [c for c in centres if square[0] <= c[0] < square[2] and square[1] <= c[1] < square[3]]
        if not inside:
            empty.append(square)
    report.expect(not empty, f"every one of {needed} squares of {args.square:.0f} um holds a group",
                  f"{len(empty)} of {needed} squares of {args.square:.0f} um hold no spare group, such as "
                  + ", ".join(f"({s[0]:.0f}, {s[1]:.0f})" for s in empty[:4]))

    print(f"{len(spares)} spare cells in {len(groups)} groups ({len(spent)} drive other logic), {needed} squares of {args.square:.0f} um need one, "
          f"core {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um")
    print(f"{len(used)} spare cells used" + (f": {' '.join(sorted(used))}" if used else ""))
    if args.verbose:
        for line in report.passed:
            print(f"ok    {line}")
    for line in report.failures:
        print(f"FAIL  {line}")
    print(f"{len(report.passed)} passed, {len(report.failures)} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
