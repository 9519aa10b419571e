#!/usr/bin/env bash
# Sign-off of sea_spike

set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-8}
log_dir=build/signoff_steps
rm -rf "$log_dir"
mkdir -p "$log_dir"
passed=0
open=0
failed=()

# Judge one finished step, and take a failure listed under its name in the open items as open
judge() {
  local name=$1 status=$2 seconds=$3
  local log=$log_dir/$name.log
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "=== $name: PASS ($seconds s)"
  elif grep -q "^$name[[:space:]]" signoff/pending; then
    open=$((open + 1))
    echo "=== $name: OPEN ($seconds s), listed in signoff/pending"
  else
    failed+=("$name")
    echo "=== $name: FAIL ($seconds s)"
  fi
  grep -E '^(PASS|FAIL|OPEN|ERROR|N/A|SIGNOFF)|(PASS|FAIL)$|found$|as due$' "$log" | tail -n 60
}

# Run one step into its log
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name: $*"
  "$@" > "$log_dir/$name.log" 2>&1
  judge "$name" $? $((SECONDS - start))
}

# Build the layout to GDS, and the placed DEF for the utilization check
# Nothing below runs on a half-built layout.
echo "=== gds: make gds placed-def"
if ! make --no-print-directory gds placed-def > "$log_dir/gds.log" 2>&1; then
  tail -n 30 "$log_dir/gds.log"
  echo "sign-off stopped: the layout did not reach GDS"
  exit 1
fi
grep '^flow:' "$log_dir/gds.log"

# Check the final database's wiring and the GDS's TopMetal1 density, and see both checks fail
step wiring-check make --no-print-directory wiring-check
step wiring-check-fails make --no-print-directory wiring-check-fails
step check-density make --no-print-directory check-density
step check-density-fails make --no-print-directory check-density-fails

# Extract the routed layout as the sign-off command does
# The hand-off views and the checks on sign-off's slow-corner wires read these files, and the views
# must exist before the command compares the committed ones with them.
rc_dir=build/signoff_parasitics
step parasitics signoff run signoff/sea_spike.toml --only parasitics --out "$rc_dir" -j "$jobs"
spef_slow=$rc_dir/parasitics/slow_1p08V_125C.spef
if [ ! -s "$spef_slow" ]; then
  echo "sign-off stopped: the extraction wrote no $spef_slow"
  exit 1
fi

# Build the hand-off views and check the timing models
step handoff make --no-print-directory SIGNOFF_PARASITICS=$rc_dir/parasitics handoff
step handoff-fails make --no-print-directory SIGNOFF_PARASITICS=$rc_dir/parasitics handoff-fails
step check-timing-model-fails make --no-print-directory SIGNOFF_PARASITICS=$rc_dir/parasitics check-timing-model-fails

# Hold the new abstract's signal pins and the pin orders to release 2.1's
step check-pins make --no-print-directory check-pins
step check-pins-fails make --no-print-directory check-pins-fails

# Start the sign-off command on the routed layout
# It takes about an hour, so the own checks run beside it.
echo "=== signoff: signoff run signoff/sea_spike.toml -j $jobs --record"
signoff_start=$SECONDS
signoff run signoff/sea_spike.toml -j "$jobs" --record > "$log_dir/signoff.log" 2>&1 &
signoff_pid=$!

# Run the project's own checks of what the command does not measure
step check-utilization make --no-print-directory check-utilization
step check-constraints make --no-print-directory check-constraints
step scan-shift make --no-print-directory scan-shift
step reset-state make --no-print-directory reset-state
step reset-state-netlist make --no-print-directory reset-state-netlist
step unit make --no-print-directory unit

# Check the tree and the transitions on sign-off's slow-corner wires
step check-layout make --no-print-directory LAYOUT_CHECK_SPEF=$spef_slow check-layout
step check-transitions make --no-print-directory CHECK_TRANSITION_SPEF=$spef_slow check-transitions

# Measure the end-fed drop at the default activity on sign-off's slow-corner wires
step grid-ir-default make --no-print-directory GRID_IR_SPEF=$spef_slow GRID_IR_WORK=build/grid_ir/default grid-ir

# Measure the end-fed drop in scan shift at the activity of the shift simulation, and see the
# conversion and the analysis stop on damaged copies of that activity
step grid-ir-shift make --no-print-directory GRID_IR_SHIFT_SPEF=$spef_slow grid-ir-shift
step grid-ir-shift-fails make --no-print-directory GRID_IR_SHIFT_SPEF=$spef_slow grid-ir-shift-fails

# See each own check fail on a damaged input
step check-layout-fails make --no-print-directory check-layout-fails
step check-utilization-fails make --no-print-directory check-utilization-fails
step check-constraints-fails make --no-print-directory check-constraints-fails
step check-transitions-fails make --no-print-directory check-transitions-fails
step scan-shift-fails make --no-print-directory scan-shift-fails
step reset-state-fails make --no-print-directory reset-state-fails
step reset-state-netlist-fails make --no-print-directory reset-state-netlist-fails
step unit-fails make --no-print-directory unit-fails

# Wait for the sign-off command
wait $signoff_pid
judge signoff $? $((SECONDS - signoff_start))

# Measure the end-fed drop at the workload's activity, which the command writes, and see the analysis
# stop on damaged copies of that activity
activity=build/signoff/sea_spike/activity/activity.tcl
step grid-ir-workload make --no-print-directory GRID_IR_SPEF=$spef_slow GRID_IR_ACTIVITY=$activity GRID_IR_WORK=build/grid_ir/workload grid-ir
step grid-ir-fails make --no-print-directory GRID_IR_SPEF=$spef_slow GRID_IR_ACTIVITY=$activity grid-ir-fails

echo "$passed passed, $open open, ${#failed[@]} failed"
if [ ${#failed[@]} -gt 0 ]; then
  echo "failed: ${failed[*]}"
  exit 1
fi
