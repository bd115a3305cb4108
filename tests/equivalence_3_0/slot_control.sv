// slot_control against release 2.3's. The new block_idle goes only to memory_bist, whose proof
// takes it as free.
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
    slot_control u_new (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .smp_valid      (smp_valid),
        .slot_strobe    (slot_strobe),
        .control_enable (control_enable),
        .search_offset  (search_offset),
        .search_length  (search_length),
        .data_beats     (data_beats),
        .peak_found     (peak_found),
        .estimate_done  (estimate_done),
        .handoff_load   (handoff_load),
        .sync_reject    (sync_reject),
        .tracking_done  (tracking_done),
        .detector_done  (detector_done)
    );

    slot_control_release u_release (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .smp_valid      (smp_valid),
        .slot_strobe    (slot_strobe),
        .control_enable (control_enable),
        .search_offset  (search_offset),
        .search_length  (search_length),
        .data_beats     (data_beats),
        .peak_found     (peak_found),
        .estimate_done  (estimate_done),
        .handoff_load   (handoff_load),
        .sync_reject    (sync_reject),
        .tracking_done  (tracking_done),
        .detector_done  (detector_done)
    );

    // OUTPUTS
    always @(*) begin
        if (reset_cycles == 2'd2) begin
            assert (u_new.search_sample == u_release.search_sample);
            assert (u_new.search_first == u_release.search_first);
            assert (u_new.search_index == u_release.search_index);
            assert (u_new.slot_index == u_release.slot_index);
            assert (u_new.delayed_index == u_release.delayed_index);
            assert (u_new.capture_enable == u_release.capture_enable);
            assert (u_new.capture_bank == u_release.capture_bank);
            assert (u_new.write_bank == u_release.write_bank);
            assert (u_new.read_bank == u_release.read_bank);
            assert (u_new.track_beats == u_release.track_beats);
            assert (u_new.detector_start == u_release.detector_start);
            assert (u_new.detector_beats == u_release.detector_beats);
            assert (u_new.enable_sample == u_release.enable_sample);
            assert (u_new.enable_bank == u_release.enable_bank);
            assert (u_new.enable_peak == u_release.enable_peak);
            assert (u_new.enable_estimator == u_release.enable_estimator);
            assert (u_new.enable_sync == u_release.enable_sync);
            assert (u_new.enable_tracking == u_release.enable_tracking);
            assert (u_new.enable_detector == u_release.enable_detector);
            assert (u_new.enable_output == u_release.enable_output);
            assert (u_new.enable_buffer == u_release.enable_buffer);
            assert (u_new.bank0_state == u_release.bank0_state);
            assert (u_new.bank1_state == u_release.bank1_state);
            assert (u_new.searching == u_release.searching);
            assert (u_new.burst_event == u_release.burst_event);
            assert (u_new.drop_event == u_release.drop_event);
            assert (u_new.miss_event == u_release.miss_event);
            assert (u_new.reject_event == u_release.reject_event);
        end
    end

endmodule
