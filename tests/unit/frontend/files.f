rtl/sample_input.v
rtl/sample_round.v
rtl/correlator_bank.v
rtl/correlator_bin.v
rtl/popcount_128.v
rtl/counter_15.v
rtl/counter_7.v
rtl/full_adder.v
rtl/carry_save_adder.v
rtl/peak_search.v
tests/unit/frontend/clock_gate_model.sv
tests/unit/frontend/frontend_tb.sv
