// Add-compare-select of the 20 state metrics on seven lanes, one group of states per cycle.
module acs_unit (
    input          clk,
    input          init_load,
    input  [1:0]   init_source,
    input  [179:0] init_metric,
    input  [2:0]   group,          // one-hot, group that the lanes serve this cycle
    input          update,         // the lanes' results are stored (low in a flush)
    input          backward,
    input  [199:0] branch_flat,    // branch metrics of states 0..9, bit b of state m in 20m + 10b
    output [62:0]  distance_flat,  // the lanes' minus distances, lane i in 9i + 8:9i
    output [76:0]  minus_flat,
    output [76:0]  plus_flat
);

    // Any other source loads zero distances
    localparam [1:0] INIT_START = 2'd1;
    localparam [1:0] INIT_MEMORY = 2'd2;

    localparam signed [10:0] METRIC_FLOOR = -11'sd1024;

    // Sources 20 to 22 are the held old values of states 0, 2 and 11.
    localparam integer HELD_ZERO = 20;
    localparam integer HELD_TWO = 21;
    localparam integer HELD_ELEVEN = 22;

    // PLACES
    // The chain 0, 7, 14, 1, ... holds each state next to both of its neighbours, so lane i of
    // group g serves place 7g + i. Lane 6 of group 2 repeats place 19.
    function integer place;
        input integer group_index;
        input integer lane_index;
        begin
            if (group_index == 2 && lane_index == 6) begin
                place = 19;
            end else begin
                place = 7 * group_index + lane_index;
            end
        end
    endfunction

    function integer state_at;
        input integer place_index;
        begin
            state_at = (7 * place_index) % 20;
        end
    endfunction

    function integer minus_source;
        input integer group_index;
        input integer lane_index;
        integer neighbour;
        begin
            neighbour = (place(group_index, lane_index) + 19) % 20;
            if (group_index == 1 && neighbour == 6) begin
                minus_source = HELD_TWO;
            end else if (group_index == 2 && neighbour == 13) begin
                minus_source = HELD_ELEVEN;
            end else begin
                minus_source = state_at(neighbour);
            end
        end
    endfunction

    function integer plus_source;
        input integer group_index;
        input integer lane_index;
        integer neighbour;
        begin
            neighbour = (place(group_index, lane_index) + 1) % 20;
            if (group_index == 2 && neighbour == 0) begin
                plus_source = HELD_ZERO;
            end else begin
                plus_source = state_at(neighbour);
            end
        end
    endfunction

    // BRANCH CHOICE
    // Forward, the minus lane takes bit 1 of state s - 7 and the plus lane bit 0 of s + 7.
    // Backward, both take the branches of s itself. States 10 to 19 negate those of 0 to 9.
    function integer branch_state;
        input integer group_index;
        input integer lane_index;
        input integer backward_pass;
        input integer plus_lane;
        integer state_index;
        begin
            state_index = state_at(place(group_index, lane_index));
            if (backward_pass) begin
                branch_state = state_index;
            end else if (plus_lane) begin
                branch_state = (state_index + 7) % 20;
            end else begin
                branch_state = (state_index + 13) % 20;
            end
        end
    endfunction

    function integer branch_index;
        input integer group_index;
        input integer lane_index;
        input integer backward_pass;
        input integer plus_lane;
        integer bit_value;
        begin
            bit_value = backward_pass ? plus_lane : 1 - plus_lane;
            branch_index = 2 * (branch_state(group_index, lane_index, backward_pass, plus_lane) % 10) + bit_value;
        end
    endfunction

    function integer branch_negated;
        input integer group_index;
        input integer lane_index;
        input integer backward_pass;
        input integer plus_lane;
        begin
            branch_negated = (branch_state(group_index, lane_index, backward_pass, plus_lane) >= 10) ? 1 : 0;
        end
    endfunction

    wire [9:0] branch_base [0:9][0:1];

    genvar base_state;
    generate
        for (base_state = 0; base_state < 20; base_state = base_state + 1) begin : branch_base_index
            assign branch_base[base_state / 2][base_state % 2] = branch_flat[10 * base_state +: 10];
        end
    endgenerate

    // One-hot choice of group and direction
    wire [5:0] choice = {group & {3{backward}}, group & {3{~backward}}};

    // Raw candidates of the last step
    reg signed [10:0] metric [0:19];
    reg signed [10:0] held_zero;
    reg signed [10:0] held_two;
    reg signed [10:0] held_eleven;

    // The step maximum is kept as two partial maxima and joined one cycle later, next to the
    // metric selection, so the loop carries two levels of maximum after the survivors.
    reg signed [10:0] partial_low;
    reg signed [10:0] partial_high;
    reg signed [10:0] maximum;

    wire signed [10:0] joined = (partial_high > partial_low) ? partial_high : partial_low;
    wire signed [10:0] step_maximum = (group[1] | group[2]) ? maximum : joined;

    wire signed [10:0] source [0:22];

    genvar state;
    generate
        for (state = 0; state < 20; state = state + 1) begin : source_state
            assign source[state] = metric[state];
        end
    endgenerate

    assign source[HELD_ZERO] = held_zero;
    assign source[HELD_TWO] = held_two;
    assign source[HELD_ELEVEN] = held_eleven;

    // LANES
    wire signed [10:0] survivor [0:6];
    wire [8:0]         minus_saturated [0:6];

    genvar lane;
    generate
        for (lane = 0; lane < 7; lane = lane + 1) begin : lane_unit
            wire signed [10:0] minus_metric = ({11{group[0]}} & source[minus_source(0, lane)])
                                            | ({11{group[1]}} & source[minus_source(1, lane)])
                                            | ({11{group[2]}} & source[minus_source(2, lane)]);
            wire signed [10:0] plus_metric = ({11{group[0]}} & source[plus_source(0, lane)])
                                           | ({11{group[1]}} & source[plus_source(1, lane)])
                                           | ({11{group[2]}} & source[plus_source(2, lane)]);
            wire [9:0] minus_base;
            wire [9:0] plus_base;
            wire [5:0] minus_negated;
            wire [5:0] plus_negated;
            wire [9:0] minus_terms [0:5];
            wire [9:0] plus_terms [0:5];

            genvar option;
            for (option = 0; option < 6; option = option + 1) begin : branch_option
                localparam integer OPTION_GROUP = option % 3;
                localparam integer OPTION_BACKWARD = option / 3;
                localparam integer MINUS_INDEX = branch_index(OPTION_GROUP, lane, OPTION_BACKWARD, 0);
                localparam integer PLUS_INDEX = branch_index(OPTION_GROUP, lane, OPTION_BACKWARD, 1);

                assign minus_terms[option] = {10{choice[option]}} & branch_base[MINUS_INDEX / 2][MINUS_INDEX % 2];
                assign plus_terms[option] = {10{choice[option]}} & branch_base[PLUS_INDEX / 2][PLUS_INDEX % 2];
                assign minus_negated[option] = choice[option] & (branch_negated(OPTION_GROUP, lane, OPTION_BACKWARD, 0) == 1);
                assign plus_negated[option] = choice[option] & (branch_negated(OPTION_GROUP, lane, OPTION_BACKWARD, 1) == 1);
            end

            assign minus_base = minus_terms[0] | minus_terms[1] | minus_terms[2]
                              | minus_terms[3] | minus_terms[4] | minus_terms[5];
            assign plus_base = plus_terms[0] | plus_terms[1] | plus_terms[2]
                             | plus_terms[3] | plus_terms[4] | plus_terms[5];

            // A negated branch enters as its inverse plus one, the one joining the subtraction.
            wire minus_sign = |minus_negated;
            wire plus_sign = |plus_negated;
            wire signed [9:0] minus_branch = minus_base ^ {10{minus_sign}};
            wire signed [9:0] plus_branch = plus_base ^ {10{plus_sign}};

            // Distances below the maximum lie in 0..1231, so eleven bits wrap exactly.
            wire [10:0] minus_distance = step_maximum - minus_metric;
            wire [10:0] plus_distance = step_maximum - plus_metric;
            wire [8:0] plus_saturated = plus_distance[8:0] | {9{|plus_distance[10:9]}};

            assign minus_saturated[lane] = minus_distance[8:0] | {9{|minus_distance[10:9]}};

            wire signed [10:0] minus_candidate = minus_branch - $signed({2'b00, minus_saturated[lane]})
                                               + $signed({10'd0, minus_sign});
            wire signed [10:0] plus_candidate = plus_branch - $signed({2'b00, plus_saturated})
                                              + $signed({10'd0, plus_sign});

            assign survivor[lane] = (plus_candidate > minus_candidate) ? plus_candidate : minus_candidate;
            assign minus_flat[11 * lane +: 11] = minus_candidate;
            assign plus_flat[11 * lane +: 11] = plus_candidate;
        end
    endgenerate

    // PARTIAL MAXIMA
    wire signed [10:0] earlier = group[0] ? METRIC_FLOOR : joined;
    wire signed [10:0] low_pair [0:1];
    wire signed [10:0] high_pair [0:1];
    wire signed [10:0] low_best;
    wire signed [10:0] high_best;

    assign low_pair[0] = (survivor[1] > survivor[0]) ? survivor[1] : survivor[0];
    assign low_pair[1] = (survivor[3] > survivor[2]) ? survivor[3] : survivor[2];
    assign high_pair[0] = (survivor[5] > survivor[4]) ? survivor[5] : survivor[4];
    assign high_pair[1] = (earlier > survivor[6]) ? earlier : survivor[6];
    assign low_best = (low_pair[1] > low_pair[0]) ? low_pair[1] : low_pair[0];
    assign high_best = (high_pair[1] > high_pair[0]) ? high_pair[1] : high_pair[0];

    always @(posedge clk) begin
        if (init_load) begin
            partial_low <= 11'sd511;
            partial_high <= 11'sd511;
        end else if (update) begin
            partial_low <= low_best;
            partial_high <= high_best;
        end
    end

    always @(posedge clk) begin
        if (group[0]) begin
            maximum <= joined;
        end
    end

    // HELD VALUES
    // Groups 1 and 2 still read these three states of the last step after group 0 or 1 has
    // replaced them. States 2 and 11 are read in the very next cycle, so their copies follow
    // the state in every cycle without a load enable.
    always @(posedge clk) begin
        if (group[0]) begin
            held_zero <= metric[0];
        end
        held_two <= metric[2];
        held_eleven <= metric[11];
    end

    // STATE UPDATE
    // Start values are loaded as 511 - d under a maximum of 511.
    generate
        for (state = 0; state < 20; state = state + 1) begin : update_state
            localparam integer PLACE = (3 * state) % 20;
            localparam integer GROUP = PLACE / 7;
            localparam integer LANE = PLACE % 7;
            reg [8:0] init_value;

            always @(*) begin
                case (init_source)
                    INIT_START: init_value = (state == 0) ? 9'd511 : 9'd0;
                    INIT_MEMORY: init_value = ~init_metric[9 * state +: 9];
                    default: init_value = 9'd511;
                endcase
            end

            always @(posedge clk) begin
                if (init_load) begin
                    metric[state] <= {2'b00, init_value};
                end else if (update && group[GROUP]) begin
                    metric[state] <= survivor[LANE];
                end
            end
        end
    endgenerate

    // WRITTEN DISTANCES
    // Over the three cycles after a step, the lanes form the saturated distance of every state
    // of that step once as a minus neighbour, and these are written to the metric buffer.
    generate
        for (lane = 0; lane < 7; lane = lane + 1) begin : written
            assign distance_flat[9 * lane +: 9] = minus_saturated[lane];
        end
    endgenerate

endmodule
