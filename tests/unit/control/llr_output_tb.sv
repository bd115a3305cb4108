// Unit testbench for the LLR output stage.
module llr_output_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int BURSTS = 40;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        unit_enable = 1'b0;
    logic        bit_valid = 1'b0;
    logic [11:0] bit_llr = '0;
    logic        bit_last = 1'b0;
    logic [7:0]  cfg_llr_scale = 8'd16;
    logic        llr_ready = 1'b0;
    logic        bit_stall;
    logic [47:0] llr_data;
    logic        llr_valid;
    logic        llr_last;

    always #4.1667 clk = ~clk;

    llr_output dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .unit_enable   (unit_enable),
        .bit_valid     (bit_valid),
        .bit_llr       (bit_llr),
        .bit_last      (bit_last),
        .cfg_llr_scale (cfg_llr_scale),
        .llr_ready     (llr_ready),
        .bit_stall     (bit_stall),
        .llr_data      (llr_data),
        .llr_valid     (llr_valid),
        .llr_last      (llr_last)
    );

    // REFERENCE
    // Lane rule: saturate(round_half_even(L * S / 64), -31, +31).
    function automatic logic [5:0] lane_value(input int llr, input int scale);
        int product;
        int quotient;
        int remainder;
        product = llr * scale;
        quotient = product >>> 6;
        remainder = product - quotient * 64;
        if (remainder > 32 || (remainder == 32 && (quotient & 1) != 0))
            quotient = quotient + 1;
        if (quotient > 31)
            quotient = 31;
        if (quotient < -31)
            quotient = -31;
        return quotient[5:0];
    endfunction

    // Rounding and saturation cases with their expected lane values.
    int directed_llr [16] = '{96, 160, -96, -160, 224, 32, -32, 2047, -2048, 1984, -1984, -2048, 1, 1, 3, 5};
    int directed_scale [16] = '{1, 1, 1, 1, 1, 1, 1, 255, 255, 1, 1, 1, 63, 32, 32, 32};
    int directed_lane [16] = '{2, 2, -2, -2, 4, 0, 0, 31, -31, 31, -31, -31, 1, 0, 2, 2};

    logic [48:0] expected [$];
    int          errors = 0;
    int          beats_seen = 0;
    int          beats_sent = 0;
    int          stall_cycles = 0;
    int          ready_mode = 0;

    task automatic fail(input string message);
        errors = errors + 1;
        $display("ERROR %0t: %s", $time, message);
    endtask

    initial begin
        for (int k = 0; k < 16; k++) begin
            if ($signed(lane_value(directed_llr[k], directed_scale[k])) != directed_lane[k])
                fail($sformatf("reference rounds %0d * %0d wrongly", directed_llr[k], directed_scale[k]));
        end
    end

    // DETECTOR MODEL
    // A bit may be offered in a cycle only if bit_stall was low in the one
    // before. Every pin is sampled at the falling edge, where it is stable.
    logic stall_seen = 1'b0;
    always @(negedge clk) begin
        if (rst_n && bit_valid && stall_seen)
            fail("bit_valid high in the cycle after bit_stall");
        if (bit_stall)
            stall_cycles = stall_cycles + 1;
        stall_seen = bit_stall;
    end

    task automatic send_burst(input int beats, input int gap_percent, input bit directed);
        logic [47:0] beat;
        int          llr;
        int          scale;
        int          count;
        count = 0;
        unit_enable <= 1'b1;
        @(posedge clk);
        while (count < beats * 8) begin
            if (!stall_seen && ($urandom_range(99) >= gap_percent)) begin
                if (directed && count < 16) begin
                    llr = directed_llr[count];
                    scale = directed_scale[count];
                end else begin
                    case ($urandom_range(3))
                        0: llr = $urandom_range(4095) - 2048;
                        1: llr = $urandom_range(127) - 64;
                        2: llr = ($urandom_range(63) - 32) * 2 + 1;
                        default: llr = ($urandom_range(1) != 0) ? 2047 - $urandom_range(200) : -2048 + $urandom_range(200);
                    endcase
                    scale = ($urandom_range(3) == 0) ? $urandom_range(255) : (1 << $urandom_range(7));
                end
                bit_valid <= 1'b1;
                bit_llr <= llr[11:0];
                bit_last <= (count == beats * 8 - 1);
                cfg_llr_scale <= scale[7:0];
                beat[6 * (count % 8) +: 6] = lane_value(llr, scale);
                if (count % 8 == 7) begin
                    expected.push_back({(count == beats * 8 - 1), beat});
                    beats_sent = beats_sent + 1;
                end
                count = count + 1;
            end else begin
                bit_valid <= 1'b0;
                bit_last <= 1'b0;
            end
            @(posedge clk);
        end
        bit_valid <= 1'b0;
        bit_last <= 1'b0;
        unit_enable <= 1'b0;
    endtask

    // DECODER MODEL
    int toggle = 0;
    int hold = 0;
    always @(posedge clk) begin
        toggle <= toggle + 1;
        case (ready_mode)
            0: llr_ready <= 1'b1;
            1: llr_ready <= ($urandom_range(1) == 0);
            2: llr_ready <= toggle[0];
            3: begin
                if (hold > 0) begin
                    hold <= hold - 1;
                    llr_ready <= 1'b0;
                end else if ($urandom_range(60) == 0) begin
                    hold <= $urandom_range(400) + 20;
                    llr_ready <= 1'b0;
                end else begin
                    llr_ready <= 1'b1;
                end
            end
            default: llr_ready <= ($urandom_range(9) == 0);
        endcase
    end

    // STREAM CHECKER
    logic        held_valid = 1'b0;
    logic [48:0] held_beat;

    always @(negedge clk) begin
        if (rst_n) begin
            if (held_valid && (!llr_valid || {llr_last, llr_data} != held_beat))
                fail("beat changed or withdrawn before transfer");
            if (llr_valid && llr_ready) begin
                if (expected.size() == 0) begin
                    fail("beat without an expected one");
                end else begin
                    if ({llr_last, llr_data} != expected[0])
                        fail($sformatf("beat %0d is %013h, expected %013h", beats_seen, {llr_last, llr_data}, expected[0]));
                    void'(expected.pop_front());
                end
                beats_seen = beats_seen + 1;
            end
            held_valid = llr_valid && !llr_ready;
            held_beat = {llr_last, llr_data};
        end
    end

    // WATCHDOG
    initial begin
        #5ms;
        $fatal(1, "llr_output_tb FAILED: timeout with %0d beats outstanding", expected.size());
    end

    // SEQUENCE
    initial begin
        int beats;
        repeat (5) @(posedge clk);
        rst_n <= 1'b1;
        repeat (3) @(posedge clk);
        for (int burst = 0; burst < BURSTS; burst++) begin
            ready_mode = burst % 5;
            beats = (burst % 7 == 3) ? 118 : $urandom_range(12) + 1;
            send_burst(beats, (burst % 3 == 0) ? 0 : $urandom_range(70), burst == 0);
            repeat ($urandom_range(40)) @(posedge clk);
        end
        ready_mode = 0;
        repeat (2000) @(posedge clk);
        if (expected.size() != 0)
            fail($sformatf("%0d beats never came out", expected.size()));
        if (beats_seen != beats_sent)
            fail($sformatf("%0d beats out for %0d sent", beats_seen, beats_sent));
        if (stall_cycles == 0)
            fail("bit_stall never rose, so the stall path was not exercised");
        $display("llr_output_tb: %0d beats in %0d bursts, %0d stall cycles, %0d errors", beats_seen, BURSTS, stall_cycles, errors);
        if (errors != 0)
            $fatal(1, "llr_output_tb FAILED");
        $display("llr_output_tb PASSED");
        $finish;
    end

endmodule
