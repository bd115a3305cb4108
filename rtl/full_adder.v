// One-bit full adder for the compressor trees.
module full_adder (
    input  a,
    input  b,
    input  c,
    output sum,
    output carry
);

    assign sum = a ^ b ^ c;
    assign carry = (a & b) | (c & (a | b));

endmodule
