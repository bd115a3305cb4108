#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/capture}
mkdir -p "$build"

sed -e "s#\${ROOT}#$root#g" -e "s#\${PDK_ROOT}#$PDK_ROOT#g" \
    "$root/tests/unit/capture/files.f" > "$build/files.f"

# EVENT SIMULATOR
if [ -f "$root/tools/simulator.sh" ]; then
    . "$root/tools/simulator.sh"
    (cd "$build" && simulate files.f capture_tb 1) > "$build/event.log" 2>&1 || true
    grep "capture_tb" "$build/event.log"
    grep -q "capture_tb PASSED" "$build/event.log"
else
    echo "tools/simulator.sh is missing; skipping the event simulator" >&2
fi

# VERILATOR
cd "$build"
verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -f files.f --top-module capture_tb -Mdir verilator -o capture_tb > verilator.log 2>&1
./verilator/capture_tb +verilator+seed+1 > verilator_run.log 2>&1 || true
grep "capture_tb" verilator_run.log
grep -q "capture_tb PASSED" verilator_run.log
