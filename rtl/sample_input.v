// Input sample register, rounding, sign bits and the 16-sample delay line.
module sample_input (
    input             clk,
    input             rst_n,
    input             scan_en,
    input             unit_enable,
    input      [11:0] smp_i,
    input      [11:0] smp_q,
    input             smp_valid,
    input      [3:0]  tap_select,
    output reg        sample_valid,
    output reg [11:0] sample_i,
    output reg [11:0] sample_q,
    output     [7:0]  sample_round_i,
    output     [7:0]  sample_round_q,
    output            sign_i,
    output            sign_q,
    output     [11:0] delayed_i,
    output     [11:0] delayed_q,
    output     [7:0]  tap_round_i,
    output     [7:0]  tap_round_q
);

    // CLOCK GATE
    reg  enable_register;
    wire gated_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            enable_register <= 1'b0;
        else
            enable_register <= unit_enable;
    end

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable_register),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Kept on the free clock so that the strobe drops while the unit is off.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            sample_valid <= 1'b0;
        else
            sample_valid <= smp_valid & enable_register;
    end

    // INPUT REGISTER AND DELAY LINE
    reg [11:0] line_i [0:15];
    reg [11:0] line_q [0:15];
    integer k;

    always @(posedge gated_clk) begin
        if (smp_valid) begin
            sample_i <= smp_i;
            sample_q <= smp_q;
            line_i[0] <= sample_i;
            line_q[0] <= sample_q;
            for (k = 1; k < 16; k = k + 1) begin
                line_i[k] <= line_i[k - 1];
                line_q[k] <= line_q[k - 1];
            end
        end
    end

    assign delayed_i = line_i[15];
    assign delayed_q = line_q[15];
    assign sign_i = sample_i[11];
    assign sign_q = sample_q[11];

    // TAP SELECT
    reg [11:0] tap_i;
    reg [11:0] tap_q;

    always @(*) begin
        if (tap_select == 4'd0) begin
            tap_i = sample_i;
            tap_q = sample_q;
        end else begin
            tap_i = line_i[tap_select - 4'd1];
            tap_q = line_q[tap_select - 4'd1];
        end
    end

    // ROUNDING
    sample_round u_round_sample_i (.value (sample_i), .rounded (sample_round_i));
    sample_round u_round_sample_q (.value (sample_q), .rounded (sample_round_q));
    sample_round u_round_tap_i (.value (tap_i), .rounded (tap_round_i));
    sample_round u_round_tap_q (.value (tap_q), .rounded (tap_round_q));

endmodule
