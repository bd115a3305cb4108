// Soft output of one forward step, gathered over the three groups of its compare-select.
module llr_combiner (
    input          clk,
    input          candidate_load,
    input  [2:0]   group,          // one-hot, group whose registered candidates form terms this cycle
    input          llr_load,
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

    reg signed [10:0] minus_register [0:6];
    reg signed [10:0] plus_register [0:6];
    reg signed [11:0] one_running;
    reg signed [11:0] zero_running;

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

            always @(posedge clk) begin
                if (candidate_load) begin
                    minus_register[lane] <= minus_flat[11 * lane +: 11];
                    plus_register[lane] <= plus_flat[11 * lane +: 11];
                end
            end

            wire [8:0] backward_metric = ({9{group[0]}} & backward_flat[9 * STATE_ZERO +: 9])
                                       | ({9{group[1]}} & backward_flat[9 * STATE_ONE +: 9])
                                       | ({9{group[2]}} & backward_flat[9 * STATE_TWO +: 9]);

            assign one_term[lane] = minus_register[lane] - $signed({3'b000, backward_metric});
            assign zero_term[lane] = plus_register[lane] - $signed({3'b000, backward_metric});
        end
    endgenerate

    // GROUP MAXIMUM
    wire signed [11:0] one_earlier = group[0] ? TERM_FLOOR : one_running;
    wire signed [11:0] zero_earlier = group[0] ? TERM_FLOOR : zero_running;
    wire signed [11:0] one_best;
    wire signed [11:0] zero_best;

    maximum_of_eight u_one_maximum (
        .value_flat ({one_earlier, one_term[6], one_term[5], one_term[4],
                      one_term[3], one_term[2], one_term[1], one_term[0]}),
        .best       (one_best)
    );

    maximum_of_eight u_zero_maximum (
        .value_flat ({zero_earlier, zero_term[6], zero_term[5], zero_term[4],
                      zero_term[3], zero_term[2], zero_term[1], zero_term[0]}),
        .best       (zero_best)
    );

    always @(posedge clk) begin
        if (|group) begin
            one_running <= one_best;
            zero_running <= zero_best;
        end
    end

    // DIFFERENCE
    always @(posedge clk) begin
        if (llr_load) begin
            llr <= zero_running - one_running;
        end
    end

endmodule

// Signed maximum of eight 12-bit values as a three-level tree.
module maximum_of_eight (
    input  [95:0]  value_flat,
    output [11:0]  best
);

    wire signed [11:0] value [0:7];
    wire signed [11:0] level_one [0:3];
    wire signed [11:0] level_two [0:1];

    genvar index;
    generate
        for (index = 0; index < 8; index = index + 1) begin : input_value
            assign value[index] = value_flat[12 * index +: 12];
        end
        for (index = 0; index < 4; index = index + 1) begin : first_level
            assign level_one[index] = (value[2 * index + 1] > value[2 * index]) ? value[2 * index + 1]
                                                                              : value[2 * index];
        end
    endgenerate

    assign level_two[0] = (level_one[1] > level_one[0]) ? level_one[1] : level_one[0];
    assign level_two[1] = (level_one[3] > level_one[2]) ? level_one[3] : level_one[2];
    assign best = (level_two[1] > level_two[0]) ? level_two[1] : level_two[0];

endmodule
