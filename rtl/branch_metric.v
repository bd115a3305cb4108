// Branch metrics of one trellis step, selected group by group into seven lane pairs.
module branch_metric (
    input          clk,
    input          word_load,
    input          projection_load,
    input  [2:0]   group,          // one-hot, group whose lane registers load this cycle
    input          backward,
    input  [31:0]  word,
    output [139:0] lane_flat       // minus lanes in 69:0, plus lanes in 139:70
);

    reg [31:0] word_register;
    reg [9:0]  minus_register [0:6];
    reg [9:0]  plus_register [0:6];

    // WORD REGISTER
    always @(posedge clk) begin
        if (word_load) begin
            word_register <= word;
        end
    end

    // CONSTANT PRODUCTS
    wire [74:0] even_i_products;
    wire [74:0] even_q_products;
    wire [74:0] odd_i_products;
    wire [74:0] odd_q_products;

    coefficient_products #(.ODD(0)) u_even_i (.sample(word_register[7:0]), .product_flat(even_i_products));
    coefficient_products #(.ODD(0)) u_even_q (.sample(word_register[15:8]), .product_flat(even_q_products));
    coefficient_products #(.ODD(1)) u_odd_i (.sample(word_register[23:16]), .product_flat(odd_i_products));
    coefficient_products #(.ODD(1)) u_odd_q (.sample(word_register[31:24]), .product_flat(odd_q_products));

    // PROJECTIONS
    reg signed [8:0] even_projection [0:9];
    reg signed [8:0] odd_projection [0:9];

    // Angle n * 9 degrees takes cosine magnitude |n| folded below 10 and sine magnitude
    // |10 - n|, with the cosine negative above 90 degrees.
    genvar index;
    generate
        for (index = 0; index < 10; index = index + 1) begin : angle
            localparam integer EVEN_ANGLE = 2 * index;
            localparam integer ODD_ANGLE = 2 * index + 1;
            localparam integer EVEN_COSINE = (EVEN_ANGLE <= 10) ? EVEN_ANGLE : 20 - EVEN_ANGLE;
            localparam integer EVEN_SINE = (EVEN_ANGLE <= 10) ? 10 - EVEN_ANGLE : EVEN_ANGLE - 10;
            localparam integer ODD_COSINE = (ODD_ANGLE <= 10) ? ODD_ANGLE : 20 - ODD_ANGLE;
            localparam integer ODD_SINE = (ODD_ANGLE <= 10) ? 10 - ODD_ANGLE : ODD_ANGLE - 10;
            wire signed [15:0] even_cosine;
            wire signed [15:0] even_sine;
            wire signed [15:0] odd_cosine;
            wire signed [15:0] odd_sine;
            wire signed [15:0] even_sum;
            wire signed [15:0] odd_sum;

            if (EVEN_COSINE == 10) begin : even_cosine_zero
                assign even_cosine = 16'sd0;
            end else begin : even_cosine_product
                wire signed [14:0] value = even_i_products[15 * (EVEN_COSINE / 2) +: 15];
                assign even_cosine = value;
            end
            if (EVEN_SINE == 10) begin : even_sine_zero
                assign even_sine = 16'sd0;
            end else begin : even_sine_product
                wire signed [14:0] value = even_q_products[15 * (EVEN_SINE / 2) +: 15];
                assign even_sine = value;
            end
            wire signed [14:0] odd_cosine_value = odd_i_products[15 * ((ODD_COSINE - 1) / 2) +: 15];
            wire signed [14:0] odd_sine_value = odd_q_products[15 * ((ODD_SINE - 1) / 2) +: 15];

            assign odd_cosine = odd_cosine_value;
            assign odd_sine = odd_sine_value;

            if (EVEN_ANGLE > 10) begin : even_left
                assign even_sum = even_sine - even_cosine;
            end else begin : even_right
                assign even_sum = even_sine + even_cosine;
            end
            if (ODD_ANGLE > 10) begin : odd_left
                assign odd_sum = odd_sine - odd_cosine;
            end else begin : odd_right
                assign odd_sum = odd_sine + odd_cosine;
            end

            // Floor division by 64, every projection lies in -180..179
            always @(posedge clk) begin
                if (projection_load) begin
                    even_projection[index] <= even_sum[14:6];
                    odd_projection[index] <= odd_sum[14:6];
                end
            end
        end
    endgenerate

    // BRANCH METRICS
    // Only states 0..9 are formed, because both angles of state m + 10 are those of m
    // turned by pi, which negates the metric.
    wire signed [9:0] branch [0:19][0:1];

    genvar state;
    genvar bit_value;
    generate
        for (state = 0; state < 10; state = state + 1) begin : branch_state
            for (bit_value = 0; bit_value < 2; bit_value = bit_value + 1) begin : branch_bit
                localparam integer SECOND_ANGLE = (2 * state + 7 * (2 * bit_value - 1) + 40) % 40;
                localparam integer ODD_INDEX = ((SECOND_ANGLE % 20) - 1) / 2;
                wire signed [9:0] even_term = even_projection[state];
                wire signed [9:0] odd_term = odd_projection[ODD_INDEX];
                wire signed [9:0] sum;

                if (SECOND_ANGLE < 20) begin : same_half
                    assign sum = even_term + odd_term;
                end else begin : opposite_half
                    assign sum = even_term - odd_term;
                end

                assign branch[state][bit_value] = sum;
                assign branch[state + 10][bit_value] = -sum;
            end
        end
    endgenerate

    // LANE REGISTERS
    // Lane i of group g serves the state at place 7g + i of the chain 0, 7, 14, ... (lane 6
    // of group 2 repeats place 19). Forward, the minus lane takes bit 1 of state s - 7 and the
    // plus lane bit 0 of s + 7. Backward, both take the branches of s itself.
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

    genvar lane;
    genvar group_index;
    generate
        for (lane = 0; lane < 7; lane = lane + 1) begin : lane_unit
            wire [9:0] minus_choice [0:2];
            wire [9:0] plus_choice [0:2];

            for (group_index = 0; group_index < 3; group_index = group_index + 1) begin : choice
                localparam integer STATE = lane_state(group_index, lane);
                localparam integer MINUS = (STATE + 13) % 20;
                localparam integer PLUS = (STATE + 7) % 20;

                assign minus_choice[group_index] = backward ? branch[STATE][0] : branch[MINUS][1];
                assign plus_choice[group_index] = backward ? branch[STATE][1] : branch[PLUS][0];
            end

            always @(posedge clk) begin
                if (|group) begin
                    minus_register[lane] <= ({10{group[0]}} & minus_choice[0])
                                          | ({10{group[1]}} & minus_choice[1])
                                          | ({10{group[2]}} & minus_choice[2]);
                    plus_register[lane] <= ({10{group[0]}} & plus_choice[0])
                                         | ({10{group[1]}} & plus_choice[1])
                                         | ({10{group[2]}} & plus_choice[2]);
                end
            end

            assign lane_flat[10 * lane +: 10] = minus_register[lane];
            assign lane_flat[70 + 10 * lane +: 10] = plus_register[lane];
        end
    endgenerate

endmodule
