#!/bin/sh
# Each harness must find a difference in a gated module whose gate enable misses a load: the track
# index gate without the term that lets it follow the search index, and the burst counter's gate
# opened by the drop event.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
base=${BUILD_DIR:-$root/build/gating_proofs}/bad
failed=0

# $1 name, $2 harness, $3 file, $4 line to change, $5 the line that replaces it
check_bad() {
    folder=$base/$1
    rm -rf "$folder"
    mkdir -p "$folder"
    cp -r "$root/rtl" "$folder/rtl"
    grep -qF "$4" "$folder/rtl/$3" || { echo "$1: the line to change is not in rtl/$3" >&2; failed=1; return; }
    python3 - "$folder/rtl/$3" "$4" "$5" <<'PY'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
open(path, 'w').write(text.replace(old, new, 1))
PY
    BUILD_DIR=$folder sh "$root/tests/gating/prove.sh" "$2" "$folder/rtl"
    status=$?
    if [ $status -eq 1 ]; then
        echo "$1: the $2 harness found the difference"
    else
        echo "$1: the $2 harness did not find the difference (exit $status)" >&2
        failed=1
    fi
}

check_bad track_gate_short slot_control slot_control.v \
    "    wire track_load = index_load | (~tracking_active & (track_index != search_index));" \
    "    wire track_load = index_load;"
check_bad burst_gate_wrong register_port register_file.v \
    "        .enable      (burst_event | reset_on)," \
    "        .enable      (drop_event | reset_on),"

exit $failed
