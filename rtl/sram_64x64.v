// Metric-buffer macro wrapper with registered read data.
module sram_64x64 (
    input         clk,
    input         scan_mode,
    input         enable,
    input         write,
    input  [5:0]  address,
    input  [63:0] write_data,
    output [63:0] read_data,
    input         bist_enable,
    input         bist_memory_enable,
    input         bist_write,
    input  [5:0]  bist_address,
    input  [63:0] bist_data
);

    wire        macro_enable;
    wire        test_on = bist_enable & ~scan_mode;
    wire        test_memory_enable = bist_memory_enable & ~scan_mode;
    wire [63:0] macro_data;
    reg         read_pending;
    reg  [63:0] capture;

    // Scan shifting must never disturb the array. The BIST port shares the functional clock net,
    // so a change of A_BIST_EN switches between equal clocks.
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
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (test_on),
        .A_BIST_MEN  (test_memory_enable),
        .A_BIST_WEN  (bist_write),
        .A_BIST_REN  (~bist_write),
        .A_BIST_ADDR (bist_address),
        .A_BIST_DIN  (bist_data),
        .A_BIST_BM   ({64{1'b1}})
    );

    // CAPTURE
    // A read on either port loads the capture register, as the macro's own multiplexer chooses.
    always @(posedge clk) begin
        read_pending <= test_on ? (test_memory_enable & ~bist_write) : (macro_enable & ~write);
    end

    always @(posedge clk) begin
        if (read_pending) begin
            capture <= macro_data;
        end
    end

    assign read_data = capture;

endmodule
