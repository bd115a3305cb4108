#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/D/tracking}
cases="nominal low_index high_index clipped fast_gains index_wrap quick_steps random_0 random_1 random_2 random_3 random_4 random_5"
mkdir -p "$build"

# VECTORS
python3 "$root/tests/unit/tracking/gen_vectors.py" --out "$build"

# COUNTDOWN-1 EVENTS
# require_quick LOG...: fail unless the runs took output samples in back-to-back events
require_quick() {
    total=$(sed -n 's/^PASS .*, \([0-9]*\) countdown-1 events$/\1/p' "$@" | awk '{ sum += $1 } END { print sum + 0 }')
    echo "countdown-1 events at three-cycle spacing: $total"
    if [ "$total" -eq 0 ]; then
        echo "FAIL: no countdown-1 event at three-cycle spacing" >&2
        exit 1
    fi
}

# FILE LIST
sed -e "s#\${ROOT}#$root#g" "$root/tests/unit/tracking/tracking_loops.f" > "$build/files.f"

# EVENT SIMULATOR
# tools/simulator.sh defines simulate FILE_LIST TOP SEED [PLUSARGS] for the team's simulator.
if [ -f "$root/tools/simulator.sh" ]; then
    . "$root/tools/simulator.sh"
    for name in $cases; do
        for gaps in 0 1; do
            (cd "$build" && simulate files.f tracking_loops_tb 1 "+case=$build/$name" "+gaps=$gaps") \
                | tee "$build/event_${name}_${gaps}.log"
            grep -q "^PASS" "$build/event_${name}_${gaps}.log"
        done
        (cd "$build" && simulate_random_start files.f tracking_loops_tb 2 tracking_loops "+case=$build/$name" "+gaps=1") \
            | tee "$build/random_start_${name}.log"
        grep -q "^PASS" "$build/random_start_${name}.log"
    done
    require_quick $(for name in $cases; do echo "$build/event_${name}_0.log"; done)
else
    echo "tools/simulator.sh is missing; skipping the event simulator" >&2
fi

# VERILATOR
cd "$build"
verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -f files.f --top-module tracking_loops_tb -Mdir verilator -o tracking_loops_tb > verilator.log 2>&1
for name in $cases; do
    for gaps in 0 1; do
        ./verilator/tracking_loops_tb "+case=$build/$name" "+gaps=$gaps" | tee "verilator_${name}_$gaps.log"
        grep -q "^PASS" "verilator_${name}_$gaps.log"
    done
done
require_quick $(for name in $cases; do echo "verilator_${name}_0.log"; done)
