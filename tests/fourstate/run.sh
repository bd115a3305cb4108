#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
mode=${1:-rtl}
build=${BUILD_DIR:-$root/build/fourstate}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
cells=$kit/sg13g2_stdcell/verilog
mkdir -p "$build"
build=$(cd "$build" && pwd)
list=$build/$mode.f

# FILE LIST
# RTL_OVERRIDE names a folder whose modules replace those of rtl/ with the same name.
{
    echo "--timescale 1ns/1ps"
    echo "+define+FUNCTIONAL"
    echo "-nospecify"
    case $mode in
        rtl)
            python3 "$root/tests/fourstate/rtl_files.py" karnali_bdm ${RTL_OVERRIDE:+"$RTL_OVERRIDE"} "$root/rtl"
            echo "$root/tests/fourstate/event_monitor.sv"
            ;;
        netlist)
            if [ $# -lt 2 ] || [ ! -f "$2" ]; then
                echo "run.sh netlist needs the path of a netlist" >&2
                exit 1
            fi
            realpath "$2"
            ;;
        *)
            echo "usage: run.sh [rtl | netlist PATH]" >&2
            exit 1
            ;;
    esac
    echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
    echo "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
    echo "-v $cells/sg13g2_udp.v"
    echo "-v $cells/sg13g2_stdcell.v"
    echo "$root/tests/fourstate/fourstate_tb.sv"
} > "$list"

# SIMULATION
# FOURSTATE_CASE names the test case played after the slot, or none.
case_name=${FOURSTATE_CASE:-lengths}
case_arguments=
if [ "$case_name" != none ]; then
    case_arguments=+case=$root/tests/cases/$case_name
fi

. "$root/tools/simulator.sh"
log=$build/$mode.log
status=0
(cd "$build" && simulate "$list" fourstate_tb 1 $case_arguments) > "$log" 2>&1 || status=$?
cat "$log"
if [ "$status" -ne 0 ] || ! grep -q "^PASS" "$log"; then
    echo "four-state check failed ($mode), log in $log"
    exit 1
fi
