// register_port with its register_file against release 2.3's, with the MBIST inputs at their idle
// values. Host writes to 0x30 are allowed: release 3.0 decodes them only into the start request.
module register_port_proof (
    input        clk_cfg,
    input        clk_core,
    input        request_cfg_reset,
    input        request_core_reset,
    input        cfg_req,
    input        cfg_we,
    input [5:0]  cfg_addr,
    input [31:0] cfg_wdata,
    input        scan_en,
    input [1:0]  bank0_state,
    input [1:0]  bank1_state,
    input        searching,
    input        burst_event,
    input        drop_event,
    input        miss_event,
    input        reject_event,
    input        collision_event,
    input        peak_found,
    input [3:0]  peak_bin,
    input        handoff_load,
    input [5:0]  handoff_cycles,
    input [1:0]  handoff_candidate,
    input [19:0] est_freq,
    input [15:0] est_index,
    input [10:0] est_timing
);

    // RESETS
    // clk_cfg and clk_core are free inputs, so the two clocks take every relation. Each reset is
    // free after the first two core clock edges.
    reg [1:0] reset_cycles = 2'd0;
    wire      rst_core_n = (reset_cycles == 2'd2) & ~request_core_reset;
    wire      rst_cfg_n = (reset_cycles == 2'd2) & ~request_cfg_reset;

    always @(posedge clk_core) begin
        if (reset_cycles != 2'd2) begin
            reset_cycles <= reset_cycles + 2'd1;
        end
    end

    // THE TWO DESIGNS
    register_port u_new (
        .clk_cfg           (clk_cfg),
        .rst_cfg_n         (rst_cfg_n),
        .clk_core          (clk_core),
        .rst_core_n        (rst_core_n),
        .cfg_req           (cfg_req),
        .cfg_we            (cfg_we),
        .cfg_addr          (cfg_addr),
        .cfg_wdata         (cfg_wdata),
        .scan_en           (scan_en),
        .bank0_state       (bank0_state),
        .bank1_state       (bank1_state),
        .searching         (searching),
        .burst_event       (burst_event),
        .drop_event        (drop_event),
        .miss_event        (miss_event),
        .reject_event      (reject_event),
        .collision_event   (collision_event),
        .peak_found        (peak_found),
        .peak_bin          (peak_bin),
        .handoff_load      (handoff_load),
        .handoff_cycles    (handoff_cycles),
        .handoff_candidate (handoff_candidate),
        .est_freq          (est_freq),
        .est_index         (est_index),
        .est_timing        (est_timing),
        .mbist_busy        (1'b0),
        .mbist_status      (11'd0),
        .mbist_fail        (32'd0)
    );

    register_port_release u_release (
        .clk_cfg           (clk_cfg),
        .rst_cfg_n         (rst_cfg_n),
        .clk_core          (clk_core),
        .rst_core_n        (rst_core_n),
        .cfg_req           (cfg_req),
        .cfg_we            (cfg_we),
        .cfg_addr          (cfg_addr),
        .cfg_wdata         (cfg_wdata),
        .scan_en           (scan_en),
        .bank0_state       (bank0_state),
        .bank1_state       (bank1_state),
        .searching         (searching),
        .burst_event       (burst_event),
        .drop_event        (drop_event),
        .miss_event        (miss_event),
        .reject_event      (reject_event),
        .collision_event   (collision_event),
        .peak_found        (peak_found),
        .peak_bin          (peak_bin),
        .handoff_load      (handoff_load),
        .handoff_cycles    (handoff_cycles),
        .handoff_candidate (handoff_candidate),
        .est_freq          (est_freq),
        .est_index         (est_index),
        .est_timing        (est_timing)
    );

    // OUTPUTS
    always @(*) begin
        if (reset_cycles == 2'd2) begin
            assert (u_new.cfg_ack == u_release.cfg_ack);
            assert (u_new.cfg_rdata == u_release.cfg_rdata);
            assert (u_new.control_enable == u_release.control_enable);
            assert (u_new.search_offset == u_release.search_offset);
            assert (u_new.search_length == u_release.search_length);
            assert (u_new.data_beats == u_release.data_beats);
            assert (u_new.peak_threshold == u_release.peak_threshold);
            assert (u_new.sync_threshold == u_release.sync_threshold);
            assert (u_new.llr_scale == u_release.llr_scale);
            assert (u_new.loop_gains == u_release.loop_gains);
        end
    end

endmodule
