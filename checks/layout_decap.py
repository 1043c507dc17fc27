#!/usr/bin/env python3
"""Hold a finished layout to the decap rule: every free row site that takes a decap cell holds one.

Sites that logic cells, decap cells and hard placement blockages leave free in a row form runs,
whether plain fill cells or nothing stand on them. A run as wide as the kit's smallest decap cell
(--decap, a glob of the decap masters) could have taken one, and is a fault.

Exit 0 when the rule is met, 1 when it is missed, 2 when an input can't be read.
"""
import argparse
import bisect
import fnmatch
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "flow"))
import check_floorplan as floorplan  # noqa: E402


def read_rows(path):
    """Rows in nm: (x, y, sites, site width), so that sites count exactly."""
    text = pathlib.Path(path).read_text(errors="replace")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise floorplan.Unreadable(f"{path}: no UNITS")
    scale = 1000.0 / int(units.group(1))
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, _ = (int(v) for v in match.groups())
        if count_y != 1:
            raise floorplan.Unreadable(f"{path}: a row of {count_y} lines")
        rows.append((round(x * scale), round(y * scale), count_x, round(step_x * scale)))
    if not rows:
        raise floorplan.Unreadable(f"{path}: no rows")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--decap", required=True, help="glob of the decap masters")
    parser.add_argument("-v", "--verbose", action="store_true")
    args = parser.parse_args()

    try:
        masters = floorplan.read_lefs(args.lef)
        design = floorplan.read_def(args.layout)
        rows = read_rows(args.layout)
    except (OSError, floorplan.Unreadable, ValueError) as error:
        print(f"layout_decap: can't read the inputs: {error}")
        return 2

    decaps = {name: m for name, m in masters.items() if fnmatch.fnmatchcase(name, args.decap)}
    if not decaps:
        print(f"layout_decap: no LEF master matches {args.decap}")
        return 2
    site = rows[0][3]
    if any(row[3] != site for row in rows):
        print("layout_decap: rows of more than one site width")
        return 2
    # decap cells are one row high
    height = round(max(m["size"][1] for m in decaps.values()) * 1000)
    smallest = min(round(m["size"][0] * 1000) for m in decaps.values())
    smallest_sites = -(-smallest // site)

    # what stands on each row, in nm: kind and span
    by_y = {}
    for row in rows:
        by_y.setdefault(row[1], []).append(row)
    levels = sorted(by_y)
    spans = {}
    counts = {"logic": 0, "decap": 0, "fill": 0}
    missing = set()
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            missing.add(component["master"])
            continue
        if not master["class"].startswith(("CORE", "BLOCK", "ENDCAP")) or component["place"] is None:
            continue
        box = [round(v * 1000) for v in floorplan.cell_box(design, masters, name)]
        if component["master"] in decaps:
            kind = "decap"
        elif master["class"] == "CORE SPACER":
            kind = "fill"
        else:
            kind = "logic"
        counts[kind] += 1
        if kind == "fill":
            continue
        first = bisect.bisect_left(levels, box[1] - height + 1)
        for y in levels[first:]:
            if y >= box[3]:
                break
            spans.setdefault(y, []).append((box[0], box[2], kind))
    if missing:
        print(f"layout_decap: no LEF for {sorted(missing)[:3]}")
        return 2
    for blockage in design["blockages"]:
        if blockage["soft"] or not blockage["placement"]:
            continue
        box = [round(v * 1000) for v in blockage["box"]]
        for y in levels:
            if box[1] < y + height and y < box[3]:
                spans.setdefault(y, []).append((box[0], box[2], "blocked"))

    # free runs of each row
    total_sites = 0
    decap_sites = 0
    free_sites = 0
    runs = []
    for y in levels:
        taken = sorted(spans.get(y, []))
        for x, _, count, step in by_y[y]:
            end = x + count * step
            total_sites += count
            cursor = x
            for left, right, kind in taken:
                if right <= x or left >= end:
                    continue
                left, right = max(left, x), min(right, end)
                if kind == "decap":
                    decap_sites += (right - left) // step
                if left > cursor:
                    width = (left - cursor) // step
                    free_sites += width
                    if width >= smallest_sites:
                        runs.append((width, cursor, y))
                cursor = max(cursor, right)
            if end > cursor:
                width = (end - cursor) // step
                free_sites += width
                if width >= smallest_sites:
                    runs.append((width, cursor, y))

    report = floorplan.Report()
    report.expect(counts["decap"] > 0, f"{counts['decap']} decap cells", "no decap cell in the layout")
    runs.sort(reverse=True)
    report.expect(not runs, f"no free run of {smallest_sites} sites or more",
                  f"{len(runs)} free runs of {smallest_sites} sites or more ({sum(r[0] for r in runs)} sites) hold no decap, "
                  "the widest " + ", ".join(f"{w} sites at ({x / 1000:.2f}, {y / 1000:.2f})" for w, x, y in runs[:3]))

    print(f"{total_sites} row sites: {decap_sites} under {counts['decap']} decap cells, {free_sites} free "
          f"({counts['fill']} fill cells); the smallest decap ({min(decaps, key=lambda n: decaps[n]['size'][0])}) "
          f"takes {smallest_sites} sites")
    if args.verbose:
        for line in report.passed:
            print(f"ok    {line}")
    for line in report.failures:
        print(f"FAIL  {line}")
    print(f"{len(report.passed)} passed, {len(report.failures)} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
