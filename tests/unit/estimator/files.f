${ROOT}/rtl/ls_estimator.v
${ROOT}/rtl/sync_correlator.v
${ROOT}/rtl/cordic_vectoring.v
${ROOT}/rtl/rotor_table.v
${ROOT}/rtl/ls_weight_table.v
${ROOT}/rtl/sync_phase_table.v
${ROOT}/rtl/clock_gate.v
${ROOT}/tests/unit/estimator/gate_cell_model.v
${ROOT}/tests/unit/estimator/tb_estimator.sv
