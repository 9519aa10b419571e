#!/bin/sh
# Run the re-filter unit test

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit/refilter
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
seed=${1:-1}
mkdir -p "$build"
cd "$root" || exit 1

echo "run_refilter: writing cases with seed $seed"
if ! python3 tests/unit/refilter_cases.py "$build" "$seed"; then
    echo "FAIL"
    exit 1
fi

echo "run_refilter: building"
if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
        +define+FUNCTIONAL --top-module refilter_tb --Mdir "$build/obj" -o refilter_tb \
        rtl/sea_spike_pkg.sv rtl/clock_gate.sv rtl/sram_64x64.sv rtl/output_fifo.sv rtl/refilter.sv \
        tb/models/sg13g2_slgcp_1.sv \
        "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        tests/unit/refilter_tb.sv > "$build/build.log" 2>&1; then
    tail -20 "$build/build.log"
    echo "FAIL"
    exit 1
fi

echo "run_refilter: running"
"$build/obj/refilter_tb" +cases="$build" +verilator+seed+"$seed" +verilator+rand+reset+2 | tee "$build/run.log"
if grep -qx PASS "$build/run.log" && ! grep -q FAIL "$build/run.log"; then
    exit 0
fi
echo "FAIL"
exit 1
