// Counts the ones of seven bits with four full adders.
module counter_7 (
    input  [6:0] bits,
    output [2:0] count
);

    wire sum_a;
    wire carry_a;
    wire sum_b;
    wire carry_b;
    wire carry_c;

    full_adder u_adder_a (.a (bits[0]), .b (bits[1]), .c (bits[2]), .sum (sum_a), .carry (carry_a));
    full_adder u_adder_b (.a (bits[3]), .b (bits[4]), .c (bits[5]), .sum (sum_b), .carry (carry_b));
    full_adder u_adder_c (.a (sum_a), .b (sum_b), .c (bits[6]), .sum (count[0]), .carry (carry_c));
    full_adder u_adder_d (.a (carry_a), .b (carry_b), .c (carry_c), .sum (count[1]), .carry (count[2]));

endmodule
