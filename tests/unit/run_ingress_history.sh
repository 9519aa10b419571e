#!/bin/sh
# Run the ingress and history unit test at three slot lengths

set -u
cd "$(dirname "$0")/../.."

sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
build=build/unit/ingress_history
chosen=${1:-all}
result=PASS

for slot_cycles in 160 120 192; do
    echo "building SLOT_CYCLES=$slot_cycles"
    mkdir -p "$build/slot_$slot_cycles"
    if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
        --top-module ingress_history_tb -GSLOT_CYCLES="$slot_cycles" \
        --Mdir "$build/slot_$slot_cycles" -o ingress_history_tb \
        +define+FUNCTIONAL \
        rtl/sea_spike_pkg.sv rtl/clock_gate.sv rtl/sram_512x64.sv \
        rtl/west_port.sv rtl/ingress.sv rtl/slot_sequencer.sv rtl/history.sv rtl/ingress_history.sv \
        tb/models/sg13g2_slgcp_1.sv \
        "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        tests/unit/ingress_history_tb.sv > "$build/slot_$slot_cycles/build.log" 2>&1; then
        tail -20 "$build/slot_$slot_cycles/build.log"
        echo "FAIL: build at SLOT_CYCLES=$slot_cycles"
        exit 1
    fi

    echo "running SLOT_CYCLES=$slot_cycles, case $chosen"
    "$build/slot_$slot_cycles/ingress_history_tb" +case="$chosen" | tee "$build/slot_$slot_cycles/run.log"
    if ! grep -qx PASS "$build/slot_$slot_cycles/run.log" || grep -q "^ERROR" "$build/slot_$slot_cycles/run.log"; then
        result=FAIL
    fi
done

echo "$result"
[ "$result" = PASS ]
