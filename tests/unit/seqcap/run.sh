#!/bin/bash
# usage: tests/unit/seqcap/run.sh [build folder]
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$(realpath -m "${1:-$root/build/seqcap}")
bench=$root/tests/unit/seqcap
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build/logs"

flags=(--binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN)
passed=0
failed=0

build_bench() {
  local name=$1
  shift
  if ! verilator "${flags[@]}" -Mdir "$build/$name" -o "$name" "$@" > "$build/logs/build_$name.log" 2>&1; then
    echo "FAIL build $name (see $build/logs/build_$name.log)"
    failed=$((failed + 1))
    return 1
  fi
}

# run NAME BINARY EXPECT ARGS...: EXPECT is PASS, or the name of the check that must stop the run
run_case() {
  local name=$1 binary=$2 expect=$3
  shift 3
  local log=$build/logs/$name.log
  timeout 600 "$binary" "$@" > "$log" 2>&1
  local status=$?
  if [ "$expect" = PASS ]; then
    if [ $status -eq 0 ] && [ "$(tail -n 20 "$log" | grep -c '^PASS$')" -eq 1 ]; then
      passed=$((passed + 1))
      echo "pass $name: $(grep -E '^worst|^test|blocks in' "$log" | tr '\n' ' ')"
      return
    fi
  elif [ $status -ne 0 ] && grep -q -- "$expect" "$log"; then
    passed=$((passed + 1))
    echo "pass $name: stopped by $expect as it must"
    return
  fi
  failed=$((failed + 1))
  echo "FAIL $name (status $status, see $log)"
}

rtl=$root/rtl
capture_files=(+define+FUNCTIONAL -v "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" -v "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$rtl/sync_2ff.sv" "$rtl/mbist_collar.sv" "$rtl/sram_1p256x64.sv" "$rtl/cap_ddr_input.sv" "$rtl/cap_fifo.sv"
  "$rtl/cap_framing.sv" "$rtl/cap_ring_writer.sv" "$rtl/sym_capture.sv" "$rtl/pass_sequencer.sv" "$bench/cap_tb.sv")

# sequencer with three and two passes
for passes in 3 2; do
  binary=$build/seq$passes/seq$passes
  build_bench "seq$passes" -GNUM_MULT=$passes --top-module seq_tb "$bench/seq_tb.sv" "$rtl/pass_sequencer.sv" || continue
  for seed in 1 2 3; do
    run_case "seq${passes}_fast_$seed" "$binary" PASS +mode=fast +seed=$seed
  done
  run_case "seq${passes}_gaps" "$binary" PASS +mode=fast +gaps=70 +seed=4
  run_case "seq${passes}_slow_out" "$binary" PASS +mode=slow_out +seed=1
  run_case "seq${passes}_slow_siso" "$binary" PASS +mode=slow_siso +seed=1
  run_case "seq${passes}_real" "$binary" PASS +mode=real +blocks=12 +seed=1
  run_case "seq${passes}_restart" "$binary" PASS +mode=fast +restart=3000 +seed=5
done

# sequencer faults that the checks must catch
binary=$build/seq3/seq3
if [ -x "$binary" ]; then
  run_case seq_fault_tail "$binary" tail_version +mode=slow_out +fault=tail +seed=1
  run_case seq_fault_first_sweep "$binary" first_sweep_ +mode=slow_out +fault=first_sweep +seed=1
  run_case seq_fault_last_sweep "$binary" last_sweep_after_next_first +mode=slow_out +fault=last_sweep +seed=1
  run_case seq_fault_last_z "$binary" last_pass_after_readout +mode=slow_out +fault=last_z +seed=1
  run_case seq_fault_block_number "$binary" hold_target +mode=slow_out +fault=block_number +seed=1
  run_case seq_fault_newest_first "$binary" "before older block" +mode=fast +fault=newest_first +seed=1
  run_case seq_fault_enable "$binary" "en_eng" +mode=fast +fault=late_enable +seed=1
fi

# capture with the sequencer
binary=$build/cap/cap
if build_bench cap --top-module cap_tb "${capture_files[@]}"; then
  run_case cap_nominal_1 "$binary" PASS +test=nominal +seed=1
  run_case cap_nominal_2 "$binary" PASS +test=nominal +seed=2
  for test in sync short drop replace fast restart cap_reset overflow; do
    run_case "cap_$test" "$binary" PASS +test=$test +seed=1
  done
  run_case cap_overflow_unchecked "$binary" no_overflow +test=overflow_unchecked +seed=1
  run_case cap_late_f0 "$binary" window_kept +test=late_f0 +seed=1
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
