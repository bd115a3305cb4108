#!/usr/bin/env bash
# Feeds the case comparison copies of tests/cases with one change each. A change of function or a
# missing file must fail with the case and file named. A hand-off count alone must pass, and so must
# a beat that an extended case appends after its release part, which only the bench checks.
set -u
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

fresh_copy() {
    rm -rf "$work/cases"
    cp -r tests/cases "$work/cases"
}

# Rewrites one line of a hex file with a bit pattern XORed in.
flip() {
    local file=$1 line=$2 bits=$3
    python3 - "$file" "$line" "$bits" <<'PY'
import sys
path, line, bits = sys.argv[1], int(sys.argv[2]), int(sys.argv[3], 16)
lines = open(path).read().splitlines()
width = len(lines[line])
lines[line] = "%0*x" % (width, int(lines[line], 16) ^ bits)
open(path, "w").write("\n".join(lines) + "\n")
PY
}

expect() {
    local name=$1 outcome=$2 message=$3
    python3 scripts/compare_cases.py --cases "$work/cases" > "$work/$name.log" 2>&1
    local status=$?
    if [ "$outcome" = fail ] && [ "$status" -eq 0 ]; then
        echo "FAIL $name: the comparison passed a changed case"
        failed=$((failed + 1))
    elif [ "$outcome" = pass ] && [ "$status" -ne 0 ]; then
        echo "FAIL $name: the comparison failed a case that keeps its function"
        tail -5 "$work/$name.log"
        failed=$((failed + 1))
    elif ! grep -q -- "$message" "$work/$name.log"; then
        echo "FAIL $name: the output does not say \"$message\""
        tail -5 "$work/$name.log"
        failed=$((failed + 1))
    else
        echo "PASS $name"
        passed=$((passed + 1))
    fi
}

# UNCHANGED
fresh_copy
expect unchanged pass "same workload"

# HAND-OFF COUNT ONLY
fresh_copy
flip "$work/cases/workload/bursts.hex" 0 300
expect handoff_only pass "handoff_cycles changed in 1 of 3 bursts"

# ONE LLR BIT
fresh_copy
flip "$work/cases/workload/expect.hex" 100 1
expect llr_bit fail "FAIL workload      expect.hex differs from line 101"

# ONE ESTIMATE BIT
fresh_copy
flip "$work/cases/offsets/estimates.hex" 4 10000
expect estimate_bit fail "FAIL offsets       estimates.hex differs from line 5"

# BURST BIN
fresh_copy
flip "$work/cases/windows/bursts.hex" 1 1000000
expect burst_bin fail "FAIL windows       bursts.hex differs from line 2"

# EXTENDED CASE, BEAT OF THE RELEASE PART
fresh_copy
flip "$work/cases/windows/expect.hex" 100 1
expect extended_beat fail "FAIL windows       expect.hex differs from line 101"

# EXTENDED CASE, ESTIMATE OF THE RELEASE PART
fresh_copy
flip "$work/cases/windows/estimates.hex" 2 1
expect extended_estimate fail "FAIL windows       estimates.hex differs from line 3"

# EXTENDED CASE, SAMPLE OF THE RELEASE PART
fresh_copy
flip "$work/cases/windows/samples.hex" 5000 800
expect extended_sample fail "FAIL windows       samples.hex differs from line 5001"

# EXTENDED CASE, WRITE OF THE RELEASE PART
fresh_copy
flip "$work/cases/windows/events.hex" 3 100
expect extended_write fail "FAIL windows       events.hex differs from line 4"

# EXTENDED CASE, HAND-OFF COUNT ONLY
fresh_copy
flip "$work/cases/windows/bursts.hex" 2 100
expect extended_handoff pass "handoff_cycles changed in 1 of"

# EXTENDED CASE, LAST BEAT OF THE RELEASE PART AND FIRST APPENDED BEAT
fresh_copy
flip "$work/cases/windows/expect.hex" 191 1
expect extended_last_beat fail "FAIL windows       expect.hex differs from line 192"
fresh_copy
flip "$work/cases/windows/expect.hex" 192 1
expect extended_appended_beat pass "192 beats and 3 bursts at d10c3cd come first"

# EXTENDED CASE CUT SHORT
fresh_copy
sed -i '3,$ {$!d}' "$work/cases/windows/bursts.hex"
expect extended_short fail "FAIL windows       bursts.hex is cut short"

# BEAT LOST
fresh_copy
sed -i '5d' "$work/cases/lengths/expect.hex"
expect beat_lost fail "FAIL lengths       expect.hex differs from line 5"

# FILE MISSING
fresh_copy
rm "$work/cases/resets/estimates.hex"
expect file_missing fail "FAIL resets        estimates.hex missing here"

# CASE MISSING
fresh_copy
rm -r "$work/cases/margins"
expect case_missing fail "FAIL margins       missing here"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
