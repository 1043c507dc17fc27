import argparse
import os
import pathlib
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
SRAM = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
sys.path.insert(0, str(ROOT / "model"))

from fdeq import schedule  # noqa: E402

SOURCES = sorted((ROOT / "rtl").glob("bin_*.sv")) + [
    ROOT / "rtl/sram_1p256x64.sv",
    ROOT / "rtl/mbist_collar.sv",
    SRAM / "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    SRAM / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    HERE / "bin_unit_tb.sv",
]

# scenario, plusargs
RUNS = [
    ("sweeps", ["+seed=1"]),
    ("sweeps", ["+seed=2", "+free_phase"]),
    ("saturation", ["+seed=3"]),
    ("small", ["+seed=4", "+free_phase", "+bist"]),
    ("scale", ["+seed=5"]),
]


def grade_sources(grade):
    # each module of rtl/gradeNAME in place of the released file of the same name
    modules = ROOT / f"rtl/grade{grade}"
    sources = []
    for source in SOURCES:
        own = modules / source.name
        if source.parent == ROOT / "rtl" and own.is_file():
            print(f"grade {grade}: {own.relative_to(ROOT)}")
            source = own
        sources.append(source)
    if sources == SOURCES:
        raise SystemExit(f"grade {grade}: no module in {modules} replaces a source of this bench")
    return sources


def main():
    parser = argparse.ArgumentParser(description="bin_unit bench against the reference model")
    parser.add_argument("--grade", choices=sorted(name for name in schedule.GRADES if name != "1.0"),
                        help="take the grade's own modules from rtl/gradeNAME and check its sweep timing")
    parser.add_argument("--out", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected bit in every scenario; every run must then fail")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    if args.out is None:
        args.out = ROOT / ("build/bin/unit" + (f"_grade{args.grade}" if args.grade else ""))

    sources = SOURCES
    parameters = []
    if args.grade:
        sources = grade_sources(args.grade)
        stages = schedule.GRADES[args.grade].sweep_stages
        print(f"grade {args.grade}: {stages} per-bin stages added")
        parameters = [f"-GEXTRA_STAGES={stages}"]

    vectors = args.out / "vectors"
    subprocess.run([sys.executable, str(HERE / "gen_vectors.py"), str(vectors), "--seed", str(args.seed)]
                   + (["--corrupt"] if args.corrupt else []), check=True)

    objects = args.out / "obj"
    build = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-DFUNCTIONAL", "--top-module", "bin_unit_tb", "-j", str(args.threads),
             "--Mdir", str(objects), "-o", "bin_unit_tb"] + parameters + [str(source) for source in sources]
    result = subprocess.run(build, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:], result.stderr[-4000:])
        print("0 passed, 1 failed")
        return 1

    passed = 0
    failed = 0
    for scenario, plusargs in RUNS:
        name = ",".join([scenario] + [word.lstrip("+") for word in plusargs])
        try:
            run = subprocess.run([str(objects / "bin_unit_tb"), f"+vectors={vectors / scenario}"] + plusargs,
                                 capture_output=True, text=True, timeout=600)
            output = run.stdout + run.stderr
            # the simulator's own closing report starts with "- "
            lines = [line for line in run.stdout.splitlines() if line.strip() and not line.startswith("- ")]
            ok = run.returncode == 0 and bool(lines) and lines[-1].strip() == "BENCH PASS" \
                and "BENCH FAIL" not in output
        except subprocess.TimeoutExpired:
            output = "time-out\n"
            ok = False
        (args.out / f"{name}.log").write_text(output)
        if args.corrupt:
            ok = not ok
            print(f"{'failed as it must' if ok else 'PASSED ON A CORRUPTED EXPECTATION'} {name}")
        else:
            print(f"{'PASS' if ok else 'FAIL'} {name}")
        if not ok:
            print("".join(line + "\n" for line in output.splitlines()[-12:]), end="")
        passed += ok
        failed += not ok

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
