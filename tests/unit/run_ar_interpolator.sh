#!/bin/sh
# Run the AR interpolator unit test at every lane count

set -u
cd "$(dirname "$0")/../.."

build=build/unit/ar_interpolator
slots=400
result=PASS
mkdir -p "$build"

echo "writing $slots slots of vectors"
if ! python3 tests/unit/ar_interpolator_vectors.py --seed 1 --slots "$slots" --out "$build/vectors"; then
    echo "FAIL: vectors"
    exit 1
fi

for lanes in 5 6 7 8; do
    echo "building AR_LANES=$lanes"
    mkdir -p "$build/lanes_$lanes"
    if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
        --top-module ar_interpolator_tb -GAR_LANES="$lanes" \
        --Mdir "$build/lanes_$lanes" -o ar_interpolator_tb \
        rtl/sea_spike_pkg.sv rtl/clock_gate.sv tb/models/sg13g2_slgcp_1.sv \
        rtl/complex_lane.sv rtl/burg_divider.sv rtl/ar_interpolator.sv \
        tests/unit/ar_interpolator_tb.sv > "$build/lanes_$lanes/build.log" 2>&1; then
        tail -20 "$build/lanes_$lanes/build.log"
        echo "FAIL: build at AR_LANES=$lanes"
        exit 1
    fi

    echo "running AR_LANES=$lanes"
    "$build/lanes_$lanes/ar_interpolator_tb" +vectors="$build/vectors" +slots="$slots" \
        | tee "$build/lanes_$lanes/run.log"
    if [ "$(grep -v '^- ' "$build/lanes_$lanes/run.log" | tail -n 1)" != "PASS" ]; then
        result=FAIL
    fi
done

echo "$result"
[ "$result" = PASS ]
