#!/bin/sh
set -eu

if [ $# -lt 2 ]; then
    echo "usage: $0 NETLIST CHAIN_FILE [SEED]" >&2
    exit 2
fi
netlist=$(realpath "$1")
chains=$(realpath "$2")
seed=${3:-1}

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/A/scan}
mkdir -p "$build"
build=$(realpath "$build")
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# CHAIN INCLUDE
python3 "$root/tests/scan/scan_chains.py" "$netlist" "$chains" "$build/scan_chains.svh"

# FILE LIST
cat > "$build/files.f" <<EOF
-nospecify
+define+FUNCTIONAL
+incdir+$build
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
$netlist
$root/tests/scan/scan_shift_tb.sv
EOF

# SHIFT
. "$root/tools/simulator.sh"
cd "$build"
status=0
simulate files.f scan_shift_tb "$seed" > shift.log 2>&1 || status=$?
grep -E "^(scan shift|chain [0-9]|reset pins|memory enables|PASS)" shift.log || true
if [ "$status" -ne 0 ] || ! grep -q "^PASS" shift.log; then
    echo "scan shift failed, see $build/shift.log" >&2
    exit 1
fi
