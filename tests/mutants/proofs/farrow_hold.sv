// Farrow interpolator against its hold-bit mutant, in closed loop with the tracking unit and the acquisition.
module farrow_hold_proof (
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
    input [7:0]  cfg_sync_threshold,
    input [11:0] cfg_loop_gains,
    input [31:0] est_data,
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

    // SLOT CONTROL
    wire        search_sample;
    wire        search_first;
    wire [11:0] search_index;
    wire        enable_sample;
    wire        enable_bank;
    wire        enable_peak;
    wire        enable_estimator;
    wire        enable_sync;
    wire        peak_found;
    wire        estimate_done;
    wire        handoff_load;
    wire        sync_reject;
    wire        tracking_done;
    wire        enable_tracking;
    wire [11:0] delayed_index;
    wire [6:0]  track_beats;

    slot_control u_slot_control (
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
        .slot_index       (),
        .delayed_index    (delayed_index),
        .capture_enable   (),
        .capture_bank     (),
        .write_bank       (),
        .read_bank        (),
        .track_beats      (track_beats),
        .detector_start   (),
        .detector_beats   (),
        .enable_sample    (enable_sample),
        .enable_bank      (enable_bank),
        .enable_peak      (enable_peak),
        .enable_estimator (enable_estimator),
        .enable_sync      (enable_sync),
        .enable_tracking  (enable_tracking),
        .enable_detector  (),
        .enable_output    (),
        .enable_buffer    (),
        .bank0_state      (),
        .bank1_state      (),
        .searching        (),
        .burst_event      (),
        .drop_event       (),
        .miss_event       (),
        .reject_event     ()
    );

    // ACQUISITION
    wire        sample_valid;
    wire [7:0]  sample_round_i;
    wire [7:0]  sample_round_q;
    wire [7:0]  tap_round_i;
    wire [7:0]  tap_round_q;
    wire [3:0]  tap_select;
    wire        sign_i;
    wire        sign_q;
    wire        corr_valid;
    wire        corr_first;
    wire [11:0] corr_index;
    wire [53:0] corr_re_flat;
    wire [53:0] corr_im_flat;
    wire [3:0]  peak_bin;
    wire [11:0] peak_index;
    wire [19:0] est_freq;
    wire [10:0] est_timing;
    wire [15:0] est_index;
    wire [11:0] delayed_i;
    wire [11:0] delayed_q;
    wire [15:0] handoff_phase;
    wire [19:0] handoff_freq;
    wire [11:0] handoff_start;
    wire [7:0]  handoff_fraction;

    sample_input u_sample_input (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .unit_enable    (enable_sample),
        .smp_i          (smp_i),
        .smp_q          (smp_q),
        .smp_valid      (smp_valid),
        .tap_select     (tap_select),
        .sample_valid   (sample_valid),
        .sample_i       (),
        .sample_q       (),
        .sample_round_i (sample_round_i),
        .sample_round_q (sample_round_q),
        .sign_i         (sign_i),
        .sign_q         (sign_q),
        .delayed_i      (delayed_i),
        .delayed_q      (delayed_q),
        .tap_round_i    (tap_round_i),
        .tap_round_q    (tap_round_q)
    );

    correlator_bank #(
        .N_BINS (6)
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
        .N_BINS (6)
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

    ls_estimator #(
        .N_BINS (6)
    ) u_ls_estimator (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .unit_enable   (enable_estimator),
        .peak_found    (peak_found),
        .peak_bin      (peak_bin),
        .peak_index    (peak_index),
        .est_read      (),
        .est_address   (),
        .est_data      (est_data),
        .est_freq      (est_freq),
        .est_timing    (est_timing),
        .est_index     (est_index),
        .estimate_done (estimate_done)
    );

    sync_correlator #(
        .N_BINS (6)
    ) u_sync_correlator (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (1'b0),
        .unit_enable        (enable_sync),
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
        .handoff_candidate  (),
        .handoff_cycles     ()
    );

    // TRACKING
    tracking_loops u_tracking_loops (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
        .unit_enable      (enable_tracking),
        .sample_valid     (sample_valid),
        .delayed_i        (delayed_i),
        .delayed_q        (delayed_q),
        .sample_index     (delayed_index),
        .handoff_load     (handoff_load),
        .handoff_phase    (handoff_phase),
        .handoff_freq     (handoff_freq),
        .handoff_start    (handoff_start),
        .handoff_fraction (handoff_fraction),
        .data_beats       (track_beats),
        .cfg_loop_gains   (cfg_loop_gains),
        .track_write      (),
        .track_address    (),
        .track_data       (),
        .tracking_done    (tracking_done)
    );

    // MUTANT INTERPOLATOR
    // The mutant runs beside the tracking unit's own interpolator on its clock and inputs. The
    // proof script connects these wires to the tracking unit's nets. Everything after the
    // interpolator is the same in both, so equal interpolator outputs make equal tracking outputs.
    wire               tracking_clock;
    wire               step0;
    wire               step1;
    wire               step2;
    wire               fire;
    wire [7:0]         fraction;
    wire [2:0]         tag;
    wire               original_second_valid;
    wire               original_y_valid;
    wire [2:0]         original_y_tag;
    wire signed [12:0] original_y_i;
    wire signed [12:0] original_y_q;
    wire               mutant_second_valid;
    wire               mutant_y_valid;
    wire [2:0]         mutant_y_tag;
    wire signed [12:0] mutant_y_i;
    wire signed [12:0] mutant_y_q;

    farrow_interpolator_mutant u_mutant (
        .clk          (tracking_clock),
        .rst_n        (rst_n),
        .sample_valid (sample_valid),
        .sample_i     (delayed_i),
        .sample_q     (delayed_q),
        .step0        (step0),
        .step1        (step1),
        .step2        (step2),
        .fire         (fire),
        .fraction     (fraction),
        .tag          (tag),
        .second_valid (mutant_second_valid),
        .y_valid      (mutant_y_valid),
        .y_tag        (mutant_y_tag),
        .y_i          (mutant_y_i),
        .y_q          (mutant_y_q)
    );

    // OUTPUTS
    wire [31:0] original_outputs = {original_second_valid, original_y_valid, original_y_tag, original_y_i, original_y_q};
    wire [31:0] mutant_outputs = {mutant_second_valid, mutant_y_valid, mutant_y_tag, mutant_y_i, mutant_y_q};

    always @(*) begin
        assert (original_outputs == mutant_outputs);
    end

endmodule
