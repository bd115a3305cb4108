// Unit testbench for the register port, its handshake and its resets.
module register_port_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // CLOCKS AND RESETS
    // The clk_cfg period is slightly off 40 ns so that the phase between the
    // two clocks sweeps through every value during the run.
    logic clk_core = 1'b0;
    logic clk_cfg = 1'b0;
    logic rst_core_pin = 1'b0;
    logic rst_cfg_pin = 1'b0;

    always #4.1667 clk_core = ~clk_core;
    always #20.0131 clk_cfg = ~clk_cfg;

    wire core_rst_n;
    wire cfg_rst_n;

    reset_sync u_reset_sync_core (
        .clk         (clk_core),
        .reset_in_n  (rst_core_pin),
        .scan_mode   (1'b0),
        .reset_out_n (core_rst_n)
    );

    reset_sync u_reset_sync_cfg (
        .clk         (clk_cfg),
        .reset_in_n  (rst_cfg_pin),
        .scan_mode   (1'b0),
        .reset_out_n (cfg_rst_n)
    );

    // DESIGN
    logic        cfg_req = 1'b0;
    logic        cfg_we = 1'b0;
    logic [5:0]  cfg_addr = '0;
    logic [31:0] cfg_wdata = '0;
    wire         cfg_ack;
    wire  [31:0] cfg_rdata;

    logic [1:0]  bank0_state = 2'd0;
    logic [1:0]  bank1_state = 2'd0;
    logic        searching = 1'b0;
    logic        burst_event = 1'b0;
    logic        drop_event = 1'b0;
    logic        miss_event = 1'b0;
    logic        reject_event = 1'b0;
    logic        collision_event = 1'b0;
    logic        peak_found = 1'b0;
    logic [3:0]  peak_bin = '0;
    logic        handoff_load = 1'b0;
    logic [5:0]  handoff_cycles = '0;
    logic [1:0]  handoff_candidate = '0;
    logic [19:0] est_freq = '0;
    logic [15:0] est_index = '0;
    logic [10:0] est_timing = '0;

    wire        control_enable;
    wire [11:0] search_offset;
    wire [11:0] search_length;
    wire [6:0]  data_beats;
    wire [7:0]  peak_threshold;
    wire [7:0]  sync_threshold;
    wire [7:0]  llr_scale;
    wire [11:0] loop_gains;

    register_port dut (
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
        .scan_en           (1'b0),
        .bank0_state       (bank0_state),
        .bank1_state       (bank1_state),
        .searching         (searching),
        .burst_event       (burst_event),
        .drop_event        (drop_event),
        .miss_event        (miss_event),
        .reject_event      (reject_event),
        .collision_event   (collision_event),
        .peak_found        (peak_found),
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
        .peak_threshold    (peak_threshold),
        .sync_threshold    (sync_threshold),
        .llr_scale         (llr_scale),
        .loop_gains        (loop_gains),
        .mbist_busy          (1'b0),
        .mbist_status        (11'd0),
        .mbist_fail          (32'd0),
        .mbist_start_request ()
    );

    // REGISTER MODEL
    // Writable registers with their field masks and reset values.
    localparam int WRITABLE = 8;
    int unsigned writable_address [WRITABLE] = '{8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08};
    int unsigned writable_mask [WRITABLE] = '{32'h1, 32'hFFF, 32'hFFF, 32'h7F, 32'hFF, 32'hFF, 32'hFF, 32'hFFF};
    int unsigned writable_reset [WRITABLE] = '{0, 16, 1024, 117, 44, 36, 16, 32'h6FC};
    int unsigned model [WRITABLE];

    int errors = 0;
    int accesses = 0;
    bit measure = 1'b0;
    int ack_cycles_min = 1000;
    int ack_cycles_max = 0;

    task automatic fail(input string message);
        errors = errors + 1;
        $display("ERROR %0t: %s", $time, message);
    endtask

    function automatic int writable_slot(input int unsigned address);
        for (int k = 0; k < WRITABLE; k++) begin
            if (writable_address[k] == address)
                return k;
        end
        return -1;
    endfunction

    task automatic model_reset();
        for (int k = 0; k < WRITABLE; k++)
            model[k] = writable_reset[k];
    endtask

    function automatic int unsigned outputs_of(input int slot);
        case (slot)
            0: return control_enable;
            1: return search_offset;
            2: return search_length;
            3: return data_beats;
            4: return peak_threshold;
            5: return sync_threshold;
            6: return llr_scale;
            default: return loop_gains;
        endcase
    endfunction

    // HOST
    // The host drives and samples at falling edges of clk_cfg, half a cycle
    // away from the edges where the design samples and drives.
    logic host_hold = 1'b0;

    task automatic host_access(input bit write, input int unsigned address, input int unsigned data,
                               output int unsigned read_data, output bit acknowledged, input int limit);
        int cycles;
        acknowledged = 1'b0;
        read_data = 0;
        @(negedge clk_cfg);
        cfg_req = 1'b1;
        cfg_we = write;
        cfg_addr = address[5:0];
        cfg_wdata = data;
        cycles = 0;
        forever begin
            @(negedge clk_cfg);
            cycles = cycles + 1;
            if (cfg_ack === 1'b1) begin
                acknowledged = 1'b1;
                break;
            end
            if (!rst_cfg_pin && !host_hold)
                break;
            if (cycles > limit)
                break;
        end
        if (acknowledged) begin
            read_data = cfg_rdata;
            if (measure) begin
                if (cycles < ack_cycles_min)
                    ack_cycles_min = cycles;
                if (cycles > ack_cycles_max)
                    ack_cycles_max = cycles;
            end
        end
        cfg_req = 1'b0;
        cfg_we = $urandom_range(1);
        cfg_addr = $urandom_range(63);
        cfg_wdata = $urandom();
        if (acknowledged) begin
            // cfg_ack must be low from the second cycle after the first low cfg_req cycle
            @(negedge clk_cfg);
            if (cfg_ack !== 1'b1 && rst_cfg_pin && measure)
                fail("cfg_ack fell in the first cycle after cfg_req fell");
            @(negedge clk_cfg);
            if (cfg_ack !== 1'b0 && rst_cfg_pin)
                fail("cfg_ack still high two cycles after cfg_req fell");
        end
        accesses = accesses + 1;
    endtask

    task automatic write_register(input int unsigned address, input int unsigned data);
        int unsigned ignored;
        bit          acknowledged;
        host_access(1'b1, address, data, ignored, acknowledged, 40);
        if (!acknowledged)
            fail($sformatf("write to %02h not acknowledged", address));
    endtask

    task automatic read_register(input int unsigned address, output int unsigned data);
        bit acknowledged;
        host_access(1'b0, address, 0, data, acknowledged, 40);
        if (!acknowledged)
            fail($sformatf("read of %02h not acknowledged", address));
    endtask

    task automatic check_register(input int unsigned address, input int unsigned expected);
        int unsigned value;
        read_register(address, value);
        if (value !== expected)
            fail($sformatf("register %02h reads %08h, expected %08h", address, value, expected));
    endtask

    task automatic check_all_writable();
        for (int k = 0; k < WRITABLE; k++) begin
            check_register(writable_address[k], model[k]);
            if (outputs_of(k) != model[k])
                fail($sformatf("output of register %02h is %0h, expected %0h", writable_address[k], outputs_of(k), model[k]));
        end
    endtask

    // PROTOCOL MONITORS
    logic        ack_before = 1'b0;
    logic        request_before = 1'b0;
    logic [31:0] rdata_before;
    int          cfg_edges_core_reset = 0;

    always @(negedge clk_cfg) begin
        if (cfg_ack === 1'b1 && ack_before === 1'b1 && cfg_rdata !== rdata_before)
            fail("cfg_rdata changed while cfg_ack was high");
        if (cfg_ack === 1'b1 && ack_before !== 1'b1 && request_before !== 1'b1)
            fail("cfg_ack rose without a request");
        if (cfg_ack !== 1'b0 && !rst_cfg_pin)
            fail("cfg_ack high while clk_cfg logic is in reset");
        if (cfg_ack === 1'b1 && ack_before !== 1'b1 && cfg_edges_core_reset >= 4)
            fail("cfg_ack rose while the core was in reset");
        if (rst_cfg_pin && cfg_ack === 1'bx)
            fail("cfg_ack unknown out of reset");
        ack_before = cfg_ack;
        rdata_before = cfg_rdata;
        request_before = cfg_req;
    end

    always @(posedge clk_cfg) begin
        if (!rst_core_pin)
            cfg_edges_core_reset <= cfg_edges_core_reset + 1;
        else
            cfg_edges_core_reset <= 0;
    end

    // EVENT SOURCES
    // Counted events are pulsed on clk_core while event_run is set, and the
    // bench keeps its own count of each.
    bit          event_run = 1'b0;
    int unsigned event_count [5];

    always @(negedge clk_core) begin
        burst_event = 1'b0;
        drop_event = 1'b0;
        miss_event = 1'b0;
        reject_event = 1'b0;
        if (event_run && rst_core_pin && core_rst_n) begin
            case ($urandom_range(40))
                0: begin burst_event = 1'b1; event_count[0] = event_count[0] + 1; end
                1: begin drop_event = 1'b1; event_count[1] = event_count[1] + 1; end
                2: begin miss_event = 1'b1; event_count[2] = event_count[2] + 1; end
                3: begin reject_event = 1'b1; event_count[3] = event_count[3] + 1; end
                default: ;
            endcase
        end
    end

    task automatic clear_event_counts();
        for (int k = 0; k < 5; k++)
            event_count[k] = 0;
    endtask

    // Reads a counter while it runs. The snapshot must lie between the counts
    // at the request and at the acknowledge.
    task automatic check_running_counter(input int slot);
        int unsigned count_before;
        int unsigned count_after;
        int unsigned value;
        count_before = event_count[slot];
        read_register(8'h11 + slot, value);
        count_after = event_count[slot];
        if (value < count_before || value > count_after)
            fail($sformatf("counter %02h reads %0d outside [%0d, %0d]", 8'h11 + slot, value, count_before, count_after));
    endtask

    // RESET DRIVERS
    task automatic core_reset(input int cycles);
        rst_core_pin <= 1'b0;
        repeat (cycles) @(posedge clk_core);
        #1.3;
        rst_core_pin <= 1'b1;
    endtask

    task automatic cfg_reset(input int cycles);
        rst_cfg_pin <= 1'b0;
        repeat (cycles) @(posedge clk_cfg);
        #3.7;
        rst_cfg_pin <= 1'b1;
    endtask

    // TESTS
    task automatic test_reset_values();
        check_register(8'h00, 32'h4B424431);
        check_all_writable();
        for (int address = 8'h10; address <= 8'h19; address++)
            check_register(address, 0);
    endtask

    task automatic test_read_write();
        int unsigned value;
        int unsigned old_value;
        int unsigned read_back;
        bit          acknowledged;
        int          slot;
        for (int n = 0; n < 120; n++) begin
            slot = $urandom_range(WRITABLE - 1);
            value = $urandom();
            host_access(1'b1, writable_address[slot], value, old_value, acknowledged, 40);
            if (!acknowledged)
                fail("write not acknowledged");
            if (old_value !== model[slot])
                fail($sformatf("write to %02h returned %08h, expected the old value %08h", writable_address[slot], old_value, model[slot]));
            model[slot] = value & writable_mask[slot];
            if (outputs_of(slot) != model[slot])
                fail($sformatf("output of %02h not updated", writable_address[slot]));
            if ($urandom_range(3) == 0)
                check_all_writable();
        end

        // Read-only and unlisted addresses
        for (int address = 0; address < 64; address++) begin
            if (writable_slot(address) < 0) begin
                host_access(1'b1, address, $urandom(), read_back, acknowledged, 40);
                if (!acknowledged)
                    fail("write to a read-only address not acknowledged");
            end
        end
        check_register(8'h00, 32'h4B424431);
        for (int address = 1; address < 64; address++) begin
            if (writable_slot(address) < 0 && (address < 8'h10 || address > 8'h19))
                check_register(address, 0);
        end
        check_all_writable();
    endtask

    task automatic test_status();
        logic [3:0] found;
        for (int n = 0; n < 16; n++) begin
            bank0_state = $urandom_range(3);
            bank1_state = $urandom_range(3);
            searching = $urandom_range(1);
            check_register(8'h10, {27'd0, searching, bank1_state, bank0_state});
        end

        // Last burst registers load at the hand-off, the bin at the peak
        found = $urandom_range(15);
        @(negedge clk_core);
        peak_bin = found;
        peak_found = 1'b1;
        @(negedge clk_core);
        peak_found = 1'b0;
        peak_bin = found ^ 4'hF;
        repeat (10) @(negedge clk_core);
        handoff_cycles = $urandom_range(63);
        handoff_candidate = $urandom_range(3);
        est_freq = $urandom();
        est_index = $urandom();
        est_timing = $urandom();
        handoff_load = 1'b1;
        @(negedge clk_core);
        handoff_load = 1'b0;
        @(negedge clk_core);
        check_register(8'h15, {16'd0, found, 2'b00, handoff_candidate, 2'b00, handoff_cycles});
        check_register(8'h16, {12'd0, est_freq});
        check_register(8'h17, {16'd0, est_index});
        check_register(8'h18, {21'd0, est_timing});

        // Collision flag is sticky
        check_register(8'h19, 0);
        @(negedge clk_core);
        collision_event = 1'b1;
        @(negedge clk_core);
        collision_event = 1'b0;
        check_register(8'h19, 1);
        repeat (20) @(posedge clk_core);
        check_register(8'h19, 1);
    endtask

    task automatic test_counters();
        clear_event_counts();
        event_run = 1'b1;
        for (int n = 0; n < 60; n++)
            check_running_counter($urandom_range(3));
        event_run = 1'b0;
        repeat (20) @(posedge clk_core);
        for (int k = 0; k < 4; k++)
            check_register(8'h11 + k, event_count[k]);
    endtask

    // rst_core_n alone in the middle of a write. Outcomes follow the rules
    // for an access in flight.
    task automatic test_core_reset_write(input int delay_ps, input int length);
        int          slot;
        int unsigned value;
        int unsigned ignored;
        bit          acknowledged;
        realtime     request_time;
        realtime     reset_time;
        realtime     ack_time;
        int unsigned now;
        slot = $urandom_range(1, WRITABLE - 1);
        value = ($urandom() & writable_mask[slot]) | 1;
        if (value == writable_reset[slot])
            value = value ^ 2;
        value = value & writable_mask[slot];
        reset_time = 0;
        fork
            begin
                @(posedge clk_cfg);
                request_time = $realtime;
                host_access(1'b1, writable_address[slot], value, ignored, acknowledged, 200);
                ack_time = $realtime;
            end
            begin
                @(posedge clk_cfg);
                #(delay_ps * 1ps);
                reset_time = $realtime;
                core_reset(length);
            end
        join
        if (!acknowledged)
            fail("write across a core reset never acknowledged");
        model_reset();
        read_register(writable_address[slot], now);
        if (reset_time < request_time + 80.0) begin
            if (now !== value)
                fail($sformatf("write before the core's access cycle lost: %0h, expected %0h", now, value));
            model[slot] = value;
        end else if (now === value) begin
            model[slot] = value;
        end else if (now !== writable_reset[slot]) begin
            fail($sformatf("register %02h reads %0h after a core reset, neither %0h nor %0h", writable_address[slot], now, value, writable_reset[slot]));
        end
        check_all_writable();
    endtask

    // rst_core_n alone after the acknowledge: the write is cleared.
    task automatic test_core_reset_after_ack();
        int slot;
        slot = $urandom_range(1, WRITABLE - 1);
        write_register(writable_address[slot], writable_reset[slot] ^ 1);
        core_reset(24);
        model_reset();
        check_all_writable();
    endtask

    // rst_core_n during a read: the value is the one before or after.
    task automatic test_core_reset_read(input int delay_ps);
        int          slot;
        int unsigned value;
        int unsigned written;
        bit          acknowledged;
        slot = $urandom_range(1, WRITABLE - 1);
        written = (writable_reset[slot] ^ 32'h5) & writable_mask[slot];
        write_register(writable_address[slot], written);
        fork
            host_access(1'b0, writable_address[slot], 0, value, acknowledged, 200);
            begin
                @(posedge clk_cfg);
                #(delay_ps * 1ps);
                core_reset(24);
            end
        join
        if (!acknowledged)
            fail("read across a core reset never acknowledged");
        if (value !== written && value !== writable_reset[slot])
            fail($sformatf("read across a core reset gave %0h, neither %0h nor %0h", value, written, writable_reset[slot]));
        model_reset();
        check_all_writable();
    endtask

    // rst_cfg_n alone in the middle of an access. The host belongs to the
    // clk_cfg domain, so its request falls with the reset unless it holds.
    task automatic test_cfg_reset(input int delay_ps, input bit hold, input bit write);
        int          slot;
        int unsigned value;
        int unsigned read_value;
        int unsigned now;
        bit          acknowledged;
        slot = $urandom_range(1, WRITABLE - 1);
        value = ($urandom() & writable_mask[slot]);
        if (value == model[slot])
            value = value ^ 1;
        host_hold = hold;
        fork
            begin
                host_access(write, writable_address[slot], value, read_value, acknowledged, 200);
            end
            begin
                @(posedge clk_cfg);
                #(delay_ps * 1ps);
                cfg_reset(4);
                if (!hold) begin
                    cfg_req = 1'b0;
                end
            end
        join
        host_hold = 1'b0;
        repeat (2) @(posedge clk_cfg);
        read_register(writable_address[slot], now);
        if (write) begin
            if (hold && acknowledged) begin
                if (now !== value)
                    fail($sformatf("held write across a cfg reset reads %0h, expected %0h", now, value));
            end
            if (now !== value && now !== model[slot])
                fail($sformatf("write across a cfg reset left %0h, neither %0h nor %0h", now, value, model[slot]));
            model[slot] = now;
        end else if (hold && acknowledged && read_value !== model[slot]) begin
            fail($sformatf("held read across a cfg reset gave %0h, expected %0h", read_value, model[slot]));
        end
        if (hold && !acknowledged)
            fail("held request across a cfg reset never completed");
        check_all_writable();
    endtask

    // An access in the first cycle after each reset ends.
    task automatic test_access_after_reset();
        int unsigned value;
        rst_cfg_pin <= 1'b0;
        repeat (4) @(posedge clk_cfg);
        #2.9;
        rst_cfg_pin <= 1'b1;
        write_register(8'h07, 8'h5A);
        model[6] = 32'h5A;
        check_register(8'h07, 32'h5A);
        rst_core_pin <= 1'b0;
        repeat (24) @(posedge clk_core);
        #0.7;
        rst_core_pin <= 1'b1;
        model_reset();
        read_register(8'h07, value);
        if (value !== 16)
            fail($sformatf("read right after core reset gave %0h", value));
        check_all_writable();
        // both together
        fork
            core_reset(24);
            cfg_reset(4);
        join
        model_reset();
        write_register(8'h02, 12'h123);
        model[1] = 32'h123;
        check_all_writable();
    endtask

    // WATCHDOG
    initial begin
        #20ms;
        $fatal(1, "register_port_tb FAILED: timeout");
    end

    // SEQUENCE
    initial begin
        model_reset();
        clear_event_counts();
        #100;
        rst_core_pin <= 1'b1;
        #37;
        rst_cfg_pin <= 1'b1;
        repeat (4) @(posedge clk_cfg);

        test_reset_values();
        measure = 1'b1;
        test_read_write();
        test_status();
        test_counters();
        measure = 1'b0;
        for (int n = 0; n < 60; n++)
            test_core_reset_write(n * 5100 + $urandom_range(5000), (n % 4 == 0) ? 24 : 24 + $urandom_range(40));
        for (int n = 0; n < 10; n++)
            test_core_reset_after_ack();
        for (int n = 0; n < 40; n++)
            test_core_reset_read(n * 7300 + $urandom_range(7000));
        for (int n = 0; n < 80; n++)
            test_cfg_reset((n / 4) * 15000 + $urandom_range(14000), n[0], n[1]);
        test_access_after_reset();
        test_read_write();

        // cfg_ack must be high in the fifth or sixth cycle after the first
        // request cycle.
        if (ack_cycles_min < 5 || ack_cycles_max > 6)
            fail($sformatf("cfg_ack came after %0d to %0d cycles", ack_cycles_min, ack_cycles_max));
        $display("register_port_tb: %0d accesses, cfg_ack high in cycle %0d to %0d after the first request cycle, %0d errors", accesses, ack_cycles_min, ack_cycles_max, errors);
        if (errors != 0)
            $fatal(1, "register_port_tb FAILED");
        $display("register_port_tb PASSED");
        $finish;
    end

endmodule
