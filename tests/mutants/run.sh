#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/mutants}
threads=${THREADS:-4}
mkdir -p "$build"
build=$(realpath "$build")
list=$root/tests/mutants/runs.txt

if [ $# -eq 0 ]; then
    set -- $(awk '{print $1}' "$list")
fi

# DESIGN FILES
rtl_files=$(cd "$root" && python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
bench_files=$(cd "$root" && python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
bench_top=$(cd "$root" && python3 -c "import json; print(json.load(open('design.json'))['bench']['top'])")
period=$(cd "$root" && python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# BENCH BUILD
# build_bench FOLDER BENCH: the sign-off's bench (main) or the scan gate bench on FOLDER/rtl, with the
# options of the sign-off's bench runs
build_bench() {
    folder=$1
    if [ "$2" = main ]; then
        top=$bench_top
        files=$bench_files
    else
        top=scan_gates_tb
        files=$root/tests/mutants/scan_gates_tb.sv
    fi
    sources=""
    for file in $rtl_files; do
        sources="$sources $folder/$file"
    done
    mkdir -p "$folder/$2"
    (cd "$root" && verilator --binary --timing --timescale 1ns/1ps -j "$threads" \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
        -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
        --Mdir "$folder/$2/obj" --top-module "$top" -o bench -I"$root/tb" \
        "$memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$memories/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
        "$memories/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
        "$root/tests/unit/control/gate_cell.sv" $sources $files) > "$folder/$2/build.log" 2>&1 \
        || { tail -20 "$folder/$2/build.log"; echo "bench build failed in $folder/$2" >&2; exit 1; }
}

# BENCH RUN
# run_passes BENCH_FOLDER LOG PLUSARGS...: true when the bench's last line is BENCH PASS, with no
# failure or error. Lines that begin with "- " are the simulator's own report after $finish.
run_passes() {
    folder=$1
    log=$2
    shift 2
    status=0
    (cd "$root" && timeout 120 "$folder/obj/bench" +verilator+seed+1 "$@" +period_ns="$period") > "$log" 2>&1 \
        || status=$?
    [ "$status" -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] \
        && ! grep -qE "BENCH FAIL|%Error" "$log"
}

# ORIGINAL
rm -rf "$build/original"
mkdir -p "$build/original"
cp -r "$root/rtl" "$build/original/rtl"

failed=0
for name in "$@"; do
    bench=$(awk -v name="$name" '$1 == name {print $2; exit}' "$list")
    plusargs=$(awk -v name="$name" '$1 == name {for (i = 3; i <= NF; i++) printf " %s", $i; exit}' "$list")
    if [ -z "$bench" ]; then
        echo "$name: not listed in $list" >&2
        exit 2
    fi
    if [ ! -x "$build/original/$bench/obj/bench" ]; then
        build_bench "$build/original" "$bench"
    fi

    # MUTATED COPY
    rm -rf "$build/$name"
    mkdir -p "$build/$name"
    cp -r "$root/rtl" "$build/$name/rtl"
    patch -p1 -s -d "$build/$name" < "$root/tests/mutants/$name.patch"
    build_bench "$build/$name" "$bench"

    # The original must pass and the mutant must fail.
    if run_passes "$build/original/$bench" "$build/$name/original.log" $plusargs; then
        original=PASS
    else
        original=FAIL
    fi
    if run_passes "$build/$name/$bench" "$build/$name/mutant.log" $plusargs; then
        mutant=PASS
    else
        mutant=FAIL
    fi
    label="the $bench bench${plusargs:+ with}$plusargs"
    if [ "$original" = PASS ] && [ "$mutant" = FAIL ]; then
        echo "$name: caught by $label (original $original, mutant $mutant)"
    else
        echo "$name: NOT caught by $label (original $original, mutant $mutant), see $build/$name" >&2
        failed=1
    fi
done
exit $failed
