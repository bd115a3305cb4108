// Wrapper for one 512x32 single-port SRAM macro with request and read data registers.
module sram_512x32 (
    input         clk,
    input         scan_mode,
    input         enable,
    input         write,
    input  [8:0]  address,
    input  [31:0] write_data,
    output [31:0] read_data
);

    // REQUEST REGISTERS
    reg        request_enable;
    reg        request_write;
    reg [8:0]  request_address;
    reg [31:0] request_data;

    always @(posedge clk) begin
        request_enable <= enable;
        if (enable) begin
            request_write <= write;
            request_address <= address;
            request_data <= write_data;
        end
    end

    // MACRO
    // The macro is held disabled in scan so that shifting never writes it.
    wire        macro_enable = request_enable & ~scan_mode;
    wire [31:0] macro_data;

    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (macro_enable),
        .A_WEN       (request_write),
        .A_REN       (~request_write),
        .A_ADDR      (request_address),
        .A_DIN       (request_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_data),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0)
    );

    // READ DATA CAPTURE
    reg        read_pending;
    reg [31:0] capture_data;

    always @(posedge clk) begin
        read_pending <= macro_enable & ~request_write;
        if (read_pending) begin
            capture_data <= macro_data;
        end
    end

    assign read_data = capture_data;

endmodule
