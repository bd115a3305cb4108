// Branch metrics of one trellis step from a two-sample data word.
module branch_metric (
    input          clk,
    input          word_load,
    input  [31:0]  word,
    output [199:0] metric_flat
);

    reg [31:0] word_register;
    wire signed [8:0] even_projection [0:9];
    wire signed [8:0] odd_projection [0:9];
    reg [9:0] metric_register [0:19];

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
            assign even_projection[index] = even_sum[14:6];
            assign odd_projection[index] = odd_sum[14:6];
        end
    endgenerate

    // BRANCH METRICS
    // Only states 0..9 are formed, because both angles of state m + 10 are those of m
    // turned by pi, which negates the metric.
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

                // The word register holds for the three cycles of a step, so these follow it
                // in every cycle without a load enable.
                always @(posedge clk) begin
                    metric_register[2 * state + bit_value] <= sum;
                end

                assign metric_flat[10 * (2 * state + bit_value) +: 10] = metric_register[2 * state + bit_value];
            end
        end
    endgenerate

endmodule
