// llr_output against release 2.3's. The new empty goes only to memory_bist, whose proof takes it
// as free.
module llr_output_proof (
    input        clk,
    input        request_reset,
    input        scan_en,
    input        unit_enable,
    input        bit_valid,
    input [11:0] bit_llr,
    input        bit_last,
    input [7:0]  cfg_llr_scale,
    input        llr_ready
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
    llr_output u_new (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .unit_enable   (unit_enable),
        .bit_valid     (bit_valid),
        .bit_llr       (bit_llr),
        .bit_last      (bit_last),
        .cfg_llr_scale (cfg_llr_scale),
        .llr_ready     (llr_ready)
    );

    llr_output_release u_release (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .unit_enable   (unit_enable),
        .bit_valid     (bit_valid),
        .bit_llr       (bit_llr),
        .bit_last      (bit_last),
        .cfg_llr_scale (cfg_llr_scale),
        .llr_ready     (llr_ready)
    );

    // OUTPUTS
    always @(*) begin
        if (reset_cycles == 2'd2) begin
            assert (u_new.bit_stall == u_release.bit_stall);
            assert (u_new.llr_data == u_release.llr_data);
            assert (u_new.llr_valid == u_release.llr_valid);
            assert (u_new.llr_last == u_release.llr_last);
        end
    end

endmodule
