// Data decoder of the memory self-test, beside the SRAM pins that it drives.
module mbist_decoder #(
    parameter WIDTH = 32,
    parameter HIGH_WORDS = 4
) (
    input  [7:0]            low_term,
    input  [HIGH_WORDS-1:1] high_term,
    output [WIDTH-1:0]      data
);

    // Bit i of the word is the low term of i[2:0] against the high term of the bits above them;
    // the high term of 0 is 0.
    genvar k;
    generate
        for (k = 0; k < WIDTH; k = k + 1) begin : data_bit
            if (k < 8) begin : low_only
                assign data[k] = low_term[k];
            end else begin : both
                assign data[k] = low_term[k % 8] ^ high_term[k / 8];
            end
        end
    endgenerate

endmodule
