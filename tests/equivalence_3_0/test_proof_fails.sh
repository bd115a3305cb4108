#!/bin/sh
# Each harness must find the difference of a deliberately wrong release 3.0 module, and the
# sram_512x32 and burst_buffer harnesses without their reset assumption must find the request
# enable reset, the one difference of release 3.0 that the proofs assume away.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
base=${BUILD_DIR:-$root/build/equivalence_3_0}/bad
failed=0

# $1 name, $2 harness, $3 file, $4 line to change, $5 the line that replaces it
check_bad() {
    folder=$base/$1
    rm -rf "$folder"
    mkdir -p "$folder"
    cp -r "$root/rtl" "$folder/rtl"
    grep -qF -- "$4" "$folder/rtl/$3" || { echo "$1: the line to change is not in rtl/$3" >&2; failed=1; return; }
    python3 - "$folder/rtl/$3" "$4" "$5" <<'PY'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
open(path, 'w').write(text.replace(old, new, 1))
PY
    BUILD_DIR=$folder PROOF_RTL=$folder/rtl sh "$here/prove.sh" "$2" > "$folder/prove.log" 2>&1
    status=$?
    if [ $status -eq 1 ]; then
        echo "$1: the $2 harness found the difference"
    else
        cat "$folder/prove.log" >&2
        echo "$1: the $2 harness did not find the difference (exit $status)" >&2
        failed=1
    fi
}

check_bad status_pass_idle memory_bist_idle mbist_status.v \
    "    assign status = {flags, done & ~|flags, refused, done, busy};" \
    "    assign status = {flags, ~|flags, refused, done, busy};"
check_bad start_any_address register_start register_file.v \
    "    assign mbist_start_request = write & (access_address == ADDRESS_MBIST_CONTROL) & access_data[0];" \
    "    assign mbist_start_request = write & access_data[0];"
check_bad control_busy_inverted register_port register_file.v \
    "                ADDRESS_CONTROL: if (!mbist_busy) control_enable <= access_data[0];" \
    "                ADDRESS_CONTROL: if (mbist_busy) control_enable <= access_data[0];"
check_bad track_gate_short slot_control slot_control.v \
    "    wire track_load = index_load | (~tracking_active & (track_index != search_index));" \
    "    wire track_load = index_load;"
check_bad pack_last_early llr_output llr_output.v \
    "            pack_last <= last_c;" \
    "            pack_last <= last_b;"
check_bad bist_port_on sram_512x32 sram_512x32.v \
    "    wire        test_on = bist_enable & ~scan_mode;" \
    "    wire        test_on = ~scan_mode;"
check_bad capture_in_scan sram_64x64 sram_64x64.v \
    "        read_pending <= test_on ? (test_memory_enable & ~bist_write) : (macro_enable & ~write);" \
    "        read_pending <= test_on ? (test_memory_enable & ~bist_write) : (enable & ~write);"
check_bad burst_macro_clock_open burst_buffer burst_buffer.v \
    "        .enable      (enable_register | test_register)," \
    "        .enable      (enable_register | ~test_register),"
check_bad metric_macro_clock_open trellis_detector trellis_detector.v \
    "        .enable      (enable_register | test_register)," \
    "        .enable      (enable_register | ~test_register),"
check_bad detector_data_cut wiring karnali_bdm.v \
    "        .detector_data    (detector_data)," \
    "        .detector_data    (32'd0),"

# REQUEST ENABLE RESET
for harness in sram_512x32 burst_buffer; do
    folder=$base/${harness}_any_reset
    rm -rf "$folder"
    mkdir -p "$folder"
    BUILD_DIR=$folder sh "$here/prove.sh" ${harness}_any_reset > "$folder/prove.log" 2>&1
    status=$?
    if [ $status -eq 1 ]; then
        echo "${harness}_any_reset: without its reset assumption the $harness harness finds the request enable reset"
    else
        cat "$folder/prove.log" >&2
        echo "${harness}_any_reset: without its reset assumption the $harness harness found no difference (exit $status)" >&2
        failed=1
    fi
done

exit $failed
