#!/usr/bin/env bash
# Feeds the floorplan check layouts with one fault each; every one must fail, with the fault named.
# Arguments: the results folder, and for a metal-only change its final DEF and change file.
set -u
results=$1
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

expect_failure() {
    local name=$1 message=$2 def=$3
    if python3 scripts/check_floorplan.py --results "$results" --settings flow/settings.tcl \
            --pins flow/karnali_bdm.pins --placed-def "$def" > "$work/$name.log" 2>&1; then
        echo "FAIL $name: the check passed a faulty layout"
        failed=$((failed + 1))
    elif ! grep -q -- "$message" "$work/$name.log"; then
        echo "FAIL $name: the check failed without naming the fault ($message)"
        tail -5 "$work/$name.log"
        failed=$((failed + 1))
    else
        echo "PASS $name"
        passed=$((passed + 1))
    fi
}

# PIN MOVED
# smp_i[0] goes to the east end of the sample group, out of the pin order.
python3 - "$results/4_place.def" "$work/pin_moved.def" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
x = int(re.search(r"- smp_q\\?\[11\\?\] \+ NET.*?(?:PLACED|FIXED) \( (\d+) ", text, re.S).group(1))
text, count = re.subn(r"(- smp_i\\?\[0\\?\] \+ NET.*?(?:PLACED|FIXED) \( )(\d+)", lambda m: m.group(1) + str(x + 1000), text, count=1, flags=re.S)
assert count == 1
open(sys.argv[2], "w").write(text)
PY
expect_failure pin_moved "against the pin order" "$work/pin_moved.def"

# PIN ON THE EAST EDGE
python3 - "$results/4_place.def" "$work/pin_east.def" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
die = re.search(r"DIEAREA \( \S+ \S+ \) \( (\d+) (\d+) \)", text)
text, count = re.subn(r"(- cfg_req \+ NET.*?(?:PLACED|FIXED) \( )(\d+) (\d+)", lambda m: f"{m.group(1)}{die.group(1)} {int(die.group(2)) // 2}", text, count=1, flags=re.S)
assert count == 1
open(sys.argv[2], "w").write(text)
PY
expect_failure pin_east "cfg_req is not on the north edge" "$work/pin_east.def"

# MACRO TURNED
python3 - "$results/4_place.def" "$work/macro_turned.def" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text, count = re.subn(r"(u_trellis_detector\.u_mb1\.\S+ RM_IHPSG13_1P_64x64_c2_bm_bist .*?\) )FS ;", r"\1E ;", text, count=1)
assert count == 1
open(sys.argv[2], "w").write(text)
PY
expect_failure macro_turned "turned by 90 degrees" "$work/macro_turned.def"

