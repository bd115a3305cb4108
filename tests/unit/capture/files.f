+define+FUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
${ROOT}/rtl/clock_gate.v
${ROOT}/rtl/sram_512x32.v
${ROOT}/rtl/sample_round.v
${ROOT}/rtl/sample_input.v
${ROOT}/rtl/slot_control.v
${ROOT}/rtl/burst_buffer.v
${ROOT}/rtl/cordic_vectoring.v
${ROOT}/rtl/rotor_table.v
${ROOT}/rtl/ls_weight_table.v
${ROOT}/rtl/ls_estimator.v
${ROOT}/tests/unit/estimator/gate_cell_model.v
${ROOT}/tests/unit/capture/capture_tb.sv
