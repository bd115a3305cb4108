`timescale 1ns / 1ps

module tb_estimator;

    parameter int N_BINS = 8;
    localparam int CASES_MAX = 256;
    localparam int STREAM_LENGTH = 400;
    localparam int STREAM_HEAD = 30;
    localparam int CASE_CYCLES = 3 * STREAM_LENGTH + 300;

    // CLOCK AND RESET
    logic clk = 1'b0;
    logic rst_n = 1'b1;

    always #4.165 clk = ~clk;

    // STIMULUS AND EXPECTATIONS
    logic [511:0] cases [0:CASES_MAX - 1];
    logic [15:0]  samples [0:CASES_MAX * STREAM_LENGTH - 1];
    logic [31:0]  capture [0:CASES_MAX * 256 - 1];
    int           case_count;
    string        folder;

    function automatic logic [31:0] field(int n, int f);
        return cases[n][32 * f +: 32];
    endfunction

    // DEVICE UNDER TEST
    logic        unit_enable = 1'b0;
    logic        sample_valid = 1'b0;
    logic [11:0] search_index = '0;
    logic [7:0]  sample_round_i = '0;
    logic [7:0]  sample_round_q = '0;
    logic [7:0]  tap_round_i;
    logic [7:0]  tap_round_q;
    logic [3:0]  tap_select;
    logic        peak_found = 1'b0;
    logic [3:0]  peak_bin = '0;
    logic [11:0] peak_index = '0;
    logic        est_read;
    logic [9:0]  est_address;
    logic [31:0] est_data = '0;
    logic        estimate_done;
    logic [19:0] est_freq;
    logic [10:0] est_timing;
    logic [15:0] est_index;
    logic [7:0]  cfg_sync_threshold = 8'd36;
    logic        handoff_load;
    logic        sync_reject;
    logic [15:0] handoff_phase;
    logic [19:0] handoff_freq;
    logic [11:0] handoff_start;
    logic [7:0]  handoff_fraction;
    logic [1:0]  handoff_candidate;
    logic [5:0]  handoff_cycles;
    logic [19:0] bin_word;
    logic        sync_running;
    logic        sync_multiply;
    logic [19:0] sync_multiplicand;
    logic [8:0]  sync_multiplier;
    logic [28:0] shared_product;
    logic        sync_cordic_start;
    logic [15:0] sync_cordic_x;
    logic [15:0] sync_cordic_y;
    logic [15:0] shared_angle;
    logic        sync_angle_done;

    ls_estimator #(.N_BINS(N_BINS)) u_ls_estimator (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (1'b0),
        .unit_enable       (unit_enable),
        .peak_found        (peak_found),
        .peak_bin          (peak_bin),
        .peak_index        (peak_index),
        .est_read          (est_read),
        .est_address       (est_address),
        .est_data          (est_data),
        .estimate_done     (estimate_done),
        .est_freq          (est_freq),
        .est_timing        (est_timing),
        .est_index         (est_index),
        .bin_word          (bin_word),
        .sync_running      (sync_running),
        .sync_multiply     (sync_multiply),
        .sync_multiplicand (sync_multiplicand),
        .sync_multiplier   (sync_multiplier),
        .shared_product    (shared_product),
        .sync_cordic_start (sync_cordic_start),
        .sync_cordic_x     (sync_cordic_x),
        .sync_cordic_y     (sync_cordic_y),
        .shared_angle      (shared_angle),
        .sync_angle_done   (sync_angle_done)
    );

    sync_correlator #(.N_BINS(N_BINS)) u_sync_correlator (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (1'b0),
        .unit_enable        (unit_enable),
        .sample_valid       (sample_valid),
        .search_index       (search_index),
        .sample_round_i     (sample_round_i),
        .sample_round_q     (sample_round_q),
        .tap_select         (tap_select),
        .tap_round_i        (tap_round_i),
        .tap_round_q        (tap_round_q),
        .peak_found         (peak_found),
        .peak_bin           (peak_bin),
        .peak_index         (peak_index),
        .estimate_done      (estimate_done),
        .est_freq           (est_freq),
        .est_timing         (est_timing),
        .est_index          (est_index),
        .cfg_sync_threshold (cfg_sync_threshold),
        .handoff_load       (handoff_load),
        .sync_reject        (sync_reject),
        .handoff_phase      (handoff_phase),
        .handoff_freq       (handoff_freq),
        .handoff_start      (handoff_start),
        .handoff_fraction   (handoff_fraction),
        .handoff_candidate  (handoff_candidate),
        .handoff_cycles     (handoff_cycles),
        .bin_word           (bin_word),
        .sync_running       (sync_running),
        .sync_multiply      (sync_multiply),
        .sync_multiplicand  (sync_multiplicand),
        .sync_multiplier    (sync_multiplier),
        .shared_product     (shared_product),
        .sync_cordic_start  (sync_cordic_start),
        .sync_cordic_x      (sync_cordic_x),
        .sync_cordic_y      (sync_cordic_y),
        .shared_angle       (shared_angle),
        .sync_angle_done    (sync_angle_done)
    );

    // DELAY LINE MODEL
    // The input register holds stream sample current; tap n is the sample n before it.
    int current = -1;
    int case_number = 0;

    always_comb begin
        int k;
        k = current - int'(tap_select);
        if (current >= 0 && k >= 0) begin
            tap_round_i = samples[case_number * STREAM_LENGTH + k][7:0];
            tap_round_q = samples[case_number * STREAM_LENGTH + k][15:8];
        end else begin
            tap_round_i = 8'hA5;
            tap_round_q = 8'h5A;
        end
    end

    // CAPTURE MEMORY MODEL
    // Read data is valid exactly three cycles after the request and garbage otherwise.
    logic [2:0] read_pipe = '0;
    logic [9:0] address_pipe [0:2];
    int         bad_address = 0;

    always @(negedge clk) begin
        if (read_pipe[2]) begin
            est_data <= capture[case_number * 256 + int'(address_pipe[2][7:0])];
        end else begin
            est_data <= $urandom();
        end
        read_pipe <= {read_pipe[1:0], est_read};
        address_pipe[2] <= address_pipe[1];
        address_pipe[1] <= address_pipe[0];
        address_pipe[0] <= est_address;
        if (est_read && est_address[9:8] != 2'b11) begin
            bad_address++;
        end
    end

    // CYCLE COUNT
    longint cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // RESULTS
    int passed = 0;
    int failed = 0;
    int done_seen;
    int outcome_seen;
    longint outcome_cycle;
    longint winner_cycle;
    int worst_cycles = 0;
    longint found_cycle;
    longint late_cycle;
    int     spacing = 3;
    int     late_cycles = 0;
    int     expected_cycles;
    int     expected_reject;

    task automatic check(string name, longint got, longint want, int n);
        if (got != want) begin
            $display("case %0d: %s is %0h, expected %0h", n, name, got, want);
            failed++;
        end else begin
            passed++;
        end
    endtask

    always @(negedge clk) begin
        if (rst_n && peak_found) begin
            found_cycle = cycle;
        end
        if (rst_n && estimate_done) begin
            done_seen++;
            check("estimate latency", cycle - found_cycle, 152, case_number);
            check("est_freq", est_freq, field(case_number, 5), case_number);
            check("est_timing", est_timing, field(case_number, 6), case_number);
            check("est_index", est_index, field(case_number, 7), case_number);
        end
        if (rst_n && (handoff_load || sync_reject)) begin
            outcome_seen++;
            outcome_cycle = cycle;
            check("accept", handoff_load, field(case_number, 8), case_number);
            check("both outcomes", handoff_load && sync_reject, 0, case_number);
            if (handoff_load) begin
                check("handoff_phase", handoff_phase, field(case_number, 9), case_number);
                check("handoff_freq", handoff_freq, field(case_number, 10), case_number);
                check("handoff_start", handoff_start, field(case_number, 11), case_number);
                check("handoff_fraction", handoff_fraction, field(case_number, 12), case_number);
                check("handoff_candidate", handoff_candidate, field(case_number, 13), case_number);
                check("handoff_cycles", handoff_cycles, expected_cycles, case_number);
                check("measured latency", cycle - winner_cycle + 1, expected_cycles, case_number);
                if (handoff_cycles > 6'd32) begin
                    $display("case %0d: hand-off took %0d cycles", case_number, handoff_cycles);
                    failed++;
                end
                if (int'(handoff_cycles) > worst_cycles) begin
                    worst_cycles = int'(handoff_cycles);
                end
            end else if (late_cycle >= 0) begin
                check("reject latency", cycle - late_cycle + 1, expected_reject, case_number);
            end
        end
    end

    // CASE SEQUENCE
    task automatic run_case(int n);
        int  delay;
        int  phase_cycle;
        int  peak_sample;
        int  winner_sample;
        int  late_sample;
        int  centre;
        int  timing;
        int  candidate;
        int  found_at;
        int  found_sample;
        int  found_step;
        bit  drop_enable;
        bit  late_enable;
        logic [11:0] first;

        delay = int'(field(n, 2) >> 4);
        phase_cycle = int'(field(n, 2) & 3);
        first = field(n, 4);
        peak_sample = STREAM_HEAD + 255 + delay;
        timing = int'($signed(field(n, 6)[10:0]));
        centre = (timing + 128) >>> 8;
        if (centre > 1) begin
            centre = 1;
        end
        if (centre < -1) begin
            centre = -1;
        end
        candidate = int'($signed(field(n, 13)[1:0]));
        winner_sample = STREAM_HEAD + 319 + centre + candidate;
        late_sample = STREAM_HEAD + 320 + centre;
        drop_enable = (n % 3) == 1;
        late_enable = (n % 3) == 2;

        // Every fifth case has a sample every fourth cycle, which stretches the wait for the late candidate
        // by one cycle per sample from the model's count at three cycles per sample
        spacing = (n % 5 == 4) ? 4 : 3;
        expected_cycles = int'(field(n, 14)) + (spacing - 3) * (1 - candidate);
        expected_reject = int'(field(n, 14));

        // peak_found comes late_cycles after its cycle in the vectors
        found_sample = peak_sample + (phase_cycle + late_cycles) / spacing;
        found_step = (phase_cycle + late_cycles) % spacing;
        found_at = -1;
        done_seen = 0;
        outcome_seen = 0;
        winner_cycle = -1000;
        late_cycle = -1;
        cfg_sync_threshold = field(n, 3);

        // Enables: on for the whole case, dropped after the peak, or raised only after the peak
        @(negedge clk);
        unit_enable = !late_enable;
        for (int k = 0; k < STREAM_LENGTH; k++) begin
            for (int t = 0; t < spacing; t++) begin
                @(negedge clk);
                peak_found = 1'b0;
                sample_valid = 1'b0;
                if (t == 0) begin
                    case_number = n;
                    current = k;
                    sample_valid = 1'b1;
                    search_index = first + 12'(k);
                    sample_round_i = samples[n * STREAM_LENGTH + k][7:0];
                    sample_round_q = samples[n * STREAM_LENGTH + k][15:8];
                    if (k == winner_sample) begin
                        winner_cycle = cycle;
                    end
                    if (k == late_sample) begin
                        late_cycle = cycle;
                    end
                end
                if (k == found_sample && t == found_step) begin
                    peak_found = 1'b1;
                    peak_bin = field(n, 1);
                    peak_index = field(n, 0);
                    found_at = k;
                end
                if (drop_enable && found_at >= 0 && k == found_at + 1) begin
                    unit_enable = 1'b0;
                end
                if (late_enable && found_at >= 0) begin
                    unit_enable = 1'b1;
                end
            end
        end
        @(negedge clk);
        sample_valid = 1'b0;
        peak_found = 1'b0;
        repeat (200) @(negedge clk);
        if (done_seen != 1) begin
            $display("case %0d: %0d estimate_done pulses", n, done_seen);
            failed++;
        end
        if (outcome_seen != 1) begin
            $display("case %0d: %0d hand-off outcomes", n, outcome_seen);
            failed++;
        end
        unit_enable = 1'b0;
        current = -1;
        repeat (20) @(negedge clk);
    endtask

    initial begin
        int file;
        int status;
        if (!$value$plusargs("vectors=%s", folder)) begin
            folder = "build/C/vectors";
        end
        if (!$value$plusargs("late=%d", late_cycles)) begin
            late_cycles = 0;
        end
        file = $fopen({folder, "/count.txt"}, "r");
        if (file == 0) begin
            $fatal(1, "no vectors in %s", folder);
        end
        status = $fscanf(file, "%d", case_count);
        $fclose(file);
        if (case_count > CASES_MAX) begin
            case_count = CASES_MAX;
        end
        $readmemh({folder, "/cases.hex"}, cases);
        $readmemh({folder, "/samples.hex"}, samples);
        $readmemh({folder, "/capture.hex"}, capture);

        // Reset falls after time zero so that every asynchronous reset sees an edge from any start state
        #1;
        rst_n = 1'b0;
        repeat (5) @(negedge clk);
        rst_n = 1'b1;
        repeat (5) @(negedge clk);
        for (int n = 0; n < case_count; n++) begin
            run_case(n);
        end
        if (bad_address != 0) begin
            $display("%0d reads outside the capture region", bad_address);
            failed++;
        end
        $display("peak_found %0d cycles late, worst hand-off latency %0d cycles over %0d cases", late_cycles,
                 worst_cycles, case_count);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "estimator bench failed");
        end
        $finish;
    end

endmodule
