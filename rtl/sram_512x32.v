// Wrapper for one 512x32 single-port SRAM macro with request and read data registers.
module sram_512x32 (
    input         clk,
    input         rst_n,
    input         scan_mode,
    input         enable,
    input         write,
    input  [8:0]  address,
    input  [31:0] write_data,
    output [31:0] read_data,
    input         bist_enable,
    input         bist_memory_enable,
    input         bist_write,
    input  [8:0]  bist_address,
    input  [31:0] bist_data
);

    // REQUEST REGISTERS
    reg        request_enable;
    reg        request_write;
    reg [8:0]  request_address;
    reg [31:0] request_data;

    // The request enable has a reset so that A_MEN is low when the self-test takes the macro
    // after a reset or a scan test, before the unit's clock has run.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_enable <= 1'b0;
        end else begin
            request_enable <= enable;
        end
    end

    always @(posedge clk) begin
        if (enable) begin
            request_write <= write;
            request_address <= address;
            request_data <= write_data;
        end
    end

    // MACRO
    // The macro is held disabled in scan so that shifting never writes it. The BIST port shares
    // the functional clock net, so a change of A_BIST_EN switches between equal clocks.
    wire        macro_enable = request_enable & ~scan_mode;
    wire        test_on = bist_enable & ~scan_mode;
    wire        test_memory_enable = bist_memory_enable & ~scan_mode;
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
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (test_on),
        .A_BIST_MEN  (test_memory_enable),
        .A_BIST_WEN  (bist_write),
        .A_BIST_REN  (~bist_write),
        .A_BIST_ADDR (bist_address),
        .A_BIST_DIN  (bist_data),
        .A_BIST_BM   ({32{1'b1}})
    );

    // READ DATA CAPTURE
    // A read on either port loads the capture register, as the macro's own multiplexer chooses.
    reg        read_pending;
    reg [31:0] capture_data;

    always @(posedge clk) begin
        read_pending <= test_on ? (test_memory_enable & ~bist_write) : (macro_enable & ~request_write);
        if (read_pending) begin
            capture_data <= macro_data;
        end
    end

    assign read_data = capture_data;

endmodule
