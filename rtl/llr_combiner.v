// Soft output of one forward step, bit 1 in the first cycle and bit 0 in the second.
module llr_combiner (
    input          clk,
    input          group_load,
    input          one_load,
    input          llr_load,
    input          zero_phase,
    input  [219:0] minus_flat,
    input  [219:0] plus_flat,
    input  [179:0] backward_flat,
    output reg [11:0] llr
);

    // Terms lie in -1382..360 and the difference in -1742..1742, so 12 bits hold
    // every value and nothing is saturated.
    wire signed [11:0] term [0:19];
    wire signed [11:0] pair [0:9];
    reg signed [11:0] group [0:4];
    reg signed [11:0] one_best;

    // TERMS
    // The forward candidates into state s already hold the branch and the forward
    // metric of both transitions into s, bit 1 from s - 7 and bit 0 from s + 7, so
    // each term only subtracts the backward metric of s.
    genvar state;
    generate
        for (state = 0; state < 20; state = state + 1) begin : transition
            wire signed [10:0] minus_candidate = minus_flat[11 * state +: 11];
            wire signed [10:0] plus_candidate = plus_flat[11 * state +: 11];
            wire signed [11:0] candidate = zero_phase ? plus_candidate : minus_candidate;
            wire signed [11:0] backward_metric = {3'b000, backward_flat[9 * state +: 9]};

            assign term[state] = candidate - backward_metric;
        end

        // FIRST TWO LEVELS
        for (state = 0; state < 10; state = state + 1) begin : pair_level
            assign pair[state] = (term[2 * state + 1] > term[2 * state]) ? term[2 * state + 1] : term[2 * state];
        end
        for (state = 0; state < 5; state = state + 1) begin : group_level
            always @(posedge clk) begin
                if (group_load) begin
                    group[state] <= (pair[2 * state + 1] > pair[2 * state]) ? pair[2 * state + 1] : pair[2 * state];
                end
            end
        end
    endgenerate

    // LAST THREE LEVELS
    wire signed [11:0] upper = (group[1] > group[0]) ? group[1] : group[0];
    wire signed [11:0] lower = (group[3] > group[2]) ? group[3] : group[2];
    wire signed [11:0] four = (lower > upper) ? lower : upper;
    wire signed [11:0] best = (group[4] > four) ? group[4] : four;

    always @(posedge clk) begin
        if (one_load) begin
            one_best <= best;
        end
    end

    // DIFFERENCE
    always @(posedge clk) begin
        if (llr_load) begin
            llr <= best - one_best;
        end
    end

endmodule
