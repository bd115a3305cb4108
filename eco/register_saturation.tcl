# Saturating DROP_COUNT, MISS_COUNT and REJECT_COUNT with the sticky flag STATUS[5], mapped onto
# the register port's spare cells of release 2.2. Sourced by flow/eco_metal.tcl, whose procedures
# find the existing nets by structure and check each one before it is used.

set register_file u_register_port.u_register_file

# EXISTING NETS
# For each counter: bit 15, the carry into bit 15 (the incrementer adds the event itself, so the
# carry is event & count[14:0] == 0x7FFF), the event, and the cell that drives its clock gate's
# enable with event | ~reset.
foreach counter {drop miss reject} {
    set top($counter)         [pin_net [flop $register_file.${counter}_count\[15\]] Q]
    lassign [top_carry $register_file.${counter}_count\[15\]] carry($counter) carry_low($counter)
    set gate_driver($counter) [net_driver [pin_net [find_instance $register_file.u_${counter}_clock_gate.u_gate] GATE]]
    set event($counter)       [pin_net $gate_driver($counter) A_N]
    expect_master $gate_driver($counter) sg13g2_nand2b_1
}
expect_carry drop active_low
expect_carry miss active_low
expect_carry reject active_high

# Bit 5 of the read multiplexer reaches the read data register through an a22oi that holds the
# register's value between accesses. The STATUS decode (address 0x10), which bits 0 to 4 share, is
# found by its name in release 2.2's netlist.
set read_load      [net_driver [pin_net [flop u_register_port.core_read_data\[5\]] D]]
set read_mux       [net_driver [pin_net $read_load A]]
set read_bit       [pin_net $read_mux A1]
set status_select  _0654_
expect_master $read_mux sg13g2_a22oi_1
expect_status_select $status_select

# FULL TERMS
# full_n(counter) is low when an event finds the counter at 0xFFFF.
use_spare spare_register_port_4_inv_1_0   [list A $top(drop) Y eco_drop_top_n]
use_spare spare_register_port_4_or2_1_0   [list A $carry(drop) B eco_drop_top_n X eco_drop_full_n]
use_spare spare_register_port_4_xor2_1_0  [list A $top(miss) B $carry(miss) X eco_miss_last]
use_spare spare_register_port_4_nand2_1_0 [list A $top(miss) B eco_miss_last Y eco_miss_full_n]
use_spare spare_register_port_4_nand2_1_1 [list A $carry(reject) B $top(reject) Y eco_reject_full_n]

# COUNTER STEPS
# Each clock gate opens on event & ~full (or in reset), so a full counter keeps its value.
use_spare spare_register_port_4_and2_1_0  [list A $event(drop) B eco_drop_full_n X $register_file.drop_step]
use_spare spare_register_port_4_and2_1_1  [list A $event(miss) B eco_miss_full_n X $register_file.miss_step]
use_spare spare_register_port_3_and2_1_0  [list A $event(reject) B eco_reject_full_n X $register_file.reject_step]
rewire $gate_driver(drop)   A_N $register_file.drop_step
rewire $gate_driver(miss)   A_N $register_file.miss_step
rewire $gate_driver(reject) A_N $register_file.reject_step

# SATURATION FLAG
use_spare spare_register_port_1_and2_1_0  [list A eco_drop_full_n B eco_miss_full_n X eco_full_n]
use_spare spare_register_port_1_nand2_1_0 [list A eco_full_n B eco_reject_full_n Y $register_file.saturation_event]
use_spare spare_register_port_1_or2_1_0   [list A $register_file.saturation_event B $register_file.count_saturated X eco_saturated_next]
use_spare spare_register_port_1_sdfrbpq_1_0 [list D eco_saturated_next Q $register_file.count_saturated]

# The flop takes the nearest free clk_core leaf and rst_core_n leaf of the taps view, and a
# scan-enable leaf with room for one more load (the nearer ones drive eight, the Liberty limit).
tap_clock spare_register_port_1_sdfrbpq_1_0 clknet_leaf_35_clk_core
tap_reset spare_register_port_1_sdfrbpq_1_0 reset_core_l0_45_net
tap_scan_enable spare_register_port_1_sdfrbpq_1_0 scan_enable_l0_673_net

# The flop joins chain 4 between last_index[4] and last_freq[9], the link that it lengthens least.
stitch spare_register_port_1_sdfrbpq_1_0 4 \
    $register_file.last_index\[4\] $register_file.last_freq\[9\]

# STATUS READ
use_spare spare_register_port_1_a21oi_1_0 [list A1 $status_select A2 $register_file.count_saturated B1 $read_bit Y eco_read_status_n]
use_spare spare_register_port_1_inv_1_0   [list A eco_read_status_n Y eco_read_status]
rewire $read_mux A1 eco_read_status
