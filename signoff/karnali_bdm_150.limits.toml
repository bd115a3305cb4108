# The 150 MHz grade of Karnali-BDM: the same function, cycle for cycle, for a 12.5 Mb/s receiver
# whose down-converter gives 50 Msps, with clk_core at three times that rate. The port budgets are
# the neighbours' own delays and stay as at 120 MHz, as do the register port, scan shift and the
# uncertainties.
kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 8.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.66
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_cfg"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

[[timing.port]]
name = "clk_*"
modes = ["func", "shift"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "llr_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "slot_*"
modes = ["func"]
input_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_burst_cycles"
max = 12288

[[goal]]
figure = "bench_handoff_cycles"
max = 32
