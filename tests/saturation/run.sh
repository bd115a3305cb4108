#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/saturation
mode=${1:-}
build=${BUILD_DIR:-$root/build/saturation}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$build"
build=$(cd "$build" && pwd)

# DESIGN FILES
case $mode in
    rtl)
        if [ $# -lt 2 ] || [ ! -d "$2" ]; then
            echo "run.sh rtl needs the folder of the patched RTL" >&2
            exit 2
        fi
        design=$(python3 "$root/tests/fourstate/rtl_files.py" karnali_bdm "$(realpath "$2")")
        defines=
        ;;
    netlist)
        if [ $# -lt 2 ] || [ ! -f "$2" ]; then
            echo "run.sh netlist needs the path of a netlist" >&2
            exit 2
        fi
        design=$(realpath "$2")
        python3 "$here/netlist_preload.py" "$design" "$build/netlist_preload.svh"
        defines=+define+NETLIST_PRELOAD
        ;;
    *)
        echo "usage: run.sh rtl DIR | netlist FILE" >&2
        exit 2
        ;;
esac

# FILE LISTS
bench_top() {
    case $1 in
        ports) echo karnali_bdm_saturation_tb ;;
        preload) echo karnali_bdm_preload_tb ;;
        *) echo "unknown bench $1" >&2; exit 2 ;;
    esac
}

for bench in ports preload; do
    {
        echo "--timescale 1ns/1ps"
        echo "+define+FUNCTIONAL"
        [ -n "$defines" ] && echo "$defines"
        echo "-nospecify"
        echo "+incdir+$here"
        echo "+incdir+$build"
        echo "$design"
        echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
        echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
        echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
        echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
        echo "$here/$(bench_top $bench).sv"
    } > "$build/$mode.$bench.f"
done

# RUNS
# The bench through the ports takes MISS_COUNT to 0xFFFF by some 790,000 core cycles of misses.
# SATURATION_BENCHES chooses the benches, for instance preload alone on a slow netlist.
. "$root/tools/simulator.sh"
samples=+samples=$root/tests/cases/workload/samples.hex
failed=
for bench in ${SATURATION_BENCHES:-ports preload}; do
    top=$(bench_top "$bench")
    case $bench in
        ports) tests="miss events" ;;
        preload) tests=preload ;;
    esac
    for test in $tests; do
        log=$build/$mode.$bench.$test.log
        status=0
        start=$(date +%s)
        (cd "$build" && simulate "$build/$mode.$bench.f" "$top" 1 +test=$test $samples) > "$log" 2>&1 || status=$?
        seconds=$(( $(date +%s) - start ))
        grep -E "^(BENCH|access cycle|[0-9]+ checks)" "$log" || true
        if [ "$status" -ne 0 ] || [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)" != "BENCH PASS" ] \
                || grep -q "^BENCH FAIL" "$log"; then
            echo "saturation $bench +test=$test failed ($mode, ${seconds} s), log in $log"
            failed="$failed $bench:$test"
        else
            echo "saturation $bench +test=$test passed ($mode, ${seconds} s)"
        fi
    done
done
[ -z "$failed" ]
