#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/frontend}
mkdir -p "$build"
. "$root/tools/simulator.sh"

# FILE LIST
sed -e "s#^#$root/#" "$root/tests/unit/frontend/files.f" > "$build/files.f"

# Every legal bin count with one lane and with two, with and without an unused slot in the last
# group. Samples three cycles apart are the fastest rate, and four and five cycles apart must
# give the same results. The gap turns the peak search alone off for three cycles in the long
# noise window, across the groups of an evaluation or, with a delay of 3, from the cycle in which
# one settles.
for bins in 6 7 8 9 10 11 12; do
    # VECTORS
    python3 "$root/tests/unit/frontend/gen_vectors.py" "$build/vectors_$bins" "$bins" 44 1

    # EVENT SIMULATOR
    (cd "$build" && simulate files.f frontend_tb 1 -G N_BINS=$bins "+vectors=$build/vectors_$bins" +threshold=44) \
        > "$build/event_$bins.log" 2>&1
    grep -q "^PASS" "$build/event_$bins.log"

    # VERILATOR
    (cd "$build" && verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
        -GN_BINS=$bins -f files.f --top-module frontend_tb -Mdir "verilator_$bins" -o frontend_tb) \
        > "$build/verilator_build_$bins.log" 2>&1
    for run in "3" "3 +gap=4300" "3 +gap=4300 +gap_delay=3" "4" "5 +gap=4300"; do
        name=$(echo "$run" | tr -d ' +=')
        "$build/verilator_$bins/frontend_tb" "+vectors=$build/vectors_$bins" +threshold=44 +spacing=$run \
            > "$build/verilator_${bins}_$name.log" 2>&1
        grep -q "^PASS" "$build/verilator_${bins}_$name.log"
    done
    echo "front end at $bins bins passed"
done

# A low threshold opens candidates on noise, and its two-bit digits differ from those of 44 in
# every place.
for bins in 6 12; do
    python3 "$root/tests/unit/frontend/gen_vectors.py" "$build/vectors_${bins}_27" "$bins" 27 1
    "$build/verilator_$bins/frontend_tb" "+vectors=$build/vectors_${bins}_27" +threshold=27 \
        > "$build/verilator_${bins}_threshold_27.log" 2>&1
    grep -q "^PASS" "$build/verilator_${bins}_threshold_27.log"
    echo "front end at $bins bins and threshold 27 passed"
done
