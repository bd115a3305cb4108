#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/C/estimator}
mkdir -p "$build"

# VECTORS
# One set per legal bin count extreme and the default. Every set runs with peak_found as the vectors
# place it and again 8 cycles later.
for bins in 6 8 12; do
    python3 "$root/tests/unit/estimator/gen_vectors.py" --cases 120 --bins "$bins" --seed "$bins" \
        --out "$build/vectors_$bins"
done

# FILE LIST
sed -e "s#\${ROOT}#$root#g" "$root/tests/unit/estimator/files.f" > "$build/files.f"

# EVENT SIMULATOR
# tools/simulator.sh defines simulate FILE_LIST TOP SEED [PLUSARGS] for the team's simulator.
if [ -f "$root/tools/simulator.sh" ]; then
    . "$root/tools/simulator.sh"
    for late in 0 8; do
        (cd "$build" && simulate files.f tb_estimator 1 "+vectors=$build/vectors_8" "+late=$late") \
            | tee "$build/event_8_late_$late.log"
        grep -q " 0 failed" "$build/event_8_late_$late.log"
    done
    for unit in ls_estimator sync_correlator; do
        (cd "$build" && simulate_random_start files.f tb_estimator 2 "$unit" "+vectors=$build/vectors_8" "+late=8") \
            | tee "$build/random_start_$unit.log"
        grep -q " 0 failed" "$build/random_start_$unit.log"
    done
else
    echo "tools/simulator.sh is missing; skipping the event simulator" >&2
fi

# VERILATOR
cd "$build"
for bins in 6 8 12; do
    verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -GN_BINS="$bins" \
        -f files.f --top-module tb_estimator -Mdir "verilator_$bins" -o tb_estimator > "verilator_$bins.log" 2>&1
    for late in 0 8; do
        "./verilator_$bins/tb_estimator" "+vectors=$build/vectors_$bins" "+late=$late" | tee "run_${bins}_late_$late.log"
        grep -q " 0 failed" "run_${bins}_late_$late.log"
    done
done
