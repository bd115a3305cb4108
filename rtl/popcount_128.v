// Two-stage carry-save population count of 128 bits.
module popcount_128 (
    input            clk,
    input  [127:0]   bits,
    input            stage_load,
    output [7:0]     count
);

    // FIRST STAGE COUNTERS
    wire [31:0] group_count;
    wire [2:0]  extra_count;

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : group
            counter_15 u_counter (
                .bits  (bits[15 * g + 14:15 * g]),
                .count (group_count[4 * g + 3:4 * g])
            );
        end
    endgenerate

    counter_7 u_extra (
        .bits  (bits[126:120]),
        .count (extra_count)
    );

    // STAGE REGISTER
    reg [31:0] group_register;
    reg [2:0]  extra_register;
    reg        carry_register;

    always @(posedge clk) begin
        if (stage_load) begin
            group_register <= group_count;
            extra_register <= extra_count;
            carry_register <= bits[127];
        end
    end

    // SECOND STAGE COMPRESSION
    wire [7:0] word [0:8];

    generate
        for (g = 0; g < 8; g = g + 1) begin : words
            assign word[g] = {4'd0, group_register[4 * g + 3:4 * g]};
        end
    endgenerate

    assign word[8] = {5'd0, extra_register};

    wire [7:0] sum_a;
    wire [7:0] carry_a;
    wire [7:0] sum_b;
    wire [7:0] carry_b;
    wire [7:0] sum_c;
    wire [7:0] carry_c;
    wire [7:0] sum_d;
    wire [7:0] carry_d;
    wire [7:0] sum_e;
    wire [7:0] carry_e;
    wire [7:0] sum_f;
    wire [7:0] carry_f;
    wire [7:0] sum_g;
    wire [7:0] carry_g;

    carry_save_adder u_level_a0 (.a (word[0]), .b (word[1]), .c (word[2]), .sum (sum_a), .carry (carry_a));
    carry_save_adder u_level_a1 (.a (word[3]), .b (word[4]), .c (word[5]), .sum (sum_b), .carry (carry_b));
    carry_save_adder u_level_a2 (.a (word[6]), .b (word[7]), .c (word[8]), .sum (sum_c), .carry (carry_c));
    carry_save_adder u_level_b0 (.a (sum_a), .b (sum_b), .c (sum_c), .sum (sum_d), .carry (carry_d));
    carry_save_adder u_level_b1 (.a (carry_a), .b (carry_b), .c (carry_c), .sum (sum_e), .carry (carry_e));
    carry_save_adder u_level_c (.a (sum_d), .b (carry_d), .c (sum_e), .sum (sum_f), .carry (carry_f));
    carry_save_adder u_level_d (.a (sum_f), .b (carry_f), .c (carry_e), .sum (sum_g), .carry (carry_g));

    // FINAL ADDER
    assign count = sum_g + carry_g + {7'd0, carry_register};

endmodule
