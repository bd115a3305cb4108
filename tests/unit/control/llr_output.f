${ROOT}/rtl/clock_gate.v
${ROOT}/rtl/llr_output.v
${ROOT}/tests/unit/control/gate_cell.sv
${ROOT}/tests/unit/control/llr_output_tb.sv
