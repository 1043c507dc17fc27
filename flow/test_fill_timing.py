#!/usr/bin/env python3
"""The fill timing's verdict must pass on good results and fail on each bad input in flow/tests/fill_timing.

Each report case is the base folder with the case's files laid over it, judged in a scratch folder.
Exit 0 when every case ends as expected, 1 otherwise.
"""
import argparse
import pathlib
import shutil
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
CASES = HERE / "tests" / "fill_timing"
sys.path.insert(0, str(HERE))
import fill_timing  # noqa: E402

# name, folder laid over the base, exit status, a line that the run must print
REPORT_CASES = [
    ("fill within the margin", None, 0, "fill timing: PASS"),
    ("setup negative with the fill", "setup_negative", 1, "FAIL func setup slow: -0.052 ns with the fill"),
    ("hold negative with the fill", "hold_negative", 1, "FAIL func hold fast: -0.004 ns with the fill"),
    ("sign-off slack not met again", "not_met_again", 1, "FAIL func setup slow: 0.140000 ns without fill, the sign-off run has 0.132359 ns"),
    ("parasitics lost with the fill", "annotation_lost", 1, "FAIL func fast: 3 drivers without parasitics before the fill, 5 with it"),
    ("timing report cut short", "report_cut_short", 2, "func_slow_fill.tsv: no min figures"),
]


def judge(name, good, detail):
    print(f"{'ok  ' if good else 'FAIL'}  {name}: {detail}")
    return good


def report_case(work, name, overlay, status, expected):
    folder = work / (overlay or "base")
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(CASES / "base", folder)
    if overlay:
        shutil.copytree(CASES / overlay, folder, dirs_exist_ok=True)
    result = subprocess.run([sys.executable, str(HERE / "fill_timing.py"), "--report-only", "--modes", "func",
                             "--def", "routed.def", "--gds", "filled.gds", "--map", "layers.map",
                             "--signoff", str(folder / "signoff"), "--work", str(folder)],
                            capture_output=True, text=True, stdin=subprocess.DEVNULL, timeout=60)
    text = result.stdout + result.stderr
    good = result.returncode == status and expected in text
    detail = f"exit {result.returncode}" + ("" if expected in text else f", no line with '{expected}'")
    return judge(name, good, detail)


def spef_cases():
    """The parasitics without fill must equal the sign-off run's at every corner, units aside."""
    folder = CASES / "spef"
    results = []
    try:
        units, body = fill_timing.check_reproduced(folder / "bare.spef", folder / "same_signoff")
        totals = fill_timing.net_totals(body)
        good = units == {"slow": 1.12, "fast": 0.88} and totals == {"net_late": 0.2, "u_core.word[3]": 0.05}
        results.append(judge("same parasitics as the sign-off", good, f"units {units}, nets {totals}"))
    except fill_timing.Unreadable as error:
        results.append(judge("same parasitics as the sign-off", False, str(error)))
    try:
        fill_timing.check_reproduced(folder / "bare.spef", folder / "changed_signoff")
        results.append(judge("parasitics other than the sign-off's", False, "passed"))
    except fill_timing.Unreadable as error:
        results.append(judge("parasitics other than the sign-off's", "differs from the sign-off run's fast" in str(error), str(error)))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, type=pathlib.Path, help="scratch folder")
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    results = [report_case(args.work, *case) for case in REPORT_CASES] + spef_cases()
    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
