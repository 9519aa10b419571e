#!/usr/bin/env bash
# Testbench runs in the four-state simulator (Poppy)

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# Take the cases named, or every case
cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
  for stimulus in tests/cases/*/stimulus.hex; do
    [ -e "$stimulus" ] || continue
    cases+=("$(basename "$(dirname "$stimulus")")")
  done
fi
if [ ${#cases[@]} -eq 0 ]; then
  echo "no cases under tests/cases" >&2
  exit 1
fi

# Write the source list from the design description
build=build/tb/four_state
mkdir -p "$build"
sram_models=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
{
  echo tb/models/sg13g2_slgcp_1.sv
  echo "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$sram_models/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  echo "$sram_models/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  echo "$sram_models/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  python3 -c '
import json
design = json.load(open("design.json"))
print("\n".join(design["files"] + design["bench"]["files"]))
'
} > "$build/sources.f"

# Run each case and judge its last line
failures=0
total_start=$EPOCHREALTIME
for name in "${cases[@]}"; do
  log=$build/$name.log
  echo "running $name"
  start=$EPOCHREALTIME
  status=0
  poppy sim -f "$build/sources.f" --top sea_spike_tb --timescale 1ns/1ps +define+FUNCTIONAL \
    --threads 1 --build-threads 4 --cache "$build/cache" \
    "+case=$name" +period_ns=7.5 > "$log" 2>&1 || status=$?
  seconds=$(awk -v a="$start" -v b="$EPOCHREALTIME" 'BEGIN { printf "%.1f", b - a }')
  last=$(grep -v '^$' "$log" | tail -n 1)
  result=PASS
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q -E 'BENCH FAIL|error' "$log"; then
    result=FAIL
    failures=$((failures + 1))
    grep -E 'BENCH FAIL|error' "$log" | head -n 5 || true
  fi
  printf '%-24s %s %6s s\n' "$name" "$result" "$seconds"
  grep '^FIGURE' "$log" || true
done
total=$(awk -v a="$total_start" -v b="$EPOCHREALTIME" 'BEGIN { printf "%.1f", b - a }')
printf '%d runs, %d failed, %s s\n' "${#cases[@]}" "$failures" "$total"
[ "$failures" -eq 0 ]
