// Integrated clock gate built on the library's latch-based gating cell.
module clock_gate (
    input  clk,
    input  enable,
    input  test_enable,
    output gated_clk
);

    sg13g2_slgcp_1 u_gate (
        .GATE (enable),
        .SCE  (test_enable),
        .CLK  (clk),
        .GCLK (gated_clk)
    );

endmodule
