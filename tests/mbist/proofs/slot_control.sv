// slot_control against one of its mutants. Both take the same inputs, every one of them free in
// every step, and the reset is free after the first two clock edges. Every output must be equal.
module slot_control_proof (
    input        clk,
    input        request_reset,
    input        scan_en,
    input        smp_valid,
    input        slot_strobe,
    input        control_enable,
    input [11:0] search_offset,
    input [11:0] search_length,
    input [6:0]  data_beats,
    input        peak_found,
    input        estimate_done,
    input        handoff_load,
    input        sync_reject,
    input        tracking_done,
    input        detector_done
);

    // RESET
    reg [1:0] reset_cycles = 2'd0;
    wire      rst_n = (reset_cycles == 2'd2) & ~request_reset;

    always @(posedge clk) begin
        if (reset_cycles != 2'd2) begin
            reset_cycles <= reset_cycles + 2'd1;
        end
    end

    // THE TWO DESIGNS
    wire [75:0] original_outputs;
    wire [75:0] mutant_outputs;

    slot_control u_original (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .smp_valid        (smp_valid),
        .slot_strobe      (slot_strobe),
        .control_enable   (control_enable),
        .search_offset    (search_offset),
        .search_length    (search_length),
        .data_beats       (data_beats),
        .peak_found       (peak_found),
        .estimate_done    (estimate_done),
        .handoff_load     (handoff_load),
        .sync_reject      (sync_reject),
        .tracking_done    (tracking_done),
        .detector_done    (detector_done),
        .search_sample    (original_outputs[0]),
        .search_first     (original_outputs[1]),
        .search_index     (original_outputs[13:2]),
        .slot_index       (original_outputs[25:14]),
        .delayed_index    (original_outputs[37:26]),
        .capture_enable   (original_outputs[38]),
        .capture_bank     (original_outputs[39]),
        .write_bank       (original_outputs[40]),
        .read_bank        (original_outputs[41]),
        .track_beats      (original_outputs[48:42]),
        .detector_start   (original_outputs[49]),
        .detector_beats   (original_outputs[56:50]),
        .enable_sample    (original_outputs[57]),
        .enable_bank      (original_outputs[58]),
        .enable_peak      (original_outputs[59]),
        .enable_estimator (original_outputs[60]),
        .enable_sync      (original_outputs[61]),
        .enable_tracking  (original_outputs[62]),
        .enable_detector  (original_outputs[63]),
        .enable_output    (original_outputs[64]),
        .enable_buffer    (original_outputs[65]),
        .bank0_state      (original_outputs[67:66]),
        .bank1_state      (original_outputs[69:68]),
        .searching        (original_outputs[70]),
        .burst_event      (original_outputs[71]),
        .drop_event       (original_outputs[72]),
        .miss_event       (original_outputs[73]),
        .reject_event     (original_outputs[74]),
        .block_idle       (original_outputs[75])
    );

    slot_control_mutant u_mutant (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .smp_valid        (smp_valid),
        .slot_strobe      (slot_strobe),
        .control_enable   (control_enable),
        .search_offset    (search_offset),
        .search_length    (search_length),
        .data_beats       (data_beats),
        .peak_found       (peak_found),
        .estimate_done    (estimate_done),
        .handoff_load     (handoff_load),
        .sync_reject      (sync_reject),
        .tracking_done    (tracking_done),
        .detector_done    (detector_done),
        .search_sample    (mutant_outputs[0]),
        .search_first     (mutant_outputs[1]),
        .search_index     (mutant_outputs[13:2]),
        .slot_index       (mutant_outputs[25:14]),
        .delayed_index    (mutant_outputs[37:26]),
        .capture_enable   (mutant_outputs[38]),
        .capture_bank     (mutant_outputs[39]),
        .write_bank       (mutant_outputs[40]),
        .read_bank        (mutant_outputs[41]),
        .track_beats      (mutant_outputs[48:42]),
        .detector_start   (mutant_outputs[49]),
        .detector_beats   (mutant_outputs[56:50]),
        .enable_sample    (mutant_outputs[57]),
        .enable_bank      (mutant_outputs[58]),
        .enable_peak      (mutant_outputs[59]),
        .enable_estimator (mutant_outputs[60]),
        .enable_sync      (mutant_outputs[61]),
        .enable_tracking  (mutant_outputs[62]),
        .enable_detector  (mutant_outputs[63]),
        .enable_output    (mutant_outputs[64]),
        .enable_buffer    (mutant_outputs[65]),
        .bank0_state      (mutant_outputs[67:66]),
        .bank1_state      (mutant_outputs[69:68]),
        .searching        (mutant_outputs[70]),
        .burst_event      (mutant_outputs[71]),
        .drop_event       (mutant_outputs[72]),
        .miss_event       (mutant_outputs[73]),
        .reject_event     (mutant_outputs[74]),
        .block_idle       (mutant_outputs[75])
    );

    always @(*) begin
        if (reset_cycles == 2'd2) begin
            assert (original_outputs == mutant_outputs);
        end
    end

endmodule
