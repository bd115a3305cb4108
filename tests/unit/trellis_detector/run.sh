#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/A/trellis_detector}
mkdir -p "$build"

# VECTORS
python3 "$root/tests/unit/trellis_detector/generate_vectors.py" "$build"

# FILE LIST
sed -e "s#\${ROOT}#$root#g" -e "s#\${PDK_ROOT}#$PDK_ROOT#g" \
    "$root/tests/unit/trellis_detector/files.f" > "$build/files.f"

# EVENT SIMULATOR
# tools/simulator.sh defines simulate FILE_LIST TOP SEED for the team's simulator.
if [ -f "$root/tools/simulator.sh" ]; then
    . "$root/tools/simulator.sh"
    (cd "$build" && simulate files.f trellis_detector_tb 1)
else
    echo "tools/simulator.sh is missing; skipping the event simulator" >&2
fi

# VERILATOR
cd "$build"
verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -f files.f --top-module trellis_detector_tb -Mdir verilator -o trellis_detector_tb > verilator.log 2>&1
./verilator/trellis_detector_tb | tee verilator_run.log
grep -q "^PASS" verilator_run.log
