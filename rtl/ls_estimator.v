// Data-aided least-squares estimator over the captured preamble, host of the CORDIC and multiplier shared with the sync correlator.
module ls_estimator #(
    parameter N_BINS = 8
) (
    input             clk,
    input             rst_n,
    input             scan_en,
    input             unit_enable,
    input             peak_found,
    input      [3:0]  peak_bin,
    input      [11:0] peak_index,
    output reg        est_read,
    output reg [9:0]  est_address,
    input      [31:0] est_data,
    output reg        estimate_done,
    output reg [19:0] est_freq,
    output reg [10:0] est_timing,
    output reg [15:0] est_index,
    output reg [19:0] bin_word,
    input             sync_running,
    input             sync_multiply,
    input      [19:0] sync_multiplicand,
    input      [8:0]  sync_multiplier,
    output reg [28:0] shared_product,
    input             sync_cordic_start,
    input      [15:0] sync_cordic_x,
    input      [15:0] sync_cordic_y,
    output     [15:0] shared_angle,
    output            sync_angle_done
);

    localparam [63:0] PREAMBLE = 64'hB1F3_6A0C_D94E_2758;
    localparam signed [23:0] MODULATION_STEP = 24'sd1468006;
    localparam signed [19:0] BIN_HALF_STEP = 20'sd10486;
    localparam [15:0] INDEX_NOMINAL = 16'd22938;
    localparam signed [5:0] BIN_CENTRE = N_BINS - 1;

    // CLOCK GATE
    // peak_found opens the gate by itself, so the unit can stay off while the search runs. The shared
    // CORDIC and multiplier run on this clock, so it also stays on while the sync correlator runs.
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
        .enable      (enable_register | running | peak_found | sync_running),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // START
    // The bin word comes from the shared multiplier, which takes the bin job in the cycle of peak_found.
    wire [11:0] bank_start = peak_index - 12'd255;
    wire [5:0]  bin_code = {1'b0, peak_bin, 1'b0} - BIN_CENTRE;
    reg         parity;
    reg         setup;

    always @(posedge gated_clk) begin
        if (peak_found) begin
            parity <= bank_start[0];
        end
        if (setup) begin
            bin_word <= shared_product[19:0];
        end
    end

    // READ
    reg  [7:0] read_count;
    reg  [2:0] read_pipe;
    wire       data_valid = read_pipe[2];

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            est_read <= 1'b0;
            read_count <= 8'd0;
            read_pipe <= 3'd0;
            setup <= 1'b0;
        end else begin
            setup <= peak_found;
            read_pipe <= {read_pipe[1:0], est_read};
            if (peak_found) begin
                running <= 1'b1;
                est_read <= 1'b1;
                read_count <= 8'd0;
            end else begin
                if (est_read) begin
                    read_count <= read_count + 8'd1;
                    if (read_count == 8'd128) begin
                        est_read <= 1'b0;
                    end
                end
                if (estimate_done) begin
                    running <= 1'b0;
                end
            end
        end
    end

    always @(posedge gated_clk) begin
        if (peak_found) begin
            est_address <= {2'b11, bank_start[8:1]};
        end else if (est_read) begin
            est_address[7:0] <= est_address[7:0] + 8'd1;
        end
    end

    // PHASE ACCUMULATOR
    // Sample n of the preamble sits in word (n + parity) / 2, so with odd parity the low half of the first
    // word precedes the preamble and its step is skipped.
    reg  [7:0]  word_count;
    reg  [23:0] phase_low;
    wire [5:0]  bit_high = word_count[6:1];
    wire [6:0]  word_before = {1'b0, word_count[6:0]} - 7'd1;
    wire [5:0]  bit_low = parity ? word_before[6:1] : word_count[6:1];
    wire        skip_low = parity && (word_count == 8'd0);
    wire [23:0] bin_step = {{4{bin_word[19]}}, bin_word};
    wire [23:0] modulation_low = PREAMBLE[bit_low] ? MODULATION_STEP : -MODULATION_STEP;
    wire [23:0] modulation_high = PREAMBLE[bit_high] ? MODULATION_STEP : -MODULATION_STEP;
    wire [23:0] step_low = skip_low ? 24'd0 : bin_step + modulation_low;
    wire [23:0] step_high = bin_step + modulation_high;
    wire [23:0] phase_high = phase_low + step_low;

    always @(posedge gated_clk) begin
        if (peak_found) begin
            word_count <= 8'd0;
            phase_low <= 24'd0;
        end else if (data_valid) begin
            word_count <= word_count + 8'd1;
            phase_low <= phase_low + step_low + step_high;
        end
    end

    // ROTORS
    wire signed [5:0] cosine_low;
    wire signed [5:0] sine_low;
    wire signed [5:0] cosine_high;
    wire signed [5:0] sine_high;

    rotor_table u_rotor_low (
        .index  (phase_low[23:17]),
        .cosine (cosine_low),
        .sine   (sine_low)
    );

    rotor_table u_rotor_high (
        .index  (phase_high[23:17]),
        .cosine (cosine_high),
        .sine   (sine_high)
    );

    // DEROTATION PIPELINE
    reg        [31:0] word_hold;
    reg signed [5:0]  rotor_cosine_low;
    reg signed [5:0]  rotor_sine_low;
    reg signed [5:0]  rotor_cosine_high;
    reg signed [5:0]  rotor_sine_high;
    reg               valid_one;

    always @(posedge gated_clk) begin
        if (data_valid) begin
            word_hold <= est_data;
            rotor_cosine_low <= cosine_low;
            rotor_sine_low <= sine_low;
            rotor_cosine_high <= cosine_high;
            rotor_sine_high <= sine_high;
        end
    end

    wire signed [7:0] low_i = word_hold[7:0];
    wire signed [7:0] low_q = word_hold[15:8];
    wire signed [7:0] high_i = word_hold[23:16];
    wire signed [7:0] high_q = word_hold[31:24];

    // The products go straight into the segment sums in the same cycle
    wire signed [14:0] low_y_i = low_i * rotor_cosine_low + low_q * rotor_sine_low;
    wire signed [14:0] low_y_q = low_q * rotor_cosine_low - low_i * rotor_sine_low;
    wire signed [14:0] high_y_i = high_i * rotor_cosine_high + high_q * rotor_sine_high;
    wire signed [14:0] high_y_q = high_q * rotor_cosine_high - high_i * rotor_sine_high;

    // SEGMENT SUMS
    // A segment starts on every eighth word, with the low sample (even parity) or the high sample (odd parity).
    // word_count has already stepped past the word in this stage
    wire               boundary = (word_count[2:0] == 3'd1);
    wire               start_high = boundary && parity;
    wire               emit = boundary && (word_count != 8'd1);
    reg signed  [17:0] segment_i;
    reg signed  [17:0] segment_q;
    reg signed  [17:0] sum_i;
    reg signed  [17:0] sum_q;
    reg                segment_valid;
    wire signed [17:0] carry_i = boundary ? 18'sd0 : sum_i;
    wire signed [17:0] carry_q = boundary ? 18'sd0 : sum_q;
    wire signed [14:0] keep_low_i = start_high ? 15'sd0 : low_y_i;
    wire signed [14:0] keep_low_q = start_high ? 15'sd0 : low_y_q;
    wire signed [14:0] close_low_i = start_high ? low_y_i : 15'sd0;
    wire signed [14:0] close_low_q = start_high ? low_y_q : 15'sd0;

    always @(posedge gated_clk) begin
        if (valid_one) begin
            sum_i <= carry_i + keep_low_i + high_y_i;
            sum_q <= carry_q + keep_low_q + high_y_q;
        end
        if (valid_one && emit) begin
            segment_i <= sum_i + close_low_i;
            segment_q <= sum_q + close_low_q;
        end
    end

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_one <= 1'b0;
            segment_valid <= 1'b0;
        end else begin
            valid_one <= data_valid;
            segment_valid <= valid_one && emit;
        end
    end

    // SHARED CORDIC
    // Segments use it until the last angle, the sync correlator only after estimate_done, so a start never
    // meets a busy CORDIC. Each done goes back to the unit that made the start.
    wire [15:0] angle;
    wire        cordic_done;
    wire        cordic_start = segment_valid | sync_cordic_start;
    wire [15:0] cordic_x = sync_cordic_start ? sync_cordic_x : segment_i[17:2];
    wire [15:0] cordic_y = sync_cordic_start ? sync_cordic_y : segment_q[17:2];
    reg         cordic_for_sync;
    wire        angle_done = cordic_done & !cordic_for_sync;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            cordic_for_sync <= 1'b0;
        end else if (cordic_start) begin
            cordic_for_sync <= sync_cordic_start;
        end
    end

    cordic_vectoring u_cordic (
        .clk   (gated_clk),
        .rst_n (rst_n),
        .start (cordic_start),
        .x_in  (cordic_x),
        .y_in  (cordic_y),
        .angle (angle),
        .done  (cordic_done)
    );

    assign shared_angle = angle;
    assign sync_angle_done = cordic_done & cordic_for_sync;

    // UNWRAP
    reg  [3:0]         segment;
    reg  signed [18:0] unwrapped;
    // The unwrapped phase keeps the last angle in its low 16 bits
    wire [15:0]        angle_step = angle - unwrapped[15:0];
    wire               first_segment = (segment == 4'd0);

    always @(posedge gated_clk) begin
        if (angle_done) begin
            if (first_segment) begin
                unwrapped <= {{3{angle[15]}}, angle};
            end else begin
                unwrapped <= unwrapped + {{3{angle_step[15]}}, angle_step};
            end
        end
    end

    // LEAST-SQUARES WEIGHTS
    // Only the frequency, index and timing rows are formed, since the table holds no phase weights.
    // Each weight goes through the multiplier in two passes, the unsigned low 7 bits first and the
    // signed high 7 bits second: floor(v w / 32) = floor(v w_low / 32) + 4 v w_high exactly, because
    // w_high is weighted by 128.
    reg  [2:0]  pass;
    reg         pass_active;
    wire [1:0]  row = pass[2:1] + 2'd1;
    wire        high_half = pass[0];
    wire [13:0] weight;
    wire [4:0]  shift_frequency;
    wire [4:0]  shift_index;
    wire [4:0]  shift_timing;

    ls_weight_table u_weights (
        .row             (row),
        .segment         (segment),
        .weight          (weight),
        .shift_frequency (shift_frequency),
        .shift_index     (shift_index),
        .shift_timing    (shift_timing)
    );

    // The fit drops the three lowest bits of the unwrapped phase, well below the phase noise of a segment
    wire signed [15:0] operand = unwrapped[18:3];
    reg  signed [8:0]  weight_part;
    reg        [1:0]  row_a;
    reg               high_a;
    reg               valid_a;
    reg        [1:0]  row_b;
    reg               high_b;
    reg               valid_b;
    reg               last_a;
    reg               last_b;
    reg               last_c;

    always @(posedge gated_clk) begin
        if (pass_active) begin
            weight_part <= high_half ? {{2{weight[13]}}, weight[13:7]} : {2'b00, weight[6:0]};
            row_a <= row;
            high_a <= high_half;
            last_a <= (segment == 4'd15) && (pass == 3'd5);
        end
        if (valid_a) begin
            row_b <= row_a;
            high_b <= high_a;
            last_b <= last_a;
        end
    end

    // SHARED MULTIPLIER
    // Jobs never overlap: the bin job at peak_found, the fit jobs while the unit runs and the sync
    // correlator's jobs after estimate_done. The operands are therefore chosen by the unit's own
    // running flag, which leaves the correlator's request off the path into the multiplier.
    reg signed [19:0] multiplicand;
    reg signed [8:0]  multiplier;

    always @(*) begin
        if (peak_found) begin
            multiplicand = BIN_HALF_STEP;
            multiplier = {{3{bin_code[5]}}, bin_code};
        end else if (running) begin
            multiplicand = {{4{operand[15]}}, operand};
            multiplier = weight_part;
        end else begin
            multiplicand = sync_multiplicand;
            multiplier = sync_multiplier;
        end
    end

    always @(posedge gated_clk) begin
        if (peak_found || sync_multiply || valid_a) begin
            shared_product <= multiplicand * multiplier;
        end
    end

    // A low pass loses its 5 lowest bits, which stay far below the output steps
    wire signed [27:0] product = high_b ? {shared_product[25:0], 2'd0}
                                        : {{4{shared_product[28]}}, shared_product[28:5]};
    reg  signed [27:0] fit_frequency;
    reg  signed [27:0] fit_index;
    reg  signed [27:0] fit_timing;

    // The accumulators start at half an output step, so the final shift rounds
    wire signed [27:0] half_frequency = 28'sd1 <<< (shift_frequency - 5'd9);
    wire signed [27:0] half_index = 28'sd1 <<< (shift_index - 5'd9);
    wire signed [27:0] half_timing = 28'sd1 <<< (shift_timing - 5'd9);

    // Rows take turns, so one adder serves the three sums
    wire signed [27:0] fit_row = (row_b == 2'd1) ? fit_frequency : ((row_b == 2'd2) ? fit_index : fit_timing);
    wire signed [27:0] fit_next = fit_row + product;

    always @(posedge gated_clk) begin
        if (peak_found) begin
            fit_frequency <= half_frequency;
            fit_index <= half_index;
            fit_timing <= half_timing;
        end else if (valid_b) begin
            case (row_b)
                2'd1: fit_frequency <= fit_next;
                2'd2: fit_index <= fit_next;
                default: fit_timing <= fit_next;
            endcase
        end
    end

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            segment <= 4'd0;
            pass <= 3'd0;
            pass_active <= 1'b0;
            valid_a <= 1'b0;
            valid_b <= 1'b0;
            last_c <= 1'b0;
        end else begin
            valid_a <= pass_active;
            valid_b <= valid_a;
            last_c <= valid_b && last_b;
            if (peak_found) begin
                segment <= 4'd0;
                pass <= 3'd0;
                pass_active <= 1'b0;
            end else if (angle_done) begin
                pass_active <= 1'b1;
                pass <= 3'd0;
            end else if (pass_active) begin
                pass <= pass + 3'd1;
                if (pass == 3'd5) begin
                    pass_active <= 1'b0;
                    segment <= segment + 4'd1;
                end
            end
        end
    end

    // OUTPUTS
    wire signed [27:0] sum_frequency = fit_frequency >>> (shift_frequency - 5'd8);
    wire signed [27:0] sum_index = fit_index >>> (shift_index - 5'd8);
    wire signed [27:0] sum_timing = fit_timing >>> (shift_timing - 5'd8);
    wire signed [22:0] total_frequency = {{3{bin_word[19]}}, bin_word} + sum_frequency[22:0];
    wire signed [22:0] total_index = $signed({7'd0, INDEX_NOMINAL}) + sum_index[22:0];
    wire signed [22:0] total_timing = sum_timing[22:0];

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            estimate_done <= 1'b0;
        end else begin
            estimate_done <= last_c;
        end
    end

    always @(posedge gated_clk) begin
        if (last_c) begin
            if (total_frequency > 23'sd524287) begin
                est_freq <= 20'h7FFFF;
            end else if (total_frequency < -23'sd524288) begin
                est_freq <= 20'h80000;
            end else begin
                est_freq <= total_frequency[19:0];
            end
            if (total_index > 23'sd65535) begin
                est_index <= 16'hFFFF;
            end else if (total_index < 23'sd0) begin
                est_index <= 16'h0000;
            end else begin
                est_index <= total_index[15:0];
            end
            if (total_timing > 23'sd1023) begin
                est_timing <= 11'h3FF;
            end else if (total_timing < -23'sd1024) begin
                est_timing <= 11'h400;
            end else begin
                est_timing <= total_timing[10:0];
            end
        end
    end

endmodule
