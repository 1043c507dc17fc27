#!/bin/bash
# Builds and runs the infrastructure benches with Verilator against the kit's
# behavioural models (FUNCTIONAL selects the SRAM models without timing checks).
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${WORK:-$root/build/infra/unit}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  -v "$kit/sg13g2_io/verilog/sg13g2_io.v"
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)

benches=(sram_wrapper_tb mbist_tb spi_regs_tb clock_reset_tb chip_infra_tb)
passed=0
failed=0

for bench in "${benches[@]}"; do
  folder=$work/$bench
  mkdir -p "$folder"

  # the kit's pad models drive their inout pins, which Verilator calls ASSIGNIN
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN -Wno-SPECIFYIGN \
       +define+FUNCTIONAL -j 2 --Mdir "$folder/obj" -o tb "${models[@]}" -y "$root/rtl" \
       "$root/tests/unit/infra/$bench.sv" --top-module "$bench" > "$folder/build.log" 2>&1; then
    echo "$bench: FAIL (build, see $folder/build.log)"
    failed=$((failed + 1))
    continue
  fi

  timeout 300 "$folder/obj/tb" > "$folder/run.log" 2>&1
  if [ "$(grep -c 'BENCH FAIL' "$folder/run.log")" = 0 ] && grep -q 'BENCH PASS' "$folder/run.log"; then
    echo "$bench: pass"
    passed=$((passed + 1))
  else
    echo "$bench: FAIL (see $folder/run.log)"
    grep -m 5 'BENCH FAIL' "$folder/run.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
