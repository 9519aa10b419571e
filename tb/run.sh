#!/usr/bin/env bash
# Testbench runs in Verilator

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# Take the cases named, or every case
cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
  for stimulus in tests/cases/release_2_1/*/stimulus.hex; do
    [ -e "$stimulus" ] || continue
    cases+=("$(basename "$(dirname "$stimulus")")")
  done
fi
if [ ${#cases[@]} -eq 0 ]; then
  echo "no cases under tests/cases/release_2_1" >&2
  exit 1
fi

# List the design and bench sources
mapfile -t sources < <(python3 -c '
import json
design = json.load(open("design.json"))
print("\n".join(design["files"] + design["bench"]["files"]))
')
sram_models=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  tb/models/sg13g2_slgcp_1.sv
  "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram_models/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram_models/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$sram_models/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
)

# Build once
build=build/tb/verilator
mkdir -p "$build"
echo "building the testbench in $build"
if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps +define+FUNCTIONAL \
    --top-module sea_spike_tb -j 4 --Mdir "$build/obj" \
    "${models[@]}" "${sources[@]}" > "$build/build.log" 2>&1; then
  tail -n 40 "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
fi

# Run each case and judge its last line
failures=0
total_start=$EPOCHREALTIME
for name in "${cases[@]}"; do
  log=$build/$name.log
  echo "running $name"
  start=$EPOCHREALTIME
  status=0
  "$build/obj/Vsea_spike_tb" "+case=$name" +period_ns=7.5 > "$log" 2>&1 || status=$?
  seconds=$(awk -v a="$start" -v b="$EPOCHREALTIME" 'BEGIN { printf "%.1f", b - a }')
  last=$(awk '/^- .*Verilog \$finish/ || /^- S i m u l a t i o n/ { exit } { line = $0 } END { print line }' "$log")
  result=PASS
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    result=FAIL
    failures=$((failures + 1))
    grep -E 'BENCH FAIL|%Error|Assertion failed' "$log" | head -n 5 || true
  fi
  printf '%-24s %s %6s s\n' "$name" "$result" "$seconds"
  grep '^FIGURE' "$log" || true
done
total=$(awk -v a="$total_start" -v b="$EPOCHREALTIME" 'BEGIN { printf "%.1f", b - a }')
printf '%d runs, %d failed, %s s\n' "${#cases[@]}" "$failures" "$total"
[ "$failures" -eq 0 ]
