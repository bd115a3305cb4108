`timescale 1ns/1ps

module karnali_bdm_preload_tb;

  `include "saturation_harness.svh"

  localparam longint WATCHDOG_NS = 5_000_000;
  localparam int SAMPLE_CAPACITY = 1 << 14;

  initial begin
    #(WATCHDOG_NS * 1ns);
    $display("BENCH FAIL watchdog at %0t ns", $time);
    $finish;
  end

  // PRELOAD
  // preload_counter loads one of the four event counters between two events. On the RTL the
  // counter register is written at a falling core edge. A netlist gets
  // tests/saturation/netlist_preload.py's include instead, which forces D of the counter's 16 flops
  // and GATE of its clock gate across one rising edge.
`ifdef NETLIST_PRELOAD
  `include "netlist_preload.svh"
`else
  task automatic preload_counter(input logic [5:0] address, input logic [15:0] value);
    @(negedge clk_core);
    case (address)
      REG_BURST_COUNT:  dut.u_register_port.u_register_file.burst_count = value;
      REG_DROP_COUNT:   dut.u_register_port.u_register_file.drop_count = value;
      REG_MISS_COUNT:   dut.u_register_port.u_register_file.miss_count = value;
      REG_REJECT_COUNT: dut.u_register_port.u_register_file.reject_count = value;
      default: fail($sformatf("no counter at 0x%02h", address));
    endcase
    @(negedge clk_core);
  endtask
`endif

  task automatic preload(input logic [5:0] address, input logic [15:0] value);
    preload_counter(address, value);
    expected[address] = value;
    $display("%0s preloaded with %h", counter_name(address), value);
  endtask

  // CASE STREAM
  // Samples and strobes of the workload case (tests/cases/workload), whose first three slots carry a
  // burst each. The reference model gives the outcomes below with SYNC_THRESHOLD 255 or 36.
  logic [23:0] samples [0:SAMPLE_CAPACITY-1];
  int          next_sample;

  task automatic load_samples();
    string path;
    if (!$value$plusargs("samples=%s", path))
      path = "tests/cases/workload/samples.hex";
    for (int k = 0; k < SAMPLE_CAPACITY; k++)
      samples[k] = 24'hxxxxxx;
    $readmemh(path, samples);
    if ($isunknown(samples[10000]))
      fail($sformatf("%0s holds fewer than 10001 samples", path));
  endtask

  // Plays samples first to last, with strobes at the given samples (-1 for none).
  task automatic play(input int first, input int last, input int strobe0, input int strobe1, input int strobe2);
    for (int s = first; s <= last; s++) begin
      drive_sample(s == strobe0 || s == strobe1 || s == strobe2, samples[s]);
      next_sample = s + 1;
    end
  endtask

  task automatic wait_sample(input int sample);
    while (next_sample < sample)
      @(negedge clk_core);
  endtask

  task automatic check_flag(input string when, input bit wanted);
    logic [31:0] data;
    read_register(REG_STATUS, data);
    expect_value({when, ": STATUS[5]"}, {31'd0, data[5]}, {31'd0, wanted});
  endtask

  task automatic check_count(input string when, input logic [5:0] address);
    check_register({when, ": ", counter_name(address)}, address, {16'd0, expected[address]});
  endtask

  task automatic check_reset(input string when);
    apply_core_reset();
    llr_ready = 1'b1;
    clear_expected();
    check_counters(when, 32'd0);
  endtask

  // MISS_COUNT
  task automatic run_miss();
    start_slots();
    add_events(MISS, 4);
    find_access_cycle();
    preload(REG_MISS_COUNT, 16'hFFFC);
    check_saturation(MISS, 32'd0, STATUS_SEARCHING);
    check_reset("core reset after MISS_COUNT saturated");
  endtask

  // DROP_COUNT
  // llr_ready stays low, so the detector keeps bank 0 with burst 0 and bank 1 stays full with
  // burst 1 (last data sample 8962). Every later window then finds no free bank.
  localparam logic [31:0] STATUS_HELD = 32'h0B;   // bank 0 reading, bank 1 full

  task automatic run_drop();
    llr_ready = 1'b0;
    write_register(REG_SEARCH_OFFSET, 32'd4);
    write_register(REG_CONTROL, 32'd1);
    play(0, 9400, 768, 4864, -1);
    expected[REG_BURST_COUNT] = 16'd1;
    check_counters("two bursts held", STATUS_HELD);
    add_events(DROP, 3);
    check_counters("three drops", STATUS_HELD);
    preload(REG_DROP_COUNT, 16'hFFFC);
    check_saturation(DROP, STATUS_HELD, STATUS_HELD);
    check_reset("core reset after DROP_COUNT saturated");
  endtask

  // REJECT_COUNT AND BURST_COUNT
  // Slot 0 (strobe at sample 768) carries a burst whose detector starts by sample 4987. With
  // SYNC_THRESHOLD 255 from sample 4600 on, slot 1 (strobe 4864) rejects its sync word near sample
  // 5189 and slot 2 (strobe 8960) near sample 9287, and both windows then close as misses.
  task automatic run_reject_and_burst();
    write_register(REG_SEARCH_OFFSET, 32'd4);
    write_register(REG_CONTROL, 32'd1);
    preload(REG_BURST_COUNT, 16'hFFFF);
    preload(REG_REJECT_COUNT, 16'hFFFE);
    check_counters("BURST_COUNT and REJECT_COUNT preloaded", 32'd0);
    fork
      play(0, 10200, 768, 4864, 8960);
      begin
        wait_sample(4600);
        write_register(REG_SYNC_THRESHOLD, 32'd255);

        wait_sample(5040);
        expected[REG_BURST_COUNT] = 16'd0;
        check_count("burst 0 handed to the detector", REG_BURST_COUNT);
        check_flag("BURST_COUNT wrapped", 1'b0);
        check_count("before the slot 1 rejection", REG_REJECT_COUNT);

        wait_sample(6000);
        expected[REG_REJECT_COUNT] = 16'hFFFF;
        expected[REG_MISS_COUNT] = 16'd1;
        check_count("slot 1 rejected", REG_REJECT_COUNT);
        check_flag("slot 1 rejected", 1'b0);
        check_count("slot 1 closed", REG_MISS_COUNT);

        wait_sample(10100);
        expected[REG_MISS_COUNT] = 16'd2;
        check_counters("slot 2 rejected at 0xFFFF", STATUS_SATURATED);
        check_flag("later read", 1'b1);
      end
    join
    write_register(REG_SYNC_THRESHOLD, 32'd36);
    check_reset("core reset after REJECT_COUNT saturated");
  endtask

  initial begin
    string test;
    next_sample = 0;
    if (!$value$plusargs("test=%s", test))
      test = "preload";
    load_samples();
    apply_resets();
    clear_expected();
    check_counters("after reset", 32'd0);
    case (test)
      "preload": begin
        run_miss();
        run_reject_and_burst();
        run_drop();
      end
      default: fail($sformatf("unknown test %0s", test));
    endcase
    $display("%0d checks, %0d failed", checks, errors);
    if (errors == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
