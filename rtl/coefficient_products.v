// Products of one sample with the five cosine magnitudes of one angle set.
module coefficient_products #(
    parameter ODD = 0
) (
    input  signed [7:0] sample,
    output [74:0]       product_flat
);

    wire signed [14:0] x = sample;
    wire signed [14:0] product [0:4];

    generate
        if (ODD) begin : odd_set
            // 63, 57, 45, 29, 10
            assign product[0] = (x <<< 6) - x;
            assign product[1] = (x <<< 6) - (x <<< 3) + x;
            assign product[2] = (x <<< 5) + (x <<< 4) - (x <<< 2) + x;
            assign product[3] = (x <<< 5) - (x <<< 2) + x;
            assign product[4] = (x <<< 3) + (x <<< 1);
        end else begin : even_set
            // 64, 61, 52, 38, 20
            assign product[0] = x <<< 6;
            assign product[1] = (x <<< 6) - (x <<< 2) + x;
            assign product[2] = (x <<< 6) - (x <<< 3) - (x <<< 2);
            assign product[3] = (x <<< 5) + (x <<< 3) - (x <<< 1);
            assign product[4] = (x <<< 4) + (x <<< 2);
        end
    endgenerate

    assign product_flat = {product[4], product[3], product[2], product[1], product[0]};

endmodule
