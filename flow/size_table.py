#!/usr/bin/env python3
"""Turn the unit synthesis report into the specification's table of cells and area by unit.

Every kept instance of the report must belong to exactly one unit, and the report's lines must add up
to the totals of the same run, or no table is written.
"""
import argparse
import fnmatch
import pathlib
import sys

# unit, its modules, the kept instances that hold it ("." is the top with everything flattened into it)
UNITS = [
    ("symbol capture", "``sym_capture``", ["u_core.u_capture"]),
    ("transform engine", "``fft_engine``", ["u_core.u_engine"]),
    ("per-bin unit", "``bin_unit``", ["u_core.u_bin", "u_core.u_bin/u_pipeline"]),
    ("SISO decoder", "``siso_decoder``", ["u_core.u_siso", "u_core.u_siso/u_alpha_store", "u_core.u_siso/u_z_store"]),
    ("pass sequencer", "``pass_sequencer``", ["u_core.u_sequencer"]),
    ("LLR formatter", "``llr_formatter``, ``clk_div8``", ["u_core.u_formatter", "u_core.u_llr_divider"]),
    ("SPI register file", "``spi_regs``", ["u_core.u_regs"]),
    ("memory BIST", "``mbist``, ``mbist_collar``", ["u_core.u_mbist", "*.u_collar"]),
    ("clock, reset and pad logic", "``atyrau_fdeq``, ``fdeq_core``", ["."]),
]

# parts of a unit shown below it
PARTS = [
    ("per-bin unit", "multiplier pipeline", "``bin_pipeline``", ["u_core.u_bin/u_pipeline"]),
    ("SISO decoder", "register files", "``siso_alpha_store``, ``siso_z_store``",
     ["u_core.u_siso/u_alpha_store", "u_core.u_siso/u_z_store"]),
]

KINDS = ("other", "buffer", "inverter", "macro", "pad")


def fail(message):
    sys.exit(f"size_table: {message}")


def read_units(path):
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or fields[1] not in KINDS:
            fail(f"{path}:{number}: cannot read '{line}'")
        try:
            rows.append((fields[0], fields[1], int(fields[2]), float(fields[3])))
        except ValueError:
            fail(f"{path}:{number}: cannot read '{line}'")
    if not rows:
        fail(f"{path} holds no cells")
    return rows


def read_figures(path, names):
    figures = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[0] in names:
            figures[fields[0]] = float(fields[1])
    missing = [name for name in names if name not in figures]
    if missing:
        fail(f"{path} has no line for {', '.join(missing)}")
    return figures


def owner_of(instance, patterns):
    return any(fnmatch.fnmatchcase(instance, pattern) for pattern in patterns)


def add(total, kind, cells, area):
    total["cells"] += cells
    total["area"] += area
    if kind in ("buffer", "inverter"):
        total[kind] += cells


