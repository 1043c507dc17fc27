#!/usr/bin/env python3
"""Hold the clock figures of a finished layout, one file per corner from clock_tree.tcl, to the skew
and insertion limits, and where a lead window is given, each macro's clock pins to their lead on the
macro's read registers.

Exit 0 when every limit is met, 1 when one is missed, 2 when a file can't be read.
"""
import argparse
import pathlib
import re
import sys

CORE_CLOCK = "clk"
PAD_CLOCKS = ("sym_clk", "spi_sck")
FORWARDED_CLOCK = "llr_clk"
NUMBER = r"(-?[0-9.]+)"


class Unreadable(Exception):
    pass


def read_figures(path):
    lines = pathlib.Path(path).read_text().splitlines()
    figures = {"corner": None, "parasitics": None, "gates": None, "branches": [], "forwarded": None,
               "launch": None, "macros": None, "leads": None}
    in_table = False
    in_leads = False
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        where = f"{path}:{number}"
        if in_leads:
            if words == ["end"]:
                in_leads = False
            elif words[0] == "macro" and words[-1] == "ns":
                pass
            elif len(words) == 7 and re.fullmatch(r"\d+", words[2]):
                figures["leads"].append({"macro": words[0], "corner": words[1], "registers": int(words[2]),
                                         "mean": float(words[3]), "first": float(words[4]), "last": float(words[5]),
                                         "lead": float(words[6])})
            else:
                raise Unreadable(f"{where}: unread lead row: {line}")
        elif in_table:
            if words == ["end"]:
                in_table = False
            elif words[0] == "clock" and words[-1] == "ns":
                pass
            elif len(words) >= 7 and re.fullmatch(r"\d+", words[-4]):
                clock, corner = words[0], words[-5]
                branch = " ".join(words[1:-5])
                sinks, low, high, skew = int(words[-4]), float(words[-3]), float(words[-2]), float(words[-1])
                figures["branches"].append({"clock": clock, "branch": branch, "corner": corner, "sinks": sinks,
                                            "min": low, "max": high, "skew": skew})
            else:
                raise Unreadable(f"{where}: unread latency row: {line}")
        elif words[0] == "corner" and len(words) == 2:
            figures["corner"] = words[1]
        elif words[0] == "parasitics":
            figures["parasitics"] = " ".join(words[1:])
        elif words[0] == "clock_gates" and len(words) >= 2 and words[1].isdigit():
            figures["gates"] = words[2:]
            if len(figures["gates"]) != int(words[1]):
                raise Unreadable(f"{where}: {words[1]} clock gates counted, {len(figures['gates'])} named")
        elif words == ["branch_latencies"]:
            in_table = True
        elif words[0] == "macros" and len(words) >= 2 and words[1].isdigit():
            figures["macros"] = words[2:]
            if len(figures["macros"]) != int(words[1]):
                raise Unreadable(f"{where}: {words[1]} macros counted, {len(figures['macros'])} named")
        elif words == ["macro_leads"]:
            in_leads = True
            figures["leads"] = []
        elif match := re.fullmatch(rf"forwarded (\S+) rise {NUMBER} {NUMBER} fall {NUMBER} {NUMBER}", line.strip()):
            figures["forwarded"] = (match.group(1), *map(float, match.groups()[1:]))
        elif match := re.fullmatch(rf"launch (\S+) (\d+) (\d+) {NUMBER} {NUMBER}", line.strip()):
            figures["launch"] = (match.group(1), int(match.group(2)), int(match.group(3)), float(match.group(4)),
                                 float(match.group(5)))
        else:
            raise Unreadable(f"{where}: unread line: {line}")
    if in_table:
        raise Unreadable(f"{path}: the latency table has no end")
    if in_leads:
        raise Unreadable(f"{path}: the lead table has no end")
    for key in ("corner", "parasitics", "gates", "forwarded", "launch"):
        if figures[key] is None:
            raise Unreadable(f"{path}: no {key} line")
    return figures


class Report:
    def __init__(self):
        self.failures = []
        self.passed = []

    def expect(self, condition, good, bad):
        (self.passed if condition else self.failures).append(good if condition else bad)
        return condition


