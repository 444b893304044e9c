#!/bin/bash
# Every level from its sources to GDS, the sign-off command on each, and the
# project's own checks. Runs for hours; every step runs even after a failure.
set -uo pipefail
cd "$(dirname "$0")/.."
threads=${NUM_THREADS:-8}
failed=0
steps=0
mkdir -p build/signoff_logs

step() {
  local name=$1
  shift
  echo "== $name: $*"
  steps=$((steps + 1))
  if "$@" > "build/signoff_logs/$name.log" 2>&1; then
    echo "   pass"
  else
    echo "   FAILED, see build/signoff_logs/$name.log"
    failed=$((failed + 1))
  fi
}

for level in tcm_slice tcm_bank; do
  # the slice's views come from its routed database, one corner a session
  step "${level}_gds" make LEVEL=$level NUM_THREADS="$threads" VIEWS_STAGE=final gds
  if [ "$level" = tcm_slice ]; then
    step slice_views make LEVEL=tcm_slice NUM_THREADS="$threads" VIEWS_STAGE=final views
  fi
  # exits 0 on PASS and on OPEN, where every miss stands in signoff/pending
  step "${level}_signoff" signoff run signoff/$level.toml -j "$threads" --out build/signoff/$level

  # own checks; the placement reports give the stage margins their first row
  step "${level}_place_reports" make LEVEL=$level NUM_THREADS="$threads" VIEWS_STAGE=final report
  step "${level}_targets" openroad -python -no_splash -no_init -exit -threads "$threads" \
    scripts/check_targets.py $level build/$level/final.odb
  step "${level}_rc" openroad -python -no_splash -no_init -exit -threads "$threads" \
    scripts/rc_correlation.py $level
  step "${level}_margin" python3 scripts/stage_margin.py $level build/signoff/$level
  for corner in ss ff; do
    step "${level}_clocks_$corner" env LEVEL=$level CORNER=$corner \
      openroad -no_splash -no_init -exit -threads "$threads" scripts/clock_report.tcl
  done
done

# the views that chip integration receives, read back as the chip reads them
step handoff make NUM_THREADS="$threads" handoff
step handoff_check make NUM_THREADS="$threads" handoff-check

# proof behind the top's functional exception on the slices' scan inputs
step scan_inputs python3 scripts/check_scan_inputs.py build/tcm_slice/final.v build/tcm_bank/final.v
step slice_scan python3 scripts/scan_shift.py tcm_slice build/tcm_slice/final.v --work build/scan_sim/tcm_slice
step bank_scan python3 scripts/scan_shift.py tcm_bank build/tcm_bank/final.v build/tcm_slice/final.v \
  --work build/scan_sim/tcm_bank
for corner in ss ff; do
  for mode in func shift; do
    step "flat_${corner}_$mode" env CORNER=$corner MODE=$mode \
      sta -no_splash -threads "$threads" -exit scripts/flat_timing.tcl
  done
done
step four_state python3 scripts/four_state.py --out build/signoff_logs/four_state

# the verdicts, as the command printed them
for level in tcm_slice tcm_bank; do
  grep -h "^SIGNOFF" "build/signoff_logs/${level}_signoff.log" | sed "s/^/$level: /"
done
echo "signoff: $((steps - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
