// Slot timing, search window, bank states and unit enables.
module slot_control (
    input             clk,
    input             rst_n,
    input             scan_en,
    input             smp_valid,
    input             slot_strobe,
    input             control_enable,
    input      [11:0] search_offset,
    input      [11:0] search_length,
    input      [6:0]  data_beats,
    input             peak_found,
    input             estimate_done,
    input             handoff_load,
    input             sync_reject,
    input             tracking_done,
    input             detector_done,
    output reg        search_sample,
    output reg        search_first,
    output            peak_accept,
    output reg [11:0] search_index,
    output     [11:0] slot_index,
    output reg [11:0] delayed_index,
    output            capture_enable,
    output reg        capture_bank,
    output reg        write_bank,
    output reg        read_bank,
    output reg [6:0]  track_beats,
    output reg        detector_start,
    output reg [6:0]  detector_beats,
    output reg        enable_sample,
    output reg        enable_bank,
    output reg        enable_peak,
    output reg        enable_estimator,
    output reg        enable_sync,
    output reg        enable_tracking,
    output reg        enable_detector,
    output reg        enable_output,
    output reg        enable_buffer,
    output     [1:0]  bank0_state,
    output     [1:0]  bank1_state,
    output            searching,
    output reg        burst_event,
    output reg        drop_event,
    output reg        miss_event,
    output reg        reject_event,
    output            block_idle
);

    localparam [1:0] SEARCH_IDLE = 2'd0;
    localparam [1:0] SEARCH_RUN = 2'd1;
    localparam [1:0] SEARCH_DRAIN = 2'd2;
    localparam [1:0] SEARCH_ACQUIRE = 2'd3;

    localparam [1:0] BANK_FREE = 2'd0;
    localparam [1:0] BANK_FILLING = 2'd1;
    localparam [1:0] BANK_FULL = 2'd2;
    localparam [1:0] BANK_READING = 2'd3;

    localparam [1:0] DETECTOR_IDLE = 2'd0;
    localparam [1:0] DETECTOR_ARM = 2'd1;
    localparam [1:0] DETECTOR_RUN = 2'd2;

    // A peak can still be in the correlator and peak search pipelines this
    // many cycles after the window's last sample.
    localparam [5:0] DRAIN_CYCLES = 6'd63;

    localparam [11:0] OFFSET_MINIMUM = 12'd4;
    localparam [6:0]  BEATS_MAXIMUM = 7'd117;
    localparam [2:0]  BUFFER_TAIL = 3'd3;
    localparam [11:0] DELAY_SAMPLES = 12'd16;

    reg        sample_present;
    reg        strobe_present;
    reg [11:0] slot_count;
    reg        window_pending;
    reg [11:0] open_point;
    reg [11:0] length_copy;
    reg [11:0] window_remaining;
    reg [1:0]  search_state;
    reg [5:0]  drain_count;
    reg        estimate_seen;
    reg        tracking_active;
    reg [1:0]  detector_state;
    reg        detector_bank;
    reg [1:0]  bank_state [0:1];
    reg [6:0]  bank_beats [0:1];
    reg [2:0]  buffer_tail;
    reg [11:0] track_index;

    // PORT COPIES
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_present <= 1'b0;
            strobe_present <= 1'b0;
        end else begin
            sample_present <= smp_valid;
            strobe_present <= slot_strobe;
        end
    end

    // SLOT EVENTS
    wire searching_now = (search_state == SEARCH_RUN) | (search_state == SEARCH_DRAIN);
    wire acquiring_now = (search_state == SEARCH_ACQUIRE);
    // A peak counts only while the search runs: one that comes after a strobe
    // has ended the search is dropped, and peak_accept is the only peak that
    // the estimator, the sync correlator and the register file see.
    assign peak_accept = peak_found & searching_now;
    wire new_slot = strobe_present & control_enable & ~acquiring_now & ~peak_accept;
    wire open_now = window_pending & sample_present & ~new_slot & (slot_count == open_point);
    wire bank0_free = (bank_state[0] == BANK_FREE);
    wire bank1_free = (bank_state[1] == BANK_FREE);
    wire open_search = open_now & (bank0_free | bank1_free);
    wire open_drop = open_now & ~bank0_free & ~bank1_free;
    wire open_bank = ~bank0_free;

    wire [11:0] offset_effective = (search_offset < OFFSET_MINIMUM) ? OFFSET_MINIMUM : search_offset;
    wire [11:0] length_effective = (search_length == 12'd0) ? 12'd1 : search_length;
    wire [6:0]  beats_effective = (data_beats > BEATS_MAXIMUM) ? BEATS_MAXIMUM : data_beats;

    // WINDOW COUNT
    // window_remaining counts the window samples from the one that is next
    // in the input register, so zero means that the window is over.
    wire [11:0] remaining_after = (window_remaining == 12'd0) ? 12'd0 : window_remaining - 12'd1;
    wire [11:0] remaining_next = open_search ? length_copy : (sample_present ? remaining_after : window_remaining);
    wire [11:0] search_index_next = open_search ? 12'd0 : (sample_present ? search_index + 12'd1 : search_index);
    wire        window_last = sample_present & (window_remaining == 12'd1);

    // SEARCH STATE
    wire handoff_accept = acquiring_now & handoff_load;
    wire reject_accept = acquiring_now & sync_reject & ~handoff_load;
    wire restart = reject_accept & (remaining_next != 12'd0);
    wire drain_over = (search_state == SEARCH_DRAIN) & (drain_count == 6'd0);
    wire miss = searching_now & ~peak_accept & (new_slot | drain_over);
    wire release_capture = miss | (reject_accept & ~restart);

    reg [1:0] search_state_next;

    always @(*) begin
        search_state_next = search_state;
        case (search_state)
            SEARCH_IDLE: begin
                if (open_search) begin
                    search_state_next = SEARCH_RUN;
                end
            end
            SEARCH_RUN: begin
                if (peak_accept) begin
                    search_state_next = SEARCH_ACQUIRE;
                end else if (new_slot) begin
                    search_state_next = SEARCH_IDLE;
                end else if (window_last) begin
                    search_state_next = SEARCH_DRAIN;
                end
            end
            SEARCH_DRAIN: begin
                if (peak_accept) begin
                    search_state_next = SEARCH_ACQUIRE;
                end else if (new_slot | drain_over) begin
                    search_state_next = SEARCH_IDLE;
                end
            end
            default: begin
                if (handoff_accept) begin
                    search_state_next = SEARCH_IDLE;
                end else if (restart) begin
                    search_state_next = SEARCH_RUN;
                end else if (reject_accept) begin
                    search_state_next = SEARCH_IDLE;
                end
            end
        endcase
    end

    wire search_sample_next = (search_state_next == SEARCH_RUN) & (remaining_next != 12'd0);
    wire search_first_next = open_search | restart | (search_first & ~sample_present & (search_state_next == SEARCH_RUN));
    wire estimate_seen_next = (search_state_next == SEARCH_ACQUIRE) & (estimate_seen | (acquiring_now & estimate_done));
    wire tracking_active_next = handoff_accept | (tracking_active & ~tracking_done);

    // TRACKING INDEX
    // The burst being tracked keeps its own search index numbering when the
    // next window opens and restarts search_index. The tracking loops see the
    // index of the sample leaving the delay line of the sample input.
    wire [11:0] track_index_next = tracking_active ? (sample_present ? track_index + 12'd1 : track_index) : search_index_next;

    // CLOCK GATES
    // Counters, indices and copies that move only on a sample, a new slot or
    // a state change have clock gates that open in those cycles alone, since
    // samples come at most every third cycle and slots far more seldom. Each
    // enable is the condition under which the register's next value differs
    // from its value or a superset of it, and the registers keep their load
    // conditions behind the gate. delayed_index has no gate: its reset value
    // is not track_index less DELAY_SAMPLES, so it must load in the cycle
    // after the reset whatever the gate of track_index does. The gates are
    // also open while the reset is on, so that the registers see clock edges
    // in reset as they did without gates: a simulator whose reset starts low
    // sees no falling edge of it and sets them on a clock edge alone.
    wire reset_on = ~rst_n;
    wire count_load = new_slot | sample_present;
    wire index_load = open_search | sample_present;
    wire track_load = index_load | (~tracking_active & (track_index != search_index));
    wire drain_load = (search_state_next != SEARCH_DRAIN) ? (drain_count != DRAIN_CYCLES) : (search_state == SEARCH_DRAIN);
    wire count_clk;
    wire window_clk;
    wire index_clk;
    wire track_clk;
    wire drain_clk;

    clock_gate u_count_clock_gate (
        .clk         (clk),
        .enable      (count_load | reset_on),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    clock_gate u_window_clock_gate (
        .clk         (clk),
        .enable      (new_slot | reset_on),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    clock_gate u_index_clock_gate (
        .clk         (clk),
        .enable      (index_load | reset_on),
        .test_enable (scan_en),
        .gated_clk   (index_clk)
    );

    clock_gate u_track_clock_gate (
        .clk         (clk),
        .enable      (track_load | reset_on),
        .test_enable (scan_en),
        .gated_clk   (track_clk)
    );

    clock_gate u_drain_clock_gate (
        .clk         (clk),
        .enable      (drain_load | reset_on),
        .test_enable (scan_en),
        .gated_clk   (drain_clk)
    );

    always @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_count <= 12'd0;
        end else if (new_slot) begin
            slot_count <= sample_present ? 12'd1 : 12'd0;
        end else if (sample_present) begin
            slot_count <= slot_count + 12'd1;
        end
    end

    always @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
            open_point <= 12'd0;
            length_copy <= 12'd1;
        end else if (new_slot) begin
            open_point <= offset_effective - 12'd1;
            length_copy <= length_effective;
        end
    end

    always @(posedge index_clk or negedge rst_n) begin
        if (!rst_n) begin
            window_remaining <= 12'd0;
            search_index <= 12'd0;
        end else if (index_load) begin
            window_remaining <= remaining_next;
            search_index <= search_index_next;
        end
    end

    always @(posedge track_clk or negedge rst_n) begin
        if (!rst_n) begin
            track_index <= 12'd0;
        end else if (track_load) begin
            track_index <= track_index_next;
        end
    end

    always @(posedge drain_clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_count <= 6'd0;
        end else if (search_state_next != SEARCH_DRAIN) begin
            drain_count <= DRAIN_CYCLES;
        end else if (search_state == SEARCH_DRAIN) begin
            drain_count <= drain_count - 6'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_pending <= 1'b0;
            search_state <= SEARCH_IDLE;
            search_sample <= 1'b0;
            search_first <= 1'b0;
            estimate_seen <= 1'b0;
            tracking_active <= 1'b0;
            delayed_index <= 12'd0;
            capture_bank <= 1'b0;
            write_bank <= 1'b0;
        end else begin
            if (new_slot) begin
                window_pending <= 1'b1;
            end else if (open_now) begin
                window_pending <= 1'b0;
            end
            search_state <= search_state_next;
            search_sample <= search_sample_next;
            search_first <= search_first_next;
            estimate_seen <= estimate_seen_next;
            tracking_active <= tracking_active_next;
            delayed_index <= track_index_next - DELAY_SAMPLES;
            if (open_search) begin
                capture_bank <= open_bank;
            end
            if (handoff_accept) begin
                write_bank <= capture_bank;
            end
        end
    end

    // The capture stops in the cycle that a peak is accepted, because the
    // estimator's first read of the bank comes in the next cycle and a capture
    // write would take its port. The sample in that cycle lies past the
    // preamble, so the estimator never reads it.
    assign capture_enable = search_sample & ~peak_accept;
    assign slot_index = (new_slot & sample_present) ? 12'd0 : slot_count;

    // DETECTOR SCHEDULE
    // The detector is armed one cycle before its start pulse, so that its
    // clock is already running when the pulse arrives.
    wire bank0_full = (bank_state[0] == BANK_FULL);
    wire bank1_full = (bank_state[1] == BANK_FULL);
    wire detector_arm = (detector_state == DETECTOR_IDLE) & (bank0_full | bank1_full);
    wire detector_launch = (detector_state == DETECTOR_ARM);
    wire detector_release = (detector_state == DETECTOR_RUN) & detector_done;

    reg [1:0] detector_state_next;

    always @(*) begin
        detector_state_next = detector_state;
        if (detector_arm) begin
            detector_state_next = DETECTOR_ARM;
        end else if (detector_launch) begin
            detector_state_next = DETECTOR_RUN;
        end else if (detector_release) begin
            detector_state_next = DETECTOR_IDLE;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            detector_state <= DETECTOR_IDLE;
            detector_bank <= 1'b0;
            detector_start <= 1'b0;
        end else begin
            detector_state <= detector_state_next;
            if (detector_arm) begin
                detector_bank <= ~bank0_full;
            end
            detector_start <= detector_launch;
        end
    end

    // The bank and length of a detector run load only at its launch.
    wire launch_clk;

    clock_gate u_launch_clock_gate (
        .clk         (clk),
        .enable      (detector_launch | reset_on),
        .test_enable (scan_en),
        .gated_clk   (launch_clk)
    );

    always @(posedge launch_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_bank <= 1'b0;
            detector_beats <= 7'd0;
        end else if (detector_launch) begin
            read_bank <= detector_bank;
            detector_beats <= bank_beats[detector_bank];
        end
    end

    // BANK STATES
    integer bank;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (bank = 0; bank < 2; bank = bank + 1) begin
                bank_state[bank] <= BANK_FREE;
            end
        end else begin
            for (bank = 0; bank < 2; bank = bank + 1) begin
                if (open_search & (open_bank == bank[0])) begin
                    bank_state[bank] <= BANK_FILLING;
                end else if (release_capture & (capture_bank == bank[0])) begin
                    bank_state[bank] <= BANK_FREE;
                end else if (tracking_active & tracking_done & (write_bank == bank[0])) begin
                    bank_state[bank] <= BANK_FULL;
                end else if (detector_launch & (detector_bank == bank[0])) begin
                    bank_state[bank] <= BANK_READING;
                end else if (detector_release & (read_bank == bank[0])) begin
                    bank_state[bank] <= BANK_FREE;
                end
            end
        end
    end

    // A bank's burst length loads only when a peak is accepted.
    wire beats_clk;

    clock_gate u_beats_clock_gate (
        .clk         (clk),
        .enable      (peak_accept | reset_on),
        .test_enable (scan_en),
        .gated_clk   (beats_clk)
    );

    integer beats_bank;

    always @(posedge beats_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (beats_bank = 0; beats_bank < 2; beats_bank = beats_bank + 1) begin
                bank_beats[beats_bank] <= 7'd0;
            end
        end else begin
            for (beats_bank = 0; beats_bank < 2; beats_bank = beats_bank + 1) begin
                if (peak_accept & (capture_bank == beats_bank[0])) begin
                    bank_beats[beats_bank] <= beats_effective;
                end
            end
        end
    end

    // IDLE FOR THE MEMORY SELF-TEST
    // No window armed or open, both banks free, the detector idle, and the burst buffer's and the
    // detector's enables off, so their unit clocks have stopped by the self-test's entry.
    assign block_idle = ~window_pending & (search_state == SEARCH_IDLE) & bank0_free & bank1_free &
                        (detector_state == DETECTOR_IDLE) & ~enable_buffer & ~enable_detector;

    assign bank0_state = bank_state[0];
    assign bank1_state = bank_state[1];
    assign searching = searching_now;

    // The tracking loops take their length at the hand-off, before write_bank
    // has moved to the new burst, so the copy follows the acquiring bank.
    wire track_beats_clk;

    clock_gate u_track_beats_clock_gate (
        .clk         (clk),
        .enable      (acquiring_now | reset_on),
        .test_enable (scan_en),
        .gated_clk   (track_beats_clk)
    );

    always @(posedge track_beats_clk or negedge rst_n) begin
        if (!rst_n) begin
            track_beats <= 7'd0;
        end else if (acquiring_now) begin
            track_beats <= bank_beats[capture_bank];
        end
    end

    // UNIT ENABLES
    // Each enable is registered from the next state, so it leads the unit's
    // own enable register by one cycle.
    wire run_next = (search_state_next == SEARCH_RUN);
    wire drain_next = (search_state_next == SEARCH_DRAIN);
    wire acquire_next = (search_state_next == SEARCH_ACQUIRE);
    wire detector_next = (detector_state_next != DETECTOR_IDLE);
    wire buffer_need = run_next | drain_next | acquire_next | tracking_active_next | detector_next;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_sample <= 1'b0;
            enable_bank <= 1'b0;
            enable_peak <= 1'b0;
            enable_estimator <= 1'b0;
            enable_sync <= 1'b0;
            enable_tracking <= 1'b0;
            enable_detector <= 1'b0;
            enable_output <= 1'b0;
            enable_buffer <= 1'b0;
            buffer_tail <= 3'd0;
        end else begin
            enable_sample <= run_next | drain_next | acquire_next | tracking_active_next;
            enable_bank <= run_next | drain_next;
            enable_peak <= run_next | drain_next;
            enable_estimator <= acquire_next;
            enable_sync <= acquire_next;
            enable_tracking <= (acquire_next & estimate_seen_next) | tracking_active_next;
            enable_detector <= detector_next;
            enable_output <= detector_next;
            enable_buffer <= buffer_need | (buffer_tail != 3'd0);
            if (buffer_need) begin
                buffer_tail <= BUFFER_TAIL;
            end else if (buffer_tail != 3'd0) begin
                buffer_tail <= buffer_tail - 3'd1;
            end
        end
    end

    // EVENTS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            burst_event <= 1'b0;
            drop_event <= 1'b0;
            miss_event <= 1'b0;
            reject_event <= 1'b0;
        end else begin
            burst_event <= detector_launch;
            drop_event <= open_drop;
            miss_event <= miss;
            reject_event <= reject_accept;
        end
    end

endmodule