def empty():
    return {"cells": 0, "area": 0.0, "buffer": 0, "inverter": 0}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--units", type=pathlib.Path, required=True, help="cells by kept instance")
    parser.add_argument("--units-results", type=pathlib.Path, required=True, help="totals of the same run")
    parser.add_argument("--flat-results", type=pathlib.Path, required=True)
    parser.add_argument("--flat-counts", type=pathlib.Path, required=True)
    parser.add_argument("--rtl-commit", required=True)
    parser.add_argument("--num-mult", required=True)
    parser.add_argument("-o", "--output", type=pathlib.Path, required=True)
    args = parser.parse_args()

    rows = read_units(args.units)
    units_results = read_figures(args.units_results, ["cells", "area"])
    flat = read_figures(args.flat_results, ["cells", "area"])
    flat.update(read_figures(args.flat_counts, ["buffers", "inverters", "macros", "pads"]))

    # each kept instance in one unit
    totals = {name: empty() for name, _, _ in UNITS}
    parts = {(unit, name): empty() for unit, name, _, _ in PARTS}
    macros = empty()
    pads = empty()
    for instance, kind, cells, area in rows:
        units = [name for name, _, patterns in UNITS if owner_of(instance, patterns)]
        if not units:
            fail(f"instance {instance} belongs to no unit")
        if len(units) > 1:
            fail(f"instance {instance} belongs to several units: {', '.join(units)}")
        if kind == "macro":
            add(macros, kind, cells, area)
            continue
        if kind == "pad":
            add(pads, kind, cells, area)
            continue
        add(totals[units[0]], kind, cells, area)
        for unit, name, _, patterns in PARTS:
            if owner_of(instance, patterns):
                add(parts[(unit, name)], kind, cells, area)

    instances = {row[0] for row in rows}
    unused = [pattern for _, _, patterns in UNITS for pattern in patterns
              if not any(owner_of(instance, [pattern]) for instance in instances)]
    if unused:
        fail(f"no kept instance in the report for {', '.join(unused)}")

    # the lines must add up to the run's own totals
    all_units = empty()
    for total in list(totals.values()) + [macros, pads]:
        for key in all_units:
            all_units[key] += total[key]
    if all_units["cells"] != units_results["cells"]:
        fail(f"the report's lines add up to {all_units['cells']} cells, the run counted {units_results['cells']:.0f}")
    if abs(all_units["area"] - units_results["area"]) > 1.0:
        fail(f"the report's lines add up to {all_units['area']:.1f} um2, the run counted {units_results['area']:.1f}")
    if macros["cells"] != flat["macros"] or pads["cells"] != flat["pads"]:
        fail(f"{macros['cells']} macros and {pads['cells']} pads, against {flat['macros']:.0f} and {flat['pads']:.0f} "
             "in the flat synthesis")

    table = [("unit", "modules", "cells", "buffers", "inverters", "area (um2)")]

    def line(name, modules, total):
        table.append((name, modules, f"{total['cells']:,}", f"{total['buffer']:,}", f"{total['inverter']:,}",
                      f"{total['area']:,.0f}"))

    for name, modules, _ in UNITS:
        line(name, modules, totals[name])
        for unit, part, part_modules, _ in PARTS:
            if unit == name:
                line(f"of which {part}", part_modules, parts[(unit, part)])
    line("SRAM macros", "", macros)
    line("pads", "", pads)
    line("all, units kept apart", "", all_units)
    table.append(("flat synthesis", "", f"{flat['cells']:,.0f}", f"{flat['buffers']:,.0f}",
                  f"{flat['inverters']:,.0f}", f"{flat['area']:,.0f}"))
    difference = all_units["cells"] - flat["cells"]
    table.append(("kept apart less flat", "", f"{difference:+,.0f}", f"{all_units['buffer'] - flat['buffers']:+,.0f}",
                  f"{all_units['inverter'] - flat['inverters']:+,.0f}", f"{all_units['area'] - flat['area']:+,.0f}"))

    widths = [max(len(row[column]) for row in table) for column in range(len(table[0]))]
    rule = "  ".join("=" * width for width in widths)

    def text(row):
        cells = [row[0].ljust(widths[0]), row[1].ljust(widths[1])]
        cells += [value.rjust(width) for value, width in zip(row[2:], widths[2:])]
        return "  ".join(cells).rstrip()

    output = [
        ".. generated by flow/size_table.py (make size-units) from the synthesis reports; do not edit",
        "",
        f".. table:: Synthesized cells by unit, RTL at commit {args.rtl_commit}, ``NUM_MULT`` = {args.num_mult}",
        "",
        "   " + rule,
        "   " + text(table[0]),
        "   " + rule,
    ]
    output += ["   " + text(row) for row in table[1:-3]]
    output.append("")
    output += ["   " + text(row) for row in table[-3:]]
    output.append("   " + rule)
    args.output.write_text("\n".join(output) + "\n")


if __name__ == "__main__":
    main()
