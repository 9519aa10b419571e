#!/usr/bin/env bash
# Sign-off of sea_spike release 1.1

set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-8}
log_dir=build/eco/signoff_steps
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
  grep -E '^(PASS|FAIL|OPEN|ERROR|N/A|SIGNOFF)|(PASS|FAIL)$|found$|as due$|^flow: (eco|Verdict)' "$log" | tail -n 60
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

# Build release 1.0's layout to GDS and the placed DEF, then change it into release 1.1
# Nothing below runs on a half-built or half-changed layout.
for target in "gds placed-def" eco-layout; do
  echo "=== $target: make $target"
  if ! make --no-print-directory $target > "$log_dir/${target%% *}.log" 2>&1; then
    tail -n 30 "$log_dir/${target%% *}.log"
    echo "sign-off stopped: make $target failed"
    exit 1
  fi
  grep '^flow:' "$log_dir/${target%% *}.log"
done

# Prove the changed routed netlist equal to the patched RTL, and see the proof fail on a damaged copy
step eco-equivalence make --no-print-directory eco-equivalence
step eco-equivalence-fails make --no-print-directory eco-equivalence-fails

# Extract the changed layout as the sign-off command does
rc_dir=build/eco/signoff_parasitics
step parasitics signoff run signoff/sea_spike_eco.toml --only parasitics --out "$rc_dir" -j "$jobs"
spef_slow=$rc_dir/parasitics/slow_1p08V_125C.spef
if [ ! -s "$spef_slow" ]; then
  echo "sign-off stopped: the extraction wrote no $spef_slow"
  exit 1
fi

# Build the hand-off views of release 1.1 and check the timing models
step handoff make --no-print-directory eco-handoff
step handoff-fails make --no-print-directory eco-handoff-fails
step check-timing-model-fails make --no-print-directory eco-check-timing-model-fails

# Start the sign-off command on the changed layout
# It takes about an hour, so the own checks run beside it.
echo "=== signoff: signoff run signoff/sea_spike_eco.toml -j $jobs --record"
signoff_start=$SECONDS
signoff run signoff/sea_spike_eco.toml -j "$jobs" --record > "$log_dir/signoff.log" 2>&1 &
signoff_pid=$!

# Run the project's own checks of what the command does not measure, on release 1.1
for check in check-utilization check-constraints scan-shift reset-state reset-state-netlist check-layout check-transitions \
    check-layout-fails check-utilization-fails check-constraints-fails check-transitions-fails scan-shift-fails \
    reset-state-fails reset-state-netlist-fails; do
  step "$check" make --no-print-directory "eco-$check"
done

# Wait for the sign-off command
wait $signoff_pid
judge signoff $? $((SECONDS - signoff_start))

echo "$passed passed, $open open, ${#failed[@]} failed"
if [ ${#failed[@]} -gt 0 ]; then
  echo "failed: ${failed[*]}"
  exit 1
fi
