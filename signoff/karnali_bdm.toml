include = "signoff/karnali_bdm.limits.toml"
design = "design.json"

# The design's own testbench (tb/) runs the memory self-test and the saturation flag through the
# ports, so the self-test testbench's six port cases, which it repeats, are not listed here; make
# mbist-test runs them with every planted-fault case. The saturation testbench stays: it reads
# STATUS and the counters in the exact core cycle of an event and takes real rejections and drops
# with the flag clear, which tb/ does not. The strobe testbench puts a strobe in every core cycle
# around an accepted peak and reads COLLISION, which the cases of tb/ cannot, since they place a
# strobe only with a sample. The preload bench of the saturating counters and the planted-fault
# runs of the self-test reach inside the design, so make runs them.
[[extra_bench]]
top = "karnali_bdm_saturation_tb"
files = ["tests/saturation/karnali_bdm_saturation_tb.sv"]
inc = ["tests/saturation"]
plusargs = ["+test=miss", "+test=events"]
timescale = "1ns/1ps"

# The design's bench runs the search_start case of tests/cases as an extra bench, since its own
# list of runs is full: windows that leave loud and quiet samples in a bank, each followed by a
# burst whose preamble starts one sample before its search's first sample, checked against the
# reference model.
[[extra_bench]]
top = "karnali_bdm_tb"
files = ["tb/cfg_host.sv", "tb/sample_source.sv", "tb/llr_sink.sv", "tb/karnali_bdm_tb.sv"]
plusargs = ["+test=search_start"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "karnali_bdm_strobe_tb"
files = ["tests/strobe/karnali_bdm_strobe_tb.sv"]
inc = ["tests/saturation"]
plusargs = ["+test=sweep"]
timescale = "1ns/1ps"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Ports that the limits leave open in a mode keep the budgets of their neighbours there.
[[timing.port]]
name = "rst_*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "llr_*"
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "slot_*"
modes = ["shift"]
input_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

# The widest writable register field is 12 bits (SEARCH_OFFSET, SEARCH_LENGTH, LOOP_GAINS), so
# write data bits 12 to 31 reach no register.
[[allow]]
what = "unread_input"
names = ["cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no writable register has a field above bit 11, and the interface gives write-data bits of unlisted fields as ignored"

# The spare cells (spare_*) have every input tied and every output open. The structure check
# finds no constant output and no unread input on them, and an [[allow]] entry whose names match
# no finding fails that check, so none is listed for them.

[files]
synth = "build/synth/karnali_bdm.v"
def = "build/flow/results/7_final.def"
gds = "build/flow/results/7_final.gds"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains after placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request_out", "u_register_port.acknowledge_core"]
reason = "register port request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.hold_write", "u_register_port.hold_address", "u_register_port.hold_data", "u_register_port.core_read_data"]
reason = "held address, write data, write enable and read data, loaded only when an access starts and sampled after the synchronized request or acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["shift"]
reason = "in scan the reset pins drive the flops directly, past the synchronizers, under the tester's control"

# The committed hand-off views (views/, written by make views-commit) equal those that make views
# builds from the final database.
[[rebuilt]]
committed = "views/karnali_bdm.lef"
built = "build/views/karnali_bdm.lef"

[[rebuilt]]
committed = "views/karnali_bdm.*.lib"
built = "build/views/karnali_bdm.*.lib"

[[rebuilt]]
committed = "views/karnali_bdm.*.sdc"
built = "build/views/karnali_bdm.*.sdc"

[[rebuilt]]
committed = "views/karnali_bdm.spares.csv"
built = "build/views/karnali_bdm.spares.csv"

[[rebuilt]]
committed = "views/karnali_bdm.spare_taps.csv"
built = "build/views/karnali_bdm.spare_taps.csv"

[[rebuilt]]
committed = "views/karnali_bdm.pins"
built = "build/views/karnali_bdm.pins"
