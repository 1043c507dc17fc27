#!/usr/bin/env python3
"""The floorplan check must fail on a macro turned by 90 degrees."""
import os
import pathlib
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lef"


def main():
    bad = HERE / "tests/rotated_macro.def"
    lefs = [PLATFORM / name for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef",
                                         "bondpad_70x70.lef", "RM_IHPSG13_1P_256x64_c2_bm_bist.lef")]
    result = subprocess.run([sys.executable, HERE / "check_floorplan.py", "--def", bad, "--start", bad,
                             "--lef", *lefs, "--pads", HERE.parent / "doc/interface.rst"],
                            capture_output=True, text=True)
    expected = "u_core.u_bin.u_chan.u_macro is in E; macros stay in R0 (N) or MX (FS), never rotated"
    failures = []
    if result.returncode != 1:
        failures.append(f"exit {result.returncode}, expected 1")
    if expected not in result.stdout:
        failures.append("the rotated macro was not reported")
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"check on {bad.name}: {result.stdout.splitlines()[-1] if result.stdout else result.stderr.strip()}")
    print(f"{2 - len(failures)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
