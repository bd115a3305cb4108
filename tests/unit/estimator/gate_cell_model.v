// Behavioural latch-based clock gate standing in for the library cell in unit simulation.
module sg13g2_slgcp_1 (
    input  GATE,
    input  SCE,
    input  CLK,
    output GCLK
);

    reg enable_latch;

    always @(*) begin
        if (!CLK) begin
            enable_latch = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule
