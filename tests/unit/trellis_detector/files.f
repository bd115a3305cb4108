+define+FUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
${ROOT}/rtl/clock_gate.v
${ROOT}/rtl/sram_64x64.v
${ROOT}/rtl/coefficient_products.v
${ROOT}/rtl/branch_metric.v
${ROOT}/rtl/acs_unit.v
${ROOT}/rtl/llr_combiner.v
${ROOT}/rtl/llr_queue.v
${ROOT}/rtl/trellis_detector.v
${ROOT}/tests/unit/trellis_detector/gate_cell.sv
${ROOT}/tests/unit/trellis_detector/trellis_detector_tb.sv
