#!/bin/sh
# Run the crossing reset unit test

usage() {
    echo "usage: run_crossing_reset.sh [--rtl DIR | --commit REVISION] [--old-ports] [--seed N]"
    echo "FAIL"
    exit 1
}

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit/crossing_reset
rtl=$root/rtl
commit=""
defines=""
seed=1

while [ $# -gt 0 ]; do
    case $1 in
        --rtl) [ $# -ge 2 ] || usage; rtl=$(cd "$2" && pwd) || usage; shift 2 ;;
        --commit) [ $# -ge 2 ] || usage; commit=$2; shift 2 ;;
        --old-ports) defines="-DOLD_PORTS"; shift ;;
        --seed) [ $# -ge 2 ] || usage; seed=$2; shift 2 ;;
        *) usage ;;
    esac
done

mkdir -p "$build"
cd "$root" || exit 1

# Take the RTL of an earlier commit into the build folder
if [ -n "$commit" ]; then
    rtl=$build/$commit/rtl
    echo "run_crossing_reset: extracting rtl/ of $commit into $rtl"
    rm -rf "${build:?}/$commit"
    mkdir -p "$build/$commit"
    if ! git archive "$commit" rtl | tar -x -C "$build/$commit"; then
        echo "FAIL"
        exit 1
    fi
fi

for file in sea_spike_pkg.sv register_ring.sv; do
    if [ ! -f "$rtl/$file" ]; then
        echo "run_crossing_reset: $rtl/$file missing"
        echo "FAIL"
        exit 1
    fi
done

# Modules are found by name in the RTL folder, so the bench does not depend on the file list
echo "run_crossing_reset: building against $rtl${defines:+ with $defines}"
if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
        --top-module crossing_reset_tb --Mdir "$build/obj" -o crossing_reset_tb $defines \
        -y "$rtl" "$rtl/sea_spike_pkg.sv" tests/unit/crossing_reset_tb.sv > "$build/build.log" 2>&1; then
    tail -20 "$build/build.log"
    echo "FAIL"
    exit 1
fi

echo "run_crossing_reset: running with seed $seed"
rm -f "$build/status"
{ timeout 60 "$build/obj/crossing_reset_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 2>&1
  echo $? > "$build/status"; } | tee "$build/run.log"
status=$(cat "$build/status" 2>/dev/null || echo 1)
if [ $status -eq 0 ] && grep -qx PASS "$build/run.log" && ! grep -q FAIL "$build/run.log"; then
    exit 0
fi
[ $status -eq 124 ] && echo "run_crossing_reset: timed out"
echo "FAIL"
exit 1
