#!/usr/bin/env python3
"""Hold a finished layout to the floorplan's utilization and pad targets, with the functions of the
placement stage's floorplan check, and to the outline that the start of placement was measured on.

Exit 0 when every target is met, 1 when one is missed, 2 when an input can't be read.
"""
import argparse
import pathlib
import sys

FLOW = pathlib.Path(__file__).resolve().parent.parent / "flow"
sys.path.insert(0, str(FLOW))
import check_floorplan as floorplan  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="the finished layout")
    parser.add_argument("--start", required=True, help="the DEF at the start of placement")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pads", required=True, help="the interface specification")
    parser.add_argument("--settings", default=str(FLOW / "settings.tcl"))
    parser.add_argument("-v", "--verbose", action="store_true")
    args = parser.parse_args()

    try:
        settings = floorplan.read_settings(args.settings)
        document = floorplan.read_pad_document(args.pads)
        masters = floorplan.read_lefs(args.lef)
        design = floorplan.read_def(args.layout)
        start = floorplan.read_def(args.start)
    except (OSError, floorplan.Unreadable, ValueError) as error:
        print(f"layout_floorplan: can't read the inputs: {error}")
        return 2

    report = floorplan.Report()
    floorplan.check_utilization(report, start, masters, settings)

    # the utilization holds for this layout only if its outline is the one placement started on
    core, start_core = floorplan.core_box(design), floorplan.core_box(start)
    report.expect(design["die"] == start["die"], "die as at the start of placement",
                  f"die {design['die']} differs from {start['die']} at the start of placement")
    report.expect(core is not None and start_core is not None
                  and all(abs(a - b) < 0.001 for a, b in zip(core, start_core)),
                  "core as at the start of placement",
                  f"core {core} differs from {start_core} at the start of placement")

    floorplan.check_pads(report, design, masters, settings, document)

    if args.verbose:
        for line in report.passed:
            print(f"ok    {line}")
    for line in report.failures:
        print(f"FAIL  {line}")
    print(f"{len(report.passed)} passed, {len(report.failures)} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
