// March C- sequencer of one SRAM group of the memory self-test, with its sticky fail flags.
module mbist_sequencer #(
    parameter ADDRESS_BITS = 9,
    parameter BACKGROUNDS = 6,
    parameter MACROS = 4,
    parameter HIGH_WORDS = 4
) (
    input                          clk,
    input                          rst_n,
    input                          start,
    input  [MACROS-1:0]            fail,
    output reg                     running,
    output reg                     test_enable,
    output reg                     bist_enable,
    output                         bist_memory_enable,
    output                         bist_write,
    output     [ADDRESS_BITS-1:0]  bist_address,
    output reg [2:0]               background,
    output     [7:0]               low_term,
    output     [HIGH_WORDS-1:1]    high_term,
    output                         compare,
    output reg [ADDRESS_BITS+3:0]  count,
    output reg [MACROS-1:0]        flags
);

    localparam A = ADDRESS_BITS;
    localparam [A+3:0] ENTRY = (1 << A) - 3;
    localparam [A+3:0] FIRST = 1 << A;
    localparam [A+3:0] LAST = 11 * (1 << A) + 3;
    localparam [A+3:0] EXIT = LAST + 2;
    localparam [2:0]   FINAL_BACKGROUND = BACKGROUNDS - 1;

    // OPERATION DECODE
    // count runs from W to 11W + 3 in each background: element 0 from W, elements 1 to 4 for 2W
    // each from 2W, element 5 from 10W, and idle cycles from 11W. The three entry cycles take
    // W - 3 to W - 1 before the first background and the two exit cycles 11W + 4 and 11W + 5
    // after the last.
    function [4:0] decode;
        input [A+3:0] value;
        reg   [2:0]   element;
        reg           single;
        reg           idle;
        begin
            element = value[A+3:A+1];
            single = (element == 3'd0) | (element == 3'd5);
            idle = ((element == 3'd5) & value[A]) | (value[A+3:A] == 4'd0);
            // operate, write, read, write polarity, read polarity
            decode = {~idle,
                      ~idle & ((element == 3'd0) | (~single & value[0])),
                      ~idle & ((element == 3'd5) | (~single & ~value[0])),
                      (element == 3'd1) | (element == 3'd3),
                      (element == 3'd2) | (element == 3'd4)};
        end
    endfunction

    wire [4:0]   now = decode(count);
    wire [A+3:0] issued = count - 2'd2;
    wire [4:0]   then = decode(issued);
    wire [2:0]   element = count[A+3:A+1];
    wire         single = (element == 3'd0) | (element == 3'd5);
    wire         down = (element == 3'd3) | (element == 3'd4);

    assign bist_memory_enable = running & now[4];
    assign bist_write = running & now[3];
    assign bist_address = single ? count[A-1:0] : (down ? ~count[A:1] : count[A:1]);

    // A read is compared two cycles after its issue. Every cycle but a write drives the polarity
    // that the read of two cycles before expects, so the decoders give the expected word.
    wire polarity = bist_write ? now[1] : then[0];

    assign compare = running & then[2];

    // DATA CODE
    // Stripe k (background k + 1) sets bit i of the word when bit k of i is set. The stripe lines
    // are one-hot, so each word bit is a term of its index's low three bits, which also takes the
    // polarity, against a term of the higher bits. The decoders beside the macros form the bits.
    localparam STRIPES = A == 9 ? 5 : 6;
    wire [STRIPES-1:0] stripe;

    genvar k;
    generate
        for (k = 0; k < STRIPES; k = k + 1) begin : stripe_line
            assign stripe[k] = (background == k + 1);
        end
        for (k = 0; k < 8; k = k + 1) begin : low_word
            localparam [2:0] MASK = k;
            assign low_term[k] = (|(stripe[2:0] & MASK)) ^ polarity;
        end
        for (k = 1; k < HIGH_WORDS; k = k + 1) begin : high_word
            localparam [STRIPES-4:0] MASK = k;
            assign high_term[k] = |(stripe[STRIPES-1:3] & MASK);
        end
    endgenerate

    // SEQUENCE
    // The BIST enable rises with the test enable, while the macro clock is still shut, and falls
    // two cycles after it, once the unit's test enable register has shut the macro clock again.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            count <= ENTRY;
            background <= 3'd0;
            test_enable <= 1'b0;
            bist_enable <= 1'b0;
        end else if (!running) begin
            if (start) begin
                running <= 1'b1;
                count <= ENTRY;
                background <= 3'd0;
                test_enable <= 1'b1;
                bist_enable <= 1'b1;
            end
        end else begin
            if (count == LAST && background != FINAL_BACKGROUND) begin
                count <= FIRST;
                background <= background + 3'd1;
            end else begin
                count <= count + 1'b1;
            end
            if (count == LAST && background == FINAL_BACKGROUND) begin
                test_enable <= 1'b0;
            end
            if (count == EXIT) begin
                running <= 1'b0;
                bist_enable <= 1'b0;
            end
        end
    end

    // FLAGS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flags <= {MACROS{1'b0}};
        end else if (start && !running) begin
            flags <= {MACROS{1'b0}};
        end else begin
            flags <= flags | fail;
        end
    end

endmodule
