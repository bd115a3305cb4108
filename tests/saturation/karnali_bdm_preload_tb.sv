`timescale 1ns/1ps

module karnali_bdm_preload_tb;

  `include "saturation_harness.svh"

  localparam longint WATCHDOG_NS = 5_000_000;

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
  task automatic run_drop();
    stream_drops();
    preload(REG_DROP_COUNT, 16'hFFFC);
    check_saturation(DROP, STATUS_HELD, STATUS_HELD);
    check_reset("core reset after DROP_COUNT saturated");
  endtask

  // REJECT_COUNT AND BURST_COUNT
  // BURST_COUNT wraps at the burst of slot 0 with the flag still clear, REJECT_COUNT reaches
  // 0xFFFF at the rejection of slot 1, and the rejection of slot 2 sets the flag.
  task automatic run_reject_and_burst();
    preload(REG_BURST_COUNT, 16'hFFFF);
    preload(REG_REJECT_COUNT, 16'hFFFE);
    check_counters("BURST_COUNT and REJECT_COUNT preloaded", 32'd0);
    stream_rejects();
    if (!saturated || expected[REG_BURST_COUNT] != 16'd0)
      fail("the rejection and burst steps did not reach the flag and the wrap");
    check_reset("core reset after REJECT_COUNT saturated");
  endtask

  initial begin
    string test;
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
