#!/usr/bin/env bash
# Reset state simulation in the four-state simulator (Poppy)

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${RESET_STATE_BUILD:-build/reset_state}
rtl_folder=${RESET_STATE_RTL:-}
source_list=${RESET_STATE_SOURCES:-}
netlist=${RESET_STATE_NETLIST:-}
expected=${RESET_STATE_EXPECT_UNKNOWN:-}
time_limit=${RESET_STATE_TIMEOUT:-600}
bench=${RESET_STATE_BENCH:-tb/reset_state_tb.sv}

fail() {
  echo "reset state: $*" >&2
  echo "reset state: FAIL"
  exit 1
}

# Check the inputs
command -v poppy > /dev/null || fail "poppy is not on PATH"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f design.json ] || fail "design.json is missing"
[ -f "$bench" ] || fail "$bench is missing"
given=0
for choice in "$rtl_folder" "$source_list" "$netlist"; do
  [ -z "$choice" ] || given=$((given + 1))
done
[ "$given" -le 1 ] || fail "set at most one of RESET_STATE_RTL, RESET_STATE_SOURCES and RESET_STATE_NETLIST"
if [ -n "$rtl_folder" ] && [ ! -d "$rtl_folder" ]; then
  fail "RTL folder $rtl_folder is missing"
fi
if [ -n "$source_list" ] && [ ! -f "$source_list" ]; then
  fail "source list $source_list is missing"
fi
if [ -n "$netlist" ] && [ ! -s "$netlist" ]; then
  fail "netlist $netlist is missing or empty"
fi
mkdir -p "$build" || fail "cannot make $build"

# Take the design sources from design.json, a copy of them, a list or a netlist
if [ -n "$netlist" ]; then
  design_sources=("$netlist")
  origin="netlist $netlist"
elif [ -n "$source_list" ]; then
  mapfile -t design_sources < <(grep -v -e '^\s*$' -e '^\s*#' "$source_list")
  origin="list $source_list"
else
  mapfile -t design_sources < <(python3 -c '
import json
import sys
design = json.load(open("design.json"))
files = design.get("files")
if not files:
    sys.exit("design.json lists no files")
print("\n".join(files))
') || fail "cannot read the file list of design.json"
  origin=design.json
  if [ -n "$rtl_folder" ]; then
    design_sources=("${design_sources[@]/#/$rtl_folder/}")
    origin="design.json under $rtl_folder"
  fi
fi
[ ${#design_sources[@]} -gt 0 ] || fail "no design sources in the $origin"

# Write the source list with the models in front
# A netlist takes the kit's cell models without their timing, and its scan outputs carry
# the last flip-flop of each chain, so the bench leaves them unchecked.
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
options=()
sources=$build/sources.f
{
  if [ -n "$netlist" ]; then
    echo "$cell_models/sg13g2_udp.v"
    echo "$cell_models/sg13g2_stdcell.v"
  else
    echo tb/models/sg13g2_slgcp_1.sv
  fi
  echo "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$sram_models/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  echo "$sram_models/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  echo "$sram_models/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  printf '%s\n' "${design_sources[@]}"
  echo "$bench"
} > "$sources"
if [ -n "$netlist" ]; then
  options=(-nospecify +scan_inserted)
fi
while read -r file; do
  [ -f "$file" ] || fail "source $file is missing"
done < "$sources"
echo "reset state: ${#design_sources[@]} design sources from the $origin"

# Compile and run from unknown registers
# No -initreg or --x-initial, so every register and memory starts unknown.
log=$build/run.log
echo "reset state: running reset_state_tb, log $log"
start=$EPOCHREALTIME
status=0
timeout --kill-after=10 "$time_limit" \
  poppy sim -f "$sources" --top reset_state_tb --timescale 1ns/1ps +define+FUNCTIONAL \
  --threads 1 --build-threads 4 --cache "$build/cache" "${options[@]}" > "$log" 2>&1 || status=$?
seconds=$(awk -v a="$start" -v b="$EPOCHREALTIME" 'BEGIN { printf "%.1f", b - a }')
echo "reset state: simulator exit code $status after $seconds s"

# Show the phases and the summary
grep -E '^(phase |checked |in_ready|out_valid|scan_out|out_data|ring_out|.*: (asserted|released))' "$log" \
  | sed 's/^/  /' || true

# Judge the exit code and the last line
last=$(grep -v '^\s*$' "$log" | tail -n 1)
if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
  fail "the simulator ran past $time_limit s"
fi
if [ "$status" -eq 0 ] && [ "$last" = "RESET STATE PASS" ] && ! grep -q -i -E '\berror\b|RESET STATE FAIL' "$log"; then
  verdict=PASS
else
  verdict=FAIL
  grep -i -E '\berror\b' "$log" | head -n 20 | sed 's/^/  /'
  echo "reset state: last line: $last"
fi

# A damaged copy must fail, after the whole run, on the output that it damages
if [ -n "$expected" ]; then
  finding="unknown $expected = .* after the release"
  if [ "$verdict" = PASS ]; then
    fail "the check passed a copy that leaves $expected unknown"
  fi
  if [ "$status" -ne 1 ] || [ "$last" != "RESET STATE FAIL" ]; then
    fail "the run did not finish, so it says nothing about $expected"
  fi
  grep -q -E "$finding" "$log" || fail "the check failed without naming $expected unknown after reset"
  echo "reset state: found $expected unknown after reset, as due"
  echo "reset state: PASS"
  exit 0
fi
echo "reset state: $verdict"
[ "$verdict" = PASS ]
