// The register port and register file with their clock gates against release 2.0's, which have
// none. Both take the same inputs, every one of them free in every step. clk_core toggles in every
// step and clk_cfg in the steps that cfg_tick picks, so the two clocks take every relation. Each
// reset is free after the first two core cycles. Every output must be equal in every step.
module register_port_gating_proof (
    input        cfg_tick,
    input        request_cfg_reset,
    input        request_core_reset,
    input        cfg_req,
    input        cfg_we,
    input [5:0]  cfg_addr,
    input [31:0] cfg_wdata,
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

    // CLOCKS AND RESETS
    (* gclk *) reg global_clock;
    reg       clk_core = 1'b0;
    reg       clk_cfg = 1'b0;
    reg [1:0] reset_cycles = 2'd0;
    wire      rst_core_n = (reset_cycles == 2'd2) & ~request_core_reset;
    wire      rst_cfg_n = (reset_cycles == 2'd2) & ~request_cfg_reset;

    always @(posedge global_clock) begin
        clk_core <= !clk_core;
        if (cfg_tick) begin
            clk_cfg <= !clk_cfg;
        end
    end

    always @(posedge clk_core) begin
        if (reset_cycles != 2'd2) begin
            reset_cycles <= reset_cycles + 2'd1;
        end
    end

    // THE TWO DESIGNS
    wire [100:0] gated_outputs;
    wire [100:0] release_outputs;

    register_port u_gated (
        .clk_cfg           (clk_cfg),
        .rst_cfg_n         (rst_cfg_n),
        .cfg_req           (cfg_req),
        .cfg_we            (cfg_we),
        .cfg_addr          (cfg_addr),
        .cfg_wdata         (cfg_wdata),
        .cfg_ack           (gated_outputs[0]),
        .cfg_rdata         (gated_outputs[32:1]),
        .clk_core          (clk_core),
        .rst_core_n        (rst_core_n),
        .scan_en           (1'b0),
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
        .control_enable    (gated_outputs[33]),
        .search_offset     (gated_outputs[45:34]),
        .search_length     (gated_outputs[57:46]),
        .data_beats        (gated_outputs[64:58]),
        .peak_threshold    (gated_outputs[72:65]),
        .sync_threshold    (gated_outputs[80:73]),
        .llr_scale         (gated_outputs[88:81]),
        .loop_gains        (gated_outputs[100:89]),
        .mbist_busy          (1'b0),
        .mbist_status        (11'd0),
        .mbist_fail          (32'd0),
        .mbist_start_request ()
    );

    register_port_release u_release (
        .clk_cfg           (clk_cfg),
        .rst_cfg_n         (rst_cfg_n),
        .cfg_req           (cfg_req),
        .cfg_we            (cfg_we),
        .cfg_addr          (cfg_addr),
        .cfg_wdata         (cfg_wdata),
        .cfg_ack           (release_outputs[0]),
        .cfg_rdata         (release_outputs[32:1]),
        .clk_core          (clk_core),
        .rst_core_n        (rst_core_n),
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
        .control_enable    (release_outputs[33]),
        .search_offset     (release_outputs[45:34]),
        .search_length     (release_outputs[57:46]),
        .data_beats        (release_outputs[64:58]),
        .peak_threshold    (release_outputs[72:65]),
        .sync_threshold    (release_outputs[80:73]),
        .llr_scale         (release_outputs[88:81]),
        .loop_gains        (release_outputs[100:89])
    );


    always @(*) begin
        if (reset_cycles == 2'd2) begin
            assert (gated_outputs == release_outputs);
        end
    end

endmodule
