#!/bin/bash
# Checks run on every landing: function and lock at both levels, the slice
# through placement, the early constraint checks and the floorplan targets.
set -euo pipefail
cd "$(dirname "$0")/.."
threads=${NUM_THREADS:-8}
failed=0

step() {
  echo "== $*"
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

mkdir -p build/ci

step verdict build/ci/bank_function.log \
  signoff run signoff/tcm_bank.toml --only lock,design,bench,mutants -j "$threads" --out build/signoff/ci_bank_function
step verdict build/ci/slice_function.log \
  signoff run signoff/tcm_slice.toml --only lock,design -j "$threads" --out build/signoff/ci_slice_function

step make LEVEL=tcm_slice NUM_THREADS="$threads" place check
step verdict build/ci/slice_early.log \
  signoff run signoff/tcm_slice.toml --early build/tcm_slice/place.odb -j "$threads" --out build/signoff/ci_slice_early

step make LEVEL=tcm_bank NUM_THREADS="$threads" synth
step verdict build/ci/bank_early.log \
  signoff run signoff/tcm_bank.toml --early build/tcm_bank/synth.v -j "$threads" --out build/signoff/ci_bank_early

passed=$((6 - failed))
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
