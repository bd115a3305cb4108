// Sync-word correlator at five offsets, candidate choice, threshold test and the hand-off to tracking.
module sync_correlator #(
    parameter N_BINS = 8
) (
    input             clk,
    input             rst_n,
    input             scan_en,
    input             unit_enable,
    input             sample_valid,
    input      [11:0] search_index,
    input      [7:0]  sample_round_i,
    input      [7:0]  sample_round_q,
    output reg [3:0]  tap_select,
    input      [7:0]  tap_round_i,
    input      [7:0]  tap_round_q,
    input             peak_found,
    input      [3:0]  peak_bin,
    input      [11:0] peak_index,
    input             estimate_done,
    input      [19:0] est_freq,
    input      [10:0] est_timing,
    input      [15:0] est_index,
    input      [7:0]  cfg_sync_threshold,
    output reg        handoff_load,
    output reg        sync_reject,
    output reg [15:0] handoff_phase,
    output reg [19:0] handoff_freq,
    output reg [11:0] handoff_start,
    output reg [7:0]  handoff_fraction,
    output reg [1:0]  handoff_candidate,
    output reg [5:0]  handoff_cycles
);

    localparam [15:0] SYNC = 16'hEB90;
    localparam signed [23:0] MODULATION_STEP = 24'sd1468006;
    localparam signed [19:0] BIN_HALF_STEP = 20'sd10486;
    localparam [15:0] INDEX_NOMINAL = 16'd22938;
    localparam signed [11:0] INDEX_GAIN = 12'sd672;
    localparam signed [5:0] BIN_CENTRE = N_BINS - 1;
    localparam [6:0] PROCESSED = 7'd68;

    // CLOCK GATE
    // peak_found opens the gate by itself, so the unit can stay off while the search runs
    reg  enable_register;
    reg  running;
    wire gated_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_register <= 1'b0;
        end else begin
            enable_register <= unit_enable;
        end
    end

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable_register | running | peak_found),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // INPUT REGISTER INDEX
    // The copy is only trusted after a sample has arrived with the clock running, because the unit may
    // have been off when the current sample came in.
    reg  [11:0] register_index;
    reg         index_fresh;
    wire [11:0] current_index = sample_valid ? search_index : register_index;

    always @(posedge gated_clk) begin
        if (sample_valid) begin
            register_index <= search_index;
        end
    end

    // START
    reg  [11:0] first_index;
    reg  [5:0]  bin_code;
    reg  [19:0] bin_word;
    reg  [23:0] reference_phase;
    reg         setup;
    reg         primed;

    wire [5:0] peak_code = {1'b0, peak_bin, 1'b0} - BIN_CENTRE;

    always @(posedge gated_clk) begin
        if (peak_found) begin
            first_index <= peak_index - 12'd1;
            bin_code <= peak_code;
            bin_word <= $signed(peak_code) * BIN_HALF_STEP;
        end
    end

    // FETCH
    // Samples that passed before the peak are read back from the delay line, at most one per cycle and
    // never in a cycle with a new sample, because the line shifts then.
    reg  [11:0] next_index;
    reg  [6:0]  fetch_count;
    reg         processing;
    reg         replay_valid;
    reg  [7:0]  replay_i;
    reg  [7:0]  replay_q;
    wire        fetching = processing && primed && index_fresh && (fetch_count != PROCESSED);
    wire        live_hit = fetching && sample_valid && (search_index == next_index) && !replay_valid;
    wire [11:0] tap_index = register_index - {8'd0, tap_select};
    wire        tap_hit = fetching && !sample_valid && (tap_index == next_index);
    wire        fetch = live_hit || tap_hit;
    wire [11:0] index_after = fetch ? next_index + 12'd1 : next_index;
    wire [11:0] lag = current_index - index_after;
    wire        caught_up = (lag == 12'hFFF);
    wire        lost = fetching && !caught_up && (lag[11:4] != 8'd0);

    always @(posedge gated_clk) begin
        if (peak_found) begin
            next_index <= peak_index - 12'd1;
        end else if (fetch) begin
            next_index <= index_after;
        end
        if (tap_hit) begin
            replay_i <= tap_round_i;
            replay_q <= tap_round_q;
        end
    end

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_select <= 4'd0;
            replay_valid <= 1'b0;
            fetch_count <= 7'd0;
        end else begin
            replay_valid <= tap_hit;
            if (peak_found) begin
                fetch_count <= 7'd0;
                tap_select <= 4'd0;
            end else begin
                if (fetch) begin
                    fetch_count <= fetch_count + 7'd1;
                end
                if (!processing || caught_up || lost) begin
                    tap_select <= 4'd0;
                end else begin
                    tap_select <= lag[3:0];
                end
            end
        end
    end

    // ACCUMULATION
    wire        accumulate = live_hit || replay_valid;
    wire [7:0]  sample_i = live_hit ? sample_round_i : replay_i;
    wire [7:0]  sample_q = live_hit ? sample_round_q : replay_q;
    reg  [6:0]  position;
    reg  [7:0]  reference_history;
    wire        head_negative_c = reference_phase[23] ^ reference_phase[22];
    wire        head_negative_s = reference_phase[23];
    wire [9:0]  reference_signs = {reference_history, head_negative_s, head_negative_c};
    wire        sync_bit = SYNC[position[5:2]];
    wire [8:0]  wide_i = {sample_i[7], sample_i};
    wire [8:0]  wide_q = {sample_q[7], sample_q};
    wire [8:0]  magnitude_i = sample_i[7] ? -wide_i : wide_i;
    wire [8:0]  magnitude_q = sample_q[7] ? -wide_q : wide_q;

    reg  signed [15:0] sum_i [0:4];
    reg  signed [15:0] sum_q [0:4];
    reg         [14:0] level;
    wire        [79:0] next_i;
    wire        [79:0] next_q;
    wire        [4:0]  in_window;
    integer            k;

    always @(posedge gated_clk) begin
        // The preamble is balanced, so the modulation phase at its end is zero and only the bin rotation remains
        if (setup) begin
            reference_phase <= {bin_word[15:0], 8'd0};
        end else if (accumulate) begin
            reference_phase <= reference_phase + {{4{bin_word[19]}}, bin_word} + (sync_bit ? MODULATION_STEP : -MODULATION_STEP);
        end
        if (peak_found) begin
            position <= 7'd0;
            level <= 15'd0;
        end else if (accumulate) begin
            position <= position + 7'd1;
            reference_history <= reference_signs[7:0];
            if (position < 7'd64) begin
                level <= level + {6'd0, magnitude_i} + {6'd0, magnitude_q};
            end
        end
    end

    // Every candidate adds plus or minus the sum or the difference of the two rails
    wire [9:0]  rail_sum = {{2{sample_i[7]}}, sample_i} + {{2{sample_q[7]}}, sample_q};
    wire [9:0]  rail_difference = {{2{sample_i[7]}}, sample_i} - {{2{sample_q[7]}}, sample_q};

    genvar e;
    generate
        for (e = 0; e < 5; e = e + 1) begin : g_candidate
            wire        negative_c = reference_signs[2 * e];
            wire        negative_s = reference_signs[2 * e + 1];
            wire        same = (negative_c == negative_s);
            wire [9:0]  word_i = same ? rail_sum : rail_difference;
            wire [9:0]  word_q = same ? rail_difference : rail_sum;
            wire        negate_i = negative_c;
            wire        negate_q = same ? !negative_c : negative_c;
            wire [15:0] term_i = {{6{word_i[9] ^ negate_i}}, word_i ^ {10{negate_i}}};
            wire [15:0] term_q = {{6{word_q[9] ^ negate_q}}, word_q ^ {10{negate_q}}};

            assign in_window[e] = (position >= e) && (position < e + 64);
            assign next_i[16 * e + 15:16 * e] = sum_i[e] + term_i + {15'd0, negate_i};
            assign next_q[16 * e + 15:16 * e] = sum_q[e] + term_q + {15'd0, negate_q};
        end
    endgenerate

    always @(posedge gated_clk) begin
        for (k = 0; k < 5; k = k + 1) begin
            if (peak_found) begin
                sum_i[k] <= 16'sd0;
                sum_q[k] <= 16'sd0;
            end else if (accumulate && in_window[k]) begin
                sum_i[k] <= next_i[16 * k +: 16];
                sum_q[k] <= next_q[16 * k +: 16];
            end
        end
    end

    // LATENCY STAMPS
    // A free count starts at the live arrival of the earliest candidate's last sample, and each
    // candidate's last arrival is stamped on it.
    wire [11:0] live_position = search_index - first_index;
    reg  [6:0]  elapsed;
    reg  [6:0]  stamp [0:4];
    reg         counting;
    integer     s;

    always @(posedge gated_clk) begin
        if (peak_found) begin
            counting <= 1'b0;
        end else if (processing && sample_valid && (live_position == 12'd63)) begin
            counting <= 1'b1;
        end
        if (processing && sample_valid && (live_position == 12'd63)) begin
            elapsed <= 7'd0;
        end else if (counting && (elapsed != 7'd127)) begin
            elapsed <= elapsed + 7'd1;
        end
        for (s = 0; s < 5; s = s + 1) begin
            if (processing && sample_valid && (live_position == 12'd63 + s[11:0])) begin
                stamp[s] <= (s == 0) ? 7'd0 : elapsed + 7'd1;
            end
        end
    end

    // ESTIMATE
    reg                est_ready;
    reg                est_pending;
    // The estimator holds its outputs until the next peak_found, so they are used without a copy
    wire signed [19:0] frequency = est_freq;
    wire signed [10:0] timing = est_timing;
    reg  signed [1:0]  centre;
    reg  signed [7:0]  fraction;
    wire signed [16:0] index_delta = $signed({1'b0, est_index}) - $signed({1'b0, INDEX_NOMINAL});
    reg  [15:0]        offset;
    wire signed [11:0] rounded_centre = ($signed({est_timing[10], est_timing}) + 12'sd128) >>> 8;
    wire signed [11:0] fraction_wide = $signed({timing[10], timing}) - $signed({{2{centre[1]}}, centre, 8'd0});
    wire signed [28:0] index_product = index_delta * INDEX_GAIN + 29'sd128;
    wire [15:0]        table_offset;

    sync_phase_table u_phase_table (
        .code   (bin_code[4:0]),
        .offset (table_offset)
    );

    always @(posedge gated_clk) begin
        if (estimate_done) begin
            if (rounded_centre > 12'sd1) begin
                centre <= 2'sd1;
            end else if (rounded_centre < -12'sd1) begin
                centre <= -2'sd1;
            end else begin
                centre <= rounded_centre[1:0];
            end
        end
        if (est_pending) begin
            if (fraction_wide > 12'sd127) begin
                fraction <= 8'sd127;
            end else if (fraction_wide < -12'sd128) begin
                fraction <= -8'sd128;
            end else begin
                fraction <= fraction_wide[7:0];
            end
            offset <= table_offset + index_product[23:8];
        end
    end

    // BARS
    // Threshold and side bars depend only on the level and the estimate, so they are formed before
    // the last candidate closes. The minus bar is 256 times the level less the plus bar.
    reg  [1:0]  bar_step;
    reg  [21:0] threshold_bar;
    reg  [22:0] plus_bar;
    reg  [22:0] minus_bar;
    reg         bars_ready;
    wire        level_done = (position >= 7'd64);
    wire [7:0]  plus_weight = fraction ^ 8'h80;
    wire        bar_start = est_ready && level_done && !bars_ready && (bar_step == 2'd0);
    reg  [3:0]  threshold_upper;
    wire [3:0]  threshold_digit = bar_start ? cfg_sync_threshold[3:0] : threshold_upper;
    wire [3:0]  plus_digit = bar_start ? plus_weight[3:0] : plus_weight[7:4];
    wire [18:0] threshold_part = level * threshold_digit;
    wire [18:0] plus_part = level * plus_digit;

    always @(posedge gated_clk) begin
        // The upper digit is held so that both digits come from the same register value
        if (bar_start) begin
            threshold_upper <= cfg_sync_threshold[7:4];
            threshold_bar <= {3'd0, threshold_part};
            plus_bar <= {4'd0, plus_part};
        end
        if (bar_step[0]) begin
            threshold_bar <= threshold_bar + {threshold_part[17:0], 4'd0};
            plus_bar <= plus_bar + {plus_part, 4'd0};
        end
        if (bar_step[1]) begin
            minus_bar <= {level, 8'd0} - plus_bar;
        end
    end

    // MAGNITUDES
    reg  [2:0]  stage;
    reg  [15:0] larger [0:2];
    reg  [15:0] smaller [0:2];
    reg  [16:0] magnitude [0:2];
    reg         fired;
    wire [2:0]  late = {centre[1], centre} + 3'd3;
    wire [2:0]  pick_early = late - 3'd2;
    wire [2:0]  pick_centre = late - 3'd1;
    wire [15:0] absolute_i [0:2];
    wire [15:0] absolute_q [0:2];
    wire        trigger = processing && est_ready && bars_ready && (stage == 3'd0) && !fired
                          && (position >= {4'd0, late} + 7'd64);
    integer     j;

    function [15:0] absolute;
        input [15:0] value;
        begin
            absolute = value[15] ? -value : value;
        end
    endfunction

    assign absolute_i[0] = absolute(sum_i[pick_early]);
    assign absolute_q[0] = absolute(sum_q[pick_early]);
    assign absolute_i[1] = absolute(sum_i[pick_centre]);
    assign absolute_q[1] = absolute(sum_q[pick_centre]);
    assign absolute_i[2] = absolute(sum_i[late]);
    assign absolute_q[2] = absolute(sum_q[late]);

    always @(posedge gated_clk) begin
        for (j = 0; j < 3; j = j + 1) begin
            if (trigger) begin
                larger[j] <= (absolute_i[j] > absolute_q[j]) ? absolute_i[j] : absolute_q[j];
                smaller[j] <= (absolute_i[j] > absolute_q[j]) ? absolute_q[j] : absolute_i[j];
            end
            if (stage[0]) begin
                magnitude[j] <= {1'b0, larger[j]} + {2'b0, smaller[j][15:1]};
            end
        end
    end

    // CHOICE
    wire signed [17:0] difference = {1'b0, magnitude[2]} - {1'b0, magnitude[0]};
    wire signed [17:0] difference_negative = -difference;
    wire               choose_plus = (difference > 18'sd0) && ({difference[14:0], 9'd0} > {1'b0, plus_bar});
    wire               choose_minus = (difference < 18'sd0) && ({difference_negative[14:0], 9'd0} > {1'b0, minus_bar});
    wire signed [1:0]  choice = choose_minus ? -2'sd1 : (choose_plus ? 2'sd1 : 2'sd0);
    wire [2:0]         pass_each;
    reg  [2:0]         pass_hold;
    reg  signed [1:0]  candidate;
    reg  [2:0]         winner;
    reg  [15:0]        winner_i;
    reg  [15:0]        winner_q;
    reg                winner_valid;
    wire               pass = (candidate == -2'sd1) ? pass_hold[0] : ((candidate == 2'sd1) ? pass_hold[2] : pass_hold[1]);

    assign pass_each[0] = ({magnitude[0], 6'd0} >= {1'b0, threshold_bar});
    assign pass_each[1] = ({magnitude[1], 6'd0} >= {1'b0, threshold_bar});
    assign pass_each[2] = ({magnitude[2], 6'd0} >= {1'b0, threshold_bar});

    always @(posedge gated_clk) begin
        if (stage[1]) begin
            candidate <= choice;
            winner <= {centre[1], centre} + {choice[1], choice} + 3'd2;
            pass_hold <= pass_each;
        end
        if (stage[2]) begin
            winner_i <= sum_i[winner];
            winner_q <= sum_q[winner];
        end
    end

    // ANGLE
    wire [15:0] angle;
    wire        angle_done;

    cordic_vectoring u_cordic (
        .clk   (gated_clk),
        .rst_n (rst_n),
        .start (winner_valid),
        .x_in  (winner_i),
        .y_in  (winner_q),
        .angle (angle),
        .done  (angle_done)
    );

    // EXTRAPOLATION
    // The distance from the centre of the sync window to the first data sample is 32.5 samples plus the
    // fraction, 8320 + fraction in 1/256 sample. The fixed part is formed by shifts.
    reg  signed [27:0] reach_fraction;
    reg         [16:0] reach;
    reg         [15:0] reach_phase;
    reg         [15:0] angle_hold;
    reg         [15:0] total_phase;
    reg         [3:0]  tail;
    wire signed [34:0] frequency_wide = {{15{frequency[19]}}, frequency};
    wire signed [34:0] reach_sum = (frequency_wide <<< 13) + (frequency_wide <<< 7) + {{7{reach_fraction[27]}}, reach_fraction};

    always @(posedge gated_clk) begin
        if (angle_done) begin
            angle_hold <= angle;
            reach_fraction <= frequency * fraction;
        end
        if (tail[0]) begin
            reach <= reach_sum[31:15];
        end
        if (tail[1]) begin
            reach_phase <= reach[16:1] + {15'd0, reach[0]};
        end
        if (tail[2]) begin
            total_phase <= angle_hold + offset + reach_phase;
        end
    end

    // HAND-OFF
    wire [7:0]  measured = {1'b0, elapsed} + 8'd3 - {1'b0, stamp[winner]};

    always @(posedge gated_clk) begin
        if (tail[3]) begin
            handoff_phase <= total_phase;
            handoff_freq <= frequency;
            handoff_start <= first_index + 12'd66 + {{10{centre[1]}}, centre} + {{10{candidate[1]}}, candidate};
            handoff_fraction <= fraction;
            handoff_candidate <= candidate;
            handoff_cycles <= (measured > 8'd63) ? 6'd63 : measured[5:0];
        end
    end

    // CONTROL
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            processing <= 1'b0;
            setup <= 1'b0;
            primed <= 1'b0;
            index_fresh <= 1'b0;
            est_ready <= 1'b0;
            est_pending <= 1'b0;
            bar_step <= 2'd0;
            bars_ready <= 1'b0;
            stage <= 3'd0;
            fired <= 1'b0;
            winner_valid <= 1'b0;
            tail <= 4'd0;
            handoff_load <= 1'b0;
            sync_reject <= 1'b0;
        end else begin
            setup <= peak_found;
            primed <= !peak_found && processing && (primed || setup);
            index_fresh <= sample_valid || (index_fresh && !peak_found);
            est_pending <= estimate_done;
            stage <= {stage[1:0], trigger};
            winner_valid <= stage[2] && pass;
            tail <= {tail[2:0], angle_done};
            bar_step <= {bar_step[0], bar_start};
            handoff_load <= tail[3];
            sync_reject <= (stage[2] && !pass) || lost;
            if (peak_found) begin
                running <= 1'b1;
                processing <= 1'b1;
                est_ready <= 1'b0;
                bars_ready <= 1'b0;
                fired <= 1'b0;
            end else begin
                if (est_pending) begin
                    est_ready <= 1'b1;
                end
                if (bar_step[1]) begin
                    bars_ready <= 1'b1;
                end
                if (trigger) begin
                    fired <= 1'b1;
                end
                if ((stage[2] && !pass) || lost) begin
                    processing <= 1'b0;
                end
                if (tail[3]) begin
                    processing <= 1'b0;
                end
                if (handoff_load || sync_reject) begin
                    running <= 1'b0;
                end
            end
        end
    end

endmodule
