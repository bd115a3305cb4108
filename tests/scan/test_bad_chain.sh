#!/bin/sh
set -eu

if [ $# -ne 2 ]; then
    echo "usage: $0 NETLIST CHAIN_FILE" >&2
    exit 2
fi
netlist=$(realpath "$1")
chains=$(realpath "$2")

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/A/scan_bad}
mkdir -p "$build"
build=$(realpath "$build")

# BAD INPUTS
# moved: the last flop of chain 3 listed first on chain 4, so both lengths are off by one.
# reordered: the first 16 flops of chain 5 listed in reverse order, so 8 pairs change places.
# swapped: the scan inputs of the first two flops of chain 2 exchanged in a netlist copy, which
# takes the first flop out of the chain and leaves it holding itself.
# unreset: a netlist copy with the first flop that has a reset, on the first chain that holds one, moved onto scan_mode.
# enabled: a netlist copy with the first memory's enable on scan_en.
# spare_clocked: a netlist copy with the first spare flop's clock on clk_core, so it is a register
# that no chain holds.
python3 - "$netlist" "$chains" "$build" "$root/tests/scan" <<'EOF'
import re
import sys

netlist_path, chain_path, build, scripts = sys.argv[1:]
sys.dont_write_bytecode = True
sys.path.insert(0, scripts)
import scan_chains
with open(chain_path) as description:
    lines = [line.split() for line in description if line.split() and not line.startswith("#")]
chains = {int(fields[0]): fields for fields in lines}


def write_chains(path, edited):
    with open(path, "w") as description:
        for index in sorted(edited):
            fields = edited[index]
            fields[4] = str(len(fields) - 5)
            description.write(" ".join(fields) + "\n")


moved = {index: list(fields) for index, fields in chains.items()}
moved[4].insert(5, moved[3].pop())
write_chains(f"{build}/moved_chains.txt", moved)

reordered = {index: list(fields) for index, fields in chains.items()}
reordered[5][5:21] = reversed(reordered[5][5:21])
write_chains(f"{build}/reordered_chains.txt", reordered)

with open(netlist_path) as netlist:
    text = netlist.read()
first, second = (name.replace("\\", "") for name in chains[2][5:7])


def connection(text, cell, name, pin):
    start = re.search(cell + r"\s+\\?" + re.escape(name) + r"\s*\(", text).start()
    end = text.index(";", start)
    match = re.compile(r"\." + pin + r"\(\s*([^()]*?)\s*\)").search(text, start, end)
    return match.start(1), match.end(1), match.group(1)


def write_netlist(path, text, edits):
    for (start, end, _), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + " " + text[end:]
    with open(path, "w") as netlist:
        netlist.write(text)


scan_flop = r"sg13g2_sdfrbpq_[0-9]+"
first_input = connection(text, scan_flop, first, "SCD")
second_input = connection(text, scan_flop, second, "SCD")
write_netlist(f"{build}/swapped_netlist.v", text,
              [(first_input, second_input[2]), (second_input, first_input[2])])

# Chains are cut by location, so the first chain that holds a flop with a reset is taken.
tied = scan_chains.tied_high(scan_chains.read_netlist(netlist_path))
reset = None
for index in sorted(chains):
    chain = chains[index]
    for name in chain[5:]:
        candidate = connection(text, scan_flop, name.replace("\\", ""), "RESET_B")
        if scan_chains.net_name(candidate[2]) not in tied:
            reset = candidate
            break
    if reset is not None:
        break
if reset is None:
    sys.exit("no flop on any chain has a reset")
with open(f"{build}/unreset_chain.txt", "w") as chosen:
    chosen.write(f"{index}\n")
write_netlist(f"{build}/unreset_netlist.v", text, [(reset, "scan_mode")])

spare = re.search(scan_flop + r"\s+\\?(spare_\S+)\s*\(", text).group(1)
write_netlist(f"{build}/spare_clocked_netlist.v", text, [(connection(text, scan_flop, spare, "CLK"), "clk_core")])

memory = re.search(r"RM_IHPSG13_\S+\s+(\\?\S+)\s*\(", text).group(1).lstrip("\\")
enable = connection(text, r"RM_IHPSG13_\S+", memory, "A_MEN")
write_netlist(f"{build}/enabled_netlist.v", text, [(enable, "scan_en")])
EOF

# EXPECTED FAILURES
failures=0
expect_failure() {
    name=$1
    pattern=$2
    shift 2
    if BUILD_DIR="$build/$name" "$root/tests/scan/run.sh" "$@" > "$build/$name.log" 2>&1; then
        echo "$name: the scan shift passed on a bad input" >&2
        failures=$((failures + 1))
    elif ! grep -q "$pattern" "$build/$name/shift.log"; then
        echo "$name: the scan shift failed, but not with '$pattern'" >&2
        failures=$((failures + 1))
    else
        echo "$name: failed as expected, $(grep -c "$pattern" "$build/$name/shift.log") reports"
    fi
}

expect_failure moved "scan_out\[3\] is" "$netlist" "$build/moved_chains.txt"
expect_failure reordered "chain 5 flop" "$netlist" "$build/reordered_chains.txt"
expect_failure swapped "scan_out\[2\] is" "$build/swapped_netlist.v" "$chains"
expect_failure unreset "reset pins low: chain $(cat "$build/unreset_chain.txt")" "$build/unreset_netlist.v" "$chains"
expect_failure enabled "memory enables" "$build/enabled_netlist.v" "$chains"
if BUILD_DIR="$build/spare_clocked" "$root/tests/scan/run.sh" "$build/spare_clocked_netlist.v" "$chains" > "$build/spare_clocked.log" 2>&1; then
    echo "spare_clocked: the scan check passed on a bad input" >&2
    failures=$((failures + 1))
elif ! grep -q "registers are on no chain, such as spare_" "$build/spare_clocked.log"; then
    echo "spare_clocked: the scan check failed, but not on the clocked spare" >&2
    failures=$((failures + 1))
else
    echo "spare_clocked: failed as expected"
fi

if [ "$failures" -ne 0 ]; then
    exit 1
fi
echo "PASS: every bad input was caught"
