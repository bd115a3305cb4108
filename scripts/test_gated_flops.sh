#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
work=${BUILD_DIR:-$root/build/gated_flops_test}
library=${STDCELL_LIB:-$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib}
mkdir -p "$work"
failures=0

# expect NAME STATUS PATTERN [OPTION...]: run the check on NAME.v, compare the exit status and look
# for PATTERN
expect() {
    status=0
    name=$1 wanted=$2 pattern=$3
    shift 3
    python3 "$root/scripts/gated_flops.py" "$work/$name.v" --liberty "$library" "$@" > "$work/$name.log" 2>&1 || status=$?
    set -- "$name" "$wanted" "$pattern"
    if [ "$status" -ne "$2" ]; then
        echo "FAIL $1: exit status $status, expected $2"
        cat "$work/$1.log"
        failures=$((failures + 1))
    elif ! grep -q "$3" "$work/$1.log"; then
        echo "FAIL $1: no line matches '$3'"
        cat "$work/$1.log"
        failures=$((failures + 1))
    else
        echo "ok   $1: exit status $status, '$3'"
    fi
}

# GATED THROUGH THE CLOCK TREE
# Ten flops behind one gate, reached through a buffer and two inverters, and one scan flop on the port.
{
    echo "module gated (clk, rst_n, enable, scan_en, d, q, q_free);"
    echo "  input clk, rst_n, enable, scan_en;"
    echo "  input [9:0] d;"
    echo "  output [9:0] q;"
    echo "  output q_free;"
    echo "  wire clk_buf, gclk, gclk_n, gclk_p;"
    echo "  sg13g2_buf_8 root_buffer (.A(clk), .X(clk_buf));"
    echo "  sg13g2_slgcp_1 \\u_unit.u_clock_gate.u_gate  (.CLK(clk_buf), .GATE(enable), .SCE(scan_en), .GCLK(gclk));"
    echo "  sg13g2_inv_4 tree_first (.A(gclk), .Y(gclk_n));"
    echo "  sg13g2_inv_4 tree_second (.A(gclk_n), .Y(gclk_p));"
    for bit in 0 1 2 3 4 5 6 7 8 9; do
        echo "  sg13g2_dfrbpq_1 \\u_unit.data_reg[$bit]  (.CLK(gclk_p), .D(d[$bit]), .RESET_B(rst_n), .Q(q[$bit]));"
    done
    echo "  sg13g2_sdfrbpq_1 \\u_control.state_reg  (.CLK(clk), .D(d[0]), .SCD(d[1]), .SCE(scan_en), .RESET_B(rst_n), .Q(q_free));"
    echo "  sg13g2_fill_2 filler ();"
    echo "endmodule"
} > "$work/gated.v"
expect gated 0 "gated 10 of 11 (90.91 %)"

# HIERARCHY
# The gated block one level down, its clock and reset passed through ports and an assign.
{
    sed -e 's/^module gated/module gated_unit/' "$work/gated.v"
    echo "module wrapper (clock, reset_n, enable, d, q, q_free);"
    echo "  input clock, reset_n, enable;"
    echo "  input [9:0] d;"
    echo "  output [9:0] q;"
    echo "  output q_free;"
    echo "  wire clock_in;"
    echo "  assign clock_in = clock;"
    echo "  gated_unit u_block (.clk(clock_in), .rst_n(reset_n), .enable(enable), .scan_en(1'b0), .d(d), .q(q), .q_free(q_free));"
    echo "endmodule"
} > "$work/hierarchy.v"
expect hierarchy 0 "port clock  *1"

# GATE BYPASSED
# The same flops, but the tree is taken from the gate's input, so the gate clocks nothing.
sed -e 's/sg13g2_inv_4 tree_first (.A(gclk)/sg13g2_inv_4 tree_first (.A(clk_buf)/' \
    -e 's/^module gated/module bypassed/' "$work/gated.v" > "$work/bypassed.v"
expect bypassed 1 "gated 0 of 11 (0.00 %)"

