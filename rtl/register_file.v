// Configuration and status registers on the core clock.
module register_file (
    input             clk,
    input             rst_n,
    input             scan_en,
    input             access,
    input             access_write,
    input      [5:0]  access_address,
    input      [31:0] access_data,
    output reg [31:0] read_value,
    input      [1:0]  bank0_state,
    input      [1:0]  bank1_state,
    input             searching,
    input             burst_event,
    input             drop_event,
    input             miss_event,
    input             reject_event,
    input             collision_event,
    input             peak_found,
    input      [3:0]  peak_bin,
    input             handoff_load,
    input      [5:0]  handoff_cycles,
    input      [1:0]  handoff_candidate,
    input      [19:0] est_freq,
    input      [15:0] est_index,
    input      [10:0] est_timing,
    output reg        control_enable,
    output reg [11:0] search_offset,
    output reg [11:0] search_length,
    output reg [6:0]  data_beats,
    output reg [7:0]  peak_threshold,
    output reg [7:0]  sync_threshold,
    output reg [7:0]  llr_scale,
    output reg [11:0] loop_gains,
    input             mbist_busy,
    input      [10:0] mbist_status,
    input      [31:0] mbist_fail,
    output            mbist_start_request
);

    localparam [31:0] IDENTIFIER = 32'h4B42_4431;

    localparam [7:0]  PEAK_THRESHOLD_RESET = 8'd44;
    localparam [7:0]  SYNC_THRESHOLD_RESET = 8'd36;
    localparam [7:0]  LLR_SCALE_RESET = 8'd16;
    localparam [11:0] LOOP_GAINS_RESET = 12'h6FC;

    localparam [5:0] ADDRESS_ID = 6'h00;
    localparam [5:0] ADDRESS_CONTROL = 6'h01;
    localparam [5:0] ADDRESS_SEARCH_OFFSET = 6'h02;
    localparam [5:0] ADDRESS_SEARCH_LENGTH = 6'h03;
    localparam [5:0] ADDRESS_DATA_BEATS = 6'h04;
    localparam [5:0] ADDRESS_PEAK_THRESHOLD = 6'h05;
    localparam [5:0] ADDRESS_SYNC_THRESHOLD = 6'h06;
    localparam [5:0] ADDRESS_LLR_SCALE = 6'h07;
    localparam [5:0] ADDRESS_LOOP_GAINS = 6'h08;
    localparam [5:0] ADDRESS_STATUS = 6'h10;
    localparam [5:0] ADDRESS_BURST_COUNT = 6'h11;
    localparam [5:0] ADDRESS_DROP_COUNT = 6'h12;
    localparam [5:0] ADDRESS_MISS_COUNT = 6'h13;
    localparam [5:0] ADDRESS_REJECT_COUNT = 6'h14;
    localparam [5:0] ADDRESS_LAST_HANDOFF = 6'h15;
    localparam [5:0] ADDRESS_LAST_FREQ = 6'h16;
    localparam [5:0] ADDRESS_LAST_INDEX = 6'h17;
    localparam [5:0] ADDRESS_LAST_TIMING = 6'h18;
    localparam [5:0] ADDRESS_COLLISION = 6'h19;
    localparam [5:0] ADDRESS_MBIST_CONTROL = 6'h30;
    localparam [5:0] ADDRESS_MBIST_STATUS = 6'h31;
    localparam [5:0] ADDRESS_MBIST_FAIL = 6'h32;

    wire write = access & access_write;

    assign mbist_start_request = write & (access_address == ADDRESS_MBIST_CONTROL) & access_data[0];

    // SATURATION (release 2.3)
    // DROP_COUNT, MISS_COUNT and REJECT_COUNT stop at 0xFFFF: an event that
    // finds its counter full does not open the counter's clock gate, and
    // sets the sticky flag STATUS[5] instead. BURST_COUNT keeps wrapping.
    // The counters keep the event as their load condition, so the gate alone
    // holds a full counter, as in the metal-only change of release 2.2's
    // netlist, whose incrementers add the event.
    reg [15:0] burst_count;
    reg [15:0] drop_count;
    reg [15:0] miss_count;
    reg [15:0] reject_count;
    reg        collision_seen;
    reg        count_saturated;

    wire drop_full = &drop_count;
    wire miss_full = &miss_count;
    wire reject_full = &reject_count;
    wire drop_step = drop_event & ~drop_full;
    wire miss_step = miss_event & ~miss_full;
    wire reject_step = reject_event & ~reject_full;
    wire saturation_event = (drop_event & drop_full) | (miss_event & miss_full)
                          | (reject_event & reject_full);

    // CLOCK GATES
    // Each group of registers below loads only under its own condition, so
    // each has a clock gate that opens in those cycles alone, and the
    // registers keep their load conditions behind it. The gates are also
    // open while the reset is on, so that the registers see clock edges in
    // reset as they did without gates: a simulator whose reset starts low
    // sees no falling edge of it and sets them on a clock edge alone.
    wire reset_on = ~rst_n;
    wire config_clk;
    wire burst_clk;
    wire drop_clk;
    wire miss_clk;
    wire reject_clk;
    wire found_clk;
    wire handoff_clk;

    clock_gate u_config_clock_gate (
        .clk         (clk),
        .enable      (write | reset_on),
        .test_enable (scan_en),
        .gated_clk   (config_clk)
    );

    clock_gate u_burst_clock_gate (
        .clk         (clk),
        .enable      (burst_event | reset_on),
        .test_enable (scan_en),
        .gated_clk   (burst_clk)
    );

    clock_gate u_drop_clock_gate (
        .clk         (clk),
        .enable      (drop_step | reset_on),
        .test_enable (scan_en),
        .gated_clk   (drop_clk)
    );

    clock_gate u_miss_clock_gate (
        .clk         (clk),
        .enable      (miss_step | reset_on),
        .test_enable (scan_en),
        .gated_clk   (miss_clk)
    );

    clock_gate u_reject_clock_gate (
        .clk         (clk),
        .enable      (reject_step | reset_on),
        .test_enable (scan_en),
        .gated_clk   (reject_clk)
    );

    clock_gate u_found_clock_gate (
        .clk         (clk),
        .enable      (peak_found | reset_on),
        .test_enable (scan_en),
        .gated_clk   (found_clk)
    );

    clock_gate u_handoff_clock_gate (
        .clk         (clk),
        .enable      (handoff_load | reset_on),
        .test_enable (scan_en),
        .gated_clk   (handoff_clk)
    );

    // CONFIGURATION
    always @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            control_enable <= 1'b0;
            search_offset <= 12'd16;
            search_length <= 12'd1024;
            data_beats <= 7'd117;
            peak_threshold <= PEAK_THRESHOLD_RESET;
            sync_threshold <= SYNC_THRESHOLD_RESET;
            llr_scale <= LLR_SCALE_RESET;
            loop_gains <= LOOP_GAINS_RESET;
        end else if (write) begin
            case (access_address)
                ADDRESS_CONTROL: if (!mbist_busy) control_enable <= access_data[0];
                ADDRESS_SEARCH_OFFSET: search_offset <= access_data[11:0];
                ADDRESS_SEARCH_LENGTH: search_length <= access_data[11:0];
                ADDRESS_DATA_BEATS: data_beats <= access_data[6:0];
                ADDRESS_PEAK_THRESHOLD: peak_threshold <= access_data[7:0];
                ADDRESS_SYNC_THRESHOLD: sync_threshold <= access_data[7:0];
                ADDRESS_LLR_SCALE: llr_scale <= access_data[7:0];
                ADDRESS_LOOP_GAINS: loop_gains <= access_data[11:0];
                default: ;
            endcase
        end
    end

    // EVENT COUNTERS

    always @(posedge burst_clk or negedge rst_n) begin
        if (!rst_n) begin
            burst_count <= 16'd0;
        end else if (burst_event) begin
            burst_count <= burst_count + 16'd1;
        end
    end

    always @(posedge drop_clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_count <= 16'd0;
        end else if (drop_event) begin
            drop_count <= drop_count + 16'd1;
        end
    end

    always @(posedge miss_clk or negedge rst_n) begin
        if (!rst_n) begin
            miss_count <= 16'd0;
        end else if (miss_event) begin
            miss_count <= miss_count + 16'd1;
        end
    end

    always @(posedge reject_clk or negedge rst_n) begin
        if (!rst_n) begin
            reject_count <= 16'd0;
        end else if (reject_event) begin
            reject_count <= reject_count + 16'd1;
        end
    end

    // A single flag bit gains nothing from a gate of its own.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            collision_seen <= 1'b0;
        end else if (collision_event) begin
            collision_seen <= 1'b1;
        end
    end

    // Set by the first event that finds its counter at 0xFFFF; only a reset
    // clears it.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_saturated <= 1'b0;
        end else if (saturation_event) begin
            count_saturated <= 1'b1;
        end
    end

    // LAST BURST
    reg [3:0]  found_bin;
    reg [15:0] last_handoff;
    reg [19:0] last_freq;
    reg [15:0] last_index;
    reg [10:0] last_timing;

    always @(posedge found_clk or negedge rst_n) begin
        if (!rst_n) begin
            found_bin <= 4'd0;
        end else if (peak_found) begin
            found_bin <= peak_bin;
        end
    end

    always @(posedge handoff_clk or negedge rst_n) begin
        if (!rst_n) begin
            last_handoff <= 16'd0;
            last_freq <= 20'd0;
            last_index <= 16'd0;
            last_timing <= 11'd0;
        end else if (handoff_load) begin
            last_handoff <= {found_bin, 2'b00, handoff_candidate, 2'b00, handoff_cycles};
            last_freq <= est_freq;
            last_index <= est_index;
            last_timing <= est_timing;
        end
    end

    // READ MULTIPLEXER
    always @(*) begin
        case (access_address)
            ADDRESS_ID: read_value = IDENTIFIER;
            ADDRESS_CONTROL: read_value = {31'd0, control_enable};
            ADDRESS_SEARCH_OFFSET: read_value = {20'd0, search_offset};
            ADDRESS_SEARCH_LENGTH: read_value = {20'd0, search_length};
            ADDRESS_DATA_BEATS: read_value = {25'd0, data_beats};
            ADDRESS_PEAK_THRESHOLD: read_value = {24'd0, peak_threshold};
            ADDRESS_SYNC_THRESHOLD: read_value = {24'd0, sync_threshold};
            ADDRESS_LLR_SCALE: read_value = {24'd0, llr_scale};
            ADDRESS_LOOP_GAINS: read_value = {20'd0, loop_gains};
            ADDRESS_STATUS: read_value = {26'd0, count_saturated, searching, bank1_state, bank0_state};
            ADDRESS_BURST_COUNT: read_value = {16'd0, burst_count};
            ADDRESS_DROP_COUNT: read_value = {16'd0, drop_count};
            ADDRESS_MISS_COUNT: read_value = {16'd0, miss_count};
            ADDRESS_REJECT_COUNT: read_value = {16'd0, reject_count};
            ADDRESS_LAST_HANDOFF: read_value = {16'd0, last_handoff};
            ADDRESS_LAST_FREQ: read_value = {12'd0, last_freq};
            ADDRESS_LAST_INDEX: read_value = {16'd0, last_index};
            ADDRESS_LAST_TIMING: read_value = {21'd0, last_timing};
            ADDRESS_COLLISION: read_value = {31'd0, collision_seen};
            ADDRESS_MBIST_STATUS: read_value = {21'd0, mbist_status};
            ADDRESS_MBIST_FAIL: read_value = mbist_fail;
            default: read_value = 32'd0;
        endcase
    end

endmodule
