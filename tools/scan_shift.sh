#!/usr/bin/env bash
# Scan shift simulation in Poppy

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)

# Take the inputs from the caller's folder
netlist=${SCAN_NETLIST:+$(realpath -m "$SCAN_NETLIST")}
report=${SCAN_CHAIN_REPORT:+$(realpath -m "$SCAN_CHAIN_REPORT")}
build=$(realpath -m "${SCAN_BUILD:-$root/build/scan}")
chain_count=${SCAN_CHAINS:-8}
activity=${SCAN_ACTIVITY:+$(realpath -m "$SCAN_ACTIVITY")}
# The whole run took under 10 s, so a run past this limit is a hang.
limit=${SCAN_TIMEOUT:-300}

fail() {
  echo "scan shift: $*" >&2
  echo "scan shift: FAIL"
  exit 1
}

# Check the inputs
[ -n "$netlist" ] || fail "SCAN_NETLIST is not set"
[ -n "$report" ] || fail "SCAN_CHAIN_REPORT is not set"
[ -s "$netlist" ] || fail "no netlist at $netlist"
[ -s "$report" ] || fail "no chain report at $report"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cell_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for model in "$cell_models/sg13g2_stdcell.v" "$cell_models/sg13g2_udp.v" "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  [ -s "$model" ] || fail "no cell model at $model"
done
command -v poppy > /dev/null || fail "the simulator (poppy) is not on PATH"
cd "$root"
mkdir -p "$build"
echo "scan shift: netlist $netlist"
echo "scan shift: chain report $report"

# Read the chains and hold them to the netlist
# Every flip-flop of the netlist must be a scan flip-flop on exactly one chain of one clock.
echo "scan shift: reading the chains"
python3 - "$report" "$netlist" "$chain_count" "$build/chains.f" <<'EOF' || fail "the chains can't be checked"
import collections
import re
import sys

report, netlist, chain_count, plusargs = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
errors = []

# Parse the report
lengths = collections.Counter()
clocks = collections.defaultdict(set)
chain_of = {}
with open(report) as lines:
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 3 or not fields[0].isdigit() or fields[1] not in ("clk", "ring_clk"):
            sys.exit(f"{report}:{number}: can't read '{line.strip()}'")
        chain, clock, reported = int(fields[0]), fields[1], fields[2]
        name = re.sub(r"\\(.)", r"\1", reported)
        if name in chain_of:
            errors.append(f"{name} stands in chain {chain_of[name]} and chain {chain}")
        chain_of[name] = chain
        lengths[chain] += 1
        clocks[chain].add(clock)

# Check the chain numbers and clocks
if sorted(lengths) != list(range(chain_count)):
    errors.append(f"the report lists chains {sorted(lengths)}, where 0 to {chain_count - 1} are due")
for chain in sorted(clocks):
    if len(clocks[chain]) != 1:
        errors.append(f"chain {chain} mixes the clocks {' and '.join(sorted(clocks[chain]))}")

# Match the flip-flops of the netlist
flops = {}
with open(netlist) as source:
    for match in re.finditer(r"^\s*(sg13g2_s?df\w+)\s+(\\\S+|\w+)\s*\(", source.read(), re.MULTILINE):
        flops[match.group(2).lstrip("\\")] = match.group(1)
plain = [name for name, cell in flops.items() if not cell.startswith("sg13g2_sdf")]
missing = [name for name in chain_of if not flops.get(name, "").startswith("sg13g2_sdf")]
# Set the spare flip-flops apart, which stay off the chains until a change takes one into use
spares = [name for name in flops if name.startswith("spare_")]
unchained = [name for name, cell in flops.items()
             if cell.startswith("sg13g2_sdf") and name not in chain_of and not name.startswith("spare_")]
print(f"scan shift: {len(flops)} flip-flops in the netlist, {len(spares)} of them spare, {len(chain_of)} in the report")
for label, names in (("flip-flops without scan", plain), ("report registers not in the netlist", missing),
                     ("scan flip-flops on no chain", unchained)):
    if names:
        errors.append(f"{len(names)} {label}, first {names[0]}")
if errors:
    for error in errors:
        print(f"scan shift: {error}")
    sys.exit(1)

# Hand the lengths and clocks to the testbench
with open(plusargs, "w") as target:
    for chain in range(chain_count):
        clock = next(iter(clocks[chain]))
        print(f"scan shift: chain {chain} on {clock}, {lengths[chain]} registers")
        target.write(f"+chain_length_{chain}={lengths[chain]}\n+chain_clock_{chain}={clock}\n")
EOF

# List the sources
macros=$(grep -o 'RM_IHPSG13_\w*' "$netlist" | sort -u || true)
for macro in $macros; do
  [ -s "$sram_models/$macro.v" ] || fail "no model of $macro in $sram_models"
done
{
  echo "-v $cell_models/sg13g2_stdcell.v"
  echo "-v $cell_models/sg13g2_udp.v"
  echo "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  for macro in $macros; do
    echo "$sram_models/$macro.v"
  done
  echo "$netlist"
  echo tb/memory_fill.sv
  echo tb/scan_shift_tb.sv
} > "$build/sources.f"

# Record the activity while all chains shift at once
# The window opens a quarter period after the longest chain is full of random data, away from
# any clock edge, and runs to the end of the run.
activity_options=()
if [ -n "$activity" ]; then
  longest=$(sed -n 's/^+chain_length_[0-9]*=//p' "$build/chains.f" | sort -n | tail -n 1)
  [ -n "$longest" ] || fail "no chain length in $build/chains.f"
  period_ps=40000
  start_ps=$(( (longest + 1) * period_ps + period_ps / 4 ))
  mkdir -p "$(dirname "$activity")"
  rm -f "$activity"
  activity_options=(+together --activity "$activity" --activity-scope scan_shift_tb.dut --activity-from "$start_ps")
  echo "scan shift: every chain at once, activity from $start_ps ps into $activity"
fi

# Run the testbench
log=$build/scan_shift.log
echo "scan shift: simulating, log in $log"
start=$EPOCHREALTIME
status=0
timeout --kill-after=10 "$limit" poppy sim -f "$build/sources.f" -f "$build/chains.f" --top scan_shift_tb \
  -nospecify --timescale 1ns/1ps --threads 4 --build-threads 4 "${activity_options[@]}" > "$log" 2>&1 || status=$?
seconds=$(awk -v a="$start" -v b="$EPOCHREALTIME" 'BEGIN { printf "%.1f", b - a }')
if [ $status -eq 124 ] || [ $status -eq 137 ]; then
  tail -n 5 "$log"
  fail "the simulation ran past $limit s"
fi

# Judge the exit status and the last line
grep -E '^chain [0-9]+ (PASS|FAIL)|^ERROR' "$log" | head -n 40 || true
last=$(grep -v '^[[:space:]]*$' "$log" | tail -n 1 || true)
echo "scan shift: exit status $status, last line '$last', $seconds s"
if [ $status -ne 0 ] || [ "$last" != "SCAN PASS" ]; then
  echo "scan shift: FAIL"
  exit 1
fi
if [ -n "$activity" ]; then
  [ -s "$activity" ] || fail "the simulator wrote no activity to $activity"
  echo "scan shift: activity of $(grep -c '(T0 ' "$activity") nets in $activity"
fi
echo "scan shift: PASS"
