#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/E1/control}
seeds=${SEEDS:-"1 2 3"}
mkdir -p "$build"

. "$root/tools/simulator.sh"

for bench in llr_output register_port; do
    sed -e "s#\${ROOT}#$root#g" "$root/tests/unit/control/$bench.f" > "$build/$bench.f"

    # EVENT SIMULATOR
    for seed in $seeds; do
        (cd "$build" && simulate "$bench.f" "${bench}_tb" "$seed") > "$build/${bench}_$seed.log" 2>&1
        grep -q "${bench}_tb PASSED" "$build/${bench}_$seed.log"
        grep "${bench}_tb:" "$build/${bench}_$seed.log"
    done

    # RANDOM START STATE
    (cd "$build" && simulate_random_start "$bench.f" "${bench}_tb" 7 "$bench") > "$build/${bench}_random.log" 2>&1
    grep -q "${bench}_tb PASSED" "$build/${bench}_random.log"

    # VERILATOR
    (cd "$build" && verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
        -f "$bench.f" --top-module "${bench}_tb" -Mdir "verilator_$bench" -o "${bench}_tb") > "$build/${bench}_verilator.log" 2>&1
    for seed in $seeds; do
        "$build/verilator_$bench/${bench}_tb" +verilator+seed+"$seed" > "$build/${bench}_verilator_$seed.log" 2>&1
        grep -q "${bench}_tb PASSED" "$build/${bench}_verilator_$seed.log"
    done
done

echo "control unit benches passed"
