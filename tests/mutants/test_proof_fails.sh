#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
failed=0

# SLOT CONTROL
# The window offset floor lowered to 3 opens the window a sample early, which the slot control
# harness must report as a difference at its outputs.
sh "$root/tests/mutants/prove.sh" slot_offset_low slot_miss
status=$?
if [ $status -eq 1 ]; then
    echo "the slot control harness told the offset floor mutant from the original"
else
    echo "the slot control harness did not find the offset floor mutant different (exit $status)" >&2
    failed=1
fi

# SAMPLE ROUNDING
# Bit 7 of the sum stuck at 0 in the saturation compare lets 2040 to 2047 round to -128.
sh "$root/tests/mutants/prove.sh" sample_round_bit7 sample_round
status=$?
if [ $status -eq 1 ]; then
    echo "the sample rounding harness told the bit 7 mutant from the original"
else
    echo "the sample rounding harness did not find the bit 7 mutant different (exit $status)" >&2
    failed=1
fi

exit $failed
