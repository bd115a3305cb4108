// Unit rotor of amplitude 31 for a 7-bit phase, taken at the middle of each phase step.
module rotor_table (
    input      [6:0]        index,
    output reg signed [5:0] cosine,
    output reg signed [5:0] sine
);

    // QUARTER WAVE
    function [4:0] quarter;
        input [4:0] step;
        begin
            case (step)
                5'd0:  quarter = 5'd31;
                5'd1:  quarter = 5'd31;
                5'd2:  quarter = 5'd31;
                5'd3:  quarter = 5'd31;
                5'd4:  quarter = 5'd30;
                5'd5:  quarter = 5'd30;
                5'd6:  quarter = 5'd29;
                5'd7:  quarter = 5'd29;
                5'd8:  quarter = 5'd28;
                5'd9:  quarter = 5'd28;
                5'd10: quarter = 5'd27;
                5'd11: quarter = 5'd26;
                5'd12: quarter = 5'd25;
                5'd13: quarter = 5'd24;
                5'd14: quarter = 5'd23;
                5'd15: quarter = 5'd22;
                5'd16: quarter = 5'd21;
                5'd17: quarter = 5'd20;
                5'd18: quarter = 5'd19;
                5'd19: quarter = 5'd18;
                5'd20: quarter = 5'd17;
                5'd21: quarter = 5'd15;
                5'd22: quarter = 5'd14;
                5'd23: quarter = 5'd13;
                5'd24: quarter = 5'd11;
                5'd25: quarter = 5'd10;
                5'd26: quarter = 5'd8;
                5'd27: quarter = 5'd7;
                5'd28: quarter = 5'd5;
                5'd29: quarter = 5'd4;
                5'd30: quarter = 5'd2;
                default: quarter = 5'd1;
            endcase
        end
    endfunction

    wire signed [5:0] near_value = {1'b0, quarter(index[4:0])};
    wire signed [5:0] far_value = {1'b0, quarter(~index[4:0])};

    // QUADRANT
    always @(*) begin
        case (index[6:5])
            2'd0: begin
                cosine = near_value;
                sine = far_value;
            end
            2'd1: begin
                cosine = -far_value;
                sine = near_value;
            end
            2'd2: begin
                cosine = -near_value;
                sine = -far_value;
            end
            default: begin
                cosine = far_value;
                sine = -near_value;
            end
        endcase
    end

endmodule
