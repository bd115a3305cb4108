// Slot control against its miss mutant, in closed loop with the search units it drives.
module slot_miss_proof (
    input        request_reset,
    input        smp_valid,
    input [11:0] smp_i,
    input [11:0] smp_q,
    input        slot_strobe,
    input        control_enable,
    input [11:0] search_offset,
    input [11:0] search_length,
    input [6:0]  data_beats,
    input [7:0]  cfg_peak_threshold,
    input        estimate_done,
    input        handoff_load,
    input        sync_reject,
    input        tracking_done,
    input        detector_done
);

    // CLOCK AND RESET
    // The core clock toggles on every step of the global clock. The reset is held for the first
    // two cycles and is free after them.
    (* gclk *) reg global_clock;
    reg       clk = 1'b0;
    reg [1:0] reset_cycles = 2'd0;
    wire      rst_n = (reset_cycles == 2'd2) & ~request_reset;

    always @(posedge global_clock) begin
        clk <= !clk;
    end

    always @(posedge clk) begin
        if (reset_cycles != 2'd2) begin
            reset_cycles <= reset_cycles + 2'd1;
        end
    end

    // SAMPLE SPACING
    // Karnali-BDM interface, section Samples and slots: the block relies on at least two idle
    // cycles between two samples. The rule holds at the low phase, where the flops sample it.
    reg previous_one = 1'b0;
    reg previous_two = 1'b0;

    always @(posedge clk) begin
        previous_one <= smp_valid;
        previous_two <= previous_one;
    end

    always @(*) begin
        if (!clk) begin
            assume (!(smp_valid && (previous_one || previous_two)));
        end
    end

    // SEARCH UNITS
    // These run once, on the outputs of the original slot control. The mutant sees the same inputs,
    // so the loop is exact up to the first cycle in which the two slot controls differ.
    localparam N_BINS = 6;
    localparam LANES = (N_BINS + 5) / 6;

    wire        search_sample;
    wire        search_first;
    wire [11:0] search_index;
    wire        enable_sample;
    wire        enable_bank;
    wire        enable_peak;
    wire        sample_valid;
    wire        sign_i;
    wire        sign_q;
    wire        corr_valid;
    wire        corr_first;
    wire [11:0] corr_index;
    wire [9*LANES-1:0] corr_re_flat;
    wire [9*LANES-1:0] corr_im_flat;
    wire        peak_found;
    wire [3:0]  peak_bin;
    wire [11:0] peak_index;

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
        .sample_i       (),
        .sample_q       (),
        .sample_round_i (),
        .sample_round_q (),
        .sign_i         (sign_i),
        .sign_q         (sign_q),
        .delayed_i      (),
        .delayed_q      (),
        .tap_round_i    (),
        .tap_round_q    ()
    );

    correlator_bank #(
        .N_BINS (N_BINS)
    ) u_correlator_bank (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .unit_enable   (enable_bank),
        .sample_valid  (sample_valid),
        .search_sample (search_sample),
        .search_first  (search_first),
        .search_index  (search_index),
        .sign_i        (sign_i),
        .sign_q        (sign_q),
        .corr_valid    (corr_valid),
        .corr_first    (corr_first),
        .corr_index    (corr_index),
        .corr_re_flat  (corr_re_flat),
        .corr_im_flat  (corr_im_flat)
    );

    peak_search #(
        .N_BINS (N_BINS)
    ) u_peak_search (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (1'b0),
        .unit_enable        (enable_peak),
        .corr_valid         (corr_valid),
        .corr_first         (corr_first),
        .corr_index         (corr_index),
        .corr_re_flat       (corr_re_flat),
        .corr_im_flat       (corr_im_flat),
        .cfg_peak_threshold (cfg_peak_threshold),
        .peak_found         (peak_found),
        .peak_bin           (peak_bin),
        .peak_index         (peak_index)
    );

    // SLOT CONTROLS
    wire [11:0] original_slot_index;
    wire [11:0] original_delayed_index;
    wire        original_capture_enable;
    wire        original_capture_bank;
    wire        original_write_bank;
    wire        original_read_bank;
    wire [6:0]  original_track_beats;
    wire        original_detector_start;
    wire [6:0]  original_detector_beats;
    wire        original_enable_estimator;
    wire        original_enable_sync;
    wire        original_enable_tracking;
    wire        original_enable_detector;
    wire        original_enable_output;
    wire        original_enable_buffer;
    wire [1:0]  original_bank0_state;
    wire [1:0]  original_bank1_state;
    wire        original_searching;
    wire        original_burst_event;
    wire        original_drop_event;
    wire        original_miss_event;
    wire        original_reject_event;
    wire        mutant_search_sample;
    wire        mutant_search_first;
    wire [11:0] mutant_search_index;
    wire [11:0] mutant_slot_index;
    wire [11:0] mutant_delayed_index;
    wire        mutant_capture_enable;
    wire        mutant_capture_bank;
    wire        mutant_write_bank;
    wire        mutant_read_bank;
    wire [6:0]  mutant_track_beats;
    wire        mutant_detector_start;
    wire [6:0]  mutant_detector_beats;
    wire        mutant_enable_sample;
    wire        mutant_enable_bank;
    wire        mutant_enable_peak;
    wire        mutant_enable_estimator;
    wire        mutant_enable_sync;
    wire        mutant_enable_tracking;
    wire        mutant_enable_detector;
    wire        mutant_enable_output;
    wire        mutant_enable_buffer;
    wire [1:0]  mutant_bank0_state;
    wire [1:0]  mutant_bank1_state;
    wire        mutant_searching;
    wire        mutant_burst_event;
    wire        mutant_drop_event;
    wire        mutant_miss_event;
    wire        mutant_reject_event;

    slot_control u_original (
        .clk              (clk),
        .rst_n            (rst_n),
        .smp_valid        (smp_valid),
        .slot_strobe      (slot_strobe),
        .control_enable   (control_enable),
        .search_offset    (search_offset),
        .search_length    (search_length),
        .data_beats       (data_beats),
        .peak_found       (peak_found),
        .estimate_done    (estimate_done),
        .handoff_load     (handoff_load),
        .sync_reject      (sync_reject),
        .tracking_done    (tracking_done),
        .detector_done    (detector_done),
        .search_sample    (search_sample),
        .search_first     (search_first),
        .search_index     (search_index),
        .slot_index       (original_slot_index),
        .delayed_index    (original_delayed_index),
        .capture_enable   (original_capture_enable),
        .capture_bank     (original_capture_bank),
        .write_bank       (original_write_bank),
        .read_bank        (original_read_bank),
        .track_beats      (original_track_beats),
        .detector_start   (original_detector_start),
        .detector_beats   (original_detector_beats),
        .enable_sample    (enable_sample),
        .enable_bank      (enable_bank),
        .enable_peak      (enable_peak),
        .enable_estimator (original_enable_estimator),
        .enable_sync      (original_enable_sync),
        .enable_tracking  (original_enable_tracking),
        .enable_detector  (original_enable_detector),
        .enable_output    (original_enable_output),
        .enable_buffer    (original_enable_buffer),
        .bank0_state      (original_bank0_state),
        .bank1_state      (original_bank1_state),
        .searching        (original_searching),
        .burst_event      (original_burst_event),
        .drop_event       (original_drop_event),
        .miss_event       (original_miss_event),
        .reject_event     (original_reject_event)
    );

    slot_control_mutant u_mutant (
        .clk              (clk),
        .rst_n            (rst_n),
        .smp_valid        (smp_valid),
        .slot_strobe      (slot_strobe),
        .control_enable   (control_enable),
        .search_offset    (search_offset),
        .search_length    (search_length),
        .data_beats       (data_beats),
        .peak_found       (peak_found),
        .estimate_done    (estimate_done),
        .handoff_load     (handoff_load),
        .sync_reject      (sync_reject),
        .tracking_done    (tracking_done),
        .detector_done    (detector_done),
        .search_sample    (mutant_search_sample),
        .search_first     (mutant_search_first),
        .search_index     (mutant_search_index),
        .slot_index       (mutant_slot_index),
        .delayed_index    (mutant_delayed_index),
        .capture_enable   (mutant_capture_enable),
        .capture_bank     (mutant_capture_bank),
        .write_bank       (mutant_write_bank),
        .read_bank        (mutant_read_bank),
        .track_beats      (mutant_track_beats),
        .detector_start   (mutant_detector_start),
        .detector_beats   (mutant_detector_beats),
        .enable_sample    (mutant_enable_sample),
        .enable_bank      (mutant_enable_bank),
        .enable_peak      (mutant_enable_peak),
        .enable_estimator (mutant_enable_estimator),
        .enable_sync      (mutant_enable_sync),
        .enable_tracking  (mutant_enable_tracking),
        .enable_detector  (mutant_enable_detector),
        .enable_output    (mutant_enable_output),
        .enable_buffer    (mutant_enable_buffer),
        .bank0_state      (mutant_bank0_state),
        .bank1_state      (mutant_bank1_state),
        .searching        (mutant_searching),
        .burst_event      (mutant_burst_event),
        .drop_event       (mutant_drop_event),
        .miss_event       (mutant_miss_event),
        .reject_event     (mutant_reject_event)
    );

    // OUTPUTS
    wire [74:0] original_outputs = {search_sample, search_first, search_index, original_slot_index, original_delayed_index, original_capture_enable, original_capture_bank, original_write_bank, original_read_bank, original_track_beats, original_detector_start, original_detector_beats, enable_sample, enable_bank, enable_peak, original_enable_estimator, original_enable_sync, original_enable_tracking, original_enable_detector, original_enable_output, original_enable_buffer, original_bank0_state, original_bank1_state, original_searching, original_burst_event, original_drop_event, original_miss_event, original_reject_event};
    wire [74:0] mutant_outputs = {mutant_search_sample, mutant_search_first, mutant_search_index, mutant_slot_index, mutant_delayed_index, mutant_capture_enable, mutant_capture_bank, mutant_write_bank, mutant_read_bank, mutant_track_beats, mutant_detector_start, mutant_detector_beats, mutant_enable_sample, mutant_enable_bank, mutant_enable_peak, mutant_enable_estimator, mutant_enable_sync, mutant_enable_tracking, mutant_enable_detector, mutant_enable_output, mutant_enable_buffer, mutant_bank0_state, mutant_bank1_state, mutant_searching, mutant_burst_event, mutant_drop_event, mutant_miss_event, mutant_reject_event};

    always @(*) begin
        assert (original_outputs == mutant_outputs);
    end

endmodule
