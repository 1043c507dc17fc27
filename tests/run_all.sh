#!/usr/bin/env bash
# every test of the project, in lanes side by side; a line per step as it ends, then a summary and "N passed, N failed"
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
logs=build/test
rm -rf "$logs"
mkdir -p "$logs"
export PYTHONDONTWRITEBYTECODE=1

# a step's verdict goes to a file of its own, so that steps can run side by side
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "PASS  $name ($((SECONDS - start)) s)" > "$logs/$name.result"
  else
    {
      echo "FAIL  $name ($((SECONDS - start)) s), last lines of $logs/$name.log:"
      tail -n 15 "$logs/$name.log" | sed 's/^/      /'
    } > "$logs/$name.result"
  fi
  head -n 1 "$logs/$name.result"
}

# the generated cases must be what their generator writes today
cases_current() {
  mkdir -p "$logs/cases" && python3 tests/cases/gen_cases.py --out "$logs/cases" && diff -r -x gen_cases.py tests/cases "$logs/cases"
}

# sign-off's function checks on the three-multiplier derivative, whose design file must be what its generator
# writes, with three passes; a verdict of FAIL or ERROR exits non-zero
signoff_function() {
  make mult3-design-check && make sources-mult3 && \
    signoff run signoff/atyrau_fdeq_mult3.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff_function
}

# release 1.0's bench on its sources with the capture mend
signoff_release_bench() {
  make sources-bench sources-release && signoff run signoff/atyrau_fdeq.toml --only lock,design,bench -j 6 --out build/signoff_release_bench
}

# revision B's patched sources and its bench on them
signoff_eco1_bench() {
  make sources-eco1 && signoff run signoff/atyrau_fdeq_eco1.toml --only lock,design,bench -j 8 --out build/signoff_eco1_bench
}

# the 150 MHz grade's design file as its generator writes it, and revision B's bench on the grade's sources
signoff_150_bench() {
  make grade-design-check && make grade-sources && \
    signoff run signoff/atyrau_fdeq_150.toml --only lock,design,bench -j 8 --out build/signoff_150_bench
}

# the patched sources that several lanes read are made once, before the lanes start
steps=(sources)
step sources make sources-bench sources-release sources-eco1 grade-sources sources-mult3

# three lanes side by side: the layout flows of four threads each, and the benches and unit tests
lane_flows() {
  step flow make ci
  step flow_150 make ci GRADE=150
}
lane_derivative() {
  step flow_mult3 make ci DERIVATIVE=mult3
  step signoff_function signoff_function
}
lane_benches() {
  step model bash -c 'cd model && python3 -m unittest discover -s tests'
  step cases cases_current
  step unit_fft bash tests/unit/fft/run.sh "$root/$logs/unit_fft"
  step unit_fft_150 bash tests/unit/fft/run.sh --grade 150 "$root/$logs/unit_fft_150"
  step unit_bin python3 tests/unit/bin/run.py --out "$root/$logs/unit_bin"
  step unit_siso bash tests/unit/siso/run.sh "$root/$logs/unit_siso"
  step unit_seqcap bash tests/unit/seqcap/run.sh "$root/$logs/unit_seqcap"
  step unit_infra env WORK="$root/$logs/unit_infra" bash tests/unit/infra/run.sh
  step signoff_eco1_bench signoff_eco1_bench
  step signoff_150_bench signoff_150_bench
  step signoff_release_bench signoff_release_bench
  step overrun_streams make check-high-rate-tests check-high-rate OVERRUN_JOBS=2
}
steps+=(flow flow_150 flow_mult3 signoff_function model cases unit_fft unit_fft_150 unit_bin unit_siso unit_seqcap unit_infra
        signoff_eco1_bench signoff_150_bench signoff_release_bench overrun_streams report_tests)

lane_flows &
lane_derivative &
lane_benches &
wait

# the report tests read release 1.0's synthesis, so they come once its flow has ended
step report_tests make checklist-test worst-paths-test fill-timing-test size-table-test eco-gds-test check-seal-ring-test endpoint-count-test

# every step must have left a verdict; one without is a failure
passed=0
failed=0
echo "summary:"
for name in "${steps[@]}"; do
  if [ ! -f "$logs/$name.result" ]; then
    echo "FAIL  $name (no verdict)"
    failed=$((failed + 1))
  elif head -n 1 "$logs/$name.result" | grep -q '^PASS'; then
    head -n 1 "$logs/$name.result"
    passed=$((passed + 1))
  else
    cat "$logs/$name.result"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
