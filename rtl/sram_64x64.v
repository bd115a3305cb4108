// Metric-buffer macro wrapper with registered read data.
module sram_64x64 (
    input         clk,
    input         scan_mode,
    input         enable,
    input         write,
    input  [5:0]  address,
    input  [63:0] write_data,
    output [63:0] read_data
);

    wire        macro_enable;
    wire [63:0] macro_data;
    reg         read_pending;
    reg  [63:0] capture;

    // Scan shifting must never disturb the array.
    assign macro_enable = enable & ~scan_mode;

    RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (macro_enable),
        .A_WEN       (write),
        .A_REN       (~write),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_data),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (6'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    // CAPTURE
    always @(posedge clk) begin
        read_pending <= macro_enable & ~write;
    end

    always @(posedge clk) begin
        if (read_pending) begin
            capture <= macro_data;
        end
    end

    assign read_data = capture;

endmodule
