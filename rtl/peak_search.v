// Preamble peak search over the correlator bank outputs, one bin per lane and cycle.
module peak_search #(
    parameter N_BINS = 8,
    parameter LANES = (N_BINS + 5) / 6    // derived, never overridden
) (
    input                   clk,
    input                   rst_n,
    input                   scan_en,
    input                   unit_enable,
    input                   corr_valid,
    input                   corr_first,
    input  [11:0]           corr_index,
    input  [9*LANES-1:0]    corr_re_flat,
    input  [9*LANES-1:0]    corr_im_flat,
    input  [7:0]            cfg_peak_threshold,
    output reg              peak_found,
    output reg [3:0]        peak_bin,
    output reg [11:0]       peak_index
);

    localparam [13:0] NOISE_START = (22 + N_BINS / 2) * 64;
    localparam NOISE_SHIFT = 6;
    localparam CONFIRM_OUTPUTS = 2'd2;
    localparam LAST_BLANK = 7'd127;
    localparam GROUPS = (N_BINS + LANES - 1) / LANES;
    localparam [2:0] LAST_GROUP = GROUPS - 1;
    localparam FULL_LANES = N_BINS - LANES * (GROUPS - 1);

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

    // GROUP COUNT
    // The bank presents the groups of an evaluation in consecutive cycles of corr_valid, and
    // an evaluation counts only when every one of its groups was taken.
    reg  [2:0] group;
    reg        collecting;
    wire       take;
    wire       group_first;
    wire       group_last;

    assign take = corr_valid & enable_register;
    assign group_first = (group == 3'd0);
    assign group_last = (group == LAST_GROUP);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group <= 3'd0;
            collecting <= 1'b0;
        end else begin
            group <= (corr_valid & ~group_last) ? group + 3'd1 : 3'd0;
            collecting <= take & ~group_last & (group_first | collecting);
        end
    end

    // LANE MAGNITUDES
    // max + min / 2 taken on the halved correlations, which are exact because every value is even.
    wire [7:0] lane_magnitude [0:LANES-1];

    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : lane
            wire [7:0] half_re;
            wire [7:0] half_im;
            wire [6:0] abs_re;
            wire [6:0] abs_im;
            wire [7:0] real_larger;
            wire [7:0] imaginary_larger;
            wire [7:0] magnitude;

            assign half_re = corr_re_flat[9 * l + 8:9 * l + 1];
            assign half_im = corr_im_flat[9 * l + 8:9 * l + 1];
            assign abs_re = half_re[7] ? 7'd0 - half_re[6:0] : half_re[6:0];
            assign abs_im = half_im[7] ? 7'd0 - half_im[6:0] : half_im[6:0];
            assign real_larger = {abs_re, 1'b0} + {1'b0, abs_im};
            assign imaginary_larger = {abs_im, 1'b0} + {1'b0, abs_re};
            assign magnitude = (abs_re > abs_im) ? real_larger : imaginary_larger;

            if (l < FULL_LANES) begin : full
                assign lane_magnitude[l] = magnitude;
            end else begin : short
                // The last group of this lane is past the last bin.
                assign lane_magnitude[l] = group_last ? 8'd0 : magnitude;
            end
        end
    endgenerate

    // MAGNITUDE REGISTERS
    // The evaluation settles in the cycle after its last group, with the index and restart flag
    // taken at its first group, because the bank presents the next evaluation's from that cycle.
    reg  [7:0]  magnitude [0:LANES-1];
    reg  [2:0]  magnitude_group;
    reg         magnitude_valid;
    reg         settle_pending;
    reg  [11:0] evaluation_index;
    reg         evaluation_first;
    wire        settle;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            magnitude_valid <= 1'b0;
            settle_pending <= 1'b0;
        end else begin
            magnitude_valid <= take;
            settle_pending <= take & group_last & collecting;
        end
    end

    generate
        for (l = 0; l < LANES; l = l + 1) begin : lane_register
            always @(posedge gated_clk) begin
                if (take)
                    magnitude[l] <= lane_magnitude[l];
            end
        end
    endgenerate

    always @(posedge gated_clk) begin
        if (take)
            magnitude_group <= group;
        if (take & group_first) begin
            evaluation_index <= corr_index;
            evaluation_first <= corr_first;
        end
    end

    assign settle = settle_pending & enable_register;

    // MAXIMUM OVER BINS
    // Bins arrive in rising order and a later one wins only when strictly larger, so ties go to
    // the lower bin.
    wire [7:0] group_magnitude;
    wire [3:0] group_bin;

    generate
        if (LANES == 1) begin : one_lane
            assign group_magnitude = magnitude[0];
            assign group_bin = {1'b0, magnitude_group};
        end else begin : two_lanes
            wire upper_wins;

            assign upper_wins = magnitude[1] > magnitude[0];
            assign group_magnitude = upper_wins ? magnitude[1] : magnitude[0];
            assign group_bin = {magnitude_group, upper_wins};
        end
    endgenerate

    reg  [7:0] running_magnitude;
    reg  [3:0] running_bin;
    wire       group_wins;
    wire [7:0] best_magnitude;
    wire [3:0] best_bin;
    wire [11:0] best_index;
    wire       best_first;

    assign group_wins = (magnitude_group == 3'd0) | (group_magnitude > running_magnitude);
    assign best_magnitude = group_wins ? group_magnitude : running_magnitude;
    assign best_bin = group_wins ? group_bin : running_bin;
    assign best_index = evaluation_index;
    assign best_first = evaluation_first;

    always @(posedge gated_clk) begin
        if (magnitude_valid) begin
            running_magnitude <= best_magnitude;
            running_bin <= best_bin;
        end
    end

    // SEARCH STATE
    reg [1:0]  state;
    reg [6:0]  blank_count;
    reg [13:0] noise;
    wire [11:0] limit;
    reg [7:0]  candidate_magnitude;
    reg [3:0]  candidate_bin;
    reg [11:0] candidate_index;
    reg [1:0]  confirm_count;

    wire evaluate;
    wire group_above_limit;
    wire running_above_limit;
    wire group_exceeds;
    wire running_exceeds;
    wire crossing;
    wire exceeds;
    wire confirmed;
    wire noise_update;

    // The comparisons are made on both sides of the maximum's selection, so they run beside the
    // comparison with the running maximum and not after it.
    assign group_above_limit = {4'd0, group_magnitude} > limit;
    assign running_above_limit = {4'd0, running_magnitude} > limit;
    assign group_exceeds = group_magnitude > candidate_magnitude;
    assign running_exceeds = running_magnitude > candidate_magnitude;
    assign evaluate = settle & ~best_first & ((state == STATE_SEARCH) | ((state == STATE_BLANK) & (blank_count == LAST_BLANK)));
    assign crossing = evaluate & (group_wins ? group_above_limit : running_above_limit);
    assign noise_update = evaluate & ~crossing;
    assign exceeds = group_wins ? group_exceeds : running_exceeds;
    assign confirmed = settle & ~best_first & (state == STATE_ARMED) & ~exceeds & (confirm_count == CONFIRM_OUTPUTS - 2'd1);

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            blank_count <= 7'd0;
            confirm_count <= 2'd0;
        end else if (settle) begin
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
        if (crossing | (settle & ~best_first & (state == STATE_ARMED) & exceeds)) begin
            candidate_magnitude <= best_magnitude;
            candidate_bin <= best_bin;
            candidate_index <= best_index;
        end
    end

    // NOISE ESTIMATE
    // N is updated in the cycle after the evaluation, which keeps its adder off the path from the
    // bank through the magnitudes.
    reg        noise_restart;
    reg        noise_step;
    reg  [7:0] noise_level;
    wire [13:0] noise_next;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            noise_restart <= 1'b0;
            noise_step <= 1'b0;
        end else begin
            noise_restart <= settle & best_first;
            noise_step <= noise_update;
        end
    end

    always @(posedge gated_clk) begin
        if (settle)
            noise_level <= best_magnitude;
    end

    assign noise_next = noise + {6'd0, noise_level} - (noise >> NOISE_SHIFT);

    always @(posedge gated_clk) begin
        if (noise_restart)
            noise <= NOISE_START;
        else if (noise_step)
            noise <= noise_next;
    end

    // THRESHOLD
    // floor(N x PEAK_THRESHOLD / 1024), two bits of the threshold a step in the four cycles after
    // each update of N. Each step drops the two lowest bits of its sum, which is exact because
    // floor division by powers of two can be taken a piece at a time. The limit is read only when
    // an evaluation settles, six or more cycles after the last one, when the steps are over.
    reg  [3:0]  limit_step;
    reg  [13:0] limit_sum;
    wire [1:0]  digit;
    wire [13:0] base;
    wire [15:0] sum;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n)
            limit_step <= 4'd0;
        else
            limit_step <= {limit_step[2:0], noise_restart | noise_step};
    end

    assign digit = ({2{limit_step[0]}} & cfg_peak_threshold[1:0]) | ({2{limit_step[1]}} & cfg_peak_threshold[3:2]) |
                   ({2{limit_step[2]}} & cfg_peak_threshold[5:4]) | ({2{limit_step[3]}} & cfg_peak_threshold[7:6]);
    assign base = limit_step[0] ? 14'd0 : limit_sum;
    assign sum = {2'd0, base} + ({16{digit[1]}} & {1'b0, noise, 1'b0}) + ({16{digit[0]}} & {2'd0, noise});

    always @(posedge gated_clk) begin
        if (limit_step != 4'd0)
            limit_sum <= sum[15:2];
    end

    assign limit = limit_sum[13:2];

    // RESULT
    // With fewer than six groups the result waits, so peak_found keeps one latency for every bin
    // count. The candidate cannot change in the wait, because the search is idle after a
    // confirmation until the next restart, which is an evaluation away.
    generate
        if (GROUPS == 6) begin : direct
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
        end else begin : padded
            reg [5-GROUPS:0] found_wait;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    found_wait <= 0;
                    peak_found <= 1'b0;
                end else begin
                    found_wait <= {found_wait, confirmed} & {(6 - GROUPS){enable_register}};
                    peak_found <= found_wait[5-GROUPS] & enable_register;
                end
            end

            always @(posedge gated_clk) begin
                if (found_wait[5-GROUPS]) begin
                    peak_bin <= candidate_bin;
                    peak_index <= candidate_index;
                end
            end
        end
    endgenerate

endmodule
