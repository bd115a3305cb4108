#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)

# The window offset floor lowered to 3 opens the window a sample early, which the slot control
# harness must report as a difference at its outputs.
sh "$root/tests/mutants/prove.sh" slot_offset_low slot_miss
status=$?
if [ $status -eq 1 ]; then
    echo "the slot control harness told the offset floor mutant from the original"
else
    echo "the slot control harness did not find the offset floor mutant different (exit $status)" >&2
    exit 1
fi
