#!/bin/sh
# Run the register ring unit test

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit/register_ring
seed=${1:-1}
mkdir -p "$build"
cd "$root" || exit 1

echo "run_register_ring: building"
if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
        --top-module register_ring_tb --Mdir "$build/obj" -o register_ring_tb \
        rtl/sea_spike_pkg.sv rtl/synchronizer.sv rtl/reset_synchronizer.sv rtl/ring_node.sv \
        rtl/snapshot_crossing.sv rtl/coefficient_crossing.sv rtl/register_ring.sv \
        tests/unit/register_ring_tb.sv > "$build/build.log" 2>&1; then
    tail -20 "$build/build.log"
    echo "FAIL"
    exit 1
fi

echo "run_register_ring: running with seed $seed"
"$build/obj/register_ring_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 | tee "$build/run.log"
if grep -qx PASS "$build/run.log" && ! grep -q FAIL "$build/run.log"; then
    exit 0
fi
echo "FAIL"
exit 1
