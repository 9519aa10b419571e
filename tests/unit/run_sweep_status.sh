#!/bin/sh
# Run the SWEEP_STATUS bench on the whole block

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit/sweep_status
source_root=$root
mkdir -p "$build"
cd "$root" || exit 1

# Take the RTL and file list of an earlier commit when one is named
if [ "${1:-}" = "--commit" ]; then
    if [ -z "${2:-}" ]; then
        echo "usage: run_sweep_status.sh [--commit REVISION]"
        echo "FAIL"
        exit 1
    fi
    source_root=$build/$2
    echo "run_sweep_status: extracting rtl/ and design.json of $2 into $source_root"
    rm -rf "${build:?}/$2"
    mkdir -p "$source_root"
    if ! git archive "$2" rtl design.json | tar -x -C "$source_root"; then
        echo "FAIL"
        exit 1
    fi
fi

if [ -z "${PDK_ROOT:-}" ]; then
    echo "run_sweep_status: PDK_ROOT is not set"
    echo "FAIL"
    exit 1
fi
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Write the sweep plan and its fill counts
echo "run_sweep_status: writing the sweep plan"
if ! python3 tests/unit/sweep_status_fills.py "$build/sweep_plan.hex"; then
    echo "FAIL"
    exit 1
fi

# List the design sources
if ! sources=$(cd "$source_root" && python3 -c 'import json, os; print(" ".join(os.path.abspath(f) for f in json.load(open("design.json"))["files"]))'); then
    echo "FAIL"
    exit 1
fi

echo "run_sweep_status: building"
# shellcheck disable=SC2086
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps +define+FUNCTIONAL \
        --top-module sweep_status_tb --Mdir "$build/obj" -o sweep_status_tb \
        tb/models/sg13g2_slgcp_1.sv \
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
        $sources tests/unit/sweep_status_tb.sv > "$build/build.log" 2>&1; then
    tail -20 "$build/build.log"
    echo "FAIL"
    exit 1
fi

echo "run_sweep_status: running"
"$build/obj/sweep_status_tb" +table="$build/sweep_plan.hex" | tee "$build/run.log"
if grep -qx PASS "$build/run.log" && ! grep -q -E 'FAIL|ERROR|MISMATCH|%Error' "$build/run.log"; then
    exit 0
fi
echo "FAIL"
exit 1
