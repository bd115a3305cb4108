// One rail of the cubic Farrow interpolator, with its three Horner steps sharing one multiplier.
module farrow_channel (
    input                    clk,
    input                    sample_valid,
    input      signed [11:0] sample,
    input                    step0,
    input                    step1,
    input                    step2,
    input                    fire,
    input      [7:0]         fraction_now,
    input      [7:0]         fraction_second,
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
    wire signed [15:0] w_before = x_before;
    wire signed [15:0] w_zero = x_zero;
    wire signed [15:0] w_one = x_one;
    wire signed [15:0] w_two = x_two;
    wire signed [15:0] square = 16'sd3 * (w_before + w_one - (w_zero <<< 1));
    wire signed [15:0] linear = 16'sd6 * w_one - (w_before <<< 1) - 16'sd3 * w_zero - w_two;
    wire signed [15:0] constant = 16'sd6 * w_zero;

    // The window holds until the end of step 2, so the coefficients for the next event
    // are taken straight from it.
    reg signed [15:0] square_first;
    reg signed [15:0] linear_second;
    reg signed [15:0] constant_second;

    always @(posedge clk) begin
        if (step0 && fire) begin
            square_first <= square;
        end
        if (step2) begin
            linear_second <= linear;
            constant_second <= constant;
        end
    end

    // SHARED MULTIPLIER
    // Step 0 starts u*d3 of the new sample, step 2 its second Horner step and step 1 the
    // previous sample's third step, so the multiplier stage loads on every step cycle. The
    // fraction register changes only at the end of step 2.
    reg signed [15:0] h_first;
    reg signed [15:0] h_second;
    reg signed [15:0] operand;
    reg        [7:0]  fraction;
    reg signed [15:0] addend;
    reg signed [19:0] product_low;
    reg signed [19:0] product_high;

    always @(*) begin
        if (step0) begin
            operand = cubic;
            fraction = fraction_now;
        end else if (step1) begin
            operand = h_second;
            fraction = fraction_second;
        end else begin
            operand = h_first;
            fraction = fraction_now;
        end
    end

    wire signed [4:0] fraction_low = {1'b0, fraction[3:0]};
    wire signed [4:0] fraction_high = {1'b0, fraction[7:4]};
    wire signed [20:0] partial_low = operand * fraction_low;
    wire signed [20:0] partial_high = operand * fraction_high;

    always @(posedge clk) begin
        if (step0 || step1 || step2) begin
            product_low <= partial_low[19:0];
            product_high <= partial_high[19:0];
        end
    end

    always @(*) begin
        if (step0) begin
            addend = linear_second;
        end else if (step1) begin
            addend = square_first;
        end else begin
            addend = constant_second;
        end
    end

    wire signed [24:0] sum_low = product_low;
    wire signed [24:0] sum_high = product_high;
    wire signed [24:0] sum_addend = addend;
    wire signed [24:0] sum = sum_low + (sum_high <<< 4) + (sum_addend <<< 8);
    wire signed [15:0] result = sum[23:8];

    // HORNER RESULTS
    always @(posedge clk) begin
        if (step1) begin
            h_first <= result;
        end
        if (step0) begin
            h_second <= result;
        end
        if (step2 && second_valid) begin
            value <= result[14:2];
        end
    end

endmodule
