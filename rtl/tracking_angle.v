// Angle of the tracked samples by CORDIC vectoring, in units of pi/320, and their phase steps.
module tracking_angle (
    input                    clk,
    input                    rst_n,
    input                    step0,
    input                    step1,
    input                    step2,
    input                    z_valid,
    input      [2:0]         z_tag,
    input      signed [7:0]  in_i,
    input      signed [7:0]  in_q,
    output reg               detector_valid,
    output reg [2:0]         detector_tag,
    output reg [9:0]         theta_start,
    output reg signed [9:0]  newer,
    output reg signed [9:0]  older
);

    // ONE VECTORING ITERATION
    function [40:0] iterate;
        input signed [13:0] x;
        input signed [13:0] y;
        input signed [12:0] z;
        input        [2:0]  shift;
        reg signed   [13:0] x_shifted;
        reg signed   [13:0] y_shifted;
        reg signed   [12:0] step;
        begin
            x_shifted = x >>> shift;
            y_shifted = y >>> shift;
            case (shift)
                3'd0: step = 13'sd1280;
                3'd1: step = 13'sd756;
                3'd2: step = 13'sd399;
                3'd3: step = 13'sd203;
                3'd4: step = 13'sd102;
                3'd5: step = 13'sd51;
                3'd6: step = 13'sd25;
                default: step = 13'sd13;
            endcase
            if (y[13]) begin
                iterate = {x - y_shifted, y + x_shifted, z - step};
            end else begin
                iterate = {x + y_shifted, y - x_shifted, z + step};
            end
        end
    endfunction

    // UNIT 1: OCTANT FOLD, ITERATIONS 0 AND 1
    wire [8:0] magnitude_i = in_i[7] ? 9'd0 - {in_i[7], in_i} : {1'b0, in_i};
    wire [8:0] magnitude_q = in_q[7] ? 9'd0 - {in_q[7], in_q} : {1'b0, in_q};
    wire       swap = magnitude_q > magnitude_i;

    reg signed [13:0] x1;
    reg signed [13:0] y1;
    reg signed [12:0] z1;
    reg        [2:0]  flags1;
    reg        [2:0]  tag1;
    reg               valid1;

    wire [40:0] next1 = iterate(x1, y1, z1, step1 ? 3'd0 : 3'd1);

    always @(posedge clk) begin
        if (step0) begin
            x1 <= {2'b00, swap ? magnitude_q : magnitude_i, 3'b000};
            y1 <= {2'b00, swap ? magnitude_i : magnitude_q, 3'b000};
            z1 <= 13'sd0;
            flags1 <= {in_i[7], in_q[7], swap};
            tag1 <= z_tag;
        end else if (step1 || step2) begin
            x1 <= next1[40:27];
            y1 <= next1[26:13];
            z1 <= next1[12:0];
        end
    end

    // UNIT 2: ITERATIONS 2 TO 4
    reg signed [13:0] x2;
    reg signed [13:0] y2;
    reg signed [12:0] z2;
    reg        [2:0]  flags2;
    reg        [2:0]  tag2;
    reg               valid2;

    wire [40:0] next2 = step0 ? iterate(x1, y1, z1, 3'd2) : iterate(x2, y2, z2, step1 ? 3'd3 : 3'd4);

    always @(posedge clk) begin
        if (step0 || step1 || step2) begin
            x2 <= next2[40:27];
            y2 <= next2[26:13];
            z2 <= next2[12:0];
        end
        if (step0) begin
            flags2 <= flags1;
            tag2 <= tag1;
        end
    end

    // UNIT 3: ITERATIONS 5 TO 7
    reg signed [13:0] x3;
    reg signed [13:0] y3;
    reg signed [12:0] z3;
    reg        [2:0]  flags3;
    reg        [2:0]  tag3;
    reg               valid3;

    wire [40:0] next3 = step0 ? iterate(x2, y2, z2, 3'd5) : iterate(x3, y3, z3, step1 ? 3'd6 : 3'd7);

    always @(posedge clk) begin
        if (step0 || step1 || step2) begin
            x3 <= next3[40:27];
            y3 <= next3[26:13];
            z3 <= next3[12:0];
        end
        if (step0) begin
            flags3 <= flags2;
            tag3 <= tag2;
        end
    end

    // ANGLE
    reg               valid4;
    reg        [2:0]  tag4;
    reg        [2:0]  flags4;
    reg        [6:0]  octant;
    reg        [9:0]  theta;
    reg        [9:0]  previous;
    reg signed [9:0]  last_difference;

    wire signed [12:0] rounded = (z3 + 13'sd8) >>> 4;

    always @(posedge clk) begin
        if (step0) begin
            if (rounded < 13'sd0) begin
                octant <= 7'd0;
            end else if (rounded > 13'sd80) begin
                octant <= 7'd80;
            end else begin
                octant <= rounded[6:0];
            end
            flags4 <= flags3;
            tag4 <= tag3;
        end
    end

    // flags4 is {negative I, negative Q, swapped}
    reg [9:0] base;
    wire      descending = flags4[2] ^ flags4[1] ^ flags4[0];

    always @(*) begin
        case (flags4)
            3'b000: base = 10'd0;
            3'b001: base = 10'd160;
            3'b100: base = 10'd320;
            3'b101: base = 10'd160;
            3'b010: base = 10'd640;
            3'b011: base = 10'd480;
            3'b110: base = 10'd320;
            default: base = 10'd480;
        endcase
    end

    wire [9:0] unfolded = descending ? base - {3'b000, octant} : base + {3'b000, octant};

    always @(posedge clk) begin
        if (step1) begin
            theta <= (unfolded == 10'd640) ? 10'd0 : unfolded;
        end
    end

    // PHASE STEP FROM THE PREVIOUS SAMPLE
    wire signed [10:0] difference = {1'b0, theta} - {1'b0, previous};
    wire signed [10:0] difference_down = difference - 11'sd640;
    wire signed [10:0] difference_up = difference + 11'sd640;
    wire signed [10:0] wrapped = (difference >= 11'sd320) ? difference_down :
                                 (difference < -11'sd320) ? difference_up : difference;

    always @(posedge clk) begin
        if (step2) begin
            detector_tag <= tag4;
            theta_start <= previous;
            newer <= wrapped[9:0];
            older <= last_difference;
            if (valid4) begin
                previous <= theta;
                last_difference <= wrapped[9:0];
            end
        end
    end

    // VALID PIPELINE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid1 <= 1'b0;
            valid2 <= 1'b0;
            valid3 <= 1'b0;
            valid4 <= 1'b0;
            detector_valid <= 1'b0;
        end else begin
            if (step0) begin
                valid1 <= z_valid;
                valid2 <= valid1;
                valid3 <= valid2;
                valid4 <= valid3;
            end
            if (step2) begin
                detector_valid <= valid4;
            end
        end
    end

endmodule
