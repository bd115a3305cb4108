// Add-compare-select of the 20 state metrics on seven lanes, one group of states per cycle.
module acs_unit (
    input          clk,
    input          init_load,
    input  [1:0]   init_source,
    input  [179:0] init_metric,
    input  [2:0]   group,          // one-hot, group whose compare-select runs this cycle
    input  [139:0] branch_flat,    // lane branch metrics, minus lanes in 69:0, plus lanes in 139:70
    output [179:0] metric_flat,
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

    // Raw candidates of the last step, and their maximum
    reg signed [10:0] metric [0:19];
    reg signed [10:0] held_zero;
    reg signed [10:0] held_two;
    reg signed [10:0] held_eleven;
    reg signed [10:0] maximum;
    reg signed [10:0] running;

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

    genvar lane;
    generate
        for (lane = 0; lane < 7; lane = lane + 1) begin : lane_unit
            wire signed [10:0] minus_metric = ({11{group[0]}} & source[minus_source(0, lane)])
                                            | ({11{group[1]}} & source[minus_source(1, lane)])
                                            | ({11{group[2]}} & source[minus_source(2, lane)]);
            wire signed [10:0] plus_metric = ({11{group[0]}} & source[plus_source(0, lane)])
                                           | ({11{group[1]}} & source[plus_source(1, lane)])
                                           | ({11{group[2]}} & source[plus_source(2, lane)]);
            wire signed [9:0] minus_branch = branch_flat[10 * lane +: 10];
            wire signed [9:0] plus_branch = branch_flat[70 + 10 * lane +: 10];

            // Distances below the maximum lie in 0..1231, so eleven bits wrap exactly.
            wire [10:0] minus_distance = maximum - minus_metric;
            wire [10:0] plus_distance = maximum - plus_metric;
            wire [8:0] minus_saturated = minus_distance[8:0] | {9{|minus_distance[10:9]}};
            wire [8:0] plus_saturated = plus_distance[8:0] | {9{|plus_distance[10:9]}};

            wire signed [10:0] minus_candidate = minus_branch - $signed({2'b00, minus_saturated});
            wire signed [10:0] plus_candidate = plus_branch - $signed({2'b00, plus_saturated});

            assign survivor[lane] = (plus_candidate > minus_candidate) ? plus_candidate : minus_candidate;
            assign minus_flat[11 * lane +: 11] = minus_candidate;
            assign plus_flat[11 * lane +: 11] = plus_candidate;
        end
    endgenerate

    // GROUP MAXIMUM
    wire signed [10:0] earlier = group[0] ? METRIC_FLOOR : running;
    wire signed [10:0] level_one [0:3];
    wire signed [10:0] level_two [0:1];
    wire signed [10:0] best;

    assign level_one[0] = (survivor[1] > survivor[0]) ? survivor[1] : survivor[0];
    assign level_one[1] = (survivor[3] > survivor[2]) ? survivor[3] : survivor[2];
    assign level_one[2] = (survivor[5] > survivor[4]) ? survivor[5] : survivor[4];
    assign level_one[3] = (earlier > survivor[6]) ? earlier : survivor[6];
    assign level_two[0] = (level_one[1] > level_one[0]) ? level_one[1] : level_one[0];
    assign level_two[1] = (level_one[3] > level_one[2]) ? level_one[3] : level_one[2];
    assign best = (level_two[1] > level_two[0]) ? level_two[1] : level_two[0];

    always @(posedge clk) begin
        if (group[0] || group[1]) begin
            running <= best;
        end
    end

    always @(posedge clk) begin
        if (init_load) begin
            maximum <= 11'sd511;
        end else if (group[2]) begin
            maximum <= best;
        end
    end

    // HELD VALUES
    // Groups 1 and 2 still read these three states of the last step after group 0 or 1 has
    // replaced them.
    always @(posedge clk) begin
        if (group[0]) begin
            held_zero <= metric[0];
            held_two <= metric[2];
        end
        if (group[1]) begin
            held_eleven <= metric[11];
        end
    end

    // STATE UPDATE
    // Start values are loaded as 511 - d under a maximum of 511.
    generate
        for (state = 0; state < 20; state = state + 1) begin : update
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
                end else if (group[GROUP]) begin
                    metric[state] <= survivor[LANE];
                end
            end

            // Written distances
            wire [10:0] distance = maximum - metric[state];
            assign metric_flat[9 * state +: 9] = distance[8:0] | {9{|distance[10:9]}};
        end
    endgenerate

endmodule
