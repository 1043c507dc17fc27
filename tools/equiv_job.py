#!/usr/bin/env python3
"""Lay out the inputs and the job file of an equivalence run of the placed netlist.

The scan outputs leave the netlist's copy, as they leave the reference, since
the chains exist only after layout; scan_en is held low. The pad ring's
physical cells leave the copy too.
"""
import argparse
import pathlib
import re
import shutil

# the pads' Liberty has inout pins, which make them boxes whose outputs no constant reaches;
# these models let scan_en = 0 reach the scan enables through its pad
PAD_MODELS = """module sg13g2_IOPadIn (input pad, output p2c);
  assign p2c = pad;
endmodule
module sg13g2_IOPadOut16mA (output pad, input c2p);
  assign pad = c2p;
endmodule
module sg13g2_IOPadVdd ();
endmodule
module sg13g2_IOPadVss ();
endmodule
module sg13g2_IOPadIOVdd ();
endmodule
module sg13g2_IOPadIOVss ();
endmodule
"""

PHYSICAL_CELLS = ["bondpad_70x70", "sg13g2_Corner", "sg13g2_Filler200", "sg13g2_Filler400", "sg13g2_Filler1000",
                  "sg13g2_Filler2000", "sg13g2_Filler4000", "sg13g2_Filler10000"]


def without_scan_out(text):
    text = re.sub(r"^\s*\w+\s+\S+\s*\([^;]*\.pad\(scan_out\[\d+\]\)[^;]*\);\s*$\n?", "", text, flags=re.M)
    text = re.sub(r"(module\s+\w+\s*\()([^;]*?)\);", lambda m: m.group(1) + re.sub(r",?\s*\bscan_out\b", "", m.group(2)) + ");",
                  text, count=1, flags=re.S)
    return re.sub(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", lambda m: f"wire {m.group(1) or ''}scan_out;", text, count=1)


def without_physical_cells(text):
    """The pad ring's corners, fillers and bond pads have no logic; the bond pads sit on the port nets."""
    pattern = r"^\s*(" + "|".join(PHYSICAL_CELLS) + r")\s+\S+\s*\(.*?\);\s*$\n?"
    return re.sub(pattern, "", text, flags=re.M | re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--stages", required=True, type=pathlib.Path)
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--libs", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--reset", default="rst_n")
    parser.add_argument("--findings", required=True, type=pathlib.Path)
    args = parser.parse_args()

    work = args.work.resolve()
    inputs = work / "in"
    netlist = without_physical_cells(without_scan_out(args.netlist.read_text()))
    if re.search(r"\boutput\b[^;]*\bscan_out\b", netlist):
        raise SystemExit("equiv_job: scan_out is still an output of the netlist copy")
    (inputs / "netlist.v").write_text(netlist)
    (inputs / "pads.v").write_text(PAD_MODELS)
    # the stages guide the search only where they read alone, so they get the pad models too
    shutil.copytree(args.stages.resolve(), inputs / "stages", dirs_exist_ok=True)
    for stage in (inputs / "stages").glob("*.v"):
        with stage.open("a") as text:
            text.write(PAD_MODELS)

    # where the reference leaves values open, an x there lets any value of the netlist pass
    kinds = {line.split()[0] for line in args.findings.read_text().splitlines() if line.strip()}
    golden_x = "dont_care" if kinds & {"x", "undriven", "full_case", "parallel_case"} else "free"

    libs = [str(pathlib.Path(lib).resolve()) for lib in args.libs.split() if "sg13g2_io_" not in pathlib.Path(lib).name]
    clocks = args.clocks.split()
    job = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes', 'in/pads.v']",
        "  - ['in/netlist.v', 'in/reference.v.boxes', 'in/pads.v']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs) + "]",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in clocks) + "]",
        "constants: {scan_en: 0}",
        f"reset: {{{args.reset}: 0}}",
        "reset_cycles: 8",
        "control_rule: off",
        "hints: ['in/stages']",
        "report_json: 'report.json'",
        f"threads: {args.threads}",
        "budget_wall_s: 5400",
    ]
    (work / "job.yaml").write_text("\n".join(job) + "\n")


if __name__ == "__main__":
    main()
