// Unit testbench of tracking_loops against words from the reference model.
module tracking_loops_tb;

    timeunit 1ns;
    timeprecision 1ps;

    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        unit_enable = 1'b0;
    logic        sample_valid = 1'b0;
    logic [11:0] sample_index = '0;
    logic [11:0] delayed_i = '0;
    logic [11:0] delayed_q = '0;
    logic        handoff_load = 1'b0;
    logic [15:0] handoff_phase = '0;
    logic [19:0] handoff_freq = '0;
    logic [11:0] handoff_start = '0;
    logic [7:0]  handoff_fraction = '0;
    logic [6:0]  data_beats = '0;
    logic [11:0] cfg_loop_gains = '0;
    logic        track_write;
    logic [9:0]  track_address;
    logic [31:0] track_data;
    logic        tracking_done;

    always #4.165 clk = ~clk;

    tracking_loops dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
        .unit_enable      (unit_enable),
        .sample_valid     (sample_valid),
        .sample_index     (sample_index),
        .delayed_i        (delayed_i),
        .delayed_q        (delayed_q),
        .handoff_load     (handoff_load),
        .handoff_phase    (handoff_phase),
        .handoff_freq     (handoff_freq),
        .handoff_start    (handoff_start),
        .handoff_fraction (handoff_fraction),
        .data_beats       (data_beats),
        .cfg_loop_gains   (cfg_loop_gains),
        .track_write      (track_write),
        .track_address    (track_address),
        .track_data       (track_data),
        .tracking_done    (tracking_done)
    );

    // VECTORS
    logic [23:0] samples [0:16383];
    logic [31:0] setup [0:8];
    logic [31:0] expected [0:1023];
    string       case_dir;
    int          gaps;
    int          words;
    int          sample_count;
    int          handoff_at;
    int          quick_expected;

    // WRITE CHECKER
    int  written = 0;
    int  errors = 0;
    int  done_count = 0;
    bit  last_was_write = 1'b0;

    always @(posedge clk) begin
        if (track_write) begin
            if (written >= words) begin
                $error("write %0d beyond the burst", written);
                errors++;
            end else if (track_address != written[9:0] || track_data !== expected[written]) begin
                $error("word %0d: address %0d data %08h, expected address %0d data %08h", written,
                       track_address, track_data, written, expected[written]);
                errors++;
            end
            written++;
        end
        if (tracking_done) begin
            done_count++;
            if (!last_was_write || written != words) begin
                $error("tracking_done after %0d of %0d words", written, words);
                errors++;
            end
        end
        last_was_write <= track_write;
    end

    // COUNTDOWN-1 EVENTS
    // An output sample taken in the event right after the previous one keeps both Farrow
    // multipliers busy in every step, so the bench counts them against the model.
    int quick_count = 0;
    bit fired_before = 1'b0;

    always @(posedge clk) begin
        if (dut.step0) begin
            if (dut.fire && fired_before) begin
                quick_count++;
            end
            fired_before <= dut.fire;
        end
    end

    // STIMULUS
    task automatic drive_sample(input int n);
        sample_valid <= 1'b1;
        sample_index <= n[11:0];
        delayed_i <= samples[n][11:0];
        delayed_q <= samples[n][23:12];
        @(posedge clk);
        sample_valid <= 1'b0;
    endtask

    initial begin
        if (!$value$plusargs("case=%s", case_dir)) begin
            case_dir = "build/D/tracking/nominal";
        end
        if (!$value$plusargs("gaps=%d", gaps)) begin
            gaps = 0;
        end
        $readmemh({case_dir, "/samples.hex"}, samples);
        $readmemh({case_dir, "/setup.hex"}, setup);
        $readmemh({case_dir, "/expect.hex"}, expected);
        words = 8 * (setup[4] + 1);
        sample_count = setup[6];
        handoff_at = setup[7];
        quick_expected = setup[8];

        // The reset must fall after time zero, because the gated registers see no clock during it.
        #1 rst_n = 1'b0;
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        repeat (2) @(posedge clk);
        unit_enable <= 1'b1;
        @(posedge clk);

        for (int n = 0; n < sample_count; n++) begin
            drive_sample(n);
            if (n == handoff_at) begin
                handoff_load <= 1'b1;
                handoff_phase <= setup[0][15:0];
                handoff_freq <= setup[1][19:0];
                handoff_start <= setup[2][11:0];
                handoff_fraction <= setup[3][7:0];
                data_beats <= setup[4][6:0];
                cfg_loop_gains <= setup[5][11:0];
                @(posedge clk);
                handoff_load <= 1'b0;
                handoff_phase <= '0;
                handoff_freq <= '0;
                handoff_start <= '0;
                handoff_fraction <= '0;
                cfg_loop_gains <= '0;
                repeat (1) @(posedge clk);
            end else begin
                repeat (gaps != 0 ? $urandom_range(5, 2) : 2) @(posedge clk);
            end
        end

        repeat (30) @(posedge clk);
        if (written != words || done_count != 1) begin
            $error("%0d of %0d words written, %0d done pulses", written, words, done_count);
            errors++;
        end
        if (quick_count != quick_expected) begin
            $error("%0d countdown-1 events, the model has %0d", quick_count, quick_expected);
            errors++;
        end
        if (errors == 0) begin
            $display("PASS %s: %0d words, %0d countdown-1 events", case_dir, written, quick_count);
        end else begin
            $display("FAIL %s: %0d errors", case_dir, errors);
        end
        $finish;
    end

endmodule