def check_corner(report, figures, corner, skew_limit, insertion_limit):
    rows = figures["branches"]
    report.expect(figures["corner"] == corner, f"{corner}: figures of the {corner} corner",
                  f"{corner}: the file holds the {figures['corner']} corner")
    wrong = [row for row in rows if row["corner"] != corner]
    report.expect(not wrong, f"{corner}: every row at {corner}", f"{corner}: {len(wrong)} rows of another corner")

    for row in rows:
        name = f"{corner} {row['clock']} {row['branch']}"
        if row["branch"] in ("none", "too deep") or row["sinks"] < 1:
            report.expect(False, "", f"{name}: {row['sinks']} clock pins reach no clock source")
            continue
        report.expect(row["skew"] <= skew_limit, f"{name}: skew {row['skew']:.3f} ns over {row['sinks']} sinks",
                      f"{name}: skew {row['skew']:.3f} ns, limit {skew_limit:.2f} ns")
        if row["clock"] == CORE_CLOCK:
            report.expect(row["max"] <= insertion_limit, f"{name}: insertion {row['max']:.3f} ns",
                          f"{name}: insertion {row['max']:.3f} ns, limit {insertion_limit:.2f} ns")

    # each domain as a whole, branches together
    for clock in (CORE_CLOCK, *PAD_CLOCKS):
        members = [row for row in rows if row["clock"] == clock]
        if not report.expect(members, f"{corner} {clock}: {len(members)} branches", f"{corner} {clock}: no sinks measured"):
            continue
        low = min(row["min"] for row in members)
        high = max(row["max"] for row in members)
        sinks = sum(row["sinks"] for row in members)
        report.expect(high - low <= skew_limit, f"{corner} {clock} domain: skew {high - low:.3f} ns over {sinks} sinks",
                      f"{corner} {clock} domain: skew {high - low:.3f} ns over {sinks} sinks, limit {skew_limit:.2f} ns")

    branches = {row["branch"] for row in rows if row["clock"] == CORE_CLOCK}
    report.expect(figures["gates"], f"{corner}: {len(figures['gates'])} clock gates", f"{corner}: no clock gate found")
    for gate in figures["gates"]:
        report.expect(gate in branches, f"{corner} {gate}: measured", f"{corner} {gate}: no register hangs on this gate")
    report.expect(branches - set(figures["gates"]), f"{corner} {CORE_CLOCK}: ungated registers measured",
                  f"{corner} {CORE_CLOCK}: no register on the ungated clock")

    # forwarded clock: its launch registers share the core limit; the insertion to its pin is reported
    clock, rise_early, rise_late, fall_early, fall_late = figures["forwarded"]
    report.expect(clock == FORWARDED_CLOCK, f"{corner} {clock}: rise at its pin after {rise_late:.3f} ns, fall after {fall_late:.3f} ns",
                  f"{corner}: the forwarded clock is {clock}, not {FORWARDED_CLOCK}")
    clock, ports, registers, low, high = figures["launch"]
    report.expect(registers == ports and registers > 0,
                  f"{corner} {clock}: {registers} registers launch its {ports} data outputs",
                  f"{corner} {clock}: {registers} launch registers found for {ports} data outputs")
    report.expect(high - low <= skew_limit, f"{corner} {clock} launch registers: skew {high - low:.3f} ns",
                  f"{corner} {clock} launch registers: skew {high - low:.3f} ns, limit {skew_limit:.2f} ns")


def check_leads(report, figures, corner, window, macro_count):
    """Every macro of the layout has one row at this corner, with read registers, and a lead within the window."""
    low, high = window
    if not report.expect(figures["macros"] is not None and figures["leads"] is not None,
                         f"{corner}: macro leads measured", f"{corner}: the file has no macro lead table"):
        return
    macros = figures["macros"]
    report.expect(len(macros) == macro_count, f"{corner}: {len(macros)} macros",
                  f"{corner}: {len(macros)} macros found, {macro_count} expected")
    rows = {}
    for row in figures["leads"]:
        if row["corner"] != corner:
            report.expect(False, "", f"{corner} {row['macro']}: a lead row of the {row['corner']} corner")
        elif row["macro"] in rows:
            report.expect(False, "", f"{corner} {row['macro']}: two lead rows")
        else:
            rows[row["macro"]] = row
    for macro in sorted(set(rows) - set(macros)):
        report.expect(False, "", f"{corner} {macro}: a lead row for no macro of the layout")
    for macro in macros:
        row = rows.get(macro)
        if not report.expect(row is not None, "", f"{corner} {macro}: no lead measured"):
            continue
        if not report.expect(row["registers"] > 0, "", f"{corner} {macro}: no read registers"):
            continue
        earliest = row["mean"] - row["first"]
        report.expect(row["lead"] >= low and earliest <= high,
                      f"{corner} {macro}: lead {row['lead']:.3f} ns on {row['registers']} read registers",
                      f"{corner} {macro}: lead {row['lead']:.3f} to {earliest:.3f} ns, window {low:.2f} to {high:.2f} ns")


