// Release 3.0's register_port raises no MBIST start request while the host writes nothing to
// 0x30. Registers without a reset take any power-up value here.
module register_start_proof (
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
,
    input        mbist_busy,
    input [10:0] mbist_status,
    input [31:0] mbist_fail
);

    // RESETS
    reg [1:0] reset_cycles = 2'd0;
    wire      rst_core_n = (reset_cycles == 2'd2) & ~request_core_reset;
    wire      rst_cfg_n = (reset_cycles == 2'd2) & ~request_cfg_reset;

    always @(posedge clk_core) begin
        if (reset_cycles != 2'd2) begin
            reset_cycles <= reset_cycles + 2'd1;
        end
    end

    // DESIGN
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
        .mbist_busy        (mbist_busy),
        .mbist_status      (mbist_status),
        .mbist_fail        (mbist_fail)
    );

    // NO WRITE TO MBIST_CONTROL
    always @(*) begin
        assume (!(cfg_we && cfg_addr == 6'h30));
        assert (!u_new.mbist_start_request);
    end

endmodule