# BANK 1 MOVED
# u_bb2 moves 10 um east, off its street.
python3 - "$results/4_place.def" "$work/bank_moved.def" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text, count = re.subn(r"(u_burst_buffer\.u_bb2\.\S+ RM_IHPSG13_1P_512x32_c2_bm_bist .*?\( )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 10000), text, count=1)
assert count == 1
open(sys.argv[2], "w").write(text)
PY
expect_failure bank_moved "east of bank 0" "$work/bank_moved.def"

# CHAIN BROKEN
# Chain 3 loses its scan output.
python3 - "$results/4_place.def" "$work/chain_broken.def" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text, count = re.subn(r"\( PIN scan_out\\?\[3\\?\] \)", "", text)
assert count == 1
open(sys.argv[2], "w").write(text)
PY
expect_failure chain_broken "chain 3" "$work/chain_broken.def"

# SPARE REMOVED
# One spare gate of a slot-control island is gone.
python3 - "$results/4_place.def" "$work/spare_removed.def" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text, count = re.subn(r"^ *- spare_slot_control_0_xor2_1_0 .*\n", "", text, count=1, flags=re.M)
assert count == 1
text = re.sub(r"^COMPONENTS (\d+)", lambda m: f"COMPONENTS {int(m.group(1)) - 1}", text, count=1, flags=re.M)
open(sys.argv[2], "w").write(text)
PY
expect_failure spare_removed "island slot_control_0 holds" "$work/spare_removed.def"

# SPARE INPUT UNTIED
# A spare NAND input leaves its tie net.
python3 - "$results/4_place.def" "$work/spare_untied.def" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text, count = re.subn(r" \( spare_slot_control_0_nand2_1_1 B \)", "", text, count=1)
assert count == 1
open(sys.argv[2], "w").write(text)
PY
expect_failure spare_untied "spare_slot_control_0_nand2_1_1 pin B is not tied" "$work/spare_untied.def"

# SPARE IN A CHANNEL
# A spare inverter moves into the channel band of u_mb1.
python3 - "$results/4_place.def" "$work/spare_channel.def" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
band = re.search(r"- channel_u_mb1 \( (\d+) (\d+) \)", text)
text, count = re.subn(r"(- spare_slot_control_0_inv_1_0 \S+ \+ FIXED \( )\d+ \d+", lambda m: f"{m.group(1)}{int(band.group(1)) + 96000} {int(band.group(2)) + 3780}", text, count=1)
assert count == 1
open(sys.argv[2], "w").write(text)
PY
expect_failure spare_channel "spare_slot_control_0_inv_1_0 lies in a keep-out (channel channel_u_mb1)" "$work/spare_channel.def"

# UNIT MOVED AWAY FROM ITS ISLANDS
# Every slot_control register moves 600 um east, so its islands no longer stand among them.
python3 - "$results/4_place.def" "$work/unit_moved.def" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text, count = re.subn(r"(- u_slot_control\.\S+ sg13g2_sdfrbpq_\d \+ (?:PLACED|FIXED) \( )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 600000), text)
assert count > 0
open(sys.argv[2], "w").write(text)
PY
expect_failure unit_moved "from the nearest register of slot_control" "$work/unit_moved.def"

# CORE WIDENED
# Every row of the floorplan takes six more sites, so the core is 2.88 um wider than the settings fix.
python3 - "$results/2_scan_swap.def" "$work/core_wide.def" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text, count = re.subn(r"^(ROW \S+ CoreSite \d+ \d+ \S+ DO )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 6), text, flags=re.M)
assert count > 0
open(sys.argv[2], "w").write(text)
PY
if python3 scripts/check_floorplan.py --results "$results" --settings flow/settings.tcl --pins flow/karnali_bdm.pins \
        --floorplan-def "$work/core_wide.def" > "$work/core_wide.log" 2>&1; then
    echo "FAIL core_wide: the check passed a faulty floorplan"
    failed=$((failed + 1))
elif ! grep -q -- "the settings fix" "$work/core_wide.log"; then
    echo "FAIL core_wide: the check failed without naming the fault (the settings fix)"
    tail -5 "$work/core_wide.log"
    failed=$((failed + 1))
else
    echo "PASS core_wide"
    passed=$((passed + 1))
fi

# USED SPARE LEFT ON ITS TIE
# With a metal-only change's final layout and change file, the layout passes in the change's form,
# and fails once one used input goes back to its tie net.
eco_def=${2:-}
eco_change=${3:-}
if [ -n "$eco_def" ]; then
    if python3 scripts/check_floorplan.py --results "$results" --settings flow/settings.tcl --pins flow/karnali_bdm.pins \
            --placed-def "$eco_def" --eco-change "$eco_change" > "$work/eco.log" 2>&1; then
        echo "PASS eco_layout"
        passed=$((passed + 1))
    else
        echo "FAIL eco_layout: the change's own layout fails"
        grep '^FAIL' "$work/eco.log" | head -5
        failed=$((failed + 1))
    fi
    # The change's first used spare puts its first input back on its island's first tie.
    tied=$(python3 - "$eco_def" "$work/spare_still_tied.def" "$eco_change" flow/spare_islands.tcl <<'PY'
import re, sys
text = open(sys.argv[1]).read()
name, pin_name = re.search(r"^use_spare (\S+) \[list (\S+) ", open(sys.argv[3]).read(), re.M).groups()
islands = re.findall(r"\{(\S+) \S+ \S+ \S+\}", open(sys.argv[4]).read())
island = max((island for island in islands if name.startswith("spare_" + island + "_")), key=len)
pin = f" ( {name} {pin_name} )"
text, count = re.subn(re.escape(pin), "", text, count=1)
assert count == 1
tie = f"spare_{island}_tie_lo_0"
text, count = re.subn(r"(\n *- " + tie + r"_net \( " + tie + r" L_LO \))", lambda m: m.group(1) + pin, text, count=1)
assert count == 1
open(sys.argv[2], "w").write(text)
print(f"{name} pin {pin_name}")
PY
)
    python3 scripts/check_floorplan.py --results "$results" --settings flow/settings.tcl --pins flow/karnali_bdm.pins \
        --placed-def "$work/spare_still_tied.def" --eco-change "$eco_change" > "$work/spare_still_tied.log" 2>&1
    if [ $? -ne 0 ] && [ -n "$tied" ] && grep -q "used spare $tied is not driven by logic" "$work/spare_still_tied.log"; then
        echo "PASS spare_still_tied"
        passed=$((passed + 1))
    else
        echo "FAIL spare_still_tied: the check did not name the used input left on its tie"
        failed=$((failed + 1))
    fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
