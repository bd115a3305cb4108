// Quarter-wave sine table of the tracking NCO, amplitude 341, sampled at half-step phases.
module sincos_table (
    input      [7:0]        index,
    output reg signed [9:0] value
);

    reg        [5:0] address;
    reg        [8:0] magnitude;
    wire signed [9:0] positive;

    always @(*) begin
        address = index[6] ? ~index[5:0] : index[5:0];
    end

    // QUARTER WAVE
    always @(*) begin
        case (address)
            6'd0: magnitude = 9'd4;
            6'd1: magnitude = 9'd13;
            6'd2: magnitude = 9'd21;
            6'd3: magnitude = 9'd29;
            6'd4: magnitude = 9'd38;
            6'd5: magnitude = 9'd46;
            6'd6: magnitude = 9'd54;
            6'd7: magnitude = 9'd62;
            6'd8: magnitude = 9'd71;
            6'd9: magnitude = 9'd79;
            6'd10: magnitude = 9'd87;
            6'd11: magnitude = 9'd95;
            6'd12: magnitude = 9'd103;
            6'd13: magnitude = 9'd111;
            6'd14: magnitude = 9'd119;
            6'd15: magnitude = 9'd127;
            6'd16: magnitude = 9'd134;
            6'd17: magnitude = 9'd142;
            6'd18: magnitude = 9'd150;
            6'd19: magnitude = 9'd157;
            6'd20: magnitude = 9'd164;
            6'd21: magnitude = 9'd172;
            6'd22: magnitude = 9'd179;
            6'd23: magnitude = 9'd186;
            6'd24: magnitude = 9'd193;
            6'd25: magnitude = 9'd200;
            6'd26: magnitude = 9'd206;
            6'd27: magnitude = 9'd213;
            6'd28: magnitude = 9'd220;
            6'd29: magnitude = 9'd226;
            6'd30: magnitude = 9'd232;
            6'd31: magnitude = 9'd238;
            6'd32: magnitude = 9'd244;
            6'd33: magnitude = 9'd250;
            6'd34: magnitude = 9'd255;
            6'd35: magnitude = 9'd261;
            6'd36: magnitude = 9'd266;
            6'd37: magnitude = 9'd271;
            6'd38: magnitude = 9'd276;
            6'd39: magnitude = 9'd281;
            6'd40: magnitude = 9'd286;
            6'd41: magnitude = 9'd290;
            6'd42: magnitude = 9'd295;
            6'd43: magnitude = 9'd299;
            6'd44: magnitude = 9'd303;
            6'd45: magnitude = 9'd306;
            6'd46: magnitude = 9'd310;
            6'd47: magnitude = 9'd313;
            6'd48: magnitude = 9'd317;
            6'd49: magnitude = 9'd320;
            6'd50: magnitude = 9'd322;
            6'd51: magnitude = 9'd325;
            6'd52: magnitude = 9'd328;
            6'd53: magnitude = 9'd330;
            6'd54: magnitude = 9'd332;
            6'd55: magnitude = 9'd334;
            6'd56: magnitude = 9'd335;
            6'd57: magnitude = 9'd337;
            6'd58: magnitude = 9'd338;
            6'd59: magnitude = 9'd339;
            6'd60: magnitude = 9'd340;
            6'd61: magnitude = 9'd340;
            6'd62: magnitude = 9'd341;
            6'd63: magnitude = 9'd341;
            default: magnitude = 9'd0;
        endcase
    end

    assign positive = {1'b0, magnitude};

    always @(*) begin
        value = index[7] ? -positive : positive;
    end

endmodule
