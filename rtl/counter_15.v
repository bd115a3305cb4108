// Counts the ones of fifteen bits with eleven full adders, five adder levels deep.
module counter_15 (
    input  [14:0] bits,
    output [3:0]  count
);

    // FIRST LEVEL
    wire [4:0] sum_first;
    wire [4:0] carry_first;

    genvar g;
    generate
        for (g = 0; g < 5; g = g + 1) begin : first
            full_adder u_adder (
                .a     (bits[3 * g]),
                .b     (bits[3 * g + 1]),
                .c     (bits[3 * g + 2]),
                .sum   (sum_first[g]),
                .carry (carry_first[g])
            );
        end
    endgenerate

    // SECOND LEVEL
    wire sum_ones;
    wire carry_ones;
    wire sum_twos;
    wire carry_twos;

    full_adder u_ones_a (.a (sum_first[0]), .b (sum_first[1]), .c (sum_first[2]), .sum (sum_ones), .carry (carry_ones));
    full_adder u_twos_a (.a (carry_first[0]), .b (carry_first[1]), .c (carry_first[2]), .sum (sum_twos), .carry (carry_twos));

    // THIRD LEVEL
    wire carry_ones_b;
    wire sum_twos_b;
    wire carry_twos_b;

    full_adder u_ones_b (.a (sum_first[3]), .b (sum_first[4]), .c (sum_ones), .sum (count[0]), .carry (carry_ones_b));
    full_adder u_twos_b (.a (carry_first[3]), .b (carry_first[4]), .c (carry_ones), .sum (sum_twos_b), .carry (carry_twos_b));

    // FOURTH AND FIFTH LEVELS
    wire carry_twos_c;

    full_adder u_twos_c (.a (sum_twos), .b (sum_twos_b), .c (carry_ones_b), .sum (count[1]), .carry (carry_twos_c));
    full_adder u_fours (.a (carry_twos), .b (carry_twos_b), .c (carry_twos_c), .sum (count[2]), .carry (count[3]));

endmodule