# GATE CLOCKED FROM LOGIC
# A gate whose own clock comes from a flop output does not count as a gated clock.
sed -e 's/(.CLK(clk_buf), .GATE/(.CLK(q_free), .GATE/' \
    -e 's/^module gated/module divided/' "$work/gated.v" > "$work/divided.v"
expect divided 1 "sg13g2_sdfrbpq_1 u_control.state_reg pin Q (through a gate)"

# GATE ALWAYS OPEN
# A test enable tied high leaves the gate in place but passes every clock edge.
sed -e "s/.SCE(scan_en), .GCLK(gclk)/.SCE(1'b1), .GCLK(gclk)/" \
    -e 's/^module gated/module open_gate/' "$work/gated.v" > "$work/open_gate.v"
expect open_gate 1 "u_unit.u_clock_gate.u_gate pin SCE tied high"

# The same with the enable taken from a tie cell.
sed -e "s/.GATE(enable), .SCE(scan_en)/.GATE(enable_tied), .SCE(scan_en)/" \
    -e 's/^  wire clk_buf, gclk, gclk_n, gclk_p;/  wire clk_buf, gclk, gclk_n, gclk_p, enable_tied;\n  sg13g2_tiehi tie_enable (.L_HI(enable_tied));/' \
    -e 's/^module gated/module tied_gate/' "$work/gated.v" > "$work/tied_gate.v"
expect tied_gate 1 "u_unit.u_clock_gate.u_gate pin GATE tied high"

# UNREADABLE NETLIST
sed -e 's/^  sg13g2_inv_4 tree_second (.A(gclk_n), .Y(gclk_p));/  always @(posedge clk) q <= d;/' \
    -e 's/^module gated/module behavioural/' "$work/gated.v" > "$work/behavioural.v"
expect behavioural 1 "error: netlist"

# CELL MISSING FROM THE LIBRARY
sed -e 's/sg13g2_inv_4 tree_second/sg13g2_clkinv_9 tree_second/' \
    -e 's/^module gated/module unknown/' "$work/gated.v" > "$work/unknown.v"
expect unknown 1 "cells missing from the Liberty files: sg13g2_clkinv_9"

# SPARE FLOP
# A spare flop with its clock pin tied low is counted apart, not as an ungated flop.
sed -e 's/^  sg13g2_fill_2 filler ();/  wire spare_tie;\n  sg13g2_tielo spare_island_tie_lo_0 (.L_LO(spare_tie));\n  sg13g2_sdfrbpq_1 spare_island_sdfrbpq_1_0 (.CLK(spare_tie), .D(spare_tie), .SCD(spare_tie), .SCE(spare_tie), .RESET_B(rst_n));/' \
    -e 's/^module gated/module spare/' "$work/gated.v" > "$work/spare.v"
expect spare 0 "matching spare_\*: 1, left out of the share" --unclocked 'spare_*'
expect spare 0 "gated 10 of 11 (90.91 %)" --unclocked 'spare_*'

# TIED CLOCK ON A FLOP THAT IS NO SPARE
# The same flop under another name counts as ungated, so the share falls below the minimum.
sed -e 's/spare_island_sdfrbpq_1_0/stuck_reg/' -e 's/^module spare/module stuck/' "$work/spare.v" > "$work/stuck.v"
expect stuck 1 "gated 10 of 12 (83.33 %)" --unclocked 'spare_*'

# SPARE PUT TO USE WITHOUT A CLOCK
# The spare flop's output now drives a port while its clock pin stays tied, so it counts as an
# ungated flop with its output used.
sed -e 's/^  output q_free;/  output q_free, q_spare;/' -e 's/(spare_tie), .RESET_B(rst_n));/(spare_tie), .RESET_B(rst_n), .Q(q_spare));/' \
    -e 's/^module spare (clk, rst_n, enable, scan_en, d, q, q_free);/module spare_used (clk, rst_n, enable, scan_en, d, q, q_free, q_spare);/' \
    "$work/spare.v" > "$work/spare_used.v"
expect spare_used 1 "tied to 0 by sg13g2_tielo, output used" --unclocked 'spare_*'

if [ "$failures" -ne 0 ]; then
    echo "$failures of 12 cases failed"
    exit 1
fi
echo "12 passed, 0 failed"
