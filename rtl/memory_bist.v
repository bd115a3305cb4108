// Memory self-test of the burst buffer's and the metric buffer's SRAMs, started through the register port.
module memory_bist (
    input          clk,
    input          rst_n,
    input          scan_en,
    input          start_request,
    input          control_enable,
    input          block_idle,
    output         busy,
    output [10:0]  status,
    output [31:0]  fail,
    output         burst_test_enable,
    output         burst_bist_enable,
    output         burst_bist_memory_enable,
    output         burst_bist_write,
    output [8:0]   burst_bist_address,
    output [127:0] burst_bist_data,
    input  [127:0] burst_read_data,
    output         metric_test_enable,
    output         metric_bist_enable,
    output         metric_bist_memory_enable,
    output         metric_bist_write,
    output [5:0]   metric_bist_address,
    output [191:0] metric_bist_data,
    input  [191:0] metric_read_data
);

    // CLOCK GATE
    // Open while a test runs, in the cycle of a start request, and in reset.
    wire reset_on = ~rst_n;
    wire gated_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (busy | start_request | reset_on),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // STATUS
    wire        start;
    wire        burst_running;
    wire        metric_running;
    wire [3:0]  burst_flags;
    wire [2:0]  metric_flags;
    wire [2:0]  burst_background;
    wire [2:0]  metric_background;
    wire [12:0] burst_count;
    wire [9:0]  metric_count;

    mbist_status u_status (
        .clk               (gated_clk),
        .rst_n             (rst_n),
        .start_request     (start_request),
        .control_enable    (control_enable),
        .block_idle        (block_idle),
        .burst_running     (burst_running),
        .metric_running    (metric_running),
        .burst_flags       (burst_flags),
        .metric_flags      (metric_flags),
        .burst_background  (burst_background),
        .metric_background (metric_background),
        .burst_count       (burst_count),
        .metric_count      (metric_count),
        .start             (start),
        .busy              (busy),
        .status            (status),
        .fail              (fail)
    );

    // BURST BUFFER GROUP
    // Each facing pair of macros shares its channel and one decoder.
    wire [7:0]  burst_low_term;
    wire [3:1]  burst_high_term;
    wire        burst_compare;
    wire [3:0]  burst_fail;
    wire [31:0] burst_pattern_west;
    wire [31:0] burst_pattern_east;

    mbist_sequencer #(
        .ADDRESS_BITS (9),
        .BACKGROUNDS  (6),
        .MACROS       (4),
        .HIGH_WORDS   (4)
    ) u_sequencer_bb (
        .clk                (gated_clk),
        .rst_n              (rst_n),
        .start              (start),
        .fail               (burst_fail),
        .running            (burst_running),
        .test_enable        (burst_test_enable),
        .bist_enable        (burst_bist_enable),
        .bist_memory_enable (burst_bist_memory_enable),
        .bist_write         (burst_bist_write),
        .bist_address       (burst_bist_address),
        .background         (burst_background),
        .low_term           (burst_low_term),
        .high_term          (burst_high_term),
        .compare            (burst_compare),
        .count              (burst_count),
        .flags              (burst_flags)
    );

    mbist_decoder #(.WIDTH(32), .HIGH_WORDS(4)) u_decoder_bb01 (
        .low_term   (burst_low_term),
        .high_term  (burst_high_term),
        .data       (burst_pattern_west)
    );

    mbist_decoder #(.WIDTH(32), .HIGH_WORDS(4)) u_decoder_bb23 (
        .low_term   (burst_low_term),
        .high_term  (burst_high_term),
        .data       (burst_pattern_east)
    );

    assign burst_bist_data = {burst_pattern_east, burst_pattern_east, burst_pattern_west, burst_pattern_west};

    mbist_check #(.WIDTH(32)) u_check_bb0 (
        .compare   (burst_compare),
        .expected  (burst_pattern_west),
        .read_data (burst_read_data[31:0]),
        .fail      (burst_fail[0])
    );

    mbist_check #(.WIDTH(32)) u_check_bb1 (
        .compare   (burst_compare),
        .expected  (burst_pattern_west),
        .read_data (burst_read_data[63:32]),
        .fail      (burst_fail[1])
    );

    mbist_check #(.WIDTH(32)) u_check_bb2 (
        .compare   (burst_compare),
        .expected  (burst_pattern_east),
        .read_data (burst_read_data[95:64]),
        .fail      (burst_fail[2])
    );

    mbist_check #(.WIDTH(32)) u_check_bb3 (
        .compare   (burst_compare),
        .expected  (burst_pattern_east),
        .read_data (burst_read_data[127:96]),
        .fail      (burst_fail[3])
    );

    // METRIC BUFFER GROUP
    // The stacked macros each have a decoder in their own channel.
    wire [7:0]  metric_low_term;
    wire [7:1]  metric_high_term;
    wire        metric_compare;
    wire [2:0]  metric_fail;

    mbist_sequencer #(
        .ADDRESS_BITS (6),
        .BACKGROUNDS  (7),
        .MACROS       (3),
        .HIGH_WORDS   (8)
    ) u_sequencer_mb (
        .clk                (gated_clk),
        .rst_n              (rst_n),
        .start              (start),
        .fail               (metric_fail),
        .running            (metric_running),
        .test_enable        (metric_test_enable),
        .bist_enable        (metric_bist_enable),
        .bist_memory_enable (metric_bist_memory_enable),
        .bist_write         (metric_bist_write),
        .bist_address       (metric_bist_address),
        .background         (metric_background),
        .low_term           (metric_low_term),
        .high_term          (metric_high_term),
        .compare            (metric_compare),
        .count              (metric_count),
        .flags              (metric_flags)
    );

    mbist_decoder #(.WIDTH(64), .HIGH_WORDS(8)) u_decoder_mb0 (
        .low_term   (metric_low_term),
        .high_term  (metric_high_term),
        .data       (metric_bist_data[63:0])
    );

    mbist_check #(.WIDTH(64)) u_check_mb0 (
        .compare   (metric_compare),
        .expected  (metric_bist_data[63:0]),
        .read_data (metric_read_data[63:0]),
        .fail      (metric_fail[0])
    );

    mbist_decoder #(.WIDTH(64), .HIGH_WORDS(8)) u_decoder_mb1 (
        .low_term   (metric_low_term),
        .high_term  (metric_high_term),
        .data       (metric_bist_data[127:64])
    );

    mbist_check #(.WIDTH(64)) u_check_mb1 (
        .compare   (metric_compare),
        .expected  (metric_bist_data[127:64]),
        .read_data (metric_read_data[127:64]),
        .fail      (metric_fail[1])
    );

    mbist_decoder #(.WIDTH(64), .HIGH_WORDS(8)) u_decoder_mb2 (
        .low_term   (metric_low_term),
        .high_term  (metric_high_term),
        .data       (metric_bist_data[191:128])
    );

    mbist_check #(.WIDTH(64)) u_check_mb2 (
        .compare   (metric_compare),
        .expected  (metric_bist_data[191:128]),
        .read_data (metric_read_data[191:128]),
        .fail      (metric_fail[2])
    );

endmodule
