// Carrier NCO of the tracking loops, one phase step per interpolated sample.
module nco (
    input                    clk,
    input                    load,
    input      [15:0]        load_phase,
    input      [19:0]        load_freq,
    input                    step1,
    input                    step2,
    input                    advance,
    input      signed [19:0] nu,
    input      signed [21:0] kick,
    output reg signed [9:0]  cosine,
    output reg signed [9:0]  negative_sum,       // -sin - cos
    output reg signed [9:0]  difference          // sin - cos
);

    reg        [23:0] phase;
    reg signed [19:0] freq;
    reg signed [9:0]  sine_next;

    // TABLE
    wire [7:0]        index = step1 ? phase[23:16] : phase[23:16] + 8'd64;
    wire signed [9:0] table_value;

    sincos_table u_table (
        .index (index),
        .value (table_value)
    );

    // PHASE STEP
    wire signed [23:0] freq_wide = freq;
    wire signed [23:0] nu_wide = nu;
    wire signed [23:0] kick_wide = kick;
    wire        [23:0] phase_step = (freq_wide <<< 1) + (nu_wide <<< 1) + kick_wide;

    always @(posedge clk) begin
        if (load) begin
            phase <= {load_phase, 8'd0};
            freq <= load_freq;
        end else if (step2 && advance) begin
            phase <= phase + phase_step;
        end
        if (step1) begin
            sine_next <= table_value;
        end
        if (step2 && advance) begin
            cosine <= table_value;
            negative_sum <= -sine_next - table_value;
            difference <= sine_next - table_value;
        end
    end

endmodule
