#!/usr/bin/env python3
"""The memory test check must fail on damaged results, a broken netlist, a crash and a time-out."""
import argparse
import pathlib
import re
import shutil
import subprocess
import sys

CHECKS = pathlib.Path(__file__).resolve().parent.parent
ROOT = CHECKS.parent


class Cases:
    def __init__(self):
        self.failures = []
        self.count = 0

    def run(self, label, command, expected_text):
        self.count += 1
        result = subprocess.run([str(word) for word in command], cwd=ROOT, capture_output=True, text=True)
        output = result.stdout + result.stderr
        last = (output.strip().splitlines() or ["(no output)"])[-1]
        faults = []
        if result.returncode == 0:
            faults.append("exit 0, expected non-zero")
        if not re.search(expected_text, output, re.M):
            faults.append(f"no line matches '{expected_text}'")
        if faults:
            self.failures.append(f"{label}: {'; '.join(faults)}")
            print(f"FAIL  {label}: {'; '.join(faults)}\n      {last}")
        else:
            print(f"ok    {label}: exit {result.returncode}, {last}")


def damaged_log(text, out, pattern, replacement, count=1):
    changed, done = re.subn(pattern, replacement, text, count=count, flags=re.M)
    if done != count:
        raise SystemExit(f"bad input {out}: '{pattern}' matched {done} times in the good log")
    pathlib.Path(out).write_text(changed)
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--simulator", required=True, help="the simulator's command line, as the check takes it")
    parser.add_argument("--time-limit", type=float, default=300.0)
    parser.add_argument("--sram-models", required=True, help="folder of the kit's SRAM models, for the fault run")
    parser.add_argument("--fault", required=True, help="the fault run's macro, as mbist_check.py takes it")
    parser.add_argument("--fault-word", required=True)
    parser.add_argument("--fault-bit", required=True)
    parser.add_argument("--fault-value", required=True)
    args = parser.parse_args()

    work = pathlib.Path(args.work).resolve()
    netlist = pathlib.Path(args.netlist).resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    check = [sys.executable, CHECKS / "mbist_check.py", "--simulator", args.simulator, "--time-limit", args.time_limit]

    # the good run, whose log the damaged copies start from
    good = subprocess.run([str(word) for word in check + ["--netlist", netlist, "--work", work / "good"]],
                          cwd=ROOT, capture_output=True, text=True)
    if good.returncode != 0:
        print(f"FAIL  the good netlist does not pass, so no bad input means anything:\n{good.stdout}{good.stderr}")
        print("0 passed, 1 failed")
        return 1
    log = (work / "good" / "mbist.log").read_text()
    cases = Cases()

    # damaged results
    from_log = check + ["--netlist", netlist, "--work", work / "logs", "--log"]
    cases.run("results, one macro line missing",
              from_log + [damaged_log(log, work / "missing_macro.log", r"^MACRO 7 .*\n", "")], r"no result for u_core.u_bin.u_spec1")
    cases.run("results, a fail bit unknown",
              from_log + [damaged_log(log, work / "unknown_fail.log", r"^(MACRO 3 .* fail )0$", r"\g<1>X")], r"the fail bit of u_core.u_engine.u_bank1.u_macro reads X")
    cases.run("results, MBIST_FAIL unknown",
              from_log + [damaged_log(log, work / "unknown_register.log", r"mbist_fail 0000$", "mbist_fail 0X00")],
              r"MBIST_FAIL reads 0X00")
    cases.run("results, the bench stopped before its end",
              from_log + [damaged_log(log, work / "cut.log", r"^MBIST BENCH DONE\n(.|\n)*", "")], r"did not finish cleanly")
    cases.run("results, a fail bit without a wrong read",
              from_log + [damaged_log(log, work / "fail_without_read.log", r"^(MACRO 9 .* fail )0$", r"\g<1>1")],
              r"the chip reports fail, the bench saw 0 wrong reads")
    cases.run("results, a macro short of operations",
              from_log + [damaged_log(log, work / "short.log", r"^(MACRO 1 \S+ operations )2816", r"\g<1>2815")],
              r"u_cap1.u_macro saw 2815 operations, not March C-")

    # each run's results read as the other's
    fault = ["--sram-models", args.sram_models, "--fault", args.fault, "--fault-word", args.fault_word,
             "--fault-bit", args.fault_bit, "--fault-value", args.fault_value]
    cases.run("results, the fault run expecting a stuck bit in a clean run", from_log + [work / "good" / "mbist.log"] + fault,
              rf"failing macros none, expected \['{re.escape(args.fault)}'\]")
    faulty = subprocess.run([str(word) for word in check + ["--netlist", netlist, "--work", work / "fault"] + fault],
                            cwd=ROOT, capture_output=True, text=True)
    if faulty.returncode != 0:
        print(f"FAIL  the fault run does not pass, so its results are no bad input:\n{faulty.stdout}{faulty.stderr}")
        cases.failures.append("no fault run")
    else:
        cases.run(f"results, a stuck bit in {args.fault} read as a clean run", from_log + [work / "fault" / "mbist.log"],
                  rf"failing macros \['{re.escape(args.fault)}'\], expected none")

    # a macro whose BIST port never opens
    shutil.copyfile(netlist, work / "bist_closed.v")
    tie = subprocess.run([sys.executable, CHECKS / "netlist_fault.py", work / "bist_closed.v", "--out", work / "bist_closed.v",
                          "--tie", "u_core.u_siso.u_soft0.u_macro", "A_BIST_EN", "0"], capture_output=True, text=True)
    if tie.returncode != 0:
        print(f"FAIL  bad input bist_closed.v: {tie.stdout}{tie.stderr}")
        cases.failures.append("no bist_closed.v")
    else:
        cases.run("netlist, BIST enable of u_soft0 tied low",
                  check + ["--netlist", work / "bist_closed.v", "--work", work / "bist_closed"],
                  r"MBIST_STATUS reads 000X")

    text = netlist.read_text()
    renamed, count = re.subn(r"\\u_core\.u_engine\.u_bank3\.u_macro ", r"\\u_core.u_engine.u_bank3.u_sram ", text)
    (work / "renamed.v").write_text(renamed)
    cases.run(f"netlist, bank 3 renamed ({count} place)", check + ["--netlist", work / "renamed.v", "--work", work / "renamed"],
              r"missing \['u_core.u_engine.u_bank3.u_macro'\]")

    (work / "broken.v").write_text(text + "\nmodule broken (\n")
    cases.run("netlist, a syntax error at its end", check + ["--netlist", work / "broken.v", "--work", work / "broken"],
              r"did not finish cleanly, exit [1-9]")

    timed = [word if word != args.time_limit else 0.2 for word in check]
    cases.run("simulation stopped by its time limit", timed + ["--netlist", netlist, "--work", work / "time_limit"],
              r"stopped after 0\.2 s")
    cases.run("no netlist", check + ["--netlist", work / "missing.v", "--work", work / "missing"], r"no netlist at")

    print(f"{cases.count - len(cases.failures)} passed, {len(cases.failures)} failed")
    return 1 if cases.failures else 0


if __name__ == "__main__":
    sys.exit(main())
