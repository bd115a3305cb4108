// Soft output of one forward step, gathered over the three groups of its compare-select.
module llr_combiner (
    input          clk,
    input  [2:0]   group,          // one-hot, forward group whose candidates are registered
    input  [2:0]   backward_group, // the same, low where the backward metrics are zero
    input  [76:0]  minus_flat,
    input  [76:0]  plus_flat,
    input  [179:0] backward_flat,
    output reg [11:0] llr
);

    // Terms lie in -1382..360 and the difference in -1742..1742, so 12 bits hold
    // every value and nothing is saturated.
    localparam signed [11:0] TERM_FLOOR = -12'sd2048;

    function integer lane_state;
        input integer group_index;
        input integer lane_index;
        begin
            if (group_index == 2 && lane_index == 6) begin
                lane_state = (7 * 19) % 20;
            end else begin
                lane_state = (7 * (7 * group_index + lane_index)) % 20;
            end
        end
    endfunction

    function signed [11:0] maximum_of_four;
        input signed [11:0] first;
        input signed [11:0] second;
        input signed [11:0] third;
        input signed [11:0] fourth;
        reg signed [11:0] left;
        reg signed [11:0] right;
        begin
            left = (second > first) ? second : first;
            right = (fourth > third) ? fourth : third;
            maximum_of_four = (right > left) ? right : left;
        end
    endfunction

    reg signed [11:0] one_low;
    reg signed [11:0] one_high;
    reg signed [11:0] zero_low;
    reg signed [11:0] zero_high;

    // TERMS
    // The forward candidates into state s already hold the branch and the forward
    // metric of both transitions into s, bit 1 from s - 7 and bit 0 from s + 7, so
    // each term only subtracts the backward metric of s.
    wire signed [11:0] one_term [0:6];
    wire signed [11:0] zero_term [0:6];

    genvar lane;
    generate
        for (lane = 0; lane < 7; lane = lane + 1) begin : transition
            localparam integer STATE_ZERO = lane_state(0, lane);
            localparam integer STATE_ONE = lane_state(1, lane);
            localparam integer STATE_TWO = lane_state(2, lane);

            // The candidates are read only in the cycle after their group, so they load in
            // every cycle without a load enable.
            reg signed [10:0] minus_candidate;
            reg signed [10:0] plus_candidate;

            always @(posedge clk) begin
                minus_candidate <= minus_flat[11 * lane +: 11];
                plus_candidate <= plus_flat[11 * lane +: 11];
            end
            wire [8:0] backward_metric = ({9{backward_group[0]}} & backward_flat[9 * STATE_ZERO +: 9])
                                       | ({9{backward_group[1]}} & backward_flat[9 * STATE_ONE +: 9])
                                       | ({9{backward_group[2]}} & backward_flat[9 * STATE_TWO +: 9]);

            assign one_term[lane] = minus_candidate - $signed({3'b000, backward_metric});
            assign zero_term[lane] = plus_candidate - $signed({3'b000, backward_metric});
        end
    endgenerate

    // PARTIAL MAXIMA
    // As in the compare-select, each bit keeps two partial maxima, which are joined one cycle
    // later. They and the soft value load in every cycle, because each is read only in the
    // cycle after a forward group.
    wire signed [11:0] one_joined = (one_high > one_low) ? one_high : one_low;
    wire signed [11:0] zero_joined = (zero_high > zero_low) ? zero_high : zero_low;
    wire signed [11:0] one_earlier = group[0] ? TERM_FLOOR : one_joined;
    wire signed [11:0] zero_earlier = group[0] ? TERM_FLOOR : zero_joined;

    always @(posedge clk) begin
        one_low <= maximum_of_four(one_term[0], one_term[1], one_term[2], one_term[3]);
        one_high <= maximum_of_four(one_term[4], one_term[5], one_term[6], one_earlier);
        zero_low <= maximum_of_four(zero_term[0], zero_term[1], zero_term[2], zero_term[3]);
        zero_high <= maximum_of_four(zero_term[4], zero_term[5], zero_term[6], zero_earlier);
    end

    // DIFFERENCE
    always @(posedge clk) begin
        llr <= zero_joined - one_joined;
    end

endmodule
