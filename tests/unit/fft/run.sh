#!/usr/bin/env bash
# transform engine unit bench at both multiplier counts; usage: run.sh [--grade NAME] [build folder]
# --grade 150 takes each module of rtl/grade150 in place of the released file of the same name
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
grade=
if [ "${1:-}" = --grade ]; then
  grade=${2:?--grade needs a speed grade, such as 150}
  shift 2
fi
build=${1:-$root/build/fft/unit${grade:+_grade$grade}}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

PYTHONDONTWRITEBYTECODE=1 python3 "$root/tests/unit/fft/gen_vectors.py" "$build/program.hex"

sources=(
  "$root"/rtl/fft_*.sv
  "$root/rtl/sram_2p256x32.sv"
  "$root/rtl/mbist_collar.sv"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$root/tests/unit/fft/fft_engine_tb.sv"
)

if [ -n "$grade" ]; then
  modules=$root/rtl/grade$grade
  replaced=0
  for number in "${!sources[@]}"; do
    own=$modules/$(basename "${sources[$number]}")
    if [[ ${sources[$number]} == "$root"/rtl/* && -f $own ]]; then
      sources[$number]=$own
      replaced=$((replaced + 1))
      echo "grade $grade: ${own#"$root"/}"
    fi
  done
  if [ "$replaced" -eq 0 ]; then
    echo "grade $grade: no module in $modules replaces a source of this bench"
    exit 1
  fi
fi

passed=0
failed=0
for multipliers in 3 2; do
  log=$build/num_mult_$multipliers.log
  if verilator --binary --timing -j 2 -Wno-fatal -DFUNCTIONAL --top-module fft_engine_tb \
       -GNUM_MULT=$multipliers -Mdir "$build/obj_$multipliers" "${sources[@]}" > "$log" 2>&1 \
     && "$build/obj_$multipliers/Vfft_engine_tb" +program="$build/program.hex" >> "$log" 2>&1 \
     && grep -q '^BENCH PASS' "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  grep -E '^(case|NUM_MULT|FAIL|%Error|[0-9]+ passed)' "$log" | sed "s/^/NUM_MULT=$multipliers: /" || true
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
