#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/frontend}
mkdir -p "$build"
. "$root/tools/simulator.sh"

# FILE LIST
sed -e "s#^#$root/#" "$root/tests/unit/frontend/files.f" > "$build/files.f"

for bins in 6 8 12; do
    # VECTORS
    python3 "$root/tests/unit/frontend/gen_vectors.py" "$build/vectors_$bins" "$bins" 44 1

    # EVENT SIMULATOR
    (cd "$build" && simulate files.f frontend_tb 1 -G N_BINS=$bins "+vectors=$build/vectors_$bins" +threshold=44) \
        > "$build/event_$bins.log" 2>&1
    grep -q "^PASS" "$build/event_$bins.log"

    # VERILATOR
    (cd "$build" && verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
        -GN_BINS=$bins -f files.f --top-module frontend_tb -Mdir "verilator_$bins" -o frontend_tb) \
        > "$build/verilator_build_$bins.log" 2>&1
    "$build/verilator_$bins/frontend_tb" "+vectors=$build/vectors_$bins" +threshold=44 > "$build/verilator_$bins.log" 2>&1
    grep -q "^PASS" "$build/verilator_$bins.log"
    echo "front end at $bins bins passed"
done
