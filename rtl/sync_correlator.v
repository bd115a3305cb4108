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
    output     [15:0] handoff_phase,
    output     [19:0] handoff_freq,
    output     [11:0] handoff_start,
    output     [7:0]  handoff_fraction,
    output     [1:0]  handoff_candidate,
    output reg [5:0]  handoff_cycles,
    input      [19:0] bin_word,
    output            sync_running,
    output            sync_multiply,
    output reg [19:0] sync_multiplicand,
    output reg [8:0]  sync_multiplier,
    input      [28:0] shared_product,
    output reg        sync_cordic_start,
    output reg [15:0] sync_cordic_x,
    output reg [15:0] sync_cordic_y,
    input      [15:0] shared_angle,
    input             sync_angle_done
);

    localparam [15:0] SYNC = 16'hEB90;
    localparam signed [23:0] MODULATION_STEP = 24'sd1468006;
    localparam [23:0] INDEX_ROUNDING = 24'd1363008;
    localparam [8:0]  INDEX_GAIN = 9'd21;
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
    // The bin word comes from the estimator, which forms it on the shared multiplier at peak_found
    reg  [11:0] first_index;
    reg  [5:0]  bin_code;
    reg  [23:0] reference_phase;
    reg         setup;
    reg         primed;

    assign sync_running = running;

    always @(posedge gated_clk) begin
        if (peak_found) begin
            first_index <= peak_index - 12'd1;
            bin_code <= {1'b0, peak_bin, 1'b0} - BIN_CENTRE;
        end
    end

    // FETCH
    // Samples that passed before the peak are read back from the delay line, at most one per cycle and
    // never in a cycle with a new sample, because the line shifts then.
    reg  [11:0] next_index;
    reg  [6:0]  position;
    reg         processing;
    reg         replay_valid;
    reg  [7:0]  replay_i;
    reg  [7:0]  replay_q;
    // Every fetch is accumulated, a replayed one a cycle later, so the fetch count is the position plus
    // a replay in flight
    wire        fetching = processing && primed && index_fresh && ({1'b0, position} + {7'd0, replay_valid} != {1'b0, PROCESSED});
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
        end else begin
            replay_valid <= tap_hit;
            if (peak_found) begin
                tap_select <= 4'd0;
            end else begin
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
        // The preamble is balanced, so the modulation phase at its end is zero and only the bin rotation
        // remains. The bin word is still in the shared product register during setup.
        if (setup) begin
            reference_phase <= {shared_product[15:0], 8'd0};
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
    // A free count starts at the live arrival of the earliest candidate's last sample, and each later
    // candidate's last arrival is stamped on it. The earliest one's stamp is zero.
    wire [11:0] live_position = search_index - first_index;
    reg  [6:0]  elapsed;
    reg  [6:0]  stamp [1:4];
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
        for (s = 1; s < 5; s = s + 1) begin
            if (processing && sample_valid && (live_position == 12'd63 + s[11:0])) begin
                stamp[s] <= elapsed + 7'd1;
            end
        end
    end

    // ESTIMATE
    // The centre and fraction load with estimate_done. The reach and index jobs follow on the shared
    // multiplier, and their sum with the table offset is ready four cycles after estimate_done.
    reg                est_ready;
    reg  [2:0]         est_step;
    // The estimator holds its outputs until the next peak_found, so they are used without a copy
    wire signed [19:0] frequency = est_freq;
    wire signed [10:0] timing = est_timing;
    reg  signed [1:0]  centre;
    reg  signed [7:0]  fraction;
    reg  [15:0]        offset;
    wire signed [11:0] rounded_centre = ($signed({timing[10], timing}) + 12'sd128) >>> 8;
    wire signed [1:0]  centre_next = (rounded_centre > 12'sd1) ? 2'sd1 :
                                     ((rounded_centre < -12'sd1) ? -2'sd1 : rounded_centre[1:0]);
    wire signed [11:0] fraction_wide = $signed({timing[10], timing}) - $signed({{2{centre_next[1]}}, centre_next, 8'd0});
    // The reach job forms est_freq x (128 + f), and est_freq x 8192 is added here by a shift
    wire [31:0]        reach_product = {frequency[18:0], 13'd0} + {{3{shared_product[28]}}, shared_product};
    wire [16:0]        reach_words = reach_product[31:15];
    // The index job forms est_index x 21, and the gain of 672 is that times 32. The nominal index times
    // the gain comes off here, with the rounding half: 128 - 22938 x 672 = 1363008 (mod 2^24).
    wire [23:0]        index_rounded = {shared_product[18:0], 5'd0} + INDEX_ROUNDING;
    wire [15:0]        table_offset;

    sync_phase_table u_phase_table (
        .code   (bin_code[4:0]),
        .offset (table_offset)
    );

    always @(posedge gated_clk) begin
        if (estimate_done) begin
            centre <= centre_next;
            if (fraction_wide > 12'sd127) begin
                fraction <= 8'sd127;
            end else if (fraction_wide < -12'sd128) begin
                fraction <= -8'sd128;
            end else begin
                fraction <= fraction_wide[7:0];
            end
        end
        if (est_step[1]) begin
            offset <= table_offset + reach_words[16:1] + {15'd0, reach_words[0]};
        end
        if (est_step[2]) begin
            offset <= offset + index_rounded[23:8];
        end
    end

    // BARS
    // Threshold and side bars depend only on the level and the estimate, so they are formed before
    // the last candidate closes. The minus bar is 256 times the level less the plus bar.
    reg  [1:0]  bar_step;
    reg  [21:0] threshold_bar;
    reg  [22:0] plus_bar;
    wire [22:0] minus_bar = {level, 8'd0} - plus_bar;
    reg         bars_ready;
    wire        level_done = (position >= 7'd64);
    wire [7:0]  plus_weight = fraction ^ 8'h80;
    wire        bar_start = est_ready && level_done && !bars_ready && (bar_step == 2'd0);

    always @(posedge gated_clk) begin
        if (bar_step[0]) begin
            threshold_bar <= shared_product[21:0];
        end
        if (bar_step[1]) begin
            plus_bar <= shared_product[22:0];
        end
    end

    // MULTIPLIER JOBS
    // The jobs come in this order: reach, index, threshold, plus. The last two read the level.
    assign sync_multiply = est_step[0] | est_step[1] | bar_start | bar_step[0];

    always @(*) begin
        if (est_step[0]) begin
            sync_multiplicand = frequency;
            sync_multiplier = {1'b0, plus_weight};
        end else if (est_step[1]) begin
            sync_multiplicand = {4'd0, est_index};
            sync_multiplier = INDEX_GAIN;
        end else if (bar_step[0]) begin
            sync_multiplicand = {5'd0, level};
            sync_multiplier = {1'b0, plus_weight};
        end else begin
            sync_multiplicand = {5'd0, level};
            sync_multiplier = {1'b0, cfg_sync_threshold};
        end
    end

    // MAGNITUDES
    // One path measures every candidate in the cycle after its last sample goes in, so only the late
    // candidate's magnitude is left to form after the last sample. The same select takes the winner's sums
    // to the CORDIC. The select is a register, which loads the winner with the choice, in a cycle where
    // no candidate that is compared can still be closing.
    reg  [2:0]  stage;
    reg         closing;
    reg  [2:0]  closing_index;
    reg  [16:0] magnitude [0:4];
    reg         fired;
    reg  [2:0]  winner;
    wire [2:0]  winner_next;
    wire [2:0]  late = {centre[1], centre} + 3'd3;
    wire [15:0] selected_i = sum_i[closing_index];
    wire [15:0] selected_q = sum_q[closing_index];
    wire [15:0] absolute_i = selected_i[15] ? -selected_i : selected_i;
    wire [15:0] absolute_q = selected_q[15] ? -selected_q : selected_q;
    wire [15:0] larger = (absolute_i > absolute_q) ? absolute_i : absolute_q;
    wire [15:0] smaller = (absolute_i > absolute_q) ? absolute_q : absolute_i;
    wire        trigger = processing && est_ready && bars_ready && (stage == 3'd0) && !fired
                          && (position >= {4'd0, late} + 7'd64);

    always @(posedge gated_clk) begin
        // Loaded in every cycle, so that the live accumulate path carries no extra load. It is read only
        // in the cycle after an accumulation, or after the choice.
        if (stage[1]) begin
            closing_index <= winner_next;
        end else begin
            closing_index <= position[2:0] + 3'd1;
        end
        if (closing && !stage[2]) begin
            magnitude[closing_index] <= {1'b0, larger} + {2'b0, smaller[15:1]};
        end
        if (stage[2]) begin
            sync_cordic_x <= selected_i;
            sync_cordic_y <= selected_q;
        end
    end

    // CHOICE
    wire [16:0]        magnitude_early = magnitude[late - 3'd2];
    wire [16:0]        magnitude_late = magnitude[late];
    wire signed [17:0] difference = {1'b0, magnitude_late} - {1'b0, magnitude_early};
    wire signed [17:0] difference_negative = -difference;
    wire               choose_plus = (difference > 18'sd0) && ({difference[14:0], 9'd0} > {1'b0, plus_bar});
    wire               choose_minus = (difference < 18'sd0) && ({difference_negative[14:0], 9'd0} > {1'b0, minus_bar});
    wire signed [1:0]  choice = choose_minus ? -2'sd1 : (choose_plus ? 2'sd1 : 2'sd0);
    assign winner_next = {centre[1], centre} + {choice[1], choice} + 3'd2;
    reg  signed [1:0]  candidate;
    wire               pass = ({magnitude[winner], 6'd0} >= {1'b0, threshold_bar});

    always @(posedge gated_clk) begin
        if (stage[1]) begin
            candidate <= choice;
            winner <= winner_next;
        end
    end

    // PHASE
    // The angle comes from the shared CORDIC, and every other term is already in the offset
    reg  [15:0] total_phase;
    reg         tail;

    always @(posedge gated_clk) begin
        if (sync_angle_done) begin
            total_phase <= shared_angle + offset;
        end
    end

    // HAND-OFF
    // Tracking and the register file take the hand-off values only with handoff_load, and every source
    // below holds from before it until the next estimate, so only the measured count needs a register.
    wire [6:0]  winner_stamp = (winner == 3'd0) ? 7'd0 : stamp[winner];
    wire [7:0]  measured = {1'b0, elapsed} + 8'd3 - {1'b0, winner_stamp};

    assign handoff_phase = total_phase;
    assign handoff_freq = frequency;
    assign handoff_start = first_index + 12'd66 + {{10{centre[1]}}, centre} + {{10{candidate[1]}}, candidate};
    assign handoff_fraction = fraction;
    assign handoff_candidate = candidate;

    always @(posedge gated_clk) begin
        if (tail) begin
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
            est_step <= 3'd0;
            bar_step <= 2'd0;
            bars_ready <= 1'b0;
            stage <= 3'd0;
            fired <= 1'b0;
            sync_cordic_start <= 1'b0;
            tail <= 1'b0;
            closing <= 1'b0;
            handoff_load <= 1'b0;
            sync_reject <= 1'b0;
        end else begin
            setup <= peak_found;
            primed <= !peak_found && processing && (primed || setup);
            index_fresh <= sample_valid || (index_fresh && !peak_found);
            est_step <= {est_step[1:0], estimate_done};
            stage <= {stage[1:0], trigger};
            sync_cordic_start <= stage[2] && pass;
            closing <= accumulate && (position >= 7'd63) && (position <= 7'd67);
            tail <= sync_angle_done;
            bar_step <= {bar_step[0], bar_start};
            handoff_load <= tail;
            sync_reject <= (stage[2] && !pass) || lost;
            if (peak_found) begin
                running <= 1'b1;
                processing <= 1'b1;
                est_ready <= 1'b0;
                bars_ready <= 1'b0;
                fired <= 1'b0;
            end else begin
                if (est_step[2]) begin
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
                if (tail) begin
                    processing <= 1'b0;
                end
                if (handoff_load || sync_reject) begin
                    running <= 1'b0;
                end
            end
        end
    end

endmodule
