`timescale 1ns/1ps

module karnali_bdm_mbist_tb;

  `include "chip_harness.svh"
  `include "case_player.svh"
`ifdef STATE_REGISTERS
  `include "state_registers.svh"
`endif

  localparam longint WATCHDOG_NS = 6_000_000;
  localparam int POLL_MARGIN = 16;          // clk_cfg falls kept free before a planned probe
  localparam int PROBE_TESTS = 6;

  initial begin
    #(WATCHDOG_NS * 1ns);
    fail($sformatf("watchdog at %0t", $time));
    finish();
  end

  // TEST RUN
  // Starts a test and polls MBIST_STATUS until busy falls. A probe offset of zero or more adds
  // one read raised exactly that many core cycles after the start's request. Every read narrows
  // the run time bracket: busy at offset o gives a run time above o, not busy one of o or less.
  int run_time_low;
  int run_time_high;

  logic [31:0] probe_value;

  task automatic run_test(input string label, input int probe_offset, input logic [31:0] want_status,
                          input logic [31:0] want_fail, input logic [5:0] probe_register = REG_MBIST_STATUS);
    logic [31:0] data;
    logic [31:0] final_fail;
    longint start_fall;
    longint probe_fall;
    longint start_edge;
    longint request_at;
    bit finished;

    // plan
    // Falling clk_cfg edges lie whole periods apart, about 4.8 core cycles, so most offsets
    // need one high phase of clk_cfg after the start stretched by up to a period.
    start_fall = aligned_from(next_fall() + 12);
    probe_fall = -1;
    if (probe_offset >= 0) begin
      longint best;
      longint best_stretch;
      best = -1;
      best_stretch = 0;
      for (longint fall = start_fall; fall < start_fall + 40 && best != probe_offset; fall++) begin
        if (!aligned(fall))
          continue;
        for (longint stretch = 0; stretch < CFG_PERIOD_PS && best != probe_offset; stretch += 250) begin
          cfg_stretch_fall = fall + 4;
          cfg_stretch_ps = stretch;
          for (longint other = fall + probe_offset * CORE_PERIOD_PS / CFG_PERIOD_PS - 3;
               other <= fall + probe_offset * CORE_PERIOD_PS / CFG_PERIOD_PS + 3; other++) begin
            longint offset;
            offset = seen_edge(other) - seen_edge(fall);
            if (aligned(other) && other >= fall + 12 && offset > run_time_low && offset < run_time_high
                && (best < 0 || abs_difference(offset, probe_offset) < abs_difference(best, probe_offset))) begin
              best = offset;
              best_stretch = stretch;
              start_fall = fall;
              probe_fall = other;
            end
          end
          cfg_stretch_fall = -1;
        end
      end
      if (probe_fall < 0) begin
        fail($sformatf("%0s: no pair of request edges inside the run time bracket", label));
      end else begin
        cfg_stretch_fall = start_fall + 4;
        cfg_stretch_ps = best_stretch;
        if (best != probe_offset)
          $display("%0s: probe at %0d core cycles, the nearest to %0d", label, best, probe_offset);
      end
    end

    // start
    note_counts();
    access_at(start_fall, 1'b1, REG_MBIST_CONTROL, 32'd1, data, start_edge);
    check("status", {label, ": MBIST_CONTROL returned"}, data, 32'd0);
    test_running = 1'b1;
    finished = 1'b0;

    // polls and probe
    while (!finished) begin
      if (probe_fall >= 0 && next_fall() + POLL_MARGIN >= probe_fall) begin
        access_at(probe_fall, 1'b0, probe_register, 32'd0, data, request_at);
        probe_fall = -1;
        probe_value = data;
        if (probe_register != REG_MBIST_STATUS)
          continue;
      end else begin
        access_at(-1, 1'b0, REG_MBIST_STATUS, 32'd0, data, request_at);
      end
      if (request_at < 0) begin
        break;
      end else if (data[0] === 1'b1) begin
        checks++;
        if ((data & ~(MBIST_BUSY | want_status & MBIST_FLAGS)) !== 32'd0)
          fail($sformatf("%0s: MBIST_STATUS %h during the test, final flags %h", label, data,
                         want_status & MBIST_FLAGS));
        if (request_at - start_edge > run_time_low)
          run_time_low = int'(request_at - start_edge);
      end else begin
        if (request_at - start_edge < run_time_high)
          run_time_high = int'(request_at - start_edge);
        finished = (probe_fall < 0);
      end
      if (request_at - start_edge > 2 * RUN_CYCLES) begin
        fail($sformatf("%0s: busy still set %0d core cycles after the start", label, request_at - start_edge));
        break;
      end
    end
    test_running = 1'b0;

    // results
    check("status", {label, ": MBIST_STATUS after the test"}, data, want_status);
    read_register(REG_MBIST_FAIL, final_fail);
    check("status", {label, ": MBIST_FAIL after the test"}, final_fail, want_fail);
    check_register("status", {label, ": MBIST_STATUS read again"}, REG_MBIST_STATUS, want_status);
    check_counts(label, 1);
    $display("%0s: MBIST_STATUS %h MBIST_FAIL %h", label, data, final_fail);
  endtask

  function automatic longint abs_difference(input longint a, input longint b);
    return a > b ? a - b : b - a;
  endfunction

  task automatic reset_bracket();
    run_time_low = 0;
    run_time_high = 1 << 30;
  endtask

  // FAULT FREE
  // A first test with a probe one cycle before the specified end and a second with one at the
  // end. If either disagrees, further tests with probes halve the bracket until it is one cycle.
  task automatic case_fault_free();
    logic [31:0] want_status;
    logic [31:0] want_fail;
    int tests;
    expected_results(want_status, want_fail);
    apply_resets();
    check_register("status", "MBIST_STATUS after reset", REG_MBIST_STATUS, 32'd0);
    check_register("status", "MBIST_FAIL after reset", REG_MBIST_FAIL, 32'd0);
    check_register("status", "MBIST_CONTROL reads", REG_MBIST_CONTROL, 32'd0);

    reset_bracket();
    run_test("fault_free, probe at the end less one", RUN_CYCLES - 1, want_status, want_fail);
    run_test("fault_free, probe at the end", RUN_CYCLES, want_status, want_fail);
    tests = 0;
    while (run_time_high - run_time_low > 1 && run_time_high < (1 << 30) && tests < PROBE_TESTS) begin
      run_test($sformatf("fault_free, probe %0d", tests), (run_time_low + run_time_high) / 2, want_status,
               want_fail);
      tests++;
    end
    if (run_time_high - run_time_low == 1) begin
      $display("run time %0d clk_core cycles from the start write's core cycle to busy falling", run_time_high);
      check_number("runtime", "run time in core cycles", run_time_high, RUN_CYCLES);
    end else begin
      fail($sformatf("run time not resolved: between %0d and %0d core cycles", run_time_low + 1, run_time_high));
    end
  endtask

  // FLAG AND RECORD TIMING
  // The first failing compare, in cycle c of the model counted from the first operation, lies in
  // cycle FIRST_OPERATION + c after the start write's core cycle. Its macro's flag reads 1 from
  // the next cycle, and the status block loads the record at the end of that next cycle.
  localparam int FIRST_OPERATION = 5;

  task automatic case_flag_timing();
    logic [31:0] want_status;
    logic [31:0] want_fail;
    logic [31:0] flag;
    int compare;
    int visible;
    expected_results(want_status, want_fail);
    if (!$value$plusargs("expect_compare=%d", compare) || want_fail[31] !== 1'b1) begin
      fail("flag_timing needs a planted fault and +expect_compare");
      return;
    end
    flag = 32'h10 << want_fail[17:15];
    visible = FIRST_OPERATION + compare + 1;
    $display("first failing compare %0d cycles after the start write's core cycle", visible - 1);
    apply_resets();

    reset_bracket();
    run_test("flag in the compare cycle", visible - 1, want_status, want_fail);
    check("timing", "MBIST_STATUS in the failing compare cycle", probe_value & flag, 32'd0);
    reset_bracket();
    run_test("flag in the cycle after the compare", visible, want_status, want_fail);
    check("timing", "MBIST_STATUS the cycle after the failing compare", probe_value & flag, flag);
    reset_bracket();
    run_test("record in the cycle after the compare", visible, want_status, want_fail, REG_MBIST_FAIL);
    check("timing", "MBIST_FAIL the cycle after the failing compare", probe_value, 32'd0);
    reset_bracket();
    run_test("record two cycles after the compare", visible + 1, want_status, want_fail, REG_MBIST_FAIL);
    check("timing", "MBIST_FAIL two cycles after the failing compare", probe_value, want_fail);
  endtask

  // PLANTED FAULT
  task automatic case_fault();
    logic [31:0] want_status;
    logic [31:0] want_fail;
    string kind;
    expected_results(want_status, want_fail);
    if (!$value$plusargs("fault=%s", kind))
      fail("no +fault given");
    if (!PLANT)
      fail("a planted fault needs the project's SRAM models (tests/mbist/sram_models.v, SRAM_PLANT)");
    apply_resets();
    reset_bracket();
    run_test({"fault ", kind}, -1, want_status, want_fail);
    checks++;
    if (run_time_low >= RUN_CYCLES || run_time_high < RUN_CYCLES)
      fail($sformatf("busy seen from %0d to below %0d cycles, outside the run time", run_time_low,
                     run_time_high));

    // the next start clears the flags and the first failure
    plant_fault(1'b0);
    reset_bracket();
    run_test("the fault taken out", -1, MBIST_CLEAN, 32'd0);
  endtask

  // REFUSAL
  task automatic check_refused(input string when, input int tests_before);
    logic [31:0] data;
    write_register(REG_MBIST_CONTROL, 32'd1);
    read_register(REG_MBIST_STATUS, data);
    check("refused", {when, ": MBIST_STATUS after the start"}, data, MBIST_REFUSED);
    repeat (64) @(posedge clk_core);
    check_register("refused", {when, ": MBIST_STATUS later"}, REG_MBIST_STATUS, MBIST_REFUSED);
    check_register("refused", {when, ": MBIST_FAIL"}, REG_MBIST_FAIL, 32'd0);
    if (PLANT)
      for (int m = 0; m < MACROS; m++)
        check_number("refused", $sformatf("%0s: A_BIST_EN rises of macro %0d", when, m),
                     plant(PLANT_RISES, m), tests_before);
  endtask

  // Starts while burst 0's preamble is captured, while it is tracked, and while the last burst is
  // detected and delivered: first with CONTROL.enable 1 as the case leaves it, then with enable
  // cleared, so that only the busy block refuses, and enable set again before the next strobe.
  // Last, llr_ready is held low on the last two beats until both banks are free, so that only the LLR
  // output holds a burst. The case then completes as it would without the starts.
  task automatic case_refused_slot();
    string folder;
    int points [0:2];
    logic [31:0] data;
    folder = case_folder();
    load_case(folder);
    apply_resets();
    points[0] = burst_last_sample(0) - 4 * (80 + 8 * burst_beats(0)) + 1 + 100;
    points[1] = burst_last_sample(0) - 16 * burst_beats(0);
    points[2] = burst_last_sample(burst_count - 1) + 20;
    fork
      play_case();
      begin
        for (int p = 0; p < 3; p++) begin
          wait_sample(points[p]);
          read_register(REG_STATUS, data);
          $display("refusal point %0d at sample %0d: STATUS %h", p, points[p], data);
          check_refused($sformatf("start at sample %0d", points[p]), 0);
          write_register(REG_CONTROL, 32'd0);
          check_refused($sformatf("start at sample %0d with CONTROL.enable 0", points[p]), 0);
          write_register(REG_CONTROL, 32'd1);
          check_register("refused", "CONTROL after the refused starts", REG_CONTROL, 32'd1);
          checks++;
          if (strobe_between(points[p], next_sample))
            fail($sformatf("a strobe fell between samples %0d and %0d, while CONTROL.enable was 0", points[p],
                           next_sample));
        end

        // the last beats held in the LLR output while the banks are free
        do
          @(negedge clk_core);
        while (beats_seen < beat_count - 2);
        llr_ready = 1'b0;
        for (int tries = 0; tries < 100; tries++) begin
          read_register(REG_STATUS, data);
          if (data == 32'd0)
            break;
        end
        check("refused", "STATUS with the last beats held", data, 32'd0);
        check("refused", "llr_valid with the last beats held", llr_valid, 1);
        write_register(REG_CONTROL, 32'd0);
        check_refused("start with the last beats held", 0);
        @(negedge clk_core);
        llr_ready = 1'b1;
      end
    join

    finish_case();
    check_register("refused", "MBIST_STATUS at the end", REG_MBIST_STATUS, MBIST_REFUSED);
    if (PLANT)
      for (int m = 0; m < MACROS; m++) begin
        check_number("counts", $sformatf("BIST operations of macro %0d", m),
                     plant(PLANT_BIST_WRITES, m) + plant(PLANT_BIST_READS, m), 0);
        check_number("counts", $sformatf("switch rule violations of macro %0d", m),
                     plant(PLANT_VIOLATIONS, m), 0);
      end
  endtask

  // A window armed by a strobe with CONTROL.enable 1 refuses a start after enable fell, before
  // it opens and while it is open. Once it has closed, a start is refused while CONTROL.enable is
  // 1 and taken after it is cleared.
  localparam int WINDOW_OFFSET = 1000;
  localparam int WINDOW_LENGTH = 200;

  task automatic case_refused_window();
    apply_resets();
    write_register(REG_SEARCH_OFFSET, WINDOW_OFFSET);
    write_register(REG_SEARCH_LENGTH, WINDOW_LENGTH);
    write_register(REG_CONTROL, 32'd1);
    drive_sample(1'b1, 24'd0);
    write_register(REG_CONTROL, 32'd0);
    check_register("refused", "CONTROL after it was cleared", REG_CONTROL, 32'd0);
    check_refused("window armed, not yet open", 0);

    drive_zeros(WINDOW_OFFSET + WINDOW_LENGTH / 2);
    check_register("refused", "STATUS in the window", REG_STATUS, STATUS_SEARCHING);
    check_refused("window open", 0);

    drive_zeros(WINDOW_LENGTH / 2 + 64 + 16);
    check_register("refused", "STATUS after the window", REG_STATUS, 32'd0);
    check_register("refused", "MISS_COUNT after the window", REG_MISS_COUNT, 32'd1);
    write_register(REG_CONTROL, 32'd1);
    check_refused("block idle, CONTROL.enable 1", 0);
    write_register(REG_CONTROL, 32'd0);
    reset_bracket();
    run_test("start after the window closed", -1, MBIST_CLEAN, 32'd0);
  endtask

  // ENABLE TAIL
  // After a search's last cycle the burst buffer's enable stays on for three cycles, and in
  // these alone the enable refuses a start. A window that misses is run again for each probe,
  // and requests are placed on exact core cycles counted from its last sample: a STATUS read
  // finds the first cycle with the search idle and both banks free, starts in it and in the two
  // after it are refused, and a start in the third after it is taken.
  localparam int TAIL_OFFSET = 4;
  localparam int TAIL_LENGTH = 8;
  localparam int TAIL_EARLY = 30;
  localparam int TAIL_LATE = 200;
  localparam int TAIL_CYCLES = 3;

  // Falling clk_cfg edge whose request the core takes at core edge target, with one high phase of
  // clk_cfg stretched if needed; -1 when there is none.
  function automatic longint fall_for_edge(input longint target);
    for (longint stretch = 0; stretch < CFG_PERIOD_PS; stretch += 250) begin
      cfg_stretch_fall = next_fall() + 2;
      cfg_stretch_ps = stretch;
      for (longint fall = next_fall() + 4; seen_edge(fall) <= target; fall++)
        if (aligned(fall) && seen_edge(fall) == target)
          return fall;
    end
    cfg_stretch_fall = -1;
    return -1;
  endfunction

  // Arms and runs a window that misses; returns the core edge after its last sample.
  task automatic missed_window(output longint last_sample);
    write_register(REG_CONTROL, 32'd1);
    drive_sample(1'b1, 24'd0);
    write_register(REG_CONTROL, 32'd0);
    drive_zeros(TAIL_OFFSET + TAIL_LENGTH);
    last_sample = core_edges;
  endtask

  // One access at core edge last_sample + offset of a new missed window.
  task automatic access_after_window(input int offset, input bit write, input logic [5:0] address,
                                     output logic [31:0] read_data);
    longint last_sample;
    longint fall;
    longint request_at;
    missed_window(last_sample);
    fall = fall_for_edge(last_sample + offset);
    read_data = 32'hxxxx_xxxx;
    if (fall < 0) begin
      fail($sformatf("no request edge at %0d core cycles after the window", offset));
      return;
    end
    if (write)
      note_counts();
    access_at(fall, write, address, write ? 32'd1 : 32'd0, read_data, request_at);
  endtask

  task automatic case_refused_tail();
    logic [31:0] data;
    int early;
    int late;
    int first_idle;
    bit finished;
    apply_resets();
    write_register(REG_SEARCH_OFFSET, TAIL_OFFSET);
    write_register(REG_SEARCH_LENGTH, TAIL_LENGTH);

    // first cycle with the search idle and both banks free
    early = TAIL_EARLY;
    late = TAIL_LATE;
    access_after_window(early, 1'b0, REG_STATUS, data);
    check("refused", $sformatf("STATUS %0d cycles after the window", early), data & STATUS_SEARCHING,
          STATUS_SEARCHING);
    access_after_window(late, 1'b0, REG_STATUS, data);
    check("refused", $sformatf("STATUS %0d cycles after the window", late), data, 32'd0);
    while (late - early > 1) begin
      int middle;
      middle = (early + late) / 2;
      access_after_window(middle, 1'b0, REG_STATUS, data);
      if (data == 32'd0)
        late = middle;
      else
        early = middle;
    end
    first_idle = late;
    $display("search idle and banks free from %0d core cycles after the window's last sample", first_idle);

    // the tail refuses
    for (int cycle = 0; cycle < TAIL_CYCLES; cycle++) begin
      access_after_window(first_idle + cycle, 1'b1, REG_MBIST_CONTROL, data);
      read_register(REG_MBIST_STATUS, data);
      check("refused", $sformatf("start %0d cycles into the enable tail: MBIST_STATUS", cycle), data,
            MBIST_REFUSED);
      check_register("refused", $sformatf("start %0d cycles into the enable tail: MBIST_FAIL", cycle),
                     REG_MBIST_FAIL, 32'd0);
      check_counts($sformatf("start %0d cycles into the enable tail", cycle), 0);
    end

    // the cycle after it takes the start
    access_after_window(first_idle + TAIL_CYCLES, 1'b1, REG_MBIST_CONTROL, data);
    test_running = 1'b1;
    finished = 1'b0;
    for (int polls = 0; polls < 2 * RUN_CYCLES && !finished; polls++) begin
      read_register(REG_MBIST_STATUS, data);
      finished = (data[0] !== 1'b1);
    end
    test_running = 1'b0;
    check("refused", "start after the enable tail: MBIST_STATUS after the test", data, MBIST_CLEAN);
    check_register("refused", "start after the enable tail: MBIST_FAIL", REG_MBIST_FAIL, 32'd0);
    check_counts("start after the enable tail", 1);
  endtask

  // BANK LEFT FILLING
  // With both thresholds at 0 every window of zero samples finds a peak and hands off. Burst A
  // (one beat) is captured in bank 0, burst B (117 beats) in bank 1 while A is tracked, and burst
  // C in bank 0 after A was detected. C's hand-off comes while B is tracked, so the tracking
  // loops take C and bank 1 is left filling: the search idle, bank 0 free, the detector idle and
  // both enables off, and only bank 1 refuses a start. A core reset frees it, and a start is
  // taken after it. The gaps put each strobe after the hand-off before it, as a strobe in an
  // acquisition is not taken.
  localparam int LEFT_BEATS [0:2] = '{1, 117, 1};
  localparam int LEFT_GAPS [0:2] = '{345, 345, 5000};
  localparam logic [31:0] STATUS_BANK1_FILLING = 32'h4;

  task automatic case_refused_bank();
    logic [31:0] data;
    apply_resets();
    write_register(REG_PEAK_THRESHOLD, 32'd0);
    write_register(REG_SYNC_THRESHOLD, 32'd0);
    write_register(REG_SEARCH_OFFSET, 4);
    write_register(REG_SEARCH_LENGTH, 400);
    write_register(REG_CONTROL, 32'd1);
    for (int burst = 0; burst < 3; burst++) begin
      write_register(REG_DATA_BEATS, LEFT_BEATS[burst] - 1);
      drive_sample(1'b1, 24'd0);
      drive_zeros(LEFT_GAPS[burst]);
    end
    write_register(REG_CONTROL, 32'd0);

    // A and C detected, bank 1 still filling
    check_register("refused", "BURST_COUNT after the three bursts", REG_BURST_COUNT, 32'd2);
    check_register("refused", "STATUS after the three bursts", REG_STATUS, STATUS_BANK1_FILLING);
    check_refused("bank 1 left filling", 0);
    repeat (2000) @(posedge clk_core);
    check_register("refused", "STATUS 2,000 cycles later", REG_STATUS, STATUS_BANK1_FILLING);
    check_refused("bank 1 left filling, 2,000 cycles later", 0);

    // a core reset frees the bank
    pulse_core_reset();
    write_register(REG_CONTROL, 32'd0);
    check_register("refused", "STATUS after a core reset", REG_STATUS, 32'd0);
    reset_bracket();
    run_test("start after the core reset", -1, MBIST_CLEAN, 32'd0);
  endtask

  // CONTROL WRITES DURING A TEST
  task automatic case_enable_during();
    logic [31:0] data;
    longint request_at;
    int miss_before;
    apply_resets();
    write_register(REG_SEARCH_OFFSET, 32'd4);
    write_register(REG_SEARCH_LENGTH, 32'd64);
    note_counts();
    write_register(REG_MBIST_CONTROL, 32'd1);
    test_running = 1'b1;
    check_register("enable", "MBIST_STATUS after the start", REG_MBIST_STATUS, MBIST_BUSY);

    access_at(-1, 1'b1, REG_CONTROL, 32'd1, data, request_at);
    check("enable", "CONTROL write in a test returned", data, 32'd0);
    check_register("enable", "CONTROL after a write of 1 in a test", REG_CONTROL, 32'd0);
    write_register(REG_SEARCH_LENGTH, 32'd100);
    check_register("enable", "SEARCH_LENGTH written in a test", REG_SEARCH_LENGTH, 32'd100);

    drive_sample(1'b1, 24'd0);
    drive_zeros(60);
    check_register("enable", "STATUS after a strobe in a test", REG_STATUS, 32'd0);
    drive_zeros(100);
    check_register("enable", "MISS_COUNT after a strobe in a test", REG_MISS_COUNT, 32'd0);
    check_register("enable", "MBIST_STATUS before the end", REG_MBIST_STATUS, MBIST_BUSY);

    do
      read_register(REG_MBIST_STATUS, data);
    while (data[0] === 1'b1 && errors < 50);
    test_running = 1'b0;
    check("enable", "MBIST_STATUS after the test", data, MBIST_CLEAN);
    check_register("enable", "MBIST_FAIL after the test", REG_MBIST_FAIL, 32'd0);
    check_register("enable", "CONTROL after the test", REG_CONTROL, 32'd0);
    check_counts("enable_during", 1);

    // the function is back
    write_register(REG_CONTROL, 32'd1);
    drive_sample(1'b1, 24'd0);
    drive_zeros(40);
    check_register("enable", "STATUS in a window after the test", REG_STATUS, STATUS_SEARCHING);
  endtask

  // START REQUESTS IN A TEST
  // Writes to MBIST_CONTROL with bit 0 clear, and a read of it with write data 1, start and
  // refuse nothing. A start in a test is refused and changes nothing else: the flags and the
  // record of the planted fault, which fails early, stay, and the test ends at its run time.
  task automatic case_start_during();
    logic [31:0] want_status;
    logic [31:0] want_fail;
    logic [31:0] flags;
    logic [31:0] data;
    longint start_edge;
    longint request_at;
    expected_results(want_status, want_fail);
    flags = want_status & MBIST_FLAGS;
    apply_resets();

    note_counts();
    write_register(REG_MBIST_CONTROL, 32'hFFFF_FFFE);
    write_register(REG_MBIST_CONTROL, 32'd0);
    access_at(-1, 1'b0, REG_MBIST_CONTROL, 32'd1, data, request_at);
    check("refused", "MBIST_CONTROL read with write data 1", data, 32'd0);
    check_register("refused", "MBIST_STATUS after writes without bit 0", REG_MBIST_STATUS, 32'd0);
    if (PLANT)
      for (int m = 0; m < MACROS; m++)
        check_number("refused", $sformatf("A_BIST_EN rises of macro %0d without a start", m),
                     counted_since(PLANT_RISES, m), 0);

    note_counts();
    access_at(-1, 1'b1, REG_MBIST_CONTROL, 32'd1, data, start_edge);
    test_running = 1'b1;
    if (flags != 32'd0) begin
      do
        read_register(REG_MBIST_STATUS, data);
      while ((data & flags) == 32'd0 && core_edges - start_edge < RUN_CYCLES / 2);
      check("refused", "MBIST_STATUS with the first failure", data, MBIST_BUSY | flags);
    end
    write_register(REG_MBIST_CONTROL, 32'd1);
    check_register("refused", "MBIST_STATUS after a start in a test", REG_MBIST_STATUS,
                   MBIST_BUSY | MBIST_REFUSED | flags);
    check_register("refused", "MBIST_FAIL after a start in a test", REG_MBIST_FAIL, want_fail);
    write_register(REG_MBIST_CONTROL, 32'hFFFF_FFFE);
    do
      access_at(-1, 1'b0, REG_MBIST_STATUS, 32'd0, data, request_at);
    while (data[0] === 1'b1 && request_at - start_edge < 2 * RUN_CYCLES);
    test_running = 1'b0;
    checks++;
    if (request_at - start_edge < RUN_CYCLES || request_at - start_edge > RUN_CYCLES + 100)
      fail($sformatf("busy fell between %0d core cycles before and the read %0d cycles after the start",
                     request_at - start_edge, request_at - start_edge));
    check("refused", "MBIST_STATUS after the test", data, want_status | MBIST_REFUSED);
    check_register("refused", "MBIST_FAIL after the test", REG_MBIST_FAIL, want_fail);
    check_counts("start_during", 1);

    // the next start clears refused
    plant_fault(1'b0);
    reset_bracket();
    run_test("test after the refusal", -1, MBIST_CLEAN, 32'd0);
  endtask

  // SCAN MODE DURING A TEST
  // scan_mode forces A_BIST_EN and A_BIST_MEN low in every wrapper at once, so no macro is
  // operated while it is high. A tester resets the core before it leaves scan; a test afterwards
  // passes. The plant models excuse A_BIST_EN falling right after an operation, as in a reset.
  task automatic case_scan_during();
    logic [31:0] data;
    longint start_edge;
    int operations [0:MACROS-1];
    apply_resets();
    note_counts();
    access_at(-1, 1'b1, REG_MBIST_CONTROL, 32'd1, data, start_edge);
    test_running = 1'b1;
    while (core_edges - start_edge < 2000)
      @(posedge clk_core);
    check_register("scan", "MBIST_STATUS before scan_mode", REG_MBIST_STATUS, MBIST_BUSY);

    @(negedge clk_core);
    #2.0;
    plant_reset_switch(1'b1);
    for (int m = 0; m < MACROS; m++)
      operations[m] = plant(PLANT_BIST_WRITES, m) + plant(PLANT_BIST_READS, m) + plant(PLANT_FUNCTIONAL, m);
    scan_mode = 1'b1;
    #1.0;
    if (PLANT)
      for (int m = 0; m < MACROS; m++)
        check_number("scan", $sformatf("A_BIST_EN of macro %0d in scan_mode", m), plant(PLANT_ENABLED, m), 0);
    repeat (100) @(posedge clk_core);
    if (PLANT)
      for (int m = 0; m < MACROS; m++) begin
        check_number("scan", $sformatf("operations of macro %0d in scan_mode", m),
                     plant(PLANT_BIST_WRITES, m) + plant(PLANT_BIST_READS, m) + plant(PLANT_FUNCTIONAL, m)
                     - operations[m], 0);
        check_number("scan", $sformatf("switch rule violations of macro %0d", m),
                     counted_since(PLANT_VIOLATIONS, m), 0);
      end
    test_running = 1'b0;
    pulse_core_reset();
    @(negedge clk_core);
    scan_mode = 1'b0;
    plant_reset_switch(1'b0);
    repeat (8) @(posedge clk_core);
    check_register("scan", "MBIST_STATUS after scan and reset", REG_MBIST_STATUS, 32'd0);
    check_register("scan", "MBIST_FAIL after scan and reset", REG_MBIST_FAIL, 32'd0);

    reset_bracket();
    run_test("test after scan", -1, MBIST_CLEAN, 32'd0);
  endtask

  // CORE RESET DURING A TEST
  // The planted fault of the run fails early in its macro, so the flag and MBIST_FAIL are set
  // before the reset in the middle of the test. The fault is then taken out for the last test.
  // With the kit's models there is no fault and no reset in the entry.
  task automatic wait_bist_enable();
    int waited;
    waited = 0;
    while (plant(PLANT_ENABLED, 0) == 0 && waited < 200) begin
      @(negedge clk_core);
      waited++;
    end
    checks++;
    if (plant(PLANT_ENABLED, 0) == 0)
      fail("A_BIST_EN of u_bb0 did not rise after a start");
  endtask

  task automatic case_reset_during();
    logic [31:0] want_status;
    logic [31:0] want_fail;
    logic [31:0] data;
    logic [31:0] flags;
    longint start_edge;
    expected_results(want_status, want_fail);
    flags = want_status & MBIST_FLAGS;
    if (PLANT) begin
      checks++;
      if (flags == 32'd0)
        fail("reset_during needs a planted fault that fails");
    end
    apply_resets();

    // in the entry cycles
    // The start write is still waiting for its acknowledge then, so the register port may take
    // it again after the release, which starts a new test.
    if (PLANT) begin
      note_counts();
      start_edge = core_edges;
      fork
        write_register(REG_MBIST_CONTROL, 32'd1);
        begin
          wait_bist_enable();
          pulse_core_reset();
        end
      join
      check_number("reset", "BIST operations before the reset in the entry",
                   counted_since(PLANT_BIST_WRITES, 0) + counted_since(PLANT_BIST_READS, 0), 0);
      read_register(REG_MBIST_STATUS, data);
      if (data[0] === 1'b1) begin
        $display("the start write was taken again after the reset in the entry");
        do
          read_register(REG_MBIST_STATUS, data);
        while (data[0] === 1'b1 && core_edges - start_edge < 2 * RUN_CYCLES);
        check("reset", "MBIST_STATUS of the test started again", data, want_status);
        check_register("reset", "MBIST_FAIL of the test started again", REG_MBIST_FAIL, want_fail);
      end else begin
        $display("reset in the entry: the start write was not taken again");
        check("reset", "MBIST_STATUS after a reset in the entry", data, 32'd0);
        check_register("reset", "MBIST_FAIL after a reset in the entry", REG_MBIST_FAIL, 32'd0);
      end
    end else begin
      $display("reset in the entry left out: it is timed from the SRAM models' A_BIST_EN");
    end

    // in the middle, with a failure recorded where a fault is planted
    access_at(-1, 1'b1, REG_MBIST_CONTROL, 32'd1, data, start_edge);
    if (flags != 32'd0) begin
      do
        read_register(REG_MBIST_STATUS, data);
      while ((data & flags) == 32'd0 && core_edges - start_edge < RUN_CYCLES / 2);
      check("reset", "MBIST_STATUS with the first failure", data, MBIST_BUSY | flags);
      check_register("reset", "MBIST_FAIL during the test", REG_MBIST_FAIL, want_fail);
    end
    while (core_edges - start_edge < RUN_CYCLES / 2)
      @(posedge clk_core);
    check_register("reset", "MBIST_STATUS before the reset", REG_MBIST_STATUS, MBIST_BUSY | flags);
    pulse_core_reset();
    check_register("reset", "MBIST_STATUS after a reset in the test", REG_MBIST_STATUS, 32'd0);
    check_register("reset", "MBIST_FAIL after a reset in the test", REG_MBIST_FAIL, 32'd0);

    // a new test without the fault
    plant_fault(1'b0);
    reset_bracket();
    run_test("test after the resets", -1, MBIST_CLEAN, 32'd0);
  endtask

  // MACRO CLOCKS
  // Edges at the macros' clock pins, counted at the SRAM models in rtl mode. The macro gate opens
  // only with its unit's enable or in a test, so none come while the block is idle or in a reset.
  // A_MEN is known 0 after the first reset, although no macro clock edge has come yet.
`ifdef STATE_REGISTERS
  int macro_edges [0:MACROS-1];

  initial
    for (int m = 0; m < MACROS; m++)
      macro_edges[m] = 0;

  always @(posedge dut.u_burst_buffer.u_bb0.u_macro.A_CLK) macro_edges[0]++;
  always @(posedge dut.u_burst_buffer.u_bb1.u_macro.A_CLK) macro_edges[1]++;
  always @(posedge dut.u_burst_buffer.u_bb2.u_macro.A_CLK) macro_edges[2]++;
  always @(posedge dut.u_burst_buffer.u_bb3.u_macro.A_CLK) macro_edges[3]++;
  always @(posedge dut.u_trellis_detector.u_mb0.u_macro.A_CLK) macro_edges[4]++;
  always @(posedge dut.u_trellis_detector.u_mb1.u_macro.A_CLK) macro_edges[5]++;
  always @(posedge dut.u_trellis_detector.u_mb2.u_macro.A_CLK) macro_edges[6]++;

  function automatic logic [MACROS-1:0] macro_memory_enables();
    return {dut.u_trellis_detector.u_mb2.u_macro.A_MEN, dut.u_trellis_detector.u_mb1.u_macro.A_MEN,
            dut.u_trellis_detector.u_mb0.u_macro.A_MEN, dut.u_burst_buffer.u_bb3.u_macro.A_MEN,
            dut.u_burst_buffer.u_bb2.u_macro.A_MEN, dut.u_burst_buffer.u_bb1.u_macro.A_MEN,
            dut.u_burst_buffer.u_bb0.u_macro.A_MEN};
  endfunction

  task automatic check_macro_edges(input string when, input int counted [0:MACROS-1]);
    for (int m = 0; m < MACROS; m++)
      check_number("state", $sformatf("macro %0d clock edges %0s", m, when), macro_edges[m] - counted[m], 0);
  endtask
`endif

  // STATE OF THE UNITS
  // The registers of u_burst_buffer and u_trellis_detector, listed from the RTL by run.sh, hold
  // through a test. The full workload runs first, so they hold real values.
  task automatic case_state_equal();
`ifdef STATE_REGISTERS
    string folder;
    string values_before [$];
    string values_after [$];
    string names [$];
    int bits;
    int unknown_bits;
    int different;
    logic [31:0] data;
    int counted [0:MACROS-1];
    folder = case_folder();
    load_case(folder);
    apply_resets();
    check("state", "A_MEN of every macro after the first reset", macro_memory_enables(), 32'd0);
    counted = macro_edges;
    pulse_core_reset();
    check_macro_edges("in a core reset", counted);
    play_case();
    finish_case();
    write_register(REG_CONTROL, 32'd0);
    repeat (200) @(posedge clk_core);
    check_register("state", "STATUS before the test", REG_STATUS, 32'd0);
    counted = macro_edges;
    repeat (64) @(posedge clk_core);
    check_macro_edges("with the block idle before the test", counted);

    record_state(values_before, names, bits);
    reset_bracket();
    run_test("state_equal", -1, MBIST_CLEAN, 32'd0);
    repeat (8) @(posedge clk_core);
    counted = macro_edges;
    repeat (56) @(posedge clk_core);
    check_macro_edges("after the test", counted);
    names.delete();
    record_state(values_after, names, bits);

    if (negate == "state")
      values_before[0] = {values_before[0], "1"};
    different = 0;
    unknown_bits = 0;
    checks++;
    if (values_before.size() != values_after.size() || values_before.size() == 0) begin
      fail($sformatf("state lists of %0d and %0d registers", values_before.size(), values_after.size()));
    end else begin
      for (int r = 0; r < values_before.size(); r++) begin
        for (int c = 0; c < values_before[r].len(); c++)
          if (values_before[r][c] == "x" || values_before[r][c] == "z")
            unknown_bits++;
        if (values_before[r] != values_after[r]) begin
          different++;
          if (different <= 20)
            fail($sformatf("%0s changed in the test: %0s before, %0s after", names[r], values_before[r], values_after[r]));
        end
      end
    end
    $display("state_equal: %0d registers, %0d bits compared (%0d unknown before the test), %0d changed",
             values_before.size(), bits, unknown_bits, different);
    if (different > 0)
      fail($sformatf("%0d registers changed in the test", different));
`else
    fail("state_equal needs the register list of the RTL, which run.sh writes in rtl mode only");
`endif
  endtask

  // FULL LOAD AFTER A TEST
  task automatic case_load_after();
    string folder;
    folder = case_folder();
    load_case(folder);
    apply_resets();
    reset_bracket();
    run_test("test before the load", -1, MBIST_CLEAN, 32'd0);
    play_case();
    finish_case();
  endtask

  // The workload case, from the repository root unless +case names another folder.
  function automatic string case_folder();
    string folder;
    if (!$value$plusargs("case=%s", folder))
      folder = "tests/cases/workload";
    return folder;
  endfunction

  // MAIN
  task automatic finish();
    $display("%0d checks, %0d failed", checks, errors);
    if (errors == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    string test;
    sink_on = 1'b0;
    beats_seen = 0;
    beat_errors = 0;
    event_count = 0;
    beat_count = 0;
    reset_bracket();
    if (!$value$plusargs("test=%s", test))
      test = "";
    $display("test %0s", test);
    case (test)
      "fault_free": case_fault_free();
      "fault": case_fault();
      "flag_timing": case_flag_timing();
      "refused_slot": case_refused_slot();
      "refused_window": case_refused_window();
      "refused_tail": case_refused_tail();
      "refused_bank": case_refused_bank();
      "enable_during": case_enable_during();
      "reset_during": case_reset_during();
      "start_during": case_start_during();
      "scan_during": case_scan_during();
      "state_equal": case_state_equal();
      "load_after": case_load_after();
      default: fail($sformatf("unknown test '%0s'", test));
    endcase
    finish();
  end

endmodule
