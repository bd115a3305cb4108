#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/fourstate_bad}
mkdir -p "$build"
build=$(cd "$build" && pwd)
failures=0

# without_reset NAME MODULE SIGNAL: drop the first reset assignment of SIGNAL in MODULE and run
without_reset() {
    folder=$build/$1
    rm -rf "$folder"
    mkdir -p "$folder"
    if [ -n "${RTL_OVERRIDE:-}" ]; then
        cp "$RTL_OVERRIDE"/*.v "$folder"/
    fi
    source=$root/rtl/$2.v
    if [ -f "$folder/$2.v" ]; then
        source=$folder/$2.v.orig
        mv "$folder/$2.v" "$source"
    fi
    awk -v signal="$3" '
        !done && $0 ~ "^[ \t]*" signal " <= 1.b0;[ \t]*$" { done = 1; next }
        { print }
    ' "$source" > "$folder/$2.v"
    if cmp -s "$source" "$folder/$2.v"; then
        echo "FAIL $1: $2.v has no reset assignment of $3 to remove"
        failures=$((failures + 1))
        return
    fi
    rm -f "$folder/$2.v.orig"

    status=0
    BUILD_DIR=$folder/sim RTL_OVERRIDE=$folder sh "$root/tests/fourstate/run.sh" rtl > "$folder/run.log" 2>&1 || status=$?
    count=$(sed -n "s/^unknown cycles:.* $3 \([0-9]*\).*/\1/p" "$folder/run.log")
    if [ "$status" -eq 0 ]; then
        echo "FAIL $1: the check passed with $3 unreset"
        failures=$((failures + 1))
    elif [ -z "$count" ] || [ "$count" -eq 0 ]; then
        echo "FAIL $1: the check failed, but not on $3"
        tail -5 "$folder/run.log"
        failures=$((failures + 1))
    else
        echo "ok   $1: $3 unknown in $count cycles, the check failed as it must"
    fi
}

without_reset llr_valid llr_output llr_valid
without_reset cfg_ack register_port cfg_ack

if [ "$failures" -ne 0 ]; then
    echo "2 cases, $failures not caught"
    exit 1
fi
echo "2 passed, 0 failed"
