// Vectoring CORDIC that returns the angle of a vector, two iterations per cycle.
module cordic_vectoring (
    input             clk,
    input             rst_n,
    input             start,
    input      [15:0] x_in,
    input      [15:0] y_in,
    output     [15:0] angle,
    output reg        done
);

    reg               busy;
    reg        [2:0]  step;
    reg signed [17:0] x;
    reg signed [17:0] y;
    reg        [17:0] z;

    // ARCTANGENTS IN 2^-18 TURN
    function [17:0] arctangent;
        input [3:0] i;
        begin
            case (i)
                4'd0:  arctangent = 18'd32768;
                4'd1:  arctangent = 18'd19344;
                4'd2:  arctangent = 18'd10221;
                4'd3:  arctangent = 18'd5188;
                4'd4:  arctangent = 18'd2604;
                4'd5:  arctangent = 18'd1303;
                4'd6:  arctangent = 18'd652;
                4'd7:  arctangent = 18'd326;
                4'd8:  arctangent = 18'd163;
                4'd9:  arctangent = 18'd81;
                4'd10: arctangent = 18'd41;
                4'd11: arctangent = 18'd20;
                4'd12: arctangent = 18'd10;
                4'd13: arctangent = 18'd5;
                4'd14: arctangent = 18'd3;
                default: arctangent = 18'd1;
            endcase
        end
    endfunction

    // PRE-ROTATION
    // A left-half vector is turned by half a turn with a one's complement, and z starts at 2 so that
    // dropping its two fraction bits at the end rounds the angle.
    wire               left = x_in[15];
    wire signed [17:0] x_start = left ? {{2{~x_in[15]}}, ~x_in} : {{2{x_in[15]}}, x_in};
    wire signed [17:0] y_start = left ? {{2{~y_in[15]}}, ~y_in} : {{2{y_in[15]}}, y_in};
    wire        [17:0] z_start = left ? 18'h20002 : 18'h00002;

    wire signed [17:0] x_source = start ? x_start : x;
    wire signed [17:0] y_source = start ? y_start : y;
    wire        [17:0] z_source = start ? z_start : z;
    wire        [2:0]  pair = start ? 3'd0 : step;
    wire        [3:0]  first_shift = {pair, 1'b0};
    wire        [3:0]  second_shift = {pair, 1'b1};

    // FIRST ITERATION
    wire               first_up = ~y_source[17];
    wire signed [17:0] first_x_step = y_source >>> first_shift;
    wire signed [17:0] first_y_step = x_source >>> first_shift;
    wire signed [17:0] x_first = first_up ? x_source + first_x_step : x_source - first_x_step;
    wire signed [17:0] y_first = first_up ? y_source - first_y_step : y_source + first_y_step;
    wire        [17:0] z_first = first_up ? z_source + arctangent(first_shift) : z_source - arctangent(first_shift);

    // SECOND ITERATION
    wire               second_up = ~y_first[17];
    wire signed [17:0] second_x_step = y_first >>> second_shift;
    wire signed [17:0] second_y_step = x_first >>> second_shift;
    wire signed [17:0] x_second = second_up ? x_first + second_x_step : x_first - second_x_step;
    wire signed [17:0] y_second = second_up ? y_first - second_y_step : y_first + second_y_step;
    wire        [17:0] z_second = second_up ? z_first + arctangent(second_shift) : z_first - arctangent(second_shift);

    // CONTROL
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            step <= 3'd0;
            done <= 1'b0;
        end else begin
            done <= busy && (step == 3'd7);
            if (start) begin
                busy <= 1'b1;
                step <= 3'd1;
            end else if (busy) begin
                step <= step + 3'd1;
                if (step == 3'd7) begin
                    busy <= 1'b0;
                end
            end
        end
    end

    // DATAPATH
    always @(posedge clk) begin
        if (start || busy) begin
            x <= x_second;
            y <= y_second;
            z <= z_second;
        end
    end

    assign angle = z[17:2];

endmodule
