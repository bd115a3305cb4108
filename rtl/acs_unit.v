// Add-compare-select and normalization of the 20 state metrics, two cycles a step.
module acs_unit (
    input          clk,
    input          init_load,
    input  [1:0]   init_source,
    input  [179:0] init_metric,
    input          select_load,
    input          normalize_load,
    input          backward,
    input  [199:0] branch_flat,
    output [179:0] metric_flat,
    output [219:0] minus_flat,
    output [219:0] plus_flat
);

    // Any other source loads zero
    localparam [1:0] INIT_START = 2'd1;
    localparam [1:0] INIT_MEMORY = 2'd2;

    reg [8:0] metric [0:19];
    reg signed [10:0] survivor [0:19];

    // BRANCH METRICS OF ALL 20 STATES
    wire signed [10:0] branch [0:19][0:1];

    genvar state;
    genvar bit_value;
    generate
        for (state = 0; state < 10; state = state + 1) begin : branch_base
            for (bit_value = 0; bit_value < 2; bit_value = bit_value + 1) begin : branch_bit
                wire signed [9:0] base = branch_flat[10 * (2 * state + bit_value) +: 10];
                assign branch[state][bit_value] = base;
                assign branch[state + 10][bit_value] = -base;
            end
        end
    endgenerate

    // CANDIDATES
    // Each state has one lane per neighbour metric, d(s-7) and d(s+7). Forward, the lane
    // from s-7 carries bit 1 of that state and the lane from s+7 bit 0. Backward, both
    // lanes carry the branch of state s itself, bit 0 from s-7 and bit 1 from s+7.
    wire signed [10:0] minus_candidate [0:19];
    wire signed [10:0] plus_candidate [0:19];

    generate
        for (state = 0; state < 20; state = state + 1) begin : lane
            localparam integer MINUS = (state + 13) % 20;
            localparam integer PLUS = (state + 7) % 20;
            wire signed [10:0] minus_branch = backward ? branch[state][0] : branch[MINUS][1];
            wire signed [10:0] plus_branch = backward ? branch[state][1] : branch[PLUS][0];
            wire signed [10:0] minus_metric = {2'b00, metric[MINUS]};
            wire signed [10:0] plus_metric = {2'b00, metric[PLUS]};

            assign minus_candidate[state] = minus_branch - minus_metric;
            assign plus_candidate[state] = plus_branch - plus_metric;
            assign minus_flat[11 * state +: 11] = minus_candidate[state];
            assign plus_flat[11 * state +: 11] = plus_candidate[state];

            // SELECT
            always @(posedge clk) begin
                if (select_load) begin
                    survivor[state] <= (plus_candidate[state] > minus_candidate[state]) ? plus_candidate[state]
                                                                                         : minus_candidate[state];
                end
            end
        end
    endgenerate

    // BEST STATE
    wire signed [10:0] level_one [0:9];
    wire signed [10:0] level_two [0:4];
    wire signed [10:0] level_three [0:1];
    wire signed [10:0] level_four;
    wire signed [10:0] best;

    generate
        for (state = 0; state < 10; state = state + 1) begin : tree_one
            assign level_one[state] = (survivor[2 * state + 1] > survivor[2 * state]) ? survivor[2 * state + 1]
                                                                                     : survivor[2 * state];
        end
        for (state = 0; state < 5; state = state + 1) begin : tree_two
            assign level_two[state] = (level_one[2 * state + 1] > level_one[2 * state]) ? level_one[2 * state + 1]
                                                                                       : level_one[2 * state];
        end
        for (state = 0; state < 2; state = state + 1) begin : tree_three
            assign level_three[state] = (level_two[2 * state + 1] > level_two[2 * state]) ? level_two[2 * state + 1]
                                                                                         : level_two[2 * state];
        end
    endgenerate

    assign level_four = (level_three[1] > level_three[0]) ? level_three[1] : level_three[0];
    assign best = (level_two[4] > level_four) ? level_two[4] : level_four;

    // NORMALIZE AND SATURATE
    generate
        for (state = 0; state < 20; state = state + 1) begin : normalize
            wire [11:0] distance = best - survivor[state];
            wire [8:0] saturated = (distance > 12'd511) ? 9'd511 : distance[8:0];
            wire [8:0] start_value = (state == 0) ? 9'd0 : 9'd511;
            reg [8:0] init_value;

            always @(*) begin
                case (init_source)
                    INIT_START: init_value = start_value;
                    INIT_MEMORY: init_value = init_metric[9 * state +: 9];
                    default: init_value = 9'd0;
                endcase
            end

            always @(posedge clk) begin
                if (init_load) begin
                    metric[state] <= init_value;
                end else if (normalize_load) begin
                    metric[state] <= saturated;
                end
            end

            assign metric_flat[9 * state +: 9] = metric[state];
        end
    endgenerate

endmodule
