#!/bin/sh
# Run the spike test unit test

set -u
cd "$(dirname "$0")/../.."

sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
build=build/unit/spike_test
slots=1000
mkdir -p "$build"

echo "writing $slots slots of vectors"
if ! python3 tests/unit/spike_test_vectors.py --seed 1 --slots "$slots" --out "$build/vectors"; then
    echo "FAIL: vectors"
    exit 1
fi

echo "building"
if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
    --top-module spike_test_tb --Mdir "$build/obj" -o spike_test_tb \
    +define+FUNCTIONAL \
    rtl/sea_spike_pkg.sv rtl/clock_gate.sv rtl/sram_512x32.sv \
    rtl/log_code.sv rtl/spectrum.sv rtl/spectral_figures.sv rtl/spike_test.sv \
    tb/models/sg13g2_slgcp_1.sv \
    "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    tests/unit/spike_test_tb.sv > "$build/build.log" 2>&1; then
    tail -20 "$build/build.log"
    echo "FAIL: build"
    exit 1
fi

echo "running"
"$build/obj/spike_test_tb" +vectors="$build/vectors" +slots="$slots" | tee "$build/run.log"
if ! grep -qx PASS "$build/run.log" || grep -q "^FAIL\|MISMATCH" "$build/run.log"; then
    echo FAIL
    exit 1
fi
echo PASS
