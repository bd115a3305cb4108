#!/usr/bin/env bash
# Feeds the views checks hand-off views with one fault each; every one must fail, with the fault named.
set -u
views=$1
def=$2
reports=$3
top=karnali_bdm
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# Each case works on a folder of links to the real views, with the faulty file copied in.
case_folder() {
    mkdir -p "$work/$1"
    for file in "$views"/$top.*; do ln -sf "$(realpath "$file")" "$work/$1/"; done
    echo "$work/$1"
}

judge() {
    local name=$1 message=$2 status=$3
    if [ "$status" -eq 0 ]; then
        echo "FAIL $name: the check passed a faulty view"
        failed=$((failed + 1))
    elif ! grep -qF -- "$message" "$work/$name.log"; then
        echo "FAIL $name: the check failed without naming the fault ($message)"
        tail -5 "$work/$name.log"
        failed=$((failed + 1))
    else
        echo "PASS $name: $(grep -F -m1 -- "$message" "$work/$name.log")"
        passed=$((passed + 1))
    fi
}

expect_failure() {
    local name=$1 message=$2 folder=$3
    python3 scripts/check_views.py --views "$folder" --top $top --def "$def" > "$work/$name.log" 2>&1
    judge "$name" "$message" $?
}

expect_sdc_failure() {
    local name=$1 message=$2 mode=$3 sdc=$4
    SDC_CHECK_SDC=$sdc SDC_CHECK_SLACKS=$work/$name.slacks SDC_CHECK_NETLIST=$views/$top.v \
        SDC_CHECK_SPEF=$views/$top.spef SDC_CHECK_REFERENCE=$reports/views_${mode}_source.slacks \
        $VIEW_TIMER scripts/check_handoff_sdc.tcl > "$work/$name.log" 2>&1
    judge "$name" "$message" $?
}

# PINS SWAPPED
# smp_i[3] and smp_i[4] trade places on the south edge.
folder=$(case_folder pins_swapped)
python3 - "$views/$top.lef" "$folder/$top.lef" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
shape = r"(PIN %s\n.*?RECT )([^;]*)(;)"
first, second = (re.search(shape % re.escape(name), text, re.S) for name in ("smp_i[3]", "smp_i[4]"))
text = text[:first.start(2)] + second.group(2) + text[first.end(2):second.start(2)] + first.group(2) + text[second.end(2):]
open(sys.argv[2] + ".new", "w").write(text)
PY
mv "$folder/$top.lef.new" "$folder/$top.lef"
expect_failure pins_swapped "south edge out of pin order: smp_i[4] stands where the pin-order file has smp_i[3]" "$folder"

# WRONG SIZE
folder=$(case_folder wrong_size)
sed -e 's/^  SIZE \([0-9.]*\) BY [0-9.]* ;/  SIZE \1 BY 1300 ;/' "$views/$top.lef" > "$folder/$top.lef.new"
mv "$folder/$top.lef.new" "$folder/$top.lef"
width=$(sed -n 's/^  SIZE \([0-9.]*\) BY [0-9.]* ;/\1/p' "$views/$top.lef" | head -1)
expect_failure wrong_size "LEF size $(python3 -c "print(float('$width'))") x 1300.0 differs from the die" "$folder"

# PIN MISSING FROM THE PIN ORDER
folder=$(case_folder pin_unlisted)
grep -v ' cfg_we$' "$views/$top.pins" > "$folder/$top.pins.new"
mv "$folder/$top.pins.new" "$folder/$top.pins"
expect_failure pin_unlisted "LEF pins missing from the pin-order file: ['cfg_we']" "$folder"

# SUPPLY PIN ON THE WRONG LAYER
folder=$(case_folder supply_layer)
awk '/^  PIN VSS/ { inside = 1 } inside && /LAYER TopMetal2/ { sub(/TopMetal2/, "TopMetal1"); inside = 0 } { print }' \
    "$views/$top.lef" > "$folder/$top.lef.new"
mv "$folder/$top.lef.new" "$folder/$top.lef"
expect_failure supply_layer "supply pin VSS missing, not GROUND or not on TopMetal2 alone (['TopMetal1'])" "$folder"

# TOPMETAL1 OPEN BETWEEN STRIPES
folder=$(case_folder top_metal_open)
awk '/^  OBS/ { obs = 1 } obs && /LAYER TopMetal1/ { print; getline; print "     RECT  0.000 0.000 2.200 1307.880 ;"; next } { print }' \
    "$views/$top.lef" > "$folder/$top.lef.new"
mv "$folder/$top.lef.new" "$folder/$top.lef"
expect_failure top_metal_open "TopMetal1 is not blocked over the whole die" "$folder"

# SETUP OVER THE BUDGET
# The slow model's setup at smp_q[7] grows by 5 ns.
folder=$(case_folder setup_over)
python3 - "$views/$top.slow.lib" "$folder/$top.slow.lib" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
start = text.index('pin("smp_q[7]")')
setup = text.index("timing_type : setup_rising;", start)
body = text.index("values(", setup)
end = text.index(");", body)
grown = re.sub(r"-?\d+\.\d+", lambda m: f"{float(m.group()) + 5:.5f}", text[body:end])
open(sys.argv[2] + ".new", "w").write(text[:body] + grown + text[end:])
PY
mv "$folder/$top.slow.lib.new" "$folder/$top.slow.lib"
expect_failure setup_over "slow smp_q[7]: setup" "$folder"

# LIBERTY PIN MISSING
folder=$(case_folder liberty_pin)
python3 - "$views/$top.fast.lib" "$folder/$top.fast.lib" <<'PY'
import sys
text = open(sys.argv[1]).read()
start = text.index('    pin("slot_strobe")')
depth, end = 0, text.index("{", start)
while True:
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    end += 1
    if depth == 0:
        break
open(sys.argv[2] + ".new", "w").write(text[:start] + text[end:])
PY
mv "$folder/$top.fast.lib.new" "$folder/$top.fast.lib"
expect_failure liberty_pin "fast Liberty pins and netlist ports differ: ['slot_strobe']" "$folder"

# LIBERTY CUT SHORT
folder=$(case_folder liberty_cut)
head -n 2000 "$views/$top.slow.lib" > "$folder/$top.slow.lib.new"
mv "$folder/$top.slow.lib.new" "$folder/$top.slow.lib"
expect_failure liberty_cut "karnali_bdm.slow.lib: ends inside a group" "$folder"

# HAND-OFF SDC WITHOUT A PORT DELAY
grep -v 'get_ports {smp_i\[5\]}\]$' "$views/$top.func.sdc" | grep -v 'set_driving_cell.*smp_i\[5\]' > "$work/no_delay.sdc"
expect_sdc_failure sdc_no_delay "port smp_i[5] slow max: none, source" func "$work/no_delay.sdc"

# HAND-OFF SDC NAMING NOTHING
sed -e 's/\[get_ports {slot_strobe}\]$/[get_ports {slot_strobe_n}]/' "$views/$top.shift.sdc" > "$work/nothing.sdc"
expect_sdc_failure sdc_nothing "port 'slot_strobe_n' not found" shift "$work/nothing.sdc"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
