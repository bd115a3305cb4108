#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/mbist
mode=${1:-}
build=${BUILD_DIR:-$root/build/mbist}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$build"
build=$(cd "$build" && pwd)
. "$root/tools/simulator.sh"

# FAULT CASES
# Name, then the fault as model/mbist.py takes it. Every class on u_bb2 (512x32) and u_mb1
# (64x64), first failures in elements 1 to 5 and in the last background of each kind, a few
# faults on the other macros, and pairs of faults for the order between macros: both
# groups failing first in the same cycle, the metric buffer failing first with a higher macro
# number, two macros of one group in the same cycle, and the burst buffer one cycle first.
fault_cases() {
    cat <<'EOF'
stuck0_bb2 --fault stuck_cell --macro bb2 --address 300 --bit 17 --value 0
stuck1_bb2 --fault stuck_cell --macro bb2 --address 0 --bit 0 --value 1
rise_bb2 --fault transition --macro bb2 --address 511 --bit 31 --direction rise
fall_bb2 --fault transition --macro bb2 --address 77 --bit 8 --direction fall
inversion_word_bb2 --fault inversion_word --macro bb2 --address 200 --bit 4 --bit2 5 --direction fall
idempotent_word_bb2 --fault idempotent_word --macro bb2 --address 13 --bit 30 --bit2 14 --direction rise --value 0
inversion_neighbour_bb2 --fault inversion_neighbour --macro bb2 --address 255 --bit 9 --direction rise
idempotent_neighbour_bb2 --fault idempotent_neighbour --macro bb2 --address 510 --bit 2 --bit2 29 --direction fall --value 1
alias_bb2 --fault address_alias --macro bb2 --address 400 --address2 100
read_bit_bb2 --fault stuck_read_bit --macro bb2 --bit 21 --value 1
bist_write_bb2 --fault stuck_bist_write --macro bb2
stuck1_mb1 --fault stuck_cell --macro mb1 --address 40 --bit 63 --value 1
stuck0_mb1 --fault stuck_cell --macro mb1 --address 63 --bit 32 --value 0
rise_mb1 --fault transition --macro mb1 --address 0 --bit 62 --direction rise
fall_mb1 --fault transition --macro mb1 --address 31 --bit 1 --direction fall
inversion_word_mb1 --fault inversion_word --macro mb1 --address 9 --bit 60 --bit2 3 --direction rise
idempotent_word_mb1 --fault idempotent_word --macro mb1 --address 5 --bit 3 --bit2 4 --direction rise --value 1
inversion_neighbour_mb1 --fault inversion_neighbour --macro mb1 --address 62 --bit 40 --bit2 41 --direction fall
idempotent_neighbour_mb1 --fault idempotent_neighbour --macro mb1 --address 17 --bit 0 --direction rise --value 0
alias_mb1 --fault address_alias --macro mb1 --address 12 --address2 44
read_bit_mb1 --fault stuck_read_bit --macro mb1 --bit 45 --value 0
bist_write_mb1 --fault stuck_bist_write --macro mb1
late_word_bb2 --fault idempotent_word --macro bb2 --address 333 --bit 0 --bit2 16 --value 1
element4_bb2 --fault idempotent_neighbour --macro bb2 --address 44 --bit 7 --bit2 8 --direction rise --value 0
late_word_mb1 --fault idempotent_word --macro mb1 --address 50 --bit 0 --bit2 32 --value 1
element5_mb1 --fault idempotent_neighbour --macro mb1 --address 20 --bit 7 --direction fall --value 1
stuck1_bb0 --fault stuck_cell --macro bb0 --address 3 --bit 7 --value 1
rise_bb1 --fault transition --macro bb1 --address 64 --bit 16 --direction rise
read_bit_bb3 --fault stuck_read_bit --macro bb3 --bit 0 --value 1
alias_mb0 --fault address_alias --macro mb0 --address 63 --address2 0
fall_mb2 --fault transition --macro mb2 --address 1 --bit 33 --direction fall
tie_groups --fault stuck_cell --macro bb0 --address 103 --value 1 --also --fault idempotent_word --macro mb1 --address 5 --bit 3 --bit2 4 --value 1
metric_first --fault stuck_cell --macro bb0 --address 104 --value 1 --also --fault idempotent_word --macro mb1 --address 5 --bit 3 --bit2 4 --value 1
tie_group_bb --fault stuck_read_bit --macro bb3 --bit 4 --value 1 --also --fault stuck_read_bit --macro bb1 --bit 9 --value 1
burst_first --fault stuck_cell --macro bb0 --address 102 --value 1 --also --fault idempotent_word --macro mb1 --address 5 --bit 3 --bit2 4 --value 1
EOF
}

