#!/usr/bin/env python3
"""Group the worst setup and hold paths of a sign-off run by unit and kind, as an RST page.

Exit 0 when the page is written, 1 when the timing differs from the sign-off run's, 2 when an input can't be read.
"""
import argparse
import hashlib
import json
import pathlib
import re
import sys

# the units of the specification, section "Units and memories", in its order
UNITS = ["symbol capture", "transform engine", "per-bin unit", "SISO decoder", "pass sequencer", "LLR formatter",
         "SPI register file", "memory BIST", "clocks, resets and pads"]
KINDS = ["macro read", "multiplier", "reciprocal", "crossbar", "clock-gate enable", "port", "other"]

# each macro's collar and BIST pins belong to the BIST, wherever the macro sits
UNIT_PATTERNS = [
    ("memory BIST", r"^u_core\.u_mbist\.|\.u_collar\.|/[AB]_BIST_"),
    ("symbol capture", r"^u_core\.u_capture\."),
    ("transform engine", r"^u_core\.u_engine\."),
    ("per-bin unit", r"^u_core\.u_bin\."),
    ("SISO decoder", r"^u_core\.u_siso\."),
    ("pass sequencer", r"^u_core\.u_sequencer\."),
    ("LLR formatter", r"^u_core\.u_(formatter|llr_divider)\."),
    ("SPI register file", r"^u_core\.u_regs\."),
    ("clocks, resets and pads", r"^u_core\.u_(reset_control|cg_[a-z]+)\.|^u_pad_|^u_(sym|spi)_clk_mux\."
                                r"|^u_scan_out_gate"),
]

# by the capturing register: the stages that end in a product, those of the reciprocal (normalization,
# table and the product with it) and both sides of the bank crossbar
KIND_PATTERNS = [
    ("reciprocal", r"^u_core\.u_bin\.(u_pipeline\.(reciprocal|shift|gain_re|gain_im)|signal_index|signal_recip"
                   r"|ratio_full|gain_scale)\b"),
    ("multiplier", r"^u_core\.u_engine\.u_twiddle_mult\..*\bu_mult\."),
    ("multiplier", r"^u_core\.u_bin\.(signal|u_pipeline\.(estimate_re|estimate_im|gradient_re|gradient_im|chan_out"
                   r"|power|weight_pipe_re\[5\]|weight_pipe_im\[5\]|denominator|unbiased_re|unbiased_im|z_out))\b"),
    ("crossbar", r"^u_core\.u_engine\.(crossbar_re|crossbar_im|bank_b_wdata)\b"),
]

SCAN_DATA_PIN = "SCD"
CLOCK_GATE_CELL = re.compile(r"lgcp")


class Unreadable(Exception):
    pass


class Mismatch(Exception):
    pass


def unit_of(name):
    for unit, pattern in UNIT_PATTERNS:
        if re.search(pattern, name):
            return unit
    raise Unreadable(f"no unit for {name}")


class Path:
    def __init__(self, check, macros):
        try:
            self.slack = float(check["slack"]) * 1e9
            self.group = check["path_group"]
            self.start = check["startpoint"]
            self.end = check["endpoint"]
            first, last = check["source_path"][0], check["source_path"][-1]
            self.start_cell, self.end_cell = first["cell"], last["cell"]
            self.start_port, self.end_port = first["instance"] == "", last["instance"] == ""
        except (KeyError, IndexError, TypeError, ValueError) as error:
            raise Unreadable(f"a path without {error}: {str(check)[:200]}")
        self.end_register = self.end.rpartition("/")[0]
        self.scan_data = self.end.rpartition("/")[2] == SCAN_DATA_PIN
        self.macro_input = self.end_cell in macros
        self.unit = self.classify_unit()
        self.kind = self.classify_kind(macros)

    def classify_unit(self):
        if self.start_port and self.end_port:
            raise Unreadable(f"a path from port {self.start} to port {self.end}")
        start = None if self.start_port else unit_of(self.start)
        end = None if self.end_port else unit_of(self.end)
        # a reset release is the reset tree's, an output or a clock gate's enable is the driving unit's
        if self.group == "asynchronous":
            return "clocks, resets and pads"
        if end is None or CLOCK_GATE_CELL.search(self.end_cell):
            return start
        return end

    def classify_kind(self, macros):
        if self.start_port or self.end_port:
            return "port"
        if CLOCK_GATE_CELL.search(self.end_cell):
            return "clock-gate enable"
        # a scan hop carries none of the functional logic of its capturing register
        if self.scan_data:
            return "other"
        if self.start_cell in macros:
            return "macro read"
        for kind, pattern in KIND_PATTERNS:
            if re.search(pattern, self.end_register):
                return kind
        return "other"


