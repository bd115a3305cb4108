// Preamble peak search over the correlator bank outputs.
module peak_search #(
    parameter N_BINS = 8
) (
    input                   clk,
    input                   rst_n,
    input                   scan_en,
    input                   unit_enable,
    input                   corr_valid,
    input                   corr_first,
    input  [11:0]           corr_index,
    input  [9*N_BINS-1:0]   corr_re_flat,
    input  [9*N_BINS-1:0]   corr_im_flat,
    input  [7:0]            cfg_peak_threshold,
    output reg              peak_found,
    output reg [3:0]        peak_bin,
    output reg [11:0]       peak_index
);

    localparam [13:0] NOISE_START = (22 + N_BINS / 2) * 64;
    localparam NOISE_SHIFT = 6;
    localparam CONFIRM_OUTPUTS = 2'd2;
    localparam LAST_BLANK = 7'd127;

    localparam STATE_IDLE = 2'd0;
    localparam STATE_BLANK = 2'd1;
    localparam STATE_SEARCH = 2'd2;
    localparam STATE_ARMED = 2'd3;

    // CLOCK GATE
    reg  enable_register;
    wire gated_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            enable_register <= 1'b0;
        else
            enable_register <= unit_enable;
    end

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable_register),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // VALID CHAIN
    reg magnitude_valid;
    reg best_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            magnitude_valid <= 1'b0;
            best_valid <= 1'b0;
        end else begin
            magnitude_valid <= corr_valid & enable_register;
            best_valid <= magnitude_valid & enable_register;
        end
    end

    // BIN MAGNITUDES
    // max + min / 2 taken on the halved correlations, which are exact because every value is even.
    reg [7:0]  magnitude [0:N_BINS-1];
    reg [11:0] magnitude_index;
    reg        magnitude_first;

    genvar b;
    generate
        for (b = 0; b < N_BINS; b = b + 1) begin : bin_magnitude
            wire [7:0] half_re;
            wire [7:0] half_im;
            wire [6:0] abs_re;
            wire [6:0] abs_im;
            wire [6:0] larger;
            wire [6:0] smaller;

            assign half_re = corr_re_flat[9 * b + 8:9 * b + 1];
            assign half_im = corr_im_flat[9 * b + 8:9 * b + 1];
            assign abs_re = half_re[7] ? 7'd0 - half_re[6:0] : half_re[6:0];
            assign abs_im = half_im[7] ? 7'd0 - half_im[6:0] : half_im[6:0];
            assign larger = (abs_re > abs_im) ? abs_re : abs_im;
            assign smaller = (abs_re > abs_im) ? abs_im : abs_re;

            always @(posedge gated_clk) begin
                if (corr_valid)
                    magnitude[b] <= {larger, 1'b0} + {1'b0, smaller};
            end
        end
    endgenerate

    always @(posedge gated_clk) begin
        if (corr_valid) begin
            magnitude_index <= corr_index;
            magnitude_first <= corr_first;
        end
    end

    // MAXIMUM OVER BINS
    // Heap-ordered tree over 16 leaves. A right child wins only when strictly larger, so ties go
    // to the lower bin.
    wire [7:0] node_magnitude [0:30];
    wire [3:0] node_bin [0:30];

    genvar n;
    generate
        for (n = 0; n < 16; n = n + 1) begin : leaves
            if (n < N_BINS) begin : used
                assign node_magnitude[15 + n] = magnitude[n];
            end else begin : unused
                assign node_magnitude[15 + n] = 8'd0;
            end
            assign node_bin[15 + n] = n;
        end
        for (n = 0; n < 15; n = n + 1) begin : nodes
            wire right_wins;

            assign right_wins = node_magnitude[2 * n + 2] > node_magnitude[2 * n + 1];
            assign node_magnitude[n] = right_wins ? node_magnitude[2 * n + 2] : node_magnitude[2 * n + 1];
            assign node_bin[n] = right_wins ? node_bin[2 * n + 2] : node_bin[2 * n + 1];
        end
    endgenerate

    reg [7:0]  best_magnitude;
    reg [3:0]  best_bin;
    reg [11:0] best_index;
    reg        best_first;

    always @(posedge gated_clk) begin
        if (magnitude_valid) begin
            best_magnitude <= node_magnitude[0];
            best_bin <= node_bin[0];
            best_index <= magnitude_index;
            best_first <= magnitude_first;
        end
    end

    // SEARCH STATE
    reg [1:0]  state;
    reg [6:0]  blank_count;
    reg [13:0] noise;
    reg [11:0] limit;
    reg [7:0]  candidate_magnitude;
    reg [3:0]  candidate_bin;
    reg [11:0] candidate_index;
    reg [1:0]  confirm_count;

    wire evaluate;
    wire crossing;
    wire exceeds;
    wire confirmed;
    wire noise_update;
    wire noise_write;
    wire [13:0] noise_next;

    assign evaluate = best_valid & ~best_first & ((state == STATE_SEARCH) | ((state == STATE_BLANK) & (blank_count == LAST_BLANK)));
    assign crossing = evaluate & ({4'd0, best_magnitude} > limit);
    assign noise_update = evaluate & ~crossing;
    assign exceeds = best_magnitude > candidate_magnitude;
    assign confirmed = best_valid & ~best_first & (state == STATE_ARMED) & ~exceeds & (confirm_count == CONFIRM_OUTPUTS - 2'd1);
    assign noise_next = noise + {6'd0, best_magnitude} - (noise >> NOISE_SHIFT);
    assign noise_write = (best_valid & best_first) | noise_update;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            blank_count <= 7'd0;
            confirm_count <= 2'd0;
        end else if (best_valid) begin
            if (best_first) begin
                state <= STATE_BLANK;
                blank_count <= 7'd1;
            end else if (crossing) begin
                state <= STATE_ARMED;
                confirm_count <= 2'd0;
            end else if (evaluate) begin
                state <= STATE_SEARCH;
            end else if (state == STATE_BLANK) begin
                blank_count <= blank_count + 7'd1;
            end else if (state == STATE_ARMED) begin
                if (exceeds)
                    confirm_count <= 2'd0;
                else if (confirmed)
                    state <= STATE_IDLE;
                else
                    confirm_count <= confirm_count + 2'd1;
            end
        end
    end

    always @(posedge gated_clk) begin
        if (crossing | (best_valid & ~best_first & (state == STATE_ARMED) & exceeds)) begin
            candidate_magnitude <= best_magnitude;
            candidate_bin <= best_bin;
            candidate_index <= best_index;
        end
    end

    // NOISE ESTIMATE
    always @(posedge gated_clk) begin
        if (best_valid & best_first)
            noise <= NOISE_START;
        else if (noise_update)
            noise <= noise_next;
    end

    // THRESHOLD
    // noise * threshold / 1024 in two stages. The next bank output is at least six cycles away,
    // so the limit is settled before it is compared.
    reg [1:0]  limit_pending;
    reg [17:0] product_low;
    reg [17:0] product_high;
    wire [21:0] product;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n)
            limit_pending <= 2'd0;
        else
            limit_pending <= {limit_pending[0], noise_write};
    end

    always @(posedge gated_clk) begin
        if (limit_pending[0]) begin
            product_low <= noise * cfg_peak_threshold[3:0];
            product_high <= noise * cfg_peak_threshold[7:4];
        end
    end

    assign product = {4'd0, product_low} + {product_high, 4'd0};

    always @(posedge gated_clk) begin
        if (limit_pending[1])
            limit <= product[21:10];
    end

    // RESULT
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            peak_found <= 1'b0;
        else
            peak_found <= confirmed & enable_register;
    end

    always @(posedge gated_clk) begin
        if (confirmed) begin
            peak_bin <= candidate_bin;
            peak_index <= candidate_index;
        end
    end

endmodule
