`timescale 1ns / 1ps

module capture_tb;

    localparam int PEAK_ENTRY = 264;
    localparam int PEAK_LEAD = 4;
    localparam int READ_WORDS = 129;
    localparam int READ_TAIL = 150;
    localparam int SPACING_FIRST = 3;
    localparam int SPACING_LAST = 12;

    // CLOCK
    logic clk = 1'b0;

    always #4.165 clk = ~clk;

    // STIMULUS
    logic        rst_n = 1'b0;
    logic        smp_valid = 1'b0;
    logic [11:0] smp_i = '0;
    logic [11:0] smp_q = '0;
    logic        slot_strobe = 1'b0;
    logic        peak_found = 1'b0;
    logic [11:0] peak_index = '0;

    // CONTROL
    logic        search_sample;
    logic        search_first;
    logic [11:0] search_index;
    logic [11:0] slot_index;
    logic [11:0] delayed_index;
    logic        capture_enable;
    logic        capture_bank;
    logic        write_bank;
    logic        read_bank;
    logic [6:0]  track_beats;
    logic        detector_start;
    logic [6:0]  detector_beats;
    logic        enable_sample;
    logic        enable_bank;
    logic        enable_peak;
    logic        enable_estimator;
    logic        enable_sync;
    logic        enable_tracking;
    logic        enable_detector;
    logic        enable_output;
    logic        enable_buffer;
    logic [1:0]  bank0_state;
    logic [1:0]  bank1_state;
    logic        searching;
    logic        burst_event;
    logic        drop_event;
    logic        miss_event;
    logic        reject_event;
    logic        estimate_done;

    slot_control u_slot_control (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
        .smp_valid        (smp_valid),
        .slot_strobe      (slot_strobe),
        .control_enable   (1'b1),
        .search_offset    (12'd4),
        .search_length    (12'd2000),
        .data_beats       (7'd10),
        .peak_found       (peak_found),
        .estimate_done    (estimate_done),
        .handoff_load     (1'b0),
        .sync_reject      (1'b0),
        .tracking_done    (1'b0),
        .detector_done    (1'b0),
        .search_sample    (search_sample),
        .search_first     (search_first),
        .search_index     (search_index),
        .slot_index       (slot_index),
        .delayed_index    (delayed_index),
        .capture_enable   (capture_enable),
        .capture_bank     (capture_bank),
        .write_bank       (write_bank),
        .read_bank        (read_bank),
        .track_beats      (track_beats),
        .detector_start   (detector_start),
        .detector_beats   (detector_beats),
        .enable_sample    (enable_sample),
        .enable_bank      (enable_bank),
        .enable_peak      (enable_peak),
        .enable_estimator (enable_estimator),
        .enable_sync      (enable_sync),
        .enable_tracking  (enable_tracking),
        .enable_detector  (enable_detector),
        .enable_output    (enable_output),
        .enable_buffer    (enable_buffer),
        .bank0_state      (bank0_state),
        .bank1_state      (bank1_state),
        .searching        (searching),
        .burst_event      (burst_event),
        .drop_event       (drop_event),
        .miss_event       (miss_event),
        .reject_event     (reject_event)
    );

    // SAMPLE INPUT
    logic        sample_valid;
    logic [11:0] sample_i;
    logic [11:0] sample_q;
    logic [7:0]  sample_round_i;
    logic [7:0]  sample_round_q;
    logic        sign_i;
    logic        sign_q;
    logic [11:0] delayed_i;
    logic [11:0] delayed_q;
    logic [7:0]  tap_round_i;
    logic [7:0]  tap_round_q;

    sample_input u_sample_input (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .unit_enable    (enable_sample),
        .smp_i          (smp_i),
        .smp_q          (smp_q),
        .smp_valid      (smp_valid),
        .tap_select     (4'd0),
        .sample_valid   (sample_valid),
        .sample_i       (sample_i),
        .sample_q       (sample_q),
        .sample_round_i (sample_round_i),
        .sample_round_q (sample_round_q),
        .sign_i         (sign_i),
        .sign_q         (sign_q),
        .delayed_i      (delayed_i),
        .delayed_q      (delayed_q),
        .tap_round_i    (tap_round_i),
        .tap_round_q    (tap_round_q)
    );

    // BURST BUFFER
    logic        est_read;
    logic [9:0]  est_address;
    logic [31:0] est_data;
    logic [31:0] detector_data;
    logic        collision;

    burst_buffer u_burst_buffer (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
        .scan_mode        (1'b0),
        .unit_enable      (enable_buffer),
        .sample_valid     (sample_valid),
        .search_index     (search_index),
        .search_first     (search_first),
        .sample_round_i   (sample_round_i),
        .sample_round_q   (sample_round_q),
        .capture_enable   (capture_enable),
        .capture_bank     (capture_bank),
        .est_read         (est_read),
        .est_address      (est_address),
        .est_data         (est_data),
        .write_bank       (write_bank),
        .track_write      (1'b0),
        .track_address    (10'd0),
        .track_data       (32'd0),
        .read_bank        (read_bank),
        .detector_read    (1'b0),
        .detector_address (10'd0),
        .detector_data    (detector_data),
        .collision        (collision),
        .test_enable        (1'b0),
        .bist_enable        (1'b0),
        .bist_memory_enable (1'b0),
        .bist_write         (1'b0),
        .bist_address       (9'd0),
        .bist_data          (128'd0),
        .test_read_data     ()
    );

    // ESTIMATOR
    logic [19:0] est_freq;
    logic [10:0] est_timing;
    logic [15:0] est_index;
    logic [19:0] bin_word;
    logic [28:0] shared_product;
    logic [15:0] shared_angle;
    logic        sync_angle_done;

    ls_estimator #(
        .N_BINS (6)
    ) u_ls_estimator (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (1'b0),
        .unit_enable       (enable_estimator),
        .peak_found        (peak_found),
        .peak_bin          (4'd2),
        .peak_index        (peak_index),
        .est_read          (est_read),
        .est_address       (est_address),
        .est_data          (est_data),
        .estimate_done     (estimate_done),
        .est_freq          (est_freq),
        .est_timing        (est_timing),
        .est_index         (est_index),
        .bin_word          (bin_word),
        .sync_running      (1'b0),
        .sync_multiply     (1'b0),
        .sync_multiplicand (20'd0),
        .sync_multiplier   (9'd0),
        .shared_product    (shared_product),
        .sync_cordic_start (1'b0),
        .sync_cordic_x     (16'd0),
        .sync_cordic_y     (16'd0),
        .shared_angle      (shared_angle),
        .sync_angle_done   (sync_angle_done)
    );

    // EXPECTED CAPTURE
    // Every sample that reaches the search is kept by its index until the
    // peak, as the estimator expects to find it in the bank.
    logic [15:0] expected [0:511];
    logic        present [0:511];
    logic        peak_seen;
    int          cycle;

    always @(negedge clk) begin
        if (!rst_n) begin
            peak_seen <= 1'b0;
            for (int n = 0; n < 512; n++) begin
                present[n] <= 1'b0;
            end
        end else begin
            if (peak_found) begin
                peak_seen <= 1'b1;
            end
            if (sample_valid && !peak_seen && !peak_found) begin
                expected[search_index[8:0]] <= {sample_round_q, sample_round_i};
                present[search_index[8:0]] <= 1'b1;
            end
        end
    end

    // READ CHECK
    // Read data returns three cycles after the request, as the estimator
    // takes it.
    logic [2:0] read_pipe;
    logic [7:0] address_pipe [0:2];
    int         read_count;
    int         read_errors;
    int         collisions;
    int         first_address;

    always @(negedge clk) begin
        if (!rst_n) begin
            read_pipe <= '0;
            read_count <= 0;
            read_errors <= 0;
            collisions <= 0;
            first_address <= -1;
        end else begin
            read_pipe <= {read_pipe[1:0], est_read};
            address_pipe[0] <= est_address[7:0];
            address_pipe[1] <= address_pipe[0];
            address_pipe[2] <= address_pipe[1];
            if (est_read) begin
                read_count <= read_count + 1;
                if (first_address < 0) begin
                    first_address <= est_address;
                end
            end
            if (collision) begin
                collisions <= collisions + 1;
            end
            if (read_pipe[2]) begin
                automatic int low = 2 * address_pipe[2];
                if (!present[low] || !present[low + 1]
                    || est_data !== {expected[low + 1], expected[low]}) begin
                    read_errors <= read_errors + 1;
                end
            end
        end
    end

    // ONE PREAMBLE
    // Samples come every spacing cycles. A spacing of 0 gives random gaps of
    // 3 to 12 cycles, and a negative one repeats gaps of 3, 3 and 4 cycles
    // from rotation -spacing - 1. peak_found pulses offset cycles after the
    // sample_valid of entry PEAK_ENTRY, which is even like every
    // evaluation of a search opened by a slot.
    int failures;
    int runs;

    task automatic run_preamble(input int spacing, input int offset, output int result);
        int countdown;
        int gap;
        int peak_cycle;
        int stop_cycle;
        logic [11:0] bank_start;

        @(negedge clk);
        rst_n = 1'b0;
        smp_valid = 1'b0;
        slot_strobe = 1'b0;
        peak_found = 1'b0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(negedge clk);

        cycle = 0;
        countdown = 0;
        gap = (spacing < 0) ? -spacing - 1 : 0;
        peak_cycle = -1;
        stop_cycle = -1;
        bank_start = PEAK_ENTRY - PEAK_LEAD - 255;
        while (stop_cycle < 0 || cycle < stop_cycle) begin
            smp_valid = 1'b0;
            slot_strobe = 1'b0;
            peak_found = 1'b0;
            if (countdown == 0) begin
                smp_valid = 1'b1;
                smp_i = 12'($urandom);
                smp_q = 12'($urandom);
                slot_strobe = (cycle == 0);
                if (spacing > 0) begin
                    countdown = spacing;
                end else if (spacing == 0) begin
                    countdown = $urandom_range(12, 3);
                end else begin
                    countdown = (gap == 2) ? 4 : 3;
                    gap = (gap + 1) % 3;
                end
            end
            countdown = countdown - 1;
            if (peak_cycle < 0 && sample_valid && searching && search_index == PEAK_ENTRY) begin
                peak_cycle = cycle + offset;
            end
            if (cycle == peak_cycle) begin
                peak_found = 1'b1;
                peak_index = PEAK_ENTRY - PEAK_LEAD;
                stop_cycle = cycle + READ_TAIL;
            end
            @(negedge clk);
            cycle = cycle + 1;
        end

        result = 0;
        if (collisions != 0) begin
            result = result | 1;
        end
        if (read_errors != 0) begin
            result = result | 2;
        end
        if (read_count != READ_WORDS || first_address != {2'b11, bank_start[8:1]}) begin
            result = result | 4;
        end
    endtask

    // SWEEPS
    initial begin
        int result;
        int offset_last;
        string offsets;

        failures = 0;
        runs = 0;
        for (int spacing = SPACING_FIRST; spacing <= SPACING_LAST; spacing++) begin
            offsets = "";
            offset_last = (2 * spacing - 1 > 12) ? 2 * spacing - 1 : 12;
            for (int offset = 0; offset <= offset_last; offset++) begin
                run_preamble(spacing, offset, result);
                runs++;
                if (result != 0) begin
                    failures++;
                    offsets = {offsets, $sformatf(" %0d(c%0d r%0d w%0d)", offset, collisions, read_errors, read_count)};
                end
            end
            if (offsets == "") begin
                $display("capture_tb: spacing %0d, offsets 0 to %0d clean", spacing, offset_last);
            end else begin
                $display("capture_tb: spacing %0d, failing offsets:%s", spacing, offsets);
            end
        end

        for (int rotation = 0; rotation < 3; rotation++) begin
            offsets = "";
            for (int offset = 0; offset <= 12; offset++) begin
                run_preamble(-rotation - 1, offset, result);
                runs++;
                if (result != 0) begin
                    failures++;
                    offsets = {offsets, $sformatf(" %0d(c%0d r%0d w%0d)", offset, collisions, read_errors, read_count)};
                end
            end
            if (offsets == "") begin
                $display("capture_tb: gaps 3, 3, 4 from rotation %0d, offsets 0 to 12 clean", rotation);
            end else begin
                $display("capture_tb: gaps 3, 3, 4 from rotation %0d, failing offsets:%s", rotation, offsets);
            end
        end

        for (int trial = 0; trial < 100; trial++) begin
            automatic int offset = $urandom_range(24, 0);
            run_preamble(0, offset, result);
            runs++;
            if (result != 0) begin
                failures++;
                $display("capture_tb: random spacing, offset %0d failed (c%0d r%0d w%0d)",
                         offset, collisions, read_errors, read_count);
            end
        end

        if (failures == 0) begin
            $display("capture_tb PASSED (%0d preambles)", runs);
        end else begin
            $error("capture_tb FAILED (%0d of %0d preambles)", failures, runs);
        end
        $finish;
    end

endmodule
