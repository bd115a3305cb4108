// Behavioural latch-based clock gate for the unit testbench.
module clock_gate (
    input  clk,
    input  enable,
    input  test_enable,
    output gated_clk
);

    logic open;

    always_latch begin
        if (!clk)
            open = enable | test_enable;
    end

    assign gated_clk = clk & open;

endmodule
