// Rounds a 12-bit sample to 8 bits, floor((x + 8) / 16) saturated.
module sample_round (
    input  [11:0] value,
    output [7:0]  rounded
);

    wire [8:0] sum;

    // Only the top can overflow, because 2047 + 8 gives 128 and -2048 + 8 still gives -128.
    assign sum = {value[11], value[11:4]} + {8'd0, value[3]};
    assign rounded = (sum == 9'h080) ? 8'h7f : sum[7:0];

endmodule
