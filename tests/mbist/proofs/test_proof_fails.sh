#!/bin/sh
# Each harness must find the difference of a mutant that changes an output: the slot control's
# idle condition without ~window_pending or without ~enable_buffer, and memory_bist's clock gate
# without busy.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
base=${BUILD_DIR:-$root/build/mbist_proofs}/bad
failed=0

# $1 mutant, $2 harness
check_bad() {
    BUILD_DIR=$base sh "$here/prove.sh" "$1" "$2" > "$base.$1.log" 2>&1
    status=$?
    if [ $status -eq 1 ]; then
        echo "$1: the $2 harness found the difference"
    else
        cat "$base.$1.log" >&2
        echo "$1: the $2 harness did not find the difference (exit $status)" >&2
        failed=1
    fi
}

mkdir -p "$base"
check_bad slot_idle_no_window slot_control
check_bad slot_idle_no_buffer_enable slot_control
check_bad bist_gate_no_busy memory_bist
exit $failed
