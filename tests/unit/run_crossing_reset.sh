#!/bin/sh
# Run the crossing reset unit test

usage() {
    echo "usage: run_crossing_reset.sh [--rtl DIR | --commit REVISION] [--patch FILE] [--ports 3.0 | --ports 3.1 | --old-ports]"
    echo "                             [--clocks \"CLK/RING ...\"] [--seed N]"
    echo "FAIL"
    exit 1
}

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit/crossing_reset
rtl=$root/rtl
commit=""
patch_file=""
defines=""
seed=1

# Clock periods in ns, clk/ring_clk: the rated clocks, clk eight times slower than ring_clk, and clk
# and ring_clk about 5% apart each way, so that their phase drifts
clocks="7.5/50 60/7.5 7.9/7.5 7.5/7.9"

while [ $# -gt 0 ]; do
    case $1 in
        --rtl) [ $# -ge 2 ] || usage; rtl=$(cd "$2" && pwd) || usage; shift 2 ;;
        --commit) [ $# -ge 2 ] || usage; commit=$2; shift 2 ;;
        --patch) [ $# -ge 2 ] && [ -f "$2" ] || usage; patch_file=$(cd "$(dirname "$2")" && pwd)/$(basename "$2"); shift 2 ;;
        --old-ports) defines="-DPORTS_3_0"; shift ;;
        --ports)
            [ $# -ge 2 ] || usage
            case $2 in
                3.0) defines="-DPORTS_3_0" ;;
                3.1) defines="-DPORTS_3_1" ;;
                *) usage ;;
            esac
            shift 2 ;;
        --clocks) [ $# -ge 2 ] || usage; clocks=$2; shift 2 ;;
        --seed) [ $# -ge 2 ] || usage; seed=$2; shift 2 ;;
        *) usage ;;
    esac
done

# Check every pair before building
[ -n "$clocks" ] || usage
for pair in $clocks; do
    case $pair in
        */*) ;;
        *) usage ;;
    esac
    for period in "${pair%/*}" "${pair#*/}"; do
        case $period in
            ""|.|*[!0-9.]*|*.*.*) usage ;;
        esac
    done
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

# Apply a planted fault to a copy of the RTL
if [ -n "$patch_file" ]; then
    copy=$build/patched
    echo "run_crossing_reset: applying $patch_file to a copy of $rtl"
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -R "$rtl" "$copy/rtl"
    if ! patch -s -p1 -d "$copy" < "$patch_file"; then
        echo "run_crossing_reset: $patch_file does not apply"
        echo "FAIL"
        exit 1
    fi
    rtl=$copy/rtl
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

# Run once for each pair of clock periods
passed=""
failed=""
for pair in $clocks; do
    clk_period=${pair%/*}
    ring_period=${pair#*/}
    log=$build/run_${clk_period}_${ring_period}.log
    echo "run_crossing_reset: running with seed $seed, clk $clk_period ns, ring_clk $ring_period ns"
    rm -f "$build/status"
    { timeout 60 "$build/obj/crossing_reset_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 \
            +clk_period="$clk_period" +ring_period="$ring_period" 2>&1
      echo $? > "$build/status"; } | tee "$log"
    status=$(cat "$build/status" 2>/dev/null || echo 1)
    if [ "$status" -eq 0 ] && grep -qx PASS "$log" && ! grep -q FAIL "$log"; then
        passed="$passed $pair"
    else
        [ "$status" -eq 124 ] && echo "run_crossing_reset: timed out at $pair"
        failed="$failed $pair"
    fi
done

[ -n "$passed" ] && echo "run_crossing_reset: passed at clk/ring_clk$passed ns"
if [ -n "$failed" ]; then
    echo "run_crossing_reset: failed at clk/ring_clk$failed ns"
    echo "FAIL"
    exit 1
fi
echo "PASS"
exit 0
