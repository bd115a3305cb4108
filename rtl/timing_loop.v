// First-order timing loop and the sample countdown that places the interpolated samples.
module timing_loop (
    input                    clk,
    input                    load,
    input      [7:0]         load_fraction,
    input      [3:0]         timing_shift,
    input                    step0,
    input                    step1,
    input                    step2,
    input                    fired,
    input                    detector_valid,
    input      [2:0]         detector_tag,
    input      signed [9:0]  newer,
    input      signed [9:0]  older,
    output     [7:0]         fraction,
    output reg [1:0]         countdown
);

    // DETECTOR
    // The bit's middle sample moves off the midpoint of its two neighbours only at a bit
    // change, by pi*h times the timing error, and the sign of the bit turns it into a late error.
    wire signed [10:0] older_wide = older;
    wire signed [10:0] newer_wide = newer;
    wire signed [10:0] total = older_wide + newer_wide;
    wire signed [10:0] change = total[10] ? newer_wide - older_wide : older_wide - newer_wide;

    reg signed [6:0]  error;
    reg signed [15:0] candidate;

    always @(posedge clk) begin
        if (step0) begin
            if (change > 11'sd63) begin
                error <= 7'sd63;
            end else if (change < -11'sd64) begin
                error <= -7'sd64;
            end else begin
                error <= change[6:0];
            end
        end
    end

    wire signed [19:0] error_scaled = {error[6], error, 12'd0};
    wire signed [19:0] error_shifted = error_scaled >>> timing_shift;
    wire signed [19:0] correction = -error_shifted;

    always @(posedge clk) begin
        if (step1) begin
            if (correction > 20'sd32767) begin
                candidate <= 16'sd32767;
            end else if (correction < -20'sd32767) begin
                candidate <= -16'sd32767;
            end else begin
                candidate <= correction[15:0];
            end
        end
    end

    // POSITION
    reg        [15:0] position;
    reg signed [15:0] step;

    wire               update = detector_valid && !detector_tag[0] && !detector_tag[2];
    wire signed [18:0] position_wide = {3'b000, position};
    wire signed [18:0] step_wide = step;
    wire signed [18:0] advance = position_wide + 19'sd131072 + step_wide;

    assign fraction = position[15:8];

    always @(posedge clk) begin
        if (load) begin
            position <= {load_fraction, 8'd0};
            step <= 16'sd0;
            countdown <= 2'd0;
        end else if (step2) begin
            if (fired) begin
                position <= advance[15:0];
                countdown <= advance[17:16];
            end else if (countdown != 2'd0) begin
                countdown <= countdown - 2'd1;
            end
            if (update) begin
                step <= candidate;
            end else if (fired) begin
                step <= 16'sd0;
            end
        end
    end

endmodule
