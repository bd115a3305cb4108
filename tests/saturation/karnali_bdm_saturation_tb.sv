`timescale 1ns/1ps

module karnali_bdm_saturation_tb;

  `include "saturation_harness.svh"

  localparam longint WATCHDOG_NS = 20_000_000;

  initial begin
    #(WATCHDOG_NS * 1ns);
    $display("BENCH FAIL watchdog at %0t ns", $time);
    $finish;
  end

  // MISS SATURATION
  // MISS_COUNT reaches 0xFFFC by real misses, about 790,000 core cycles.
  task automatic run_miss();
    apply_resets();
    clear_expected();
    check_counters("after reset", 32'd0);
    start_slots();
    check_register("window open: STATUS", REG_STATUS, STATUS_SEARCHING);

    add_events(MISS, 16);
    check_counters("16 misses", STATUS_SEARCHING);
    find_access_cycle();

    add_events(MISS, 16'hFFF0 - expected[REG_MISS_COUNT]);
    check_counters("MISS_COUNT at 0xFFF0", STATUS_SEARCHING);
    add_events(MISS, 16'hFFFC - expected[REG_MISS_COUNT]);
    check_saturation(MISS, 32'd0, STATUS_SEARCHING);

    // sticky over reads, ignored strobes and configuration writes
    check_register("COLLISION while saturated", REG_COLLISION, 32'd0);
    write_register(REG_CONTROL, 32'd0);
    drive_sample(1'b1, 24'd0);
    check_counters("CONTROL cleared", STATUS_SATURATED | STATUS_SEARCHING);
    write_register(REG_CONTROL, 32'd1);
    add_events(MISS, 3);
    check_counters("CONTROL set again", STATUS_SATURATED | STATUS_SEARCHING);

    // the clk_cfg reset alone leaves them, a core reset clears the flag and the counter, which
    // then counts again from 0
    apply_cfg_reset();
    check_counters("after a clk_cfg reset alone", STATUS_SATURATED | STATUS_SEARCHING);
    apply_core_reset();
    clear_expected();
    check_counters("after the core reset", 32'd0);
    start_slots();
    add_events(MISS, 2);
    check_counters("two misses after the core reset", STATUS_SEARCHING);
  endtask

  // REJECTIONS AND DROPS
  // A few real rejections and drops of the workload stream, at low counts and with the flag clear.
  task automatic run_events();
    load_samples();
    apply_resets();
    clear_expected();
    check_counters("after reset", 32'd0);
    stream_rejects();
    check_reset("core reset after the rejections");
    stream_drops();
    check_reset("core reset after the drops");
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test))
      test = "miss";
    case (test)
      "miss": run_miss();
      "events": run_events();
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
