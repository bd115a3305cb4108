#!/bin/sh
# scan_gate_mutants.sh [NETLIST [CHAIN_FILE]]: the scan shift test of tests/scan on the final
# netlist and on three copies of it, each with the test enable (SCE) of one clock gate tied low:
# the burst buffer's and the detector's macro gates and memory_bist's gate, the gates of the
# mutants burst_gate_scan_low, trellis_gate_scan_low and top_bist_scan_en_low. Exit 0 only when
# the netlist passes and every copy fails.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:-$root/build/flow/results/7_final.v}
chains=${2:-$(dirname "$netlist")/scan_chains.txt}
build=${BUILD_DIR:-$root/build/mbist_scan_gates}
rm -rf "$build"
mkdir -p "$build"

# SNAPSHOT
# The layout may rewrite the netlist while this runs, so the test takes a copy that did not
# change while it was made.
for try in 1 2 3 4 5 6 7 8 9 10; do
    before=$(stat -c %Y "$netlist" "$chains" 2>/dev/null | paste -sd' ')
    cp "$netlist" "$build/netlist.v" 2>/dev/null && cp "$chains" "$build/scan_chains.txt" 2>/dev/null
    copied=$?
    after=$(stat -c %Y "$netlist" "$chains" 2>/dev/null | paste -sd' ')
    now=$(date +%s)
    newest=$(stat -c %Y "$netlist" "$chains" 2>/dev/null | sort -n | tail -n 1)
    if [ $copied -eq 0 ] && [ -n "$before" ] && [ "$before" = "$after" ] && [ $((now - ${newest:-0})) -ge 30 ]; then
        break
    fi
    if [ $try -eq 10 ]; then
        echo "the netlist or its chain file kept changing, or is missing: $netlist $chains" >&2
        exit 2
    fi
    sleep 60
done

# MUTATED COPIES
# name and gate instance, one a line
gates="burst_gate_scan_low u_burst_buffer.u_macro_clock_gate.u_gate
trellis_gate_scan_low u_trellis_detector.u_macro_clock_gate.u_gate
top_bist_scan_en_low u_memory_bist.u_clock_gate.u_gate"

echo "$gates" | while read -r name gate; do
    python3 - "$build/netlist.v" "$build/$name.v" "$gate" <<'PY' || exit 2
import re, sys
source, target, gate = sys.argv[1:4]
text = open(source).read()
cell = re.compile(r"sg13g2_slgcp_1\s+\\" + re.escape(gate) + r"\s*\((.*?)\);", re.S)
found = list(cell.finditer(text))
if len(found) != 1:
    sys.exit("%d gates named %s" % (len(found), gate))
body = found[0]
pin = re.compile(r"\.SCE\(\s*[^()]*?\s*\)").search(text, body.start(1), body.end(1))
if not pin:
    sys.exit("no SCE pin on %s" % gate)
print("%s: SCE was %s" % (gate, pin.group(0)))
open(target, "w").write(text[:pin.start()] + ".SCE(1'b0)" + text[pin.end():])
PY
done || exit 2

# SCAN SHIFT
# The four runs go at once, one core each.
run_shift() {
    BUILD_DIR=$build/$1 sh "$root/tests/scan/run.sh" "$2" "$build/scan_chains.txt" > "$build/$1.log" 2>&1
    echo $? > "$build/$1.status"
}
start=$(date +%s)
run_shift original "$build/netlist.v" &
for name in $(echo "$gates" | awk '{ print $1 }'); do
    run_shift "$name" "$build/$name.v" &
done
wait
seconds=$(( $(date +%s) - start ))

failed=0
if [ "$(cat "$build/original.status")" -eq 0 ]; then
    echo "original netlist: scan shift passes"
else
    echo "original netlist: scan shift fails, see $build/original.log" >&2
    failed=1
fi
for name in $(echo "$gates" | awk '{ print $1 }'); do
    status=$(cat "$build/$name.status")
    if [ "$status" -eq 1 ]; then
        echo "$name: killed, scan shift fails ($(grep -m 1 -E 'chain [0-9]|FAIL|mismatch' "$build/$name/shift.log" | cut -c1-100))"
    else
        echo "$name: survives, scan shift exit $status, see $build/$name.log" >&2
        failed=1
    fi
done
echo "scan shift runs took $seconds s"
exit $failed
