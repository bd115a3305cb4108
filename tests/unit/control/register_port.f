${ROOT}/rtl/clock_gate.v
${ROOT}/rtl/synchronizer.v
${ROOT}/rtl/reset_sync.v
${ROOT}/rtl/register_file.v
${ROOT}/rtl/register_port.v
${ROOT}/tests/unit/control/gate_cell.sv
${ROOT}/tests/unit/control/register_port_tb.sv
