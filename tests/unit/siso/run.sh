#!/usr/bin/env bash
# SISO decoder and LLR formatter unit benches; usage: run.sh [build folder]
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/siso/unit}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

if ! PYTHONDONTWRITEBYTECODE=1 python3 "$root/tests/unit/siso/gen_siso_vectors.py" "$build/vectors" > "$build/vectors.log" 2>&1; then
  cat "$build/vectors.log"
  echo "0 passed, 1 failed"
  exit 1
fi

common=(
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$root/rtl/mbist_collar.sv"
  "$root/rtl/sram_1p256x32.sv"
  "$root"/rtl/siso_*.sv
)

passed=0
failed=0
run() {
  local bench=$1
  shift
  local log=$build/$bench.log
  if verilator --binary --timing -j 2 -Wno-fatal -DFUNCTIONAL --top-module "$bench" \
       -Mdir "$build/obj_$bench" "$@" > "$log" 2>&1 \
     && (cd "$root" && "$build/obj_$bench/V$bench" +cases="$build/vectors/siso_cases.hex") >> "$log" 2>&1 \
     && grep -Eq '^[a-z_]+: [1-9][0-9]* passed, 0 failed' "$log" && ! grep -q '%Error' "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    tail -n 5 "$log"
  fi
}

run siso_decoder_tb "${common[@]}" "$root/tests/unit/siso/siso_decoder_tb.sv"
run llr_formatter_tb "${common[@]}" "$root/rtl/llr_formatter.sv" "$root/tests/unit/siso/llr_formatter_tb.sv"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
