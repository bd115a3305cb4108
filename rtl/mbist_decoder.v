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
    // the high term of 0 is 0. The low bits get a buffer of their own, so that the shared code
    // nets end at the decoder in the channel and the pins at the macro's end are reached from it,
    // not along the macro's edge from the channel mouth.
    genvar k;
    generate
        for (k = 0; k < WIDTH; k = k + 1) begin : data_bit
            if (k < 8) begin : low_only
                sg13g2_buf_1 u_buffer (
                    .A (low_term[k]),
                    .X (data[k])
                );
            end else begin : both
                assign data[k] = low_term[k % 8] ^ high_term[k / 8];
            end
        end
    endgenerate

endmodule
