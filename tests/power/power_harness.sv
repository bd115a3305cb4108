`timescale 1ns/1ps

module power_harness;

  karnali_bdm_tb u_bench ();

  // WINDOW
  // The window is counted in samples of the case, so every netlist and simulator sees the same slots.
  int      first_sample;
  int      last_sample;
  longint  start_ps;
  longint  stop_ps;
  longint  given_ps;

  initial begin
    if (!$value$plusargs("power_from=%d", first_sample))
      $fatal(1, "no +power_from=SAMPLE given");
    if (!$value$plusargs("power_to=%d", last_sample))
      $fatal(1, "no +power_to=SAMPLE given");
    if (last_sample <= first_sample)
      $fatal(1, "power window from sample %0d to %0d is empty", first_sample, last_sample);

    wait (u_bench.u_source.current == first_sample);
    start_ps = longint'($realtime * 1000.0);
    $display("power window opens at sample %0d, %0d ps", first_sample, start_ps);

    // The simulator's activity starts at a time given on its command line, so that time must match.
    if ($value$plusargs("power_start_ps=%d", given_ps) && given_ps != start_ps)
      $fatal(1, "activity starts at %0d ps, the window at %0d ps", given_ps, start_ps);
    if ($test$plusargs("power_probe"))
      $finish;

    wait (u_bench.u_source.current == last_sample);
    stop_ps = longint'($realtime * 1000.0);
    $display("power window closes at sample %0d, %0d ps, after %0d ps, testbench errors %0d", last_sample, stop_ps,
             stop_ps - start_ps, u_bench.total_errors());
    $finish;
  end

endmodule
