// One lane of the preamble correlator, real and imaginary popcounts of the bin selected in each cycle.
module correlator_bin (
    input         clk,
    input  [63:0] tap_i,
    input  [63:0] tap_q,
    input  [63:0] reference_i,
    input  [63:0] reference_q,
    input         stage_load,
    input         output_load,
    output [8:0]  corr_re,
    output [8:0]  corr_im
);

    // AGREEMENT BITS
    // A term is counted when the sample sign times the conjugate reference sign is +1.
    wire [127:0] agree_re;
    wire [127:0] agree_im;

    assign agree_re = {~(tap_q ^ reference_q), ~(tap_i ^ reference_i)};
    assign agree_im = {tap_i ^ reference_q, ~(tap_q ^ reference_i)};

    // POPCOUNTS
    wire [7:0] count_re;
    wire [7:0] count_im;

    popcount_128 u_popcount_re (
        .clk        (clk),
        .bits       (agree_re),
        .stage_load (stage_load),
        .count      (count_re)
    );

    popcount_128 u_popcount_im (
        .clk        (clk),
        .bits       (agree_im),
        .stage_load (stage_load),
        .count      (count_im)
    );

    // OUTPUT REGISTER
    // The correlation is 2 * count - 128, always even, so only its upper eight bits are stored.
    reg [7:0] half_re;
    reg [7:0] half_im;

    always @(posedge clk) begin
        if (output_load) begin
            half_re <= count_re - 8'd64;
            half_im <= count_im - 8'd64;
        end
    end

    assign corr_re = {half_re, 1'b0};
    assign corr_im = {half_im, 1'b0};

endmodule
