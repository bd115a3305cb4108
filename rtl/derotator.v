// Complex derotator of the interpolated samples, one shared set of partial products per rail.
module derotator (
    input                    clk,
    input                    rst_n,
    input                    step0,
    input                    step1,
    input                    step2,
    input                    y_valid,
    input      [2:0]         y_tag,
    input      signed [12:0] y_i,
    input      signed [12:0] y_q,
    input      signed [9:0]  cosine,
    input      signed [9:0]  sine,
    output reg               z_valid,
    output reg [2:0]         z_tag,
    output reg signed [7:0]  out_i,
    output reg signed [7:0]  out_q
);

    // OPERANDS
    // Step 0 forms the partial products of I = y_i*cos + y_q*sin, step 1 those of
    // Q = y_q*cos - y_i*sin, and each sum is taken one cycle later.
    wire signed [9:0]  sine_negative = -sine;
    wire signed [12:0] first = step0 ? y_i : y_q;
    wire signed [12:0] second = step0 ? y_q : y_i;
    wire signed [9:0]  rotation = step0 ? sine : sine_negative;
    wire signed [5:0]  cosine_low = {1'b0, cosine[4:0]};
    wire signed [4:0]  cosine_high = cosine[9:5];
    wire signed [5:0]  rotation_low = {1'b0, rotation[4:0]};
    wire signed [4:0]  rotation_high = rotation[9:5];

    wire signed [18:0] first_low = first * cosine_low;
    wire signed [17:0] first_high = first * cosine_high;
    wire signed [18:0] second_low = second * rotation_low;
    wire signed [17:0] second_high = second * rotation_high;

    reg signed [17:0] product_first_low;
    reg signed [17:0] product_first_high;
    reg signed [17:0] product_second_low;
    reg signed [17:0] product_second_high;

    always @(posedge clk) begin
        if (step0 || step1) begin
            product_first_low <= first_low[17:0];
            product_first_high <= first_high;
            product_second_low <= second_low[17:0];
            product_second_high <= second_high;
        end
    end

    // SUM AND ROUND
    wire signed [23:0] term_first_low = product_first_low;
    wire signed [23:0] term_first_high = product_first_high;
    wire signed [23:0] term_second_low = product_second_low;
    wire signed [23:0] term_second_high = product_second_high;
    wire signed [23:0] sum = term_first_low + (term_first_high <<< 5) + term_second_low
                             + (term_second_high <<< 5) + 24'sd4096;

    reg signed [9:0] rotated_i;
    reg signed [9:0] rotated_q;

    always @(posedge clk) begin
        if (step1) begin
            rotated_i <= sum[22:13];
        end
        if (step2) begin
            rotated_q <= sum[22:13];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            z_valid <= 1'b0;
        end else if (step2) begin
            z_valid <= y_valid;
        end
    end

    always @(posedge clk) begin
        if (step2) begin
            z_tag <= y_tag;
        end
    end

    // SATURATION
    always @(*) begin
        if (rotated_i > 10'sd127) begin
            out_i = 8'sd127;
        end else if (rotated_i < -10'sd128) begin
            out_i = -8'sd128;
        end else begin
            out_i = rotated_i[7:0];
        end
        if (rotated_q > 10'sd127) begin
            out_q = 8'sd127;
        end else if (rotated_q < -10'sd128) begin
            out_q = -8'sd128;
        end else begin
            out_q = rotated_q[7:0];
        end
    end

endmodule
