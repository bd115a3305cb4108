// Burst PCM/FM demodulator with data-aided preamble acquisition.
module karnali_bdm #(
    parameter N_BINS = 6
) (
    input         clk_core,
    input         clk_cfg,
    input         rst_core_n,
    input         rst_cfg_n,
    input  [11:0] smp_i,
    input  [11:0] smp_q,
    input         smp_valid,
    output [47:0] llr_data,
    output        llr_valid,
    output        llr_last,
    input         llr_ready,
    input         slot_strobe,
    input         cfg_req,
    input         cfg_we,
    input  [5:0]  cfg_addr,
    input  [31:0] cfg_wdata,
    output        cfg_ack,
    output [31:0] cfg_rdata,
    input         scan_mode,
    input         scan_en,
    input  [7:0]  scan_in,
    output [7:0]  scan_out
);

    // RESETS
    wire core_rst_n;
    wire cfg_rst_n;

    reset_sync u_reset_sync_core (
        .clk         (clk_core),
        .reset_in_n  (rst_core_n),
        .scan_mode   (scan_mode),
        .reset_out_n (core_rst_n)
    );

    reset_sync u_reset_sync_cfg (
        .clk         (clk_cfg),
        .reset_in_n  (rst_cfg_n),
        .scan_mode   (scan_mode),
        .reset_out_n (cfg_rst_n)
    );

    // Scan chains are stitched in the layout flow.
    assign scan_out = 8'd0;

    // SLOT CONTROL SIGNALS
    wire        search_sample;
    wire        search_first;
    wire [11:0] search_index;
    wire [11:0] slot_index;
    wire [11:0] delayed_index;
    wire        capture_enable;
    wire        capture_bank;
    wire        write_bank;
    wire        read_bank;
    wire [6:0]  track_beats;
    wire        detector_start;
    wire [6:0]  detector_beats;
    wire        enable_sample;
    wire        enable_bank;
    wire        enable_peak;
    wire        enable_estimator;
    wire        enable_sync;
    wire        enable_tracking;
    wire        enable_detector;
    wire        enable_output;
    wire        enable_buffer;
    wire [1:0]  bank0_state;
    wire [1:0]  bank1_state;
    wire        searching;
    wire        burst_event;
    wire        drop_event;
    wire        miss_event;
    wire        reject_event;

    // CONFIGURATION
    wire        control_enable;
    wire [11:0] search_offset;
    wire [11:0] search_length;
    wire [6:0]  data_beats;
    wire [7:0]  cfg_peak_threshold;
    wire [7:0]  cfg_sync_threshold;
    wire [7:0]  cfg_llr_scale;
    wire [11:0] cfg_loop_gains;

    // SAMPLE STREAM
    wire        sample_valid;
    wire [11:0] sample_i;
    wire [11:0] sample_q;
    wire [7:0]  sample_round_i;
    wire [7:0]  sample_round_q;
    wire        sign_i;
    wire        sign_q;
    wire [11:0] delayed_i;
    wire [11:0] delayed_q;
    wire [7:0]  tap_round_i;
    wire [7:0]  tap_round_q;
    wire [3:0]  tap_select;

    // SEARCH
    localparam LANES = (N_BINS + 5) / 6;

    wire                  corr_valid;
    wire                  corr_first;
    wire [11:0]           corr_index;
    wire [9*LANES-1:0]    corr_re_flat;
    wire [9*LANES-1:0]    corr_im_flat;
    // peak_found comes from the peak search; peak_accept is the peak that slot control accepts
    // while its search runs, and the only one that the estimator, the sync correlator and the
    // register port are given.
    wire                  peak_found;
    wire                  peak_accept;
    wire [3:0]            peak_bin;
    wire [11:0]           peak_index;

    // ESTIMATES AND HAND-OFF
    wire        est_read;
    wire [9:0]  est_address;
    wire [31:0] est_data;
    wire [19:0] est_freq;
    wire [10:0] est_timing;
    wire [15:0] est_index;
    wire        estimate_done;
    wire        handoff_load;
    wire        sync_reject;
    wire [15:0] handoff_phase;
    wire [19:0] handoff_freq;
    wire [11:0] handoff_start;
    wire [7:0]  handoff_fraction;
    wire [1:0]  handoff_candidate;
    wire [5:0]  handoff_cycles;

    // SHARED ARITHMETIC
    wire [19:0] bin_word;
    wire        sync_running;
    wire        sync_multiply;
    wire [19:0] sync_multiplicand;
    wire [8:0]  sync_multiplier;
    wire [28:0] shared_product;
    wire        sync_cordic_start;
    wire [15:0] sync_cordic_x;
    wire [15:0] sync_cordic_y;
    wire [15:0] shared_angle;
    wire        sync_angle_done;

    // TRACKING AND DETECTION
    wire        track_write;
    wire [9:0]  track_address;
    wire [31:0] track_data;
    wire        tracking_done;
    wire        detector_read;
    wire [9:0]  detector_address;
    wire [31:0] detector_data;
    wire        detector_done;
    wire        bit_valid;
    wire [11:0] bit_llr;
    wire        bit_last;
    wire        bit_stall;
    wire        collision;

    // MEMORY SELF-TEST
    wire         slot_idle;
    wire         output_empty;
    wire         mbist_start_request;
    wire         mbist_busy;
    wire [10:0]  mbist_status;
    wire [31:0]  mbist_fail;
    wire         burst_test_enable;
    wire         burst_bist_enable;
    wire         burst_bist_memory_enable;
    wire         burst_bist_write;
    wire [8:0]   burst_bist_address;
    wire [127:0] burst_bist_data;
    wire [127:0] burst_read_data;
    wire         metric_test_enable;
    wire         metric_bist_enable;
    wire         metric_bist_memory_enable;
    wire         metric_bist_write;
    wire [5:0]   metric_bist_address;
    wire [191:0] metric_bist_data;
    wire [191:0] metric_read_data;

    // FRONT END
    sample_input u_sample_input (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .unit_enable    (enable_sample),
        .smp_i          (smp_i),
        .smp_q          (smp_q),
        .smp_valid      (smp_valid),
        .tap_select     (tap_select),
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

    correlator_bank #(
        .N_BINS (N_BINS)
    ) u_correlator_bank (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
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
        .clk                (clk_core),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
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

    // ESTIMATOR AND SYNC
    ls_estimator #(
        .N_BINS (N_BINS)
    ) u_ls_estimator (
        .clk               (clk_core),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .unit_enable       (enable_estimator),
        .peak_found        (peak_accept),
        .peak_bin          (peak_bin),
        .peak_index        (peak_index),
        .est_read          (est_read),
        .est_address       (est_address),
        .est_data          (est_data),
        .est_freq          (est_freq),
        .est_timing        (est_timing),
        .est_index         (est_index),
        .estimate_done     (estimate_done),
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

    sync_correlator #(
        .N_BINS (N_BINS)
    ) u_sync_correlator (
        .clk                (clk_core),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .unit_enable        (enable_sync),
        .sample_valid       (sample_valid),
        .search_index       (search_index),
        .sample_round_i     (sample_round_i),
        .sample_round_q     (sample_round_q),
        .tap_round_i        (tap_round_i),
        .tap_round_q        (tap_round_q),
        .tap_select         (tap_select),
        .peak_found         (peak_accept),
        .peak_bin           (peak_bin),
        .peak_index         (peak_index),
        .estimate_done      (estimate_done),
        .est_freq           (est_freq),
        .est_timing         (est_timing),
        .est_index          (est_index),
        .cfg_sync_threshold (cfg_sync_threshold),
        .handoff_load       (handoff_load),
        .handoff_phase      (handoff_phase),
        .handoff_freq       (handoff_freq),
        .handoff_start      (handoff_start),
        .handoff_fraction   (handoff_fraction),
        .handoff_candidate  (handoff_candidate),
        .handoff_cycles     (handoff_cycles),
        .sync_reject        (sync_reject),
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

    // TRACKING
    tracking_loops u_tracking_loops (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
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
        .track_write      (track_write),
        .track_address    (track_address),
        .track_data       (track_data),
        .tracking_done    (tracking_done)
    );

    // BURST BUFFER
    burst_buffer u_burst_buffer (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .scan_mode        (scan_mode),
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
        .track_write      (track_write),
        .track_address    (track_address),
        .track_data       (track_data),
        .read_bank        (read_bank),
        .detector_read    (detector_read),
        .detector_address (detector_address),
        .detector_data    (detector_data),
        .collision        (collision),
        .test_enable        (burst_test_enable),
        .bist_enable        (burst_bist_enable),
        .bist_memory_enable (burst_bist_memory_enable),
        .bist_write         (burst_bist_write),
        .bist_address       (burst_bist_address),
        .bist_data          (burst_bist_data),
        .test_read_data     (burst_read_data)
    );

    // DETECTOR AND OUTPUT
    trellis_detector u_trellis_detector (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .scan_mode        (scan_mode),
        .unit_enable      (enable_detector),
        .detector_start   (detector_start),
        .detector_beats   (detector_beats),
        .detector_done    (detector_done),
        .detector_read    (detector_read),
        .detector_address (detector_address),
        .detector_data    (detector_data),
        .bit_valid        (bit_valid),
        .bit_llr          (bit_llr),
        .bit_last         (bit_last),
        .bit_stall        (bit_stall),
        .test_enable        (metric_test_enable),
        .bist_enable        (metric_bist_enable),
        .bist_memory_enable (metric_bist_memory_enable),
        .bist_write         (metric_bist_write),
        .bist_address       (metric_bist_address),
        .bist_data          (metric_bist_data),
        .test_read_data     (metric_read_data)
    );

    llr_output u_llr_output (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .unit_enable   (enable_output),
        .bit_valid     (bit_valid),
        .bit_llr       (bit_llr),
        .bit_last      (bit_last),
        .cfg_llr_scale (cfg_llr_scale),
        .llr_ready     (llr_ready),
        .bit_stall     (bit_stall),
        .llr_data      (llr_data),
        .llr_valid     (llr_valid),
        .llr_last      (llr_last),
        .empty         (output_empty)
    );

    // CONTROL
    slot_control u_slot_control (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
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
        .peak_accept      (peak_accept),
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
        .reject_event     (reject_event),
        .block_idle       (slot_idle)
    );

    register_port u_register_port (
        .clk_cfg           (clk_cfg),
        .rst_cfg_n         (cfg_rst_n),
        .cfg_req           (cfg_req),
        .cfg_we            (cfg_we),
        .cfg_addr          (cfg_addr),
        .cfg_wdata         (cfg_wdata),
        .cfg_ack           (cfg_ack),
        .cfg_rdata         (cfg_rdata),
        .clk_core          (clk_core),
        .rst_core_n        (core_rst_n),
        .scan_en           (scan_en),
        .bank0_state       (bank0_state),
        .bank1_state       (bank1_state),
        .searching         (searching),
        .burst_event       (burst_event),
        .drop_event        (drop_event),
        .miss_event        (miss_event),
        .reject_event      (reject_event),
        .collision_event   (collision),
        .peak_found        (peak_accept),
        .peak_bin          (peak_bin),
        .handoff_load      (handoff_load),
        .handoff_cycles    (handoff_cycles),
        .handoff_candidate (handoff_candidate),
        .est_freq          (est_freq),
        .est_index         (est_index),
        .est_timing        (est_timing),
        .control_enable    (control_enable),
        .search_offset     (search_offset),
        .search_length     (search_length),
        .data_beats        (data_beats),
        .peak_threshold    (cfg_peak_threshold),
        .sync_threshold    (cfg_sync_threshold),
        .llr_scale         (cfg_llr_scale),
        .loop_gains        (cfg_loop_gains),
        .mbist_busy          (mbist_busy),
        .mbist_status        (mbist_status),
        .mbist_fail          (mbist_fail),
        .mbist_start_request (mbist_start_request)
    );

    memory_bist u_memory_bist (
        .clk                       (clk_core),
        .rst_n                     (core_rst_n),
        .scan_en                   (scan_en),
        .start_request             (mbist_start_request),
        .control_enable            (control_enable),
        .block_idle                (slot_idle & output_empty),
        .busy                      (mbist_busy),
        .status                    (mbist_status),
        .fail                      (mbist_fail),
        .burst_test_enable         (burst_test_enable),
        .burst_bist_enable         (burst_bist_enable),
        .burst_bist_memory_enable  (burst_bist_memory_enable),
        .burst_bist_write          (burst_bist_write),
        .burst_bist_address        (burst_bist_address),
        .burst_bist_data           (burst_bist_data),
        .burst_read_data           (burst_read_data),
        .metric_test_enable        (metric_test_enable),
        .metric_bist_enable        (metric_bist_enable),
        .metric_bist_memory_enable (metric_bist_memory_enable),
        .metric_bist_write         (metric_bist_write),
        .metric_bist_address       (metric_bist_address),
        .metric_bist_data          (metric_bist_data),
        .metric_read_data          (metric_read_data)
    );

endmodule
