`timescale 1ns / 1ps

module trellis_detector_tb;

    localparam int WORDS_PER_BURST = 1024;
    localparam int LLRS_PER_BURST = 944;
    localparam int BURSTS = 14;
    localparam int TIMEOUT = 400000;

    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        unit_enable = 1'b0;
    logic        detector_start = 1'b0;
    logic [6:0]  detector_beats = 7'd0;
    logic        detector_done;
    logic        detector_read;
    logic [9:0]  detector_address;
    logic [31:0] detector_data;
    logic        bit_valid;
    logic [11:0] bit_llr;
    logic        bit_last;
    logic        bit_stall = 1'b0;

    always #4.1667 clk = ~clk;

    trellis_detector dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
        .scan_mode        (1'b0),
        .unit_enable      (unit_enable),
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
        .test_enable        (1'b0),
        .bist_enable        (1'b0),
        .bist_memory_enable (1'b0),
        .bist_write         (1'b0),
        .bist_address       (6'd0),
        .bist_data          (192'd0),
        .test_read_data     ()
    );

    // VECTORS
    logic [31:0] words [0:BURSTS*WORDS_PER_BURST-1];
    logic [11:0] llrs [0:BURSTS*LLRS_PER_BURST-1];
    logic [47:0] bursts [0:BURSTS-1];

    initial begin
        $readmemh("words.hex", words);
        $readmemh("llrs.hex", llrs);
        $readmemh("bursts.hex", bursts);
    end

    // BURST BUFFER
    // Read data is valid exactly three cycles after the request and garbage otherwise.
    int          bank_base = 0;
    logic [31:0] read_stage [1:3];
    logic [3:1]  read_valid = 3'b000;

    always @(posedge clk) begin
        read_valid <= {read_valid[2:1], detector_read};
        read_stage[1] <= words[bank_base + detector_address];
        read_stage[2] <= read_stage[1];
        read_stage[3] <= read_stage[2];
    end

    assign detector_data = read_valid[3] ? read_stage[3] : 32'hA5C3_5A3C ^ {22'd0, detector_address};

    // STALL
    int   stall_mode = 0;
    int   stall_run = 0;
    logic stall_previous = 1'b0;

    always @(posedge clk) begin
        case (stall_mode)
            1: bit_stall <= ($urandom_range(0, 99) < 35);
            2: begin
                if (stall_run > 0) begin
                    stall_run <= stall_run - 1;
                end else if ($urandom_range(0, 99) < 3) begin
                    stall_run <= $urandom_range(1, 300);
                end
                bit_stall <= (stall_run > 0);
            end
            3: bit_stall <= ~bit_stall;
            default: bit_stall <= 1'b0;
        endcase
        stall_previous <= bit_stall;
    end

    // CHECKS
    int errors = 0;
    int received = 0;
    int expected_bits = 0;
    int llr_base = 0;
    int last_seen = 0;
    int done_seen = 0;
    logic last_previous = 1'b0;
    int cycle_count = 0;
    int start_cycle = 0;
    int done_cycle = 0;
    int stall_cycles = 0;
    logic running = 1'b0;

    always @(posedge clk) begin
        cycle_count <= cycle_count + 1;
        if (detector_start) begin
            start_cycle <= cycle_count;
            stall_cycles <= 0;
            running <= 1'b1;
        end else if (running && bit_stall) begin
            stall_cycles <= stall_cycles + 1;
        end
        if (detector_done) begin
            running <= 1'b0;
        end
        if (rst_n) begin
            if (bit_valid && stall_previous) begin
                $error("bit presented in the cycle after a stall");
                errors++;
            end
            if (bit_valid) begin
                if (received >= expected_bits) begin
                    $error("extra bit %0d", received);
                    errors++;
                end else begin
                    if (bit_llr !== llrs[llr_base + received]) begin
                        if (errors < 20) begin
                            $error("bit %0d: LLR %0d, expected %0d", received, $signed(bit_llr),
                                   $signed(llrs[llr_base + received]));
                        end
                        errors++;
                    end
                    if (bit_last !== (received == expected_bits - 1)) begin
                        $error("bit %0d: bit_last %b", received, bit_last);
                        errors++;
                    end
                end
                received++;
            end
            if (detector_done) begin
                if (!(last_previous && received == expected_bits)) begin
                    $error("detector_done not in the cycle after the last bit");
                    errors++;
                end
                done_cycle <= cycle_count;
                done_seen++;
            end
            last_previous <= bit_valid && bit_last;
        end
    end

    // SEQUENCE
    int cycles;

    // Reset falls after time zero, so that every register sees its edge whatever its start state.
    initial begin
        #1 rst_n = 1'b0;
        repeat (5) @(posedge clk);
        rst_n <= 1'b1;
        repeat (3) @(posedge clk);

        for (int burst = 0; burst < BURSTS; burst++) begin
            bank_base = burst * WORDS_PER_BURST;
            llr_base = burst * LLRS_PER_BURST;
            expected_bits = 8 * (bursts[burst][46:40] + 1);
            stall_mode <= bursts[burst][39:32];
            received = 0;
            done_seen = 0;
            // The unit enable rises one cycle ahead of the start and falls after done.
            unit_enable <= 1'b1;
            @(posedge clk);
            detector_beats <= bursts[burst][46:40];
            detector_start <= 1'b1;
            @(posedge clk);
            detector_start <= 1'b0;
            detector_beats <= 7'bx;
            cycles = 1;
            while (done_seen == 0 && cycles < TIMEOUT) begin
                @(posedge clk);
                cycles++;
            end
            @(negedge clk);
            if (done_seen == 0) begin
                $error("burst %0d timed out", burst);
                errors++;
            end
            if (received != expected_bits) begin
                $error("burst %0d: %0d bits, expected %0d", burst, received, expected_bits);
                errors++;
            end
            $display("burst %0d: %0d bits, stall mode %0d, %0d cycles from start to done, %0d of them stalled",
                     burst, expected_bits, stall_mode, done_cycle - start_cycle, stall_cycles);

            // DETECTOR TIME
            // A stall can only lengthen the burst, by at most the cycles it lasts.
            if (done_cycle - start_cycle < int'(bursts[burst][31:16])
                || done_cycle - start_cycle > int'(bursts[burst][15:0]) + stall_cycles) begin
                $error("burst %0d: %0d cycles from start to done, the model allows %0d to %0d plus %0d stalled",
                       burst, done_cycle - start_cycle, bursts[burst][31:16], bursts[burst][15:0], stall_cycles);
                errors++;
            end
            stall_mode <= 0;
            unit_enable <= 1'b0;
            repeat (4) @(posedge clk);
            if (detector_done || bit_valid) begin
                $error("outputs not idle after done");
                errors++;
            end
        end

        if (errors == 0) begin
            $display("PASS: %0d bursts", BURSTS);
        end else begin
            $error("FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
