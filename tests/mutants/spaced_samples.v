// Block top that passes a sample only after two idle cycles, as the interface assumes of its input.
module spaced_samples (
    input         clk_core,
    input         clk_cfg,
    input         rst_core_n,
    input         rst_cfg_n,
    input  [11:0] smp_i,
    input  [11:0] smp_q,
    input         smp_valid,
    output [47:0] llr_data,
    output        llr_valid,
    output        llr_last,
    input         llr_ready,
    input         slot_strobe,
    input         cfg_req,
    input         cfg_we,
    input  [5:0]  cfg_addr,
    input  [31:0] cfg_wdata,
    output        cfg_ack,
    output [31:0] cfg_rdata,
    input         scan_mode,
    input         scan_en,
    input  [7:0]  scan_in,
    output [7:0]  scan_out
);

    // SAMPLE SPACING
    reg  passed_one;    // a sample passed in the last cycle
    reg  passed_two;    // and in the cycle before
    wire passed = smp_valid & ~passed_one & ~passed_two;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            passed_one <= 1'b0;
            passed_two <= 1'b0;
        end else begin
            passed_one <= passed;
            passed_two <= passed_one;
        end
    end

    karnali_bdm u_block (
        .clk_core    (clk_core),
        .clk_cfg     (clk_cfg),
        .rst_core_n  (rst_core_n),
        .rst_cfg_n   (rst_cfg_n),
        .smp_i       (smp_i),
        .smp_q       (smp_q),
        .smp_valid   (passed),
        .llr_data    (llr_data),
        .llr_valid   (llr_valid),
        .llr_last    (llr_last),
        .llr_ready   (llr_ready),
        .slot_strobe (slot_strobe),
        .cfg_req     (cfg_req),
        .cfg_we      (cfg_we),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_ack     (cfg_ack),
        .cfg_rdata   (cfg_rdata),
        .scan_mode   (scan_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

endmodule