fault_arguments() {
    fault_cases | awk -v name="$1" '$1 == name { $1 = ""; print }'
}

# RUNS
# judge LOG STATUS: a run passes when it exits 0 and its last BENCH line is BENCH PASS.
passed=0
failed=0
failures=

judge() {
    if [ "$2" -eq 0 ] && [ "$(grep -E '^BENCH (PASS|FAIL)$' "$1" | tail -1)" = "BENCH PASS" ] \
            && ! grep -q "^BENCH FAIL" "$1"; then
        return 0
    fi
    return 1
}

# run NAME EXPECT LIST TOP PLUSARGS...: EXPECT is pass, or fail for a run that must fail.
run() {
    name=$1
    expect=$2
    list=$3
    top=$4
    shift 4
    log=$build/$mode.$name.log
    status=0
    start=$(date +%s)
    (cd "$build" && simulate "$list" "$top" 1 "$@") > "$log" 2>&1 || status=$?
    seconds=$(( $(date +%s) - start ))
    outcome=fail
    if judge "$log" "$status"; then
        outcome=pass
    fi
    grep -E "^(run time|state_equal:|[0-9]+ checks)" "$log" | sed "s/^/    /" || true
    if [ "$outcome" = "$expect" ]; then
        passed=$((passed + 1))
        if [ "$expect" = pass ]; then
            echo "mbist $name passed ($mode, ${seconds} s)"
        else
            echo "mbist $name failed as it must ($mode, ${seconds} s)"
        fi
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "mbist $name: expected $expect, got $outcome ($mode, ${seconds} s), log in $log"
    fi
}

selected() {
    [ -z "${MBIST_CASES:-}" ] && return 0
    for wanted in $MBIST_CASES; do
        [ "$wanted" = "$1" ] && return 0
    done
    return 1
}

# case NAME EXPECT LIST TOP PLUSARGS...: run when MBIST_CASES is empty or names it.
case_run() {
    if selected "$1"; then
        run "$@"
    fi
}

expected() {
    # shellcheck disable=SC2086
    python3 "$root/model/mbist.py" --plusargs "$@"
}

# SRAM LEVEL
# The plant models against the reference model, before the RTL takes part.
run_sram() {
    list=$build/sram.f
    {
        echo "$here/sram_models.v"
        echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        echo "$here/march_sequencer.sv"
        echo "$here/mbist_sram_tb.sv"
    } > "$list"
    top=mbist_sram_tb
    python3 "$root/model/mbist.py" --self-check

    case_run kit pass "$list" $top +test=kit +seed=7 +no_background_check
    # shellcheck disable=SC2046
    case_run fault_free pass "$list" $top +test=march $(expected --detail)
    for name in $(fault_cases | awk '{ print $1 }'); do
        selected "$name" || continue
        # shellcheck disable=SC2046
        run "$name" pass "$list" $top +test=march $(expected --detail $(fault_arguments "$name"))
    done

    if [ "${MBIST_NEGATIVE:-1}" = 1 ]; then
        arguments=$(fault_arguments alias_bb2)
        # shellcheck disable=SC2046,SC2086
        {
            case_run negative_status fail "$list" $top +test=march $(expected --detail $arguments) +negate=status
            case_run negative_fail fail "$list" $top +test=march $(expected --detail $arguments) +negate=fail
            case_run negative_macro fail "$list" $top +test=march $(expected --detail $arguments) +negate=macro
            case_run negative_counts fail "$list" $top +test=march $(expected --detail) +negate=counts
            case_run negative_model fail "$list" $top +test=march $(expected --detail) +fault=transition \
                +fault_macro=mb2 +fault_address=5 +fault_bit=5 +fault_direction=fall
            case_run negative_kit fail "$list" $top +test=kit +seed=7 +negate=kit +no_background_check
            case_run negative_entry fail "$list" $top +test=march $(expected --detail) +skip_entry
            case_run negative_clock fail "$list" $top +test=march $(expected --detail) +untied_clock
        }
    fi
}

# CHIP LEVEL
chip_list() {
    {
        echo "$here/sram_models.v"
        echo "$1"
        echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
        echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
        echo "+define+FUNCTIONAL"
        echo "+define+SRAM_PLANT"
        echo "+incdir+$here"
        echo "+incdir+$build"
        [ -n "$2" ] && echo "+define+$2"
        echo "$here/karnali_bdm_mbist_tb.sv"
    } > "$build/$mode.f"
}