def read_paths(path, mode, check, count, report, macros):
    try:
        data = json.loads(pathlib.Path(path).read_text())
        corner = data["corner"]
        worst = float(data["worst_slack"])
        checks = data["paths"]["checks"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"{path}: {error}")
    paths = sorted((Path(one, macros) for one in checks), key=lambda one: (one.slack, one.end))
    if len(paths) < count:
        raise Mismatch(f"{path}: {len(paths)} {check} paths, {count} asked")

    figure_name = f"{check}_slack_{mode}_{corner}_ns"
    if figure_name not in report.get("figures", {}):
        raise Unreadable(f"the sign-off report has no figure {figure_name}")
    figure = float(report["figures"][figure_name])
    # both to the picosecond; the paths carry four significant digits
    if abs(worst - figure) >= 0.0005:
        raise Mismatch(f"{check} at {corner}: worst slack {worst:.3f} ns, the sign-off run's {figure:.3f} ns")
    if abs(paths[0].slack - worst) >= 0.0005:
        raise Mismatch(f"{check} at {corner}: the worst path has {paths[0].slack:.3f} ns, the corner {worst:.3f} ns")
    return {"check": check, "corner": corner, "worst": worst, "figure": figure, "paths": paths[:count]}


# RST

def table(header, rows):
    columns = list(zip(header, *rows)) if rows else [[cell] for cell in header]
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def grouped(result):
    rows = []
    for unit in UNITS:
        paths = [one for one in result["paths"] if one.unit == unit]
        counts = [sum(one.kind == kind for one in paths) or "" for kind in KINDS]
        worst = f"{min(one.slack for one in paths):.3f}" if paths else ""
        ends = [sum(one.scan_data for one in paths) or "", sum(one.macro_input for one in paths) or ""]
        rows.append([unit] + counts + [len(paths) or ""] + ends + [worst])
    paths = result["paths"]
    totals = [sum(one.kind == kind for one in paths) for kind in KINDS]
    ends = [sum(one.scan_data for one in paths), sum(one.macro_input for one in paths)]
    rows.append(["all units"] + totals + [len(paths)] + ends + [f"{paths[0].slack:.3f}"])
    return table(["unit"] + KINDS + ["paths", "at scan data", "at macro input", "worst (ns)"], rows)


def listing(result):
    rows = [[index, f"{one.slack:.3f}", one.unit, one.kind, f"``{one.start}``", f"``{one.end}``"]
            for index, one in enumerate(result["paths"], 1)]
    return table(["#", "slack (ns)", "unit", "kind", "start", "end"], rows)


def page(run, sdc, mode, results):
    setup, hold = results
    lines = heading("Worst paths", "=")
    lines += [f"The {len(setup['paths'])} worst setup paths at {setup['corner']} and the {len(hold['paths'])} worst "
              f"hold paths at {hold['corner']}, in the {mode} mode, one path for each endpoint. They were timed "
              f"again with the open timer on the layout database and extracted parasitics of the sign-off run in "
              f"``{run}``, with ``{sdc}``. This page is written by ``flow/worst_paths.py`` (``make worst-paths``).",
              "",
              "A path belongs to the unit of the register or macro pin that captures it, an output port or clock "
              "gate enable to the unit that drives it, and a reset release to the reset tree. A macro's collar and "
              "BIST pins belong to the memory BIST. The kind follows from the capturing register, so a path that "
              "ends at a scan data pin counts as other. The columns \"at scan data\" and \"at macro input\" count "
              "the paths that end at such a pin.", ""]
    lines += heading("Worst slack", "-")
    lines += table(["check", "corner", "sign-off run (ns)", "timed again (ns)"],
                   [[one["check"], one["corner"], f"{one['figure']:.6f}", f"{one['worst']:.6f}"] for one in results])
    for result in results:
        lines += heading(f"{result['check'].capitalize()} by unit and kind", "-")
        lines += grouped(result)
    for result in results:
        lines += heading(f"{result['check'].capitalize()} paths", "-")
        lines += listing(result)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", required=True, help="the sign-off run's folder, as the page names it")
    parser.add_argument("--report", required=True, help="the sign-off run's report.json")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--sdc", help="the mode's constraints, held to the sign-off run's copy by their hash")
    parser.add_argument("--setup", required=True, help="setup paths from worst_paths.tcl")
    parser.add_argument("--setup-count", type=int, required=True)
    parser.add_argument("--hold", required=True, help="hold paths from worst_paths.tcl")
    parser.add_argument("--hold-count", type=int, required=True)
    parser.add_argument("--macros", nargs="+", required=True, help="macro masters, whose outputs start a macro read")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        try:
            report = json.loads(pathlib.Path(args.report).read_text())
        except (OSError, ValueError) as error:
            raise Unreadable(f"{args.report}: {error}")
        if args.sdc:
            recorded = report.get("inputs", {}).get(args.sdc)
            if recorded is None:
                raise Unreadable(f"the sign-off report holds no hash of {args.sdc}")
            if hashlib.sha256(pathlib.Path(args.sdc).read_bytes()).hexdigest() != recorded:
                raise Mismatch(f"{args.sdc} is not the file that the sign-off run read")
        results = [read_paths(args.setup, args.mode, "setup", args.setup_count, report, set(args.macros)),
                   read_paths(args.hold, args.mode, "hold", args.hold_count, report, set(args.macros))]
    except Unreadable as error:
        print(f"worst paths: {error}", file=sys.stderr)
        return 2
    except Mismatch as error:
        print(f"worst paths: {error}", file=sys.stderr)
        return 1

    pathlib.Path(args.output).write_text(page(args.run, args.sdc or "the mode's constraints", args.mode, results))
    for result in results:
        print(f"worst paths: {result['check']} at {result['corner']} {result['worst']:.6f} ns, "
              f"the sign-off run's {result['figure']:.6f} ns")
    print(f"worst paths: {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
