# CLOCKS
create_clock -name clk_core -period 8.33 [get_ports clk_core]
create_clock -name clk_cfg -period 40.0 [get_ports clk_cfg]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_clock_uncertainty -setup 1.0 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_cfg]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Scan is off in the functional mode, so the reset synchronizers and SRAM enables are in use.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_cfg}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_core_n rst_cfg_n smp_i[*] smp_q[*] smp_valid llr_ready slot_strobe cfg_req cfg_we cfg_addr[*] cfg_wdata[*] scan_in[*]}]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# CLK_CORE INTERFACES
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 3.3 [get_ports {smp_i[*] smp_q[*] smp_valid}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {smp_i[*] smp_q[*] smp_valid}]
set_input_delay {*}$core_outside -max 4.2 [get_ports slot_strobe]
set_input_delay {*}$core_outside -min 0.0 [get_ports slot_strobe]
set_input_delay {*}$core_outside -max 3.8 [get_ports llr_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports llr_ready]
set_output_delay {*}$core_outside -max 3.8 [get_ports {llr_data[*] llr_valid llr_last}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {llr_data[*] llr_valid llr_last}]

# CLK_CFG INTERFACES
set cfg_outside [at_mean_arrival clk_cfg]
set_input_delay {*}$cfg_outside -max 20.0 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$cfg_outside -min 0.0 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$cfg_outside -max 20.0 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports {cfg_ack cfg_rdata[*]}]

# SCAN PORTS
# The chains carry no functional data, but their ports still toggle, so they keep the budgets of the
# neighbouring north-edge ports: the slot strobe's for clk_core inputs, the LLR outputs' for clk_core
# outputs and the register port's for chain 7.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 4.2 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 3.8 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$cfg_outside -max 20.0 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_outside -max 20.0 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports {scan_out[7]}]

# RESETS
# Both resets are asynchronous and enter through their synchronizers (or, in scan, straight to the
# flops), so they get a bound and no hold check in place of a port budget.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]

# REGISTER PORT CROSSINGS
# The request and the acknowledge each enter a two-flop synchronizer, and the address, write data,
# write enable and read data stay still while the other side samples them. Each crossing keeps a
# bound of one core period less margin, and no hold check, because the clocks are asynchronous.
set crossing_first_stages [get_pins {u_register_port.*stage_first*/D}]
set cfg_held_registers [get_cells {u_register_port.hold_*}]
set core_held_registers [get_cells {u_register_port.core_read_data*}]
set_max_delay 8.0 -ignore_clock_latency -to $crossing_first_stages
set_false_path -hold -to $crossing_first_stages
set_max_delay 8.0 -ignore_clock_latency -from $cfg_held_registers -to [get_clocks clk_core]
set_false_path -hold -from $cfg_held_registers -to [get_clocks clk_core]
set_max_delay 8.0 -ignore_clock_latency -from $core_held_registers -to [get_clocks clk_cfg]
set_false_path -hold -from $core_held_registers -to [get_clocks clk_cfg]