run_chip() {
    list=$build/$mode.f
    top=karnali_bdm_mbist_tb
    workload=+case=$root/tests/cases/workload
    clean=$(expected)
    reset_fault=$(expected $(fault_arguments stuck1_bb0))

    # shellcheck disable=SC2086
    {
        case_run fault_free pass "$list" $top +test=fault_free $clean
        case_run refused_slot pass "$list" $top +test=refused_slot $workload
        case_run refused_window pass "$list" $top +test=refused_window
        case_run refused_tail pass "$list" $top +test=refused_tail
        case_run refused_bank pass "$list" $top +test=refused_bank
        case_run enable_during pass "$list" $top +test=enable_during
        case_run reset_during pass "$list" $top +test=reset_during $reset_fault
        case_run start_during pass "$list" $top +test=start_during $reset_fault
        case_run scan_during pass "$list" $top +test=scan_during
        if [ "$mode" = rtl ]; then
            case_run state_equal pass "$list" $top +test=state_equal $workload
        else
            echo "mbist state_equal not run on a netlist"
        fi
        case_run load_after pass "$list" $top +test=load_after $workload
    }
    for name in $(fault_cases | awk '{ print $1 }'); do
        selected "fault_$name" || continue
        # shellcheck disable=SC2046
        run "fault_$name" pass "$list" $top +test=fault $(expected $(fault_arguments "$name"))
    done
    for name in stuck1_bb0 late_word_mb1; do
        selected "flag_timing_$name" || continue
        # shellcheck disable=SC2046
        run "flag_timing_$name" pass "$list" $top +test=flag_timing $(expected $(fault_arguments "$name"))
    done

    if [ "${MBIST_NEGATIVE:-0}" = 1 ]; then
        # shellcheck disable=SC2046,SC2086
        {
            case_run negative_status fail "$list" $top +test=fault $(expected $(fault_arguments alias_mb1)) +negate=status
            case_run negative_runtime fail "$list" $top +test=fault_free $clean +negate=runtime
            case_run negative_counts fail "$list" $top +test=fault_free $clean +negate=counts
            case_run negative_refused fail "$list" $top +test=refused_window +negate=refused
            case_run negative_enable fail "$list" $top +test=enable_during +negate=enable
            case_run negative_reset fail "$list" $top +test=reset_during $reset_fault +negate=reset
            case_run negative_llr fail "$list" $top +test=load_after $workload +negate=llr
            case_run negative_register fail "$list" $top +test=load_after $workload +negate=register
            if [ "$mode" = rtl ]; then
                case_run negative_state fail "$list" $top +test=state_equal $workload +negate=state
            fi
            case_run negative_timing fail "$list" $top +test=flag_timing +expect_compare=519 \
                $(expected $(fault_arguments stuck1_bb0))
            case_run negative_expectation fail "$list" $top +test=fault +expect_status=0000000a \
                +expect_fail=00000000 $(expected $(fault_arguments alias_mb1))
        }
    fi
}

# MODES
case $mode in
    sram)
        run_sram
        ;;
    rtl)
        if [ $# -lt 2 ] || [ ! -e "$2" ]; then
            echo "run.sh rtl needs the folder of the RTL or a file list" >&2
            exit 2
        fi
        if [ -d "$2" ]; then
            python3 "$root/tests/fourstate/rtl_files.py" karnali_bdm "$(realpath "$2")" > "$build/rtl_files.txt"
        else
            # one path a line, relative to the list's folder
            (cd "$(dirname "$2")" && grep -v '^\s*\(#\|$\)' "$(basename "$2")" | xargs realpath) > "$build/rtl_files.txt"
        fi
        # shellcheck disable=SC2046
        if python3 "$here/state_registers.py" "$build/state_registers.svh" $(cat "$build/rtl_files.txt") \
                > "$build/state_registers.log" 2>&1; then
            head -1 "$build/state_registers.log"
            chip_list "$(tr '\n' ' ' < "$build/rtl_files.txt")" STATE_REGISTERS
        else
            cat "$build/state_registers.log"
            chip_list "$(tr '\n' ' ' < "$build/rtl_files.txt")" ""
        fi
        run_chip
        ;;
    netlist)
        if [ $# -lt 2 ] || [ ! -f "$2" ]; then
            echo "run.sh netlist needs the path of a netlist" >&2
            exit 2
        fi
        chip_list "$(realpath "$2")" ""
        run_chip
        ;;
    *)
        echo "usage: run.sh sram | rtl DIR|LIST | netlist FILE" >&2
        exit 2
        ;;
esac

[ -n "$failures" ] && echo "not as expected:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
