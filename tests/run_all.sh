#!/usr/bin/env bash
# every test of the project in turn; one line per step, then "N passed, N failed"
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
logs=build/test
rm -rf "$logs"
mkdir -p "$logs"
export PYTHONDONTWRITEBYTECODE=1

passed=0
failed=0
failed_steps=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $logs/$name.log:"
    tail -n 15 "$logs/$name.log" | sed 's/^/      /'
  fi
}

# the generated cases must be what their generator writes today
cases_current() {
  mkdir -p "$logs/cases" && python3 tests/cases/gen_cases.py --out "$logs/cases" && diff -r -x gen_cases.py tests/cases "$logs/cases"
}

# sign-off's function checks: a verdict of FAIL or ERROR exits non-zero
signoff_function() {
  signoff run signoff/atyrau_fdeq.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff_function
}

# revision B's patched sources and its bench on them
signoff_eco1_bench() {
  make sources-eco1 && signoff run signoff/atyrau_fdeq_eco1.toml --only lock,design,bench -j 8 --out build/signoff_eco1_bench
}

# the 150 MHz grade's design file as its generator writes it, and revision B's bench on the grade's sources
signoff_150_bench() {
  make grade-design-check && make sources-eco1 && \
    signoff run signoff/atyrau_fdeq_150.toml --only lock,design,bench -j 8 --out build/signoff_150_bench
}

step model bash -c 'cd model && python3 -m unittest discover -s tests'
step cases cases_current
step unit_fft bash tests/unit/fft/run.sh "$root/$logs/unit_fft"
step unit_fft_150 bash tests/unit/fft/run.sh --grade 150 "$root/$logs/unit_fft_150"
step unit_bin python3 tests/unit/bin/run.py --out "$root/$logs/unit_bin"
step unit_siso bash tests/unit/siso/run.sh "$root/$logs/unit_siso"
step unit_seqcap bash tests/unit/seqcap/run.sh "$root/$logs/unit_seqcap"
step unit_infra env WORK="$root/$logs/unit_infra" bash tests/unit/infra/run.sh
step signoff_function signoff_function
step signoff_eco1_bench signoff_eco1_bench
step flow make ci
step signoff_150_bench signoff_150_bench
step flow_150 make ci GRADE=150
step report_tests make checklist-test worst-paths-test fill-timing-test size-table-test eco-gds-test check-seal-ring-test endpoint-count-test

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
