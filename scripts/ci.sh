#!/bin/bash
# Checks run on every landing: function and lock at both levels, the slice
# through placement, the early constraint checks and the floorplan targets.
set -euo pipefail
cd "$(dirname "$0")/.."
threads=${NUM_THREADS:-8}
failed=0
steps=0

step() {
  echo "== $*"
  steps=$((steps + 1))
  if ! "$@"; then
    echo "FAILED: $*"
    failed=$((failed + 1))
  fi
}

verdict() {
  # signoff exits 0 on PARTIAL and OPEN; a FAIL line or exit 1 is a failure
  local log=$1
  shift
  "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && ! grep -q "^SIGNOFF FAIL" "$log"
}

lane_bench() {
  # the level evaluator's unit bench, which reaches counter saturation
  local root=$PWD
  verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
    --top-module level_lane_tb --Mdir "$root/build/ci/lane" -o lane \
    "$root/rtl/tcm_pkg.sv" "$root/rtl/level_defects.sv" "$root/rtl/level_lane.sv" \
    "$root/tb/level_lane_tb.sv" > build/ci/lane_build.log 2>&1
  build/ci/lane/lane | tee build/ci/lane_run.log | grep -v '^- '
  [ "$(grep -v '^- ' build/ci/lane_run.log | tail -1)" = "BENCH PASS" ]
}

scan_input_cases() {
  # the proof behind the top's scan-input exception passes on a good netlist
  # and fails on each bad one
  local dir=tests/cases/scan_inputs
  python3 scripts/check_scan_inputs.py $dir/good.v || return 1
  for bad in $dir/bad_*.v; do
    if python3 scripts/check_scan_inputs.py "$bad"; then
      echo "check_scan_inputs passed $bad"
      return 1
    fi
  done
}

mkdir -p build/ci

step python3 model/tcm_model.py --selftest
step lane_bench
step scan_input_cases
step python3 scripts/four_state.py --out build/ci/four_state

step verdict build/ci/bank_function.log \
  signoff run signoff/tcm_bank.toml --only lock,design,bench,mutants,coverage -j "$threads" --out build/signoff/ci_bank_function
step verdict build/ci/slice_function.log \
  signoff run signoff/tcm_slice.toml --only lock,design -j "$threads" --out build/signoff/ci_slice_function

step make LEVEL=tcm_slice NUM_THREADS="$threads" place check
step openroad -python -no_splash -no_init -exit scripts/check_targets.py tcm_slice build/tcm_slice/place.odb
step verdict build/ci/slice_early.log \
  signoff run signoff/tcm_slice.toml --early build/tcm_slice/place.odb -j "$threads" --out build/signoff/ci_slice_early

step make LEVEL=tcm_bank NUM_THREADS="$threads" synth
step verdict build/ci/bank_early.log \
  signoff run signoff/tcm_bank.toml --early build/tcm_bank/synth.v -j "$threads" --out build/signoff/ci_bank_early

passed=$((steps - failed))
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
