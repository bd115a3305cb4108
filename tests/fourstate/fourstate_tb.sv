// Four-state reset check of the block: no control output is unknown from reset on.
`timescale 1ns / 1ps

module fourstate_tb;

    localparam real CORE_PERIOD = 8.333;
    localparam real CFG_PERIOD = 40.0;
    localparam int  CORE_RESET_CYCLES = 24;
    localparam int  CFG_RESET_CYCLES = 4;
    localparam int  ACK_TIMEOUT = 64;
    localparam logic [31:0] ID_VALUE = 32'h4B424431;

    logic        clk_core;
    logic        clk_cfg;
    logic        rst_core_n;
    logic        rst_cfg_n;
    logic [11:0] smp_i;
    logic [11:0] smp_q;
    logic        smp_valid;
    logic        llr_ready;
    logic        slot_strobe;
    logic        cfg_req;
    logic        cfg_we;
    logic [5:0]  cfg_addr;
    logic [31:0] cfg_wdata;
    logic        scan_mode;
    logic        scan_en;
    logic [7:0]  scan_in;
    wire  [47:0] llr_data;
    wire         llr_valid;
    wire         llr_last;
    wire         cfg_ack;
    wire  [31:0] cfg_rdata;
    wire  [7:0]  scan_out;

    karnali_bdm dut (
        .clk_core    (clk_core),
        .clk_cfg     (clk_cfg),
        .rst_core_n  (rst_core_n),
        .rst_cfg_n   (rst_cfg_n),
        .smp_i       (smp_i),
        .smp_q       (smp_q),
        .smp_valid   (smp_valid),
        .llr_data    (llr_data),
        .llr_valid   (llr_valid),
        .llr_last    (llr_last),
        .llr_ready   (llr_ready),
        .slot_strobe (slot_strobe),
        .cfg_req     (cfg_req),
        .cfg_we      (cfg_we),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_ack     (cfg_ack),
        .cfg_rdata   (cfg_rdata),
        .scan_mode   (scan_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // CLOCKS
    initial begin
        clk_core = 1'b0;
        forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
    end

    initial begin
        clk_cfg = 1'b0;
        forever #(CFG_PERIOD / 2.0) clk_cfg = ~clk_cfg;
    end

    // CHECKS
    // Outputs are sampled mid-cycle on the falling edge. A domain is checked from the
    // first falling edge after its first rising edge under reset, because the interface
    // specification states llr_valid and cfg_ack low while the reset is applied.
    bit core_checking;
    bit cfg_checking;
    bit in_reset_core;
    bit in_reset_cfg;
    int core_cycles;
    int cfg_cycles;
    int unknown_llr_valid;
    int unknown_llr_last;
    int unknown_cfg_ack;
    int unknown_llr_data;
    int unknown_cfg_rdata;
    int reset_unknown;
    bit first_unknown[string];

    always @(posedge clk_core) begin
        if (rst_core_n === 1'b0) begin
            in_reset_core <= 1'b1;
        end
    end

    always @(posedge clk_cfg) begin
        if (rst_cfg_n === 1'b0) begin
            in_reset_cfg <= 1'b1;
        end
    end

    task automatic note_unknown(string name, bit during_reset);
        if (!first_unknown.exists(name)) begin
            first_unknown[name] = 1'b1;
            $display("%s first unknown at %0t%s", name, $realtime, during_reset ? ", in reset" : "");
        end
        if (during_reset) begin
            reset_unknown++;
        end
    endtask

    always @(negedge clk_core) begin
        if (in_reset_core) begin
            core_checking <= 1'b1;
        end
        if (core_checking) begin
            core_cycles++;
            if ($isunknown(llr_valid)) begin
                unknown_llr_valid++;
                note_unknown("llr_valid", rst_core_n !== 1'b1);
            end
            if ($isunknown(llr_last)) begin
                unknown_llr_last++;
                note_unknown("llr_last", rst_core_n !== 1'b1);
            end
            if ($isunknown(llr_data)) begin
                unknown_llr_data++;
            end
        end
    end

    always @(negedge clk_cfg) begin
        if (in_reset_cfg) begin
            cfg_checking <= 1'b1;
        end
        if (cfg_checking) begin
            cfg_cycles++;
            if ($isunknown(cfg_ack)) begin
                unknown_cfg_ack++;
                note_unknown("cfg_ack", rst_cfg_n !== 1'b1);
            end
            if (cfg_ack === 1'b1 && $isunknown(cfg_rdata)) begin
                unknown_cfg_rdata++;
            end
        end
    end

    // REGISTER ACCESS
    int ack_timeouts;

    task automatic cfg_access(input logic write, input logic [5:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
        int waited;
        @(negedge clk_cfg);
        cfg_req = 1'b1;
        cfg_we = write;
        cfg_addr = address;
        cfg_wdata = data;
        waited = 0;
        do begin
            @(posedge clk_cfg);
            waited++;
        end while (cfg_ack !== 1'b1 && waited < ACK_TIMEOUT);
        if (cfg_ack !== 1'b1) begin
            ack_timeouts++;
            $display("no acknowledge for address 0x%02h after %0d clk_cfg cycles", address, waited);
        end
        read_data = cfg_rdata;
        @(negedge clk_cfg);
        cfg_req = 1'b0;
        cfg_we = 1'b0;
        waited = 0;
        do begin
            @(posedge clk_cfg);
            waited++;
        end while (cfg_ack !== 1'b0 && waited < ACK_TIMEOUT);
        if (cfg_ack !== 1'b0) begin
            ack_timeouts++;
            $display("acknowledge for address 0x%02h not released after %0d clk_cfg cycles", address, waited);
        end
        $display("%s 0x%02h data 0x%08h", write ? "write" : "read ", address, write ? data : read_data);
    endtask

    // SAMPLES
    // After the strobe the samples keep the window, the search and the capture running.
    logic [15:0] noise;
    int          sample_phase;
    bit          samples_on;

    always @(posedge clk_core) begin
        if (samples_on) begin
            sample_phase <= (sample_phase == 2) ? 0 : sample_phase + 1;
            smp_valid <= (sample_phase == 0);
            noise <= {noise[14:0], noise[15] ^ noise[13] ^ noise[12] ^ noise[10]};
            smp_i <= {{4{noise[7]}}, noise[7:0]};
            smp_q <= {{4{noise[15]}}, noise[15:8]};
        end
    end

    // CASE PLAYER
    // A case from the test-case folder follows the slot, so that the search, the hand-off,
    // the tracking, the detector and the output run with real bursts. Its beats and end
    // reads are compared for the report only, because the system testbench checks them.
    localparam int MAX_SAMPLES = 1 << 18;
    localparam int MAX_EVENTS = 4096;
    localparam int MAX_READY = 1 << 16;
    localparam int MAX_BEATS = 1 << 14;

    typedef struct {
        logic [5:0]  address;
        logic [31:0] data;
    } write_request;

    logic [23:0] case_samples [0:MAX_SAMPLES-1];
    logic [79:0] case_events [0:MAX_EVENTS-1];
    logic [31:0] case_ready [0:MAX_READY-1];
    logic [51:0] case_expect [0:MAX_BEATS-1];
    write_request write_queue [$];
    bit  writer_busy;
    int  beats;
    int  last_beats;
    bit  counting;

    int  beat_mismatches;

    always @(posedge clk_core) begin
        if (counting && llr_valid === 1'b1 && llr_ready === 1'b1) begin
            if (beats >= MAX_BEATS || {3'b000, llr_last, llr_data} !== case_expect[beats]) begin
                beat_mismatches++;
            end
            beats++;
            if (llr_last === 1'b1) begin
                last_beats++;
            end
        end
    end

    task automatic register_writer();
        logic [31:0] unused;
        forever begin
            wait (write_queue.size() > 0);
            writer_busy = 1'b1;
            cfg_access(1'b1, write_queue[0].address, write_queue[0].data, unused);
            void'(write_queue.pop_front());
            writer_busy = 1'b0;
        end
    endtask

    task automatic play_case(string folder);
        int sample_count;
        int event_index;
        int expect_count;
        int cycle;
        int sample;
        int stall_end;
        int end_sample;
        int reads;
        int read_mismatches;
        logic [31:0] read_value;
        logic [7:0]  kind;
        logic        ready_bit;

        $readmemh({folder, "/samples.hex"}, case_samples);
        $readmemh({folder, "/events.hex"}, case_events);
        $readmemh({folder, "/ready.hex"}, case_ready);
        $readmemh({folder, "/expect.hex"}, case_expect);
        sample_count = 0;
        while (sample_count < MAX_SAMPLES && !$isunknown(case_samples[sample_count])) begin
            sample_count++;
        end
        expect_count = 0;
        while (expect_count < MAX_BEATS && case_expect[expect_count] !== {52{1'b1}}
               && !$isunknown(case_expect[expect_count])) begin
            expect_count++;
        end
        end_sample = sample_count;
        for (int index = 0; index < MAX_EVENTS && case_events[index][79:72] != 8'd0; index++) begin
            if (case_events[index][79:72] == 8'd4) begin
                end_sample = case_events[index][71:48];
            end
        end
        $display("case %s: %0d samples, ends at sample %0d, %0d beats expected", folder, sample_count, end_sample,
                 expect_count);

        fork
            register_writer();
        join_none

        counting = 1'b1;
        event_index = 0;
        stall_end = 0;
        for (cycle = 0; cycle < 3 * end_sample; cycle++) begin
            @(negedge clk_core);
            sample = cycle / 3;
            slot_strobe = 1'b0;
            smp_valid = 1'b0;
            if (cycle % 3 == 0) begin
                smp_valid = (sample < sample_count);
                smp_i = case_samples[sample][11:0];
                smp_q = case_samples[sample][23:12];
                while (event_index < MAX_EVENTS && case_events[event_index][79:72] != 8'd0
                       && case_events[event_index][71:48] == sample) begin
                    kind = case_events[event_index][79:72];
                    if (kind == 8'd1) begin
                        slot_strobe = 1'b1;
                    end else if (kind == 8'd2) begin
                        write_queue.push_back('{case_events[event_index][45:40], case_events[event_index][39:8]});
                    end else if (kind == 8'd3) begin
                        stall_end = cycle + 3 * case_events[event_index][39:8];
                    end
                    event_index++;
                end
            end
            ready_bit = (cycle / 32 < MAX_READY) ? case_ready[cycle / 32][cycle % 32] : 1'b1;
            llr_ready = (ready_bit !== 1'b0) && (cycle >= stall_end);
        end
        @(negedge clk_core);
        slot_strobe = 1'b0;
        smp_valid = 1'b0;
        llr_ready = 1'b1;
        wait (write_queue.size() == 0 && !writer_busy);

        reads = 0;
        read_mismatches = 0;
        for (int index = 0; index < MAX_EVENTS && case_events[index][79:72] != 8'd0; index++) begin
            if (case_events[index][79:72] == 8'd5) begin
                cfg_access(1'b0, case_events[index][45:40], 32'd0, read_value);
                reads++;
                if (read_value !== case_events[index][39:8]) begin
                    read_mismatches++;
                end
            end
        end
        counting = 1'b0;
        $display("case %s: %0d beats delivered (%0d last), %0d expected, %0d differ from the case; %0d of %0d end reads differ",
                 folder, beats, last_beats, expect_count, beat_mismatches, read_mismatches, reads);
    endtask

    // SEQUENCE
    string case_folder;
    int idle_cycles;
    int sample_cycles;
    logic [31:0] value;

    initial begin
        $timeformat(-9, 1, " ns", 0);
        if (!$value$plusargs("idle=%d", idle_cycles)) begin
            idle_cycles = 400;
        end
        if (!$value$plusargs("sample_cycles=%d", sample_cycles)) begin
            sample_cycles = 3600;
        end

        // Resets from time 0, each for exactly its minimum low time.
        rst_core_n = 1'b0;
        rst_cfg_n = 1'b0;
        smp_i = 12'd0;
        smp_q = 12'd0;
        smp_valid = 1'b0;
        llr_ready = 1'b1;
        slot_strobe = 1'b0;
        cfg_req = 1'b0;
        cfg_we = 1'b0;
        cfg_addr = 6'd0;
        cfg_wdata = 32'd0;
        scan_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = 8'd0;
        noise = 16'hACE1;

        fork
            begin
                #(CFG_RESET_CYCLES * CFG_PERIOD);
                rst_cfg_n = 1'b1;
            end
            begin
                #(CORE_RESET_CYCLES * CORE_PERIOD);
                rst_core_n = 1'b1;
            end
        join
        $display("resets released at %0t", $realtime);

        // Idle
        repeat (idle_cycles) @(posedge clk_core);

        // Register traffic
        cfg_access(1'b0, 6'h00, 32'd0, value);
        if (value !== ID_VALUE) begin
            $display("note: ID reads 0x%08h, expected 0x%08h", value, ID_VALUE);
        end
        cfg_access(1'b1, 6'h01, 32'd1, value);
        cfg_access(1'b0, 6'h01, 32'd0, value);
        if (value !== 32'd1) begin
            $display("note: CONTROL reads 0x%08h after writing 1", value);
        end

        // One slot
        @(negedge clk_core);
        slot_strobe = 1'b1;
        @(negedge clk_core);
        slot_strobe = 1'b0;
        samples_on = 1'b1;
        repeat (sample_cycles) @(posedge clk_core);
        samples_on = 1'b0;
        @(posedge clk_core);
        smp_valid <= 1'b0;
        repeat (idle_cycles) @(posedge clk_core);

        cfg_access(1'b0, 6'h13, 32'd0, value);
        cfg_access(1'b0, 6'h10, 32'd0, value);

        // Bursts
        if ($value$plusargs("case=%s", case_folder)) begin
            play_case(case_folder);
            repeat (idle_cycles) @(posedge clk_core);
        end

        // Report
        $display("checked %0d clk_core cycles and %0d clk_cfg cycles", core_cycles, cfg_cycles);
        $display("unknown cycles: llr_valid %0d, llr_last %0d, cfg_ack %0d (%0d of them during reset)",
                 unknown_llr_valid, unknown_llr_last, unknown_cfg_ack, reset_unknown);
        $display("data, reported only: llr_data unknown in %0d clk_core cycles, cfg_rdata unknown in %0d acknowledged clk_cfg cycles",
                 unknown_llr_data, unknown_cfg_rdata);
        if (unknown_llr_valid + unknown_llr_last + unknown_cfg_ack + ack_timeouts == 0 && core_cycles > 0 && cfg_cycles > 0) begin
            $display("PASS");
        end else begin
            $error("FAIL: %0d unknown control output cycles, %0d handshake timeouts",
                   unknown_llr_valid + unknown_llr_last + unknown_cfg_ack, ack_timeouts);
        end
        $finish;
    end

endmodule
