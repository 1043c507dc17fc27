#!/usr/bin/env python3
"""The layout checks must pass a good input and fail each bad one, with the fault named."""
import argparse
import pathlib
import re
import shutil
import subprocess
import sys

CHECKS = pathlib.Path(__file__).resolve().parent.parent
ROOT = CHECKS.parent
SITE = 480
ROW_HEIGHT = 3780


# small layouts

def def_text(components, nets, sites, rows):
    width = sites * SITE
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN layout_case ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {width} {rows * ROW_HEIGHT} ) ;"]
    for row in range(rows):
        orientation = "N" if row % 2 == 0 else "FS"
        lines.append(f"ROW ROW_{row} CoreSite 0 {row * ROW_HEIGHT} {orientation} DO {sites} BY 1 STEP {SITE} 0 ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master, x, y in components:
        orientation = "N" if (y // ROW_HEIGHT) % 2 == 0 else "FS"
        lines.append(f"    - {name} {master} + PLACED ( {x} {y} ) {orientation} ;")
    lines += ["END COMPONENTS", "PINS 0 ;", "END PINS", f"NETS {len(nets)} ;"]
    for name, connections in nets:
        lines.append(f"    - {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in connections) + " ;")
    lines += ["END NETS", "END DESIGN", ""]
    return "\n".join(lines)


def spare_layout(drop_group=None, float_pin=None, odd_group=None, use=None):
    """500 um of rows, four squares of 250 um, a group near the middle of each. With use, the NAND of
    group 0 drives u_logic, and its inputs are on u_logic's output ("driven"), on a net without a
    driver ("undriven") or on nothing ("open"); "unloaded" leaves the inputs on u_logic and the output free."""
    components, nets = [], []
    for group, (x_um, y_um) in enumerate([(125, 125), (375, 125), (125, 375), (375, 375)]):
        if group == drop_group:
            continue
        x = x_um * 1000 // SITE * SITE
        y = y_um * 1000 // ROW_HEIGHT * ROW_HEIGHT
        cells = [("tie", "sg13g2_tielo", 4), ("nand2", "sg13g2_nand2_2", 6), ("inv", "sg13g2_inv_4", 6)]
        if group == odd_group:
            cells = cells[:2]
        low = []
        for kind, master, sites in cells:
            name = f"spare_{group}_{kind}"
            components.append((name, master, x, y))
            x += sites * SITE
            if kind == "nand2":
                low += [(name, "A"), (name, "B")]
            elif kind == "inv":
                low.append((name, "A"))
        if float_pin is not None and group == 0:
            low.remove(float_pin)
        if use is not None and group == 0:
            low = [pin for pin in low if pin[0] != "spare_0_nand2"]
        nets.append((f"spare_{group}_low", [(f"spare_{group}_tie", "L_LO")] + low))
    components.append(("u_logic", "sg13g2_nand2_2", 0, 0))
    inputs = [("spare_0_nand2", "A"), ("spare_0_nand2", "B")]
    if use in ("driven", "unloaded"):
        nets.append(("eco_in", [("u_logic", "Y")] + inputs))
    elif use == "undriven":
        nets.append(("eco_in", inputs))
    if use in ("driven", "undriven", "open"):
        nets.append(("eco_out", [("spare_0_nand2", "Y"), ("u_logic", "A")]))
    return def_text(components, nets, 1042, 133)


def decap_layout(fill_in_place_of_decap=False, empty_gap=False):
    """One row: logic, decap and the fill that is left over."""
    sequence = ["sg13g2_nand2_2", "sg13g2_decap_4", "sg13g2_fill_2", "sg13g2_inv_4", "sg13g2_decap_4",
                "sg13g2_decap_4", "sg13g2_fill_1", "sg13g2_nand2_2", "sg13g2_fill_2", "sg13g2_fill_1"]
    widths = {"sg13g2_nand2_2": 6, "sg13g2_inv_4": 6, "sg13g2_decap_4": 4, "sg13g2_fill_4": 4, "sg13g2_fill_2": 2,
              "sg13g2_fill_1": 1}
    if fill_in_place_of_decap:
        sequence[4] = "sg13g2_fill_4"
    components = []
    x = 0
    for index, master in enumerate(sequence):
        if not (empty_gap and index == 5):
            components.append((f"cell_{index}", master, x, 0))
        x += widths[master] * SITE
    return def_text(components, [], x // SITE, 1)


MACROS = [f"u_core.u_engine.u_bank{index}.u_macro" for index in range(4)] + \
    ["u_core.u_bin.u_chan.u_macro", "u_core.u_bin.u_spec0.u_macro", "u_core.u_bin.u_spec1.u_macro",
     "u_core.u_capture.u_cap0.u_macro", "u_core.u_capture.u_cap1.u_macro",
     "u_core.u_siso.u_soft0.u_macro", "u_core.u_siso.u_soft1.u_macro"]


def lead_lines(corner, base, lead=0.5, odd_lead=None, missing=None, unlisted=None):
    """The lead table of clock_tree.tcl: every macro's pins this far ahead of its read registers,
    u_bank2 odd_lead ahead, the macro named missing without a row and the one named unlisted gone
    from the layout."""
    listed = [macro for macro in MACROS if macro != unlisted]
    lines = [f"macros {len(listed)} {' '.join(sorted(listed))}", "macro_leads",
             "macro                                corner registers  mean ns first ns  last ns  lead ns"]
    for macro in listed:
        if macro == missing:
            continue
        ahead = odd_lead if odd_lead is not None and "u_bank2" in macro else lead
        mean = base + 0.05
        pin = mean - ahead
        lines.append(f"{macro:<36} {corner:<6} {64:9d} {mean:8.3f} {pin:8.3f} {pin:8.3f} {ahead:8.3f}")
    return lines + ["end"]


def clock_figures(corner, skew=0.1, gate_missing=False, base=2.0, extra_line=None, leads=None):
    gates = ["u_core.u_cg_eng.u_cell", "u_core.u_cg_bin.u_cell"]
    rows = [("clk", "u_core.u_cg_eng.u_cell", 900), ("clk", "u_pad_n03", 300), ("sym_clk", "u_sym_clk_mux.u_cell", 40),
            ("spi_sck", "u_spi_clk_mux.u_cell", 20)]
    if not gate_missing:
        rows.insert(1, ("clk", "u_core.u_cg_bin.u_cell", 800))
    lines = [f"corner {corner}", "parasitics estimated from placement", f"clock_gates {len(gates)} {' '.join(gates)}",
             "branch_latencies", "clock    branch                       corner  sinks   min ns   max ns  skew ns"]
    for clock, branch, sinks in rows:
        lines.append(f"{clock:<8} {branch:<28} {corner:<6} {sinks:6d} {base:8.3f} {base + skew:8.3f} {skew:8.3f}")
    lines.append("end")
    if leads is not None:
        lines += lead_lines(corner, base, **leads)
    lines += ["forwarded llr_clk rise 7.500000 8.300000 fall 6.800000 7.600000",
              "launch llr_clk 11 11 2.400000 2.430000"]
    if extra_line:
        lines.append(extra_line)
    return "\n".join(lines) + "\n"


# running the checks

class Cases:
    def __init__(self):
        self.failures = []
        self.count = 0

    def run(self, label, command, expected_status, expected_text=None):
        self.count += 1
        result = subprocess.run([sys.executable, *map(str, command)], capture_output=True, text=True)
        output = result.stdout + result.stderr
        last = output.strip().splitlines()[-1] if output.strip() else "(no output)"
        faults = []
        if result.returncode != expected_status:
            faults.append(f"exit {result.returncode}, expected {expected_status}")
        if expected_text and not re.search(expected_text, output):
            faults.append(f"no line matches '{expected_text}'")
        if faults:
            self.failures.append(f"{label}: {'; '.join(faults)}")
            print(f"FAIL  {label}: {'; '.join(faults)}\n      {last}")
        else:
            print(f"ok    {label}: exit {result.returncode}, {last}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--placed", required=True, help="a placed DEF of the chip, for the floorplan cases")
    parser.add_argument("--start", required=True, help="its DEF at the start of placement")
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    cases = Cases()

    # spare cells
    spares = [CHECKS / "layout_spares.py", "--lef", *args.lef, "--pattern", "spare_*", "--square", "250", "--def"]
    for name, text in [("spares_good", spare_layout()), ("spares_square_empty", spare_layout(drop_group=3)),
                       ("spares_input_floats", spare_layout(float_pin=("spare_0_inv", "A"))),
                       ("spares_group_short", spare_layout(odd_group=1)),
                       ("spares_used", spare_layout(use="driven")),
                       ("spares_used_undriven", spare_layout(use="undriven")),
                       ("spares_used_open", spare_layout(use="open")),
                       ("spares_unloaded", spare_layout(use="unloaded"))]:
        (work / f"{name}.def").write_text(text)
    (work / "spares_unreadable.def").write_text(spare_layout().replace("DIEAREA", "DIE_AREA"))
    cases.run("spares, a group in every square", spares + [work / "spares_good.def"], 0, r"4 squares of 250 um holds a group|0 failed")
    cases.run("spares, one square empty", spares + [work / "spares_square_empty.def"], 1, r"1 of 4 squares of 250 um hold no spare group")
    cases.run("spares, an input left open", spares + [work / "spares_input_floats.def"], 1, r"1 spare inputs float")
    cases.run("spares, one group short of a cell", spares + [work / "spares_group_short.def"], 1, r"differ from the common one")
    cases.run("spares, one used on logic", spares + [work / "spares_used.def"], 0, r"1 spare cells used: spare_0_nand2\n")
    cases.run("spares, a used one on a net without a driver", spares + [work / "spares_used_undriven.def"], 1,
              r"2 inputs of used spares have no driver")
    cases.run("spares, a used one with its inputs open", spares + [work / "spares_used_open.def"], 1,
              r"2 spare inputs float")
    cases.run("spares, inputs on logic and the output free", spares + [work / "spares_unloaded.def"], 1,
              r"2 inputs of unused spares are not driven by a tie cell")
    cases.run("spares, no such instances", spares[:-5] + ["--pattern", "reserve_*", "--square", "250", "--def",
              work / "spares_good.def"], 1, r"no instance matches reserve_\*")
    cases.run("spares, unreadable layout", spares + [work / "spares_unreadable.def"], 2, r"can't read")

    # decap
    decap = [CHECKS / "layout_decap.py", "--lef", *args.lef, "--decap", "sg13g2_decap_*", "--def"]
    (work / "decap_good.def").write_text(decap_layout())
    (work / "decap_fill_instead.def").write_text(decap_layout(fill_in_place_of_decap=True))
    (work / "decap_gap.def").write_text(decap_layout(empty_gap=True))
    (work / "decap_no_rows.def").write_text(re.sub(r"^ROW .*\n", "", decap_layout(), flags=re.M))
    cases.run("decap, leftovers under 4 sites", decap + [work / "decap_good.def"], 0, r"0 failed")
    cases.run("decap, fill where a decap fits", decap + [work / "decap_fill_instead.def"], 1, r"1 free runs of 4 sites")
    cases.run("decap, empty gap of 4 sites", decap + [work / "decap_gap.def"], 1, r"1 free runs of 4 sites")
    cases.run("decap, no rows", decap + [work / "decap_no_rows.def"], 2, r"can't read")

    # clock limits
    limits = [CHECKS / "clock_limits.py", "--corners", "slow", "fast", "--skew", "0.70", "--insertion", "4.00"]
    figure_cases = {
        "good": {},
        "skew": {"skew": 0.75},
        "gate": {"gate_missing": True},
        "insertion": {"base": 4.2},
        "unread": {"extra_line": "pin_window spi_csn spi_sck"},
    }
    for name, options in figure_cases.items():
        (work / f"clocks_{name}_slow.txt").write_text(clock_figures("slow", **options))
        (work / f"clocks_{name}_fast.txt").write_text(clock_figures("fast"))
    pair = lambda name: [work / f"clocks_{name}_slow.txt", work / f"clocks_{name}_fast.txt"]
    cases.run("clocks, within the limits", limits + pair("good"), 0, r"0 failed")
    cases.run("clocks, skew over the limit", limits + pair("skew"), 1, r"skew 0\.750 ns, limit 0\.70 ns")
    cases.run("clocks, a gate without registers", limits + pair("gate"), 1, r"u_cg_bin\.u_cell: no register hangs")
    cases.run("clocks, insertion over the limit", limits + pair("insertion"), 1, r"insertion 4\.300 ns, limit 4\.00 ns")
    cases.run("clocks, corners swapped", limits + pair("good")[::-1], 1, r"the file holds the fast corner")
    cases.run("clocks, unread line", limits + pair("unread"), 2, r"unread line")
    cases.run("clocks, a corner missing", limits + pair("good")[:1], 2, r"1 files for 2 corners")

    # macro leads, as the 150 MHz grade checks them
    leads = [CHECKS / "clock_limits.py", "--corners", "slow", "fast", "--skew", "0.30", "--insertion", "3.00",
             "--lead", "slow", "0.30", "0.70", "--lead", "fast", "0.30", "0.70", "--macro-count", "11"]
    lead_cases = {
        "good": {},
        "small": {"odd_lead": 0.25},
        "large": {"odd_lead": 0.75},
        "missing": {"missing": "u_core.u_bin.u_spec1.u_macro"},
    }
    for name, options in lead_cases.items():
        (work / f"leads_{name}_slow.txt").write_text(clock_figures("slow", leads=options))
        (work / f"leads_{name}_fast.txt").write_text(clock_figures("fast", leads={}))
    (work / "leads_short_slow.txt").write_text(clock_figures("slow", leads={"unlisted": "u_core.u_siso.u_soft1.u_macro"}))
    lead_pair = lambda name: [work / f"leads_{name}_slow.txt", work / f"leads_{name}_fast.txt"]
    cases.run("leads, within the window", leads + lead_pair("good"), 0, r"0 failed")
    cases.run("leads, one too small", leads + lead_pair("small"), 1,
              r"slow u_core\.u_engine\.u_bank2\.u_macro: lead 0\.250 to 0\.250 ns, window 0\.30 to 0\.70 ns")
    cases.run("leads, one too large", leads + lead_pair("large"), 1,
              r"slow u_core\.u_engine\.u_bank2\.u_macro: lead 0\.750 to 0\.750 ns, window 0\.30 to 0\.70 ns")
    cases.run("leads, a macro missing", leads + lead_pair("missing"), 1, r"slow u_core\.u_bin\.u_spec1\.u_macro: no lead measured")
    cases.run("leads, a macro short of the count", leads + [work / "leads_short_slow.txt", work / "leads_good_fast.txt"], 1,
              r"slow: 10 macros found, 11 expected")
    cases.run("leads, no lead table", leads + pair("good"), 1, r"slow: the file has no macro lead table")
    cases.run("leads, a corner without a window", leads[:12] + leads[16:] + lead_pair("good"), 2,
              r"lead windows for slow, corners slow fast")

    # floorplan targets on a copy of the placed chip
    floorplan = [CHECKS / "layout_floorplan.py", "--start", args.start, "--lef", *args.lef,
                 "--pads", ROOT / "doc/interface.rst", "--def"]
    placed = pathlib.Path(args.placed).read_text()
    places = {name: re.search(rf"^\s*- {name} \S+ \+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \) \S+", placed, re.M)
              for name in ("u_pad_w04", "u_pad_w05")}
    if not all(places.values()):
        print("FAIL  floorplan cases: the placed DEF has no pads u_pad_w04 and u_pad_w05")
        return 1
    first, second = (places[name].group(0) for name in ("u_pad_w04", "u_pad_w05"))
    swap = lambda text: text.replace(first, "\0").replace(second, first.replace("u_pad_w04", "u_pad_w05")) \
        .replace("\0", second.replace("u_pad_w05", "u_pad_w04"))
    (work / "floorplan_pads_swapped.def").write_text(swap(placed))
    (work / "floorplan_die_grown.def").write_text(re.sub(r"^DIEAREA .*$", "DIEAREA ( 0 0 ) ( 3000000 3000000 ) ;",
                                                         placed, count=1, flags=re.M))
    cases.run("floorplan, the placed chip", floorplan + [args.placed], 0, r"0 failed")
    cases.run("floorplan, two symbol pads swapped", floorplan + [work / "floorplan_pads_swapped.def"], 1,
              r"west slot 4: sym_data\[0\]'s pad is u_pad_w04, the slot holds u_pad_w05")
    cases.run("floorplan, die grown", floorplan + [work / "floorplan_die_grown.def"], 1, r"die .* differs from")

    print(f"{cases.count - len(cases.failures)} passed, {len(cases.failures)} failed")
    return 1 if cases.failures else 0


if __name__ == "__main__":
    sys.exit(main())
