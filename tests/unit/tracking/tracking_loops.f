${ROOT}/rtl/clock_gate.v
${ROOT}/rtl/sincos_table.v
${ROOT}/rtl/farrow_channel.v
${ROOT}/rtl/farrow_interpolator.v
${ROOT}/rtl/nco.v
${ROOT}/rtl/derotator.v
${ROOT}/rtl/tracking_angle.v
${ROOT}/rtl/carrier_loop.v
${ROOT}/rtl/timing_loop.v
${ROOT}/rtl/tracking_loops.v
${ROOT}/tests/unit/tracking/gate_cell.sv
${ROOT}/tests/unit/tracking/tracking_loops_tb.sv
