#!/bin/sh
# scripts/compare_footprint.py must pass release 2.0's footprint against itself, and must fail a
# copy in which one pin moved by one track, naming that pin.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD_DIR:-$root/build/footprint_test}
reference=$root/tests/footprint/release_2_0.footprint
rm -rf "$work"
mkdir -p "$work"
failed=0

if ! python3 "$root/scripts/compare_footprint.py" compare "$reference" "$reference" > "$work/same.log" 2>&1; then
    echo "the footprint differs from itself"; cat "$work/same.log"; failed=1
fi

# cfg_ack moves 0.48 um east along the north edge.
sed 's/^\(pin [0-9]* cfg_ack .*\)Metal2:1547.18,1193.76,1547.38,1194.48/\1Metal2:1547.66,1193.76,1547.86,1194.48/' \
    "$reference" > "$work/moved.footprint"
if cmp -s "$reference" "$work/moved.footprint"; then
    echo "the test could not move the pin"; failed=1
fi
python3 "$root/scripts/compare_footprint.py" compare "$reference" "$work/moved.footprint" > "$work/moved.log" 2>&1
status=$?
if [ $status -ne 1 ] || ! grep -q 'only in .*moved.footprint: pin [0-9]* cfg_ack' "$work/moved.log"; then
    echo "a moved pin was not found (exit $status)"; cat "$work/moved.log"; failed=1
fi

[ $failed -eq 0 ] && echo "footprint test passed: a pin moved by 0.48 um fails the comparison"
exit $failed
