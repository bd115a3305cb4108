// Slot control with its clock gates against release 2.0's slot control, which has none. Both take
// the same inputs, every one of them free in every step, and the reset is free after the first two
// cycles. Every output must be equal in every step of the global clock.
module slot_control_gating_proof (
    input        request_reset,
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

    // CLOCK AND RESET
    (* gclk *) reg global_clock;
    reg       clk = 1'b0;
    reg [1:0] reset_cycles = 2'd0;
    wire      rst_n = (reset_cycles == 2'd2) & ~request_reset;

    always @(posedge global_clock) begin
        clk <= !clk;
    end

    always @(posedge clk) begin
        if (reset_cycles != 2'd2) begin
            reset_cycles <= reset_cycles + 2'd1;
        end
    end

    // THE TWO DESIGNS
    wire [74:0] gated_outputs;
    wire [74:0] release_outputs;

    slot_control u_gated (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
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
        .search_sample    (gated_outputs[0]),
        .search_first     (gated_outputs[1]),
        .search_index     (gated_outputs[13:2]),
        .slot_index       (gated_outputs[25:14]),
        .delayed_index    (gated_outputs[37:26]),
        .capture_enable   (gated_outputs[38]),
        .capture_bank     (gated_outputs[39]),
        .write_bank       (gated_outputs[40]),
        .read_bank        (gated_outputs[41]),
        .track_beats      (gated_outputs[48:42]),
        .detector_start   (gated_outputs[49]),
        .detector_beats   (gated_outputs[56:50]),
        .enable_sample    (gated_outputs[57]),
        .enable_bank      (gated_outputs[58]),
        .enable_peak      (gated_outputs[59]),
        .enable_estimator (gated_outputs[60]),
        .enable_sync      (gated_outputs[61]),
        .enable_tracking  (gated_outputs[62]),
        .enable_detector  (gated_outputs[63]),
        .enable_output    (gated_outputs[64]),
        .enable_buffer    (gated_outputs[65]),
        .bank0_state      (gated_outputs[67:66]),
        .bank1_state      (gated_outputs[69:68]),
        .searching        (gated_outputs[70]),
        .burst_event      (gated_outputs[71]),
        .drop_event       (gated_outputs[72]),
        .miss_event       (gated_outputs[73]),
        .reject_event     (gated_outputs[74])
    );

    slot_control_release u_release (
        .clk              (clk),
        .rst_n            (rst_n),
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
        .search_sample    (release_outputs[0]),
        .search_first     (release_outputs[1]),
        .search_index     (release_outputs[13:2]),
        .slot_index       (release_outputs[25:14]),
        .delayed_index    (release_outputs[37:26]),
        .capture_enable   (release_outputs[38]),
        .capture_bank     (release_outputs[39]),
        .write_bank       (release_outputs[40]),
        .read_bank        (release_outputs[41]),
        .track_beats      (release_outputs[48:42]),
        .detector_start   (release_outputs[49]),
        .detector_beats   (release_outputs[56:50]),
        .enable_sample    (release_outputs[57]),
        .enable_bank      (release_outputs[58]),
        .enable_peak      (release_outputs[59]),
        .enable_estimator (release_outputs[60]),
        .enable_sync      (release_outputs[61]),
        .enable_tracking  (release_outputs[62]),
        .enable_detector  (release_outputs[63]),
        .enable_output    (release_outputs[64]),
        .enable_buffer    (release_outputs[65]),
        .bank0_state      (release_outputs[67:66]),
        .bank1_state      (release_outputs[69:68]),
        .searching        (release_outputs[70]),
        .burst_event      (release_outputs[71]),
        .drop_event       (release_outputs[72]),
        .miss_event       (release_outputs[73]),
        .reject_event     (release_outputs[74])
    );


    always @(*) begin
        if (reset_cycles == 2'd2) begin
            assert (gated_outputs == release_outputs);
        end
    end

endmodule
