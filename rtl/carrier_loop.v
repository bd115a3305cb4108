// Second-order carrier loop with a decision-directed detector on the h = 7/10 phase grid.
module carrier_loop (
    input                    clk,
    input                    load,
    input      [3:0]         proportional_shift,
    input      [3:0]         integral_shift,
    input                    step0,
    input                    step1,
    input                    step2,
    input                    detector_valid,
    input      [2:0]         detector_tag,
    input      [9:0]         theta_start,
    input      signed [9:0]  newer,
    input      signed [9:0]  older,
    input                    consume,
    output reg signed [19:0] nu,
    output reg signed [21:0] kick
);

    // HALF-BIT SLOPES
    // Each middle sample sits 7/40 turn (112 units) past the bit start on the side of its
    // slope, so removing the slopes leaves twice the phase error of the two middle samples.
    wire signed [11:0] newer_wide = newer;
    wire signed [11:0] older_wide = older;
    reg  signed [11:0] slope_correction;

    always @(*) begin
        case ({older[9], newer[9]})
            2'b01: slope_correction = 12'sd224;
            2'b10: slope_correction = -12'sd224;
            default: slope_correction = 12'sd0;
        endcase
    end

    reg signed [11:0] offset;
    reg signed [5:0]  error;

    always @(posedge clk) begin
        if (step0) begin
            offset <= newer_wide - older_wide + slope_correction;
        end
        if (step1) begin
            error <= theta_start[5:0] + {detector_tag[1], 5'd0} + offset[7:2];
        end
    end

    // LOOP FILTER
    wire               update = detector_valid && detector_tag[0] && !detector_tag[2];
    wire signed [22:0] error_wide = error;
    wire        [4:0]  integral_left = 5'd16 - {1'b0, integral_shift};
    wire        [4:0]  proportional_left = 5'd16 - {1'b0, proportional_shift};
    wire signed [22:0] integral_step = error_wide <<< integral_left;
    wire signed [22:0] proportional_step = error_wide <<< proportional_left;
    wire signed [22:0] nu_wide = nu;
    wire signed [22:0] nu_sum = nu_wide + integral_step;

    always @(posedge clk) begin
        if (load) begin
            nu <= 20'sd0;
            kick <= 22'sd0;
        end else if (step2) begin
            if (update) begin
                if (nu_sum > 23'sd524287) begin
                    nu <= 20'sd524287;
                end else if (nu_sum < -23'sd524288) begin
                    nu <= -20'sd524288;
                end else begin
                    nu <= nu_sum[19:0];
                end
                kick <= proportional_step[21:0];
            end else if (consume) begin
                kick <= 22'sd0;
            end
        end
    end

endmodule