def summary_rows(figures):
    corner = figures["corner"]
    lines = [f"{corner}: parasitics {figures['parasitics']}"]
    for row in figures["branches"]:
        lines.append(f"{corner:<5} {row['clock']:<8} {row['branch']:<28} {row['sinks']:>6} {row['min']:8.3f} {row['max']:8.3f} "
                     f"{row['skew']:8.3f}")
    clock, rise_early, rise_late, fall_early, fall_late = figures["forwarded"]
    lines.append(f"{corner:<5} {clock:<8} {'at its pin, rise':<28} {'':>6} {rise_early:8.3f} {rise_late:8.3f}")
    clock, _, registers, low, high = figures["launch"]
    lines.append(f"{corner:<5} {clock:<8} {'launch registers':<28} {registers:>6} {low:8.3f} {high:8.3f} {high - low:8.3f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("figures", nargs="+", help="one file of clock figures per corner")
    parser.add_argument("--corners", nargs="+", required=True, help="the corners, in the order of the files")
    parser.add_argument("--skew", type=float, required=True, help="skew limit in ns")
    parser.add_argument("--insertion", type=float, required=True, help="insertion limit of the core clock in ns")
    parser.add_argument("--lead", nargs=3, action="append", metavar=("CORNER", "MIN", "MAX"),
                        help="window of every macro's lead on its read registers at a corner, in ns; "
                             "the branches then hold registers alone")
    parser.add_argument("--macro-count", type=int, help="macros that the lead table must hold, with --lead")
    parser.add_argument("-v", "--verbose", action="store_true")
    args = parser.parse_args()

    if len(args.figures) != len(args.corners):
        print(f"clock_limits: {len(args.figures)} files for {len(args.corners)} corners")
        return 2
    windows = {}
    for corner, low, high in args.lead or []:
        try:
            windows[corner] = (float(low), float(high))
        except ValueError:
            print(f"clock_limits: lead window {low} {high} at {corner} is no pair of numbers")
            return 2
    if windows and (set(windows) != set(args.corners) or args.macro_count is None):
        print(f"clock_limits: lead windows for {' '.join(sorted(windows))}, corners {' '.join(args.corners)}; "
              f"--macro-count {args.macro_count}")
        return 2
    try:
        read = [read_figures(path) for path in args.figures]
    except (OSError, Unreadable, ValueError) as error:
        print(f"clock_limits: can't read the figures: {error}")
        return 2

    report = Report()
    for figures, corner in zip(read, args.corners):
        check_corner(report, figures, corner, args.skew, args.insertion)
        if windows:
            check_leads(report, figures, corner, windows[corner], args.macro_count)

    print(f"{'corner':<5} {'clock':<8} {'branch':<28} {'sinks':>6} {'min ns':>8} {'max ns':>8} {'skew ns':>8}")
    for figures in read:
        for line in summary_rows(figures):
            print(line)
    leads = [row for figures in read for row in figures["leads"] or []]
    if leads:
        print(f"{'corner':<5} {'macro':<36} {'registers':>9} {'mean ns':>8} {'pin ns':>8} {'lead ns':>8}")
        for row in leads:
            print(f"{row['corner']:<5} {row['macro']:<36} {row['registers']:>9} {row['mean']:8.3f} {row['last']:8.3f} {row['lead']:8.3f}")
    print(f"limits: skew {args.skew:.2f} ns in every domain and branch, insertion {args.insertion:.2f} ns on {CORE_CLOCK}")
    for corner, (low, high) in windows.items():
        print(f"limits: macro lead {low:.2f} to {high:.2f} ns at {corner}, {args.macro_count} macros, registers alone in the branches")
    if args.verbose:
        for line in report.passed:
            print(f"ok    {line}")
    for line in report.failures:
        print(f"FAIL  {line}")
    print(f"{len(report.passed)} passed, {len(report.failures)} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
