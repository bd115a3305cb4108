// One rail of the cubic Farrow interpolator, with its three Horner steps on one multiplier-accumulator.
module farrow_channel (
    input                    clk,
    input                    sample_valid,
    input      signed [11:0] sample,
    input                    step0,
    input                    step1,
    input                    step2,
    input      [7:0]         fraction,
    input                    first_valid,
    input                    second_valid,
    output reg signed [12:0] value
);

    // SAMPLE WINDOW
    reg signed [11:0] x_before;
    reg signed [11:0] x_zero;
    reg signed [11:0] x_one;
    reg signed [11:0] x_two;

    // The cubic coefficient is registered with the window because it feeds the multiplier
    // directly in step 0.
    wire signed [15:0] w_sample = sample;
    wire signed [15:0] w_next_before = x_zero;
    wire signed [15:0] w_next_zero = x_one;
    wire signed [15:0] w_next_one = x_two;
    reg  signed [15:0] cubic;

    always @(posedge clk) begin
        if (sample_valid) begin
            x_before <= x_zero;
            x_zero <= x_one;
            x_one <= x_two;
            x_two <= sample;
            cubic <= (w_sample - w_next_before) + 16'sd3 * (w_next_zero - w_next_one);
        end
    end

    // COEFFICIENTS
    // The window holds until the end of step 2, so the addends are taken straight from it.
    wire signed [15:0] w_before = x_before;
    wire signed [15:0] w_zero = x_zero;
    wire signed [15:0] w_one = x_one;
    wire signed [15:0] w_two = x_two;
    wire signed [15:0] square = 16'sd3 * (w_before + w_one - (w_zero <<< 1));
    wire signed [15:0] linear = 16'sd6 * w_one - (w_before <<< 1) - 16'sd3 * w_zero - w_two;
    wire signed [15:0] constant = 16'sd6 * w_zero;

    // MULTIPLY AND ACCUMULATE
    reg signed [15:0] horner;
    reg signed [15:0] operand;
    reg signed [15:0] addend;

    always @(*) begin
        if (step0) begin
            operand = cubic;
            addend = square;
        end else if (step1) begin
            operand = horner;
            addend = linear;
        end else begin
            operand = horner;
            addend = constant;
        end
    end

    wire signed [24:0] sum_operand = operand;
    wire signed [24:0] sum_fraction = {17'd0, fraction};
    wire signed [24:0] sum_addend = addend;
    wire signed [24:0] sum = sum_operand * sum_fraction + (sum_addend <<< 8);
    wire signed [15:0] result = sum[23:8];

    // HORNER RESULTS
    // The result waits one event in first_value, because after a countdown-1 event the next
    // sample's result arrives while the derotator still reads this one.
    reg signed [12:0] first_value;

    always @(posedge clk) begin
        if (step0 || step1) begin
            horner <= result;
        end
        if (step2 && first_valid) begin
            first_value <= result[14:2];
        end
        if (step2 && second_valid) begin
            value <= first_value;
        end
    end

endmodule
