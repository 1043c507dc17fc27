#!/usr/bin/env python3
"""The stage checks must pass on the placed design and fail on each bad input in flow/tests.

Every case runs on copies of the design at the start of placement and after it, in a scratch
folder. Exit 0 when every case ends as expected, 1 otherwise.
"""
import argparse
import os
import pathlib
import shlex
import shutil
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
TESTS = HERE / "tests"
MODES = ("func", "mbist", "scan_capture", "scan_shift")

# name, bad input, mode or check, a line that the failure must print
CONSTRAINT_CASES = [
    ("misspelled port", "misspelled_port.sdc", "func", "constraints func: matches nothing: "),
    ("unconstrained output", "unconstrained_output.sdc", "scan_shift", "constraints scan_shift: unconstrained endpoint"),
    ("BIST enable not held", "bist_on_controller.sdc", "mbist", "A_BIST_EN is X, the mode holds it at 1"),
]
DESIGN_CASES = [
    ("macro in the spine", "macro_in_spine.tcl", "macros", "u_core.u_siso.u_soft0.u_macro overlaps u_core.u_bin.u_chan.u_macro"),
    ("macro outside the core", "macro_outside_core.tcl", "macros", "u_core.u_capture.u_cap0.u_macro reaches outside the core"),
    ("macro off the grid", "macro_off_grid.tcl", "macros", "u_core.u_engine.u_bank1.u_macro at ("),
    ("macro rotated", "macro_rotated.tcl", "macros", "u_core.u_bin.u_spec1.u_macro is in R90"),
    ("macro not placed", "macro_unplaced.tcl", "macros", "u_core.u_engine.u_bank3.u_macro is not placed"),
    ("macro supply open", "macro_supply_open.tcl", "supplies", "u_core.u_engine.u_bank2.u_macro/VDDARRAY! is on no net"),
    ("cell ground on VDD", "cell_supply_swapped.tcl", "supplies", "/VSS is on VDD, not on VSS"),
    ("macro grid cut", "grid_cut.tcl", "supplies", "supplies: VDD: the grid leaves shapes or pins unconnected"),
]


def run(tool, script, env, log):
    started = time.monotonic()
    with open(log, "w") as output:
        result = subprocess.run([*tool, str(script)], env=env, stdout=output, stderr=subprocess.STDOUT,
                                stdin=subprocess.DEVNULL, timeout=1800)
    return result.returncode, pathlib.Path(log).read_text(errors="replace"), time.monotonic() - started


def judge(name, expect_failure, expected, status, text, seconds, log):
    """One line for each case; a failure must print the expected line and exit non-zero."""
    if expect_failure:
        good = status != 0 and expected in text
        detail = f"exit {status}" + ("" if expected in text else f", no line with '{expected}'")
    else:
        good = status == 0
        detail = f"exit {status}"
    print(f"{'ok  ' if good else 'FAIL'}  {name}: {detail} ({seconds:.0f} s, {log})")
    return good


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tool", required=True, help="the layout tool's command, with its batch option")
    parser.add_argument("--work", required=True, type=pathlib.Path, help="scratch folder, emptied first")
    parser.add_argument("--stages", required=True, type=pathlib.Path, help="stage folder with power.odb and placed.odb")
    parser.add_argument("--threads", default="4")
    args = parser.parse_args()

    tool = shlex.split(args.tool)
    shutil.rmtree(args.work, ignore_errors=True)
    args.work.mkdir(parents=True)
    for name in ("power.odb", "placed.odb"):
        source = args.stages / name
        if not source.is_file():
            print(f"FAIL  {source} is missing")
            print("0 passed, 1 failed")
            return 1
        shutil.copy(source, args.work / name)

    env = dict(os.environ, STAGE_DIR=str(args.work), THREADS=args.threads)
    results = []

    # the constraint stage on each mode's own SDC, then on the bad ones
    cases = [(f"{mode} constraints", HERE.parent / "constraints" / f"{mode}.sdc", mode, None) for mode in MODES]
    cases += [(name, TESTS / bad, mode, expected) for name, bad, mode, expected in CONSTRAINT_CASES]
    for index, (name, sdc, mode, expected) in enumerate(cases):
        log = args.work / f"constraints_{index}.log"
        status, text, seconds = run(tool, HERE / "constraints.tcl", dict(env, MODE=mode, SDC=str(sdc)), log)
        results.append(judge(name, expected is not None, expected, status, text, seconds, log))

    # the supply and macro checks on the placed design as it is, then on altered copies
    cases = [(f"placed design, {check}", "", check, None) for check in ("supplies", "macros")]
    cases += [(name, str(TESTS / bad), check, expected) for name, bad, check, expected in DESIGN_CASES]
    for index, (name, case, check, expected) in enumerate(cases):
        log = args.work / f"design_{index}.log"
        status, text, seconds = run(tool, TESTS / "run_case.tcl",
                                    dict(env, DESIGN=str(args.work / "placed.odb"), CASE=case, CHECK=check), log)
        results.append(judge(name, expected is not None, expected, status, text, seconds, log))

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
