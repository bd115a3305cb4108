// Complex derotator of the interpolated samples, three real products on one multiplier-accumulator.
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
    input      signed [9:0]  negative_sum,       // -sin - cos
    input      signed [9:0]  difference,         // sin - cos
    output reg               z_valid,
    output reg [2:0]         z_tag,
    output reg signed [7:0]  out_i,
    output reg signed [7:0]  out_q
);

    // OPERANDS
    wire signed [13:0] y_i_wide = y_i;
    wire signed [13:0] y_q_wide = y_q;
    reg  signed [13:0] operand_y;
    reg  signed [9:0]  operand_c;

    always @(*) begin
        if (step0) begin
            operand_y = y_i_wide + y_q_wide;
            operand_c = cosine;
        end else if (step1) begin
            operand_y = y_i_wide;
            operand_c = negative_sum;
        end else begin
            operand_y = y_q_wide;
            operand_c = difference;
        end
    end

    // MULTIPLY AND ACCUMULATE
    // The sums are kept to 23 bits, which wrap exactly because I and Q before the shift lie
    // within plus or minus 2^22. The accumulator is set to the rounding constant in step 2,
    // so that step 0 needs no multiplexer on the addend.
    reg  signed [22:0] accumulator;
    wire signed [22:0] product_y = operand_y;
    wire signed [22:0] product_c = operand_c;
    wire signed [22:0] sum = product_y * product_c + accumulator;

    reg signed [9:0] rotated_i;
    reg signed [9:0] rotated_q;

    always @(posedge clk) begin
        if (step0) begin
            accumulator <= sum;
        end else if (step2) begin
            accumulator <= 23'sd4096;
        end
        if (step1) begin
            rotated_q <= sum[22:13];
        end
        if (step2) begin
            rotated_i <= sum[22:13];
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
