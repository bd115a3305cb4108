`timescale 1ns/1ps

// A strobe in every core cycle around the accepted peak of a burst, through the ports only.
//
// The samples, set-up writes, strobes and expected results come from a case of tests/cases
// (+case=NAME, resets by default), whose first two strobes each carry a burst. Every trial starts
// from both resets, makes the case's set-up writes, and plays its samples one every third core
// cycle from the first strobe on. A second strobe comes strobe_cycle core cycles after the first,
// in any cycle, not only with a sample.
//
// Sweep: the strobe moves over every cycle from +first_cycle to +last_cycle. A strobe that reaches
// slot control before the peak search's peak ends the search as a miss, one in the cycle of the
// peak or later is ignored, so the trials must read miss up to one cycle and burst from it on,
// each at least once. A burst trial must give the first burst's LAST_FREQ, LAST_INDEX, LAST_TIMING
// and beats; every trial must leave COLLISION at 0, since no legal sequence of strobes may set it.
//
// After a miss: in the four cycles before the first burst trial's the strobe comes again, and the
// samples from it on are those of the case's second slot from its strobe on, so the new slot's
// window takes the bank that the miss has freed. Then MISS_COUNT and BURST_COUNT must read 1,
// COLLISION 0, and the second burst's estimates and beats must be the case's.
module karnali_bdm_strobe_tb;

  `include "saturation_harness.svh"

  localparam longint WATCHDOG_NS = 60_000_000;
  localparam int EVENT_CAPACITY = 256;
  localparam int BEAT_CAPACITY = 4096;
  localparam int OUTPUT_WAIT = 40_000;         // core cycles after the last sample for the beats
  localparam int QUIET_CYCLES = 2_000;         // core cycles without a beat that end the wait
  localparam int AFTER_TRIALS = 4;
  localparam int HANDOFF_WAIT = 1_000;         // core cycles after the last sample before BURST_COUNT is read

  initial begin
    #(WATCHDOG_NS * 1ns);
    $display("BENCH FAIL watchdog at %0t ns", $time);
    $finish;
  end

  // CASE
  logic [79:0] events [0:EVENT_CAPACITY-1];
  logic [51:0] expect_beats [0:BEAT_CAPACITY-1];
  logic [55:0] bursts [0:15];
  logic [63:0] estimates [0:15];
  int          strobe_sample [0:1];
  int          last_sample [0:1];
  int          first_beat [0:1];
  int          beat_count [0:1];
  int          setup_count;
  logic [5:0]  setup_address [0:31];
  logic [31:0] setup_value [0:31];

  task automatic load_case(input string name);
    string folder;
    int strobes;
    int beats_before;
    folder = {"tests/cases/", name};
    for (int k = 0; k < EVENT_CAPACITY; k++)
      events[k] = 'x;
    for (int k = 0; k < BEAT_CAPACITY; k++)
      expect_beats[k] = 'x;
    for (int k = 0; k < 16; k++) begin
      bursts[k] = 'x;
      estimates[k] = 'x;
    end
    for (int k = 0; k < SAMPLE_CAPACITY; k++)
      samples[k] = 'x;
    $readmemh({folder, "/samples.hex"}, samples);
    $readmemh({folder, "/events.hex"}, events);
    $readmemh({folder, "/expect.hex"}, expect_beats);
    $readmemh({folder, "/bursts.hex"}, bursts);
    $readmemh({folder, "/estimates.hex"}, estimates);

    // Set-up writes come before the first strobe; the bench takes no later write.
    strobes = 0;
    setup_count = 0;
    for (int k = 0; k < EVENT_CAPACITY && events[k][79:72] != 8'd0; k++) begin
      if ($isunknown(events[k])) begin
        fail($sformatf("events.hex of %0s has no end word", name));
        return;
      end
      if (events[k][79:72] == 8'd1 && strobes < 2) begin
        strobe_sample[strobes] = int'(events[k][71:48]);
        strobes++;
      end else if (events[k][79:72] == 8'd2) begin
        if (strobes > 0) begin
          fail($sformatf("%0s writes a register after its first strobe", name));
          return;
        end
        setup_address[setup_count] = events[k][45:40];
        setup_value[setup_count] = events[k][39:8];
        setup_count++;
      end
    end
    if (strobes < 2 || setup_count == 0)
      fail($sformatf("%0s needs set-up writes and two strobes", name));

    beats_before = 0;
    for (int b = 0; b < 2; b++) begin
      if ($isunknown(bursts[b]) || bursts[b] === {56{1'b1}} || $isunknown(estimates[b])) begin
        fail($sformatf("%0s needs a burst in each of its first two slots", name));
        return;
      end
      last_sample[b] = int'(bursts[b][55:32]);
      beat_count[b] = int'(bursts[b][7:0]);
      first_beat[b] = beats_before;
      beats_before += beat_count[b];
    end
    if (last_sample[0] >= strobe_sample[1] || last_sample[1] + 100 >= SAMPLE_CAPACITY ||
        $isunknown(samples[last_sample[1] + 100]))
      fail($sformatf("%0s: bursts and samples do not fit the bench", name));
    $display("case %0s: strobes at samples %0d and %0d, bursts of %0d and %0d beats", name,
             strobe_sample[0], strobe_sample[1], beat_count[0], beat_count[1]);
  endtask

  // BEATS
  bit          collecting;
  int          beats_seen;
  logic [48:0] beats_got [0:BEAT_CAPACITY-1];
  longint      last_beat_edge;

  always @(posedge clk_core) begin
    if (collecting && llr_valid === 1'b1 && llr_ready === 1'b1) begin
      if (beats_seen < BEAT_CAPACITY)
        beats_got[beats_seen] = {llr_last, llr_data};
      beats_seen = beats_seen + 1;
      last_beat_edge = core_edges;
    end
  end

  // TRIAL
  // Cycle 0 is the core cycle that takes the first strobe with its sample. From the second strobe's
  // cycle on, a switched trial drives the second slot's samples from its strobe's sample on.
  task automatic play_trial(input int strobe_cycle, input bit switched);
    int cycle;
    int sample;
    int stop;
    bit jumped;
    cycle = 0;
    sample = strobe_sample[0];
    jumped = 1'b0;
    stop = last_sample[0] + 64;
    while (sample <= stop) begin
      @(negedge clk_core);
      smp_valid = (cycle % 3 == 0);
      slot_strobe = (cycle == 0) || (cycle == strobe_cycle);
      if (switched && !jumped && cycle >= strobe_cycle && cycle % 3 == 0) begin
        sample = strobe_sample[1];
        stop = last_sample[1] + 64;
        jumped = 1'b1;
      end
      if (cycle % 3 == 0) begin
        smp_i = samples[sample][11:0];
        smp_q = samples[sample][23:12];
        sample++;
      end
      cycle++;
    end
    @(negedge clk_core);
    smp_valid = 1'b0;
    slot_strobe = 1'b0;
    smp_i = 12'd0;
    smp_q = 12'd0;
  endtask

  task automatic wait_output(input int wanted);
    longint start;
    start = core_edges;
    last_beat_edge = core_edges;
    while (core_edges - start < OUTPUT_WAIT && !(beats_seen >= wanted && core_edges - last_beat_edge > QUIET_CYCLES))
      @(posedge clk_core);
  endtask

  task automatic start_trial();
    apply_resets();
    llr_ready = 1'b1;
    beats_seen = 0;
    collecting = 1'b1;
    for (int k = 0; k < setup_count; k++)
      write_register(setup_address[k], setup_value[k]);
  endtask

  task automatic check_burst(input string when, input int b);
    logic [31:0] data;
    read_register(6'h16, data);
    expect_value({when, ": LAST_FREQ"}, data, {12'd0, estimates[b][19:0]});
    read_register(6'h17, data);
    expect_value({when, ": LAST_INDEX"}, data, {16'd0, estimates[b][47:32]});
    read_register(6'h18, data);
    expect_value({when, ": LAST_TIMING"}, data, {21'd0, estimates[b][58:48]});
    checks = checks + 1;
    if (beats_seen != beat_count[b])
      fail($sformatf("%0s: %0d beats, expected %0d", when, beats_seen, beat_count[b]));
    for (int k = 0; k < beats_seen && k < beat_count[b]; k++) begin
      checks = checks + 1;
      if (beats_got[k] !== expect_beats[first_beat[b] + k][48:0])
        fail($sformatf("%0s: beat %0d reads %h last %b, expected %h last %b", when, k, beats_got[k][47:0],
                       beats_got[k][48], expect_beats[first_beat[b] + k][47:0], expect_beats[first_beat[b] + k][48]));
    end
  endtask

  // Returns 1 for a burst trial, 0 for a miss trial.
  task automatic sweep_trial(input int strobe_cycle, output bit burst);
    logic [31:0] miss;
    logic [31:0] taken;
    string when;
    when = $sformatf("strobe at cycle %0d", strobe_cycle);
    start_trial();
    play_trial(strobe_cycle, 1'b0);
    repeat (HANDOFF_WAIT) @(posedge clk_core);
    read_register(REG_BURST_COUNT, taken);
    if (taken != 32'd0)
      wait_output(beat_count[0]);
    check_register({when, ": COLLISION"}, REG_COLLISION, 32'd0);
    read_register(REG_MISS_COUNT, miss);
    read_register(REG_BURST_COUNT, taken);
    burst = (taken == 32'd1);
    if (taken == 32'd1 && miss == 32'd0) begin
      check_burst(when, 0);
    end else if (taken == 32'd0 && miss != 32'd0) begin
      checks = checks + 1;
      if (beats_seen != 0)
        fail($sformatf("%0s: a miss delivered %0d beats", when, beats_seen));
    end else begin
      fail($sformatf("%0s: BURST_COUNT %0d and MISS_COUNT %0d are neither a burst nor a miss", when, taken, miss));
    end
  endtask

  task automatic after_trial(input int strobe_cycle);
    string when;
    when = $sformatf("strobe at cycle %0d, second slot", strobe_cycle);
    start_trial();
    play_trial(strobe_cycle, 1'b1);
    wait_output(beat_count[1]);
    check_register({when, ": COLLISION"}, REG_COLLISION, 32'd0);
    check_register({when, ": MISS_COUNT"}, REG_MISS_COUNT, 32'd1);
    check_register({when, ": BURST_COUNT"}, REG_BURST_COUNT, 32'd1);
    check_register({when, ": REJECT_COUNT"}, REG_REJECT_COUNT, 32'd0);
    check_register({when, ": DROP_COUNT"}, REG_DROP_COUNT, 32'd0);
    check_burst(when, 1);
  endtask

  task automatic run_sweep();
    string name;
    int first_cycle;
    int last_cycle;
    int boundary;
    int misses;
    bit burst;
    if (!$value$plusargs("case=%s", name))
      name = "resets";
    if (!$value$plusargs("first_cycle=%d", first_cycle))
      first_cycle = 870;
    if (!$value$plusargs("last_cycle=%d", last_cycle))
      last_cycle = 940;
    load_case(name);
    if (errors != 0)
      return;
    boundary = -1;
    misses = 0;
    for (int c = first_cycle; c <= last_cycle; c++) begin
      sweep_trial(c, burst);
      if (burst && boundary < 0)
        boundary = c;
      if (!burst) begin
        misses++;
        if (boundary >= 0)
          fail($sformatf("strobe at cycle %0d misses after the one at %0d gave a burst", c, boundary));
      end
    end
    if (boundary < 0 || misses == 0) begin
      fail($sformatf("cycles %0d to %0d do not hold both a miss and a burst", first_cycle, last_cycle));
      return;
    end
    $display("sweep: a strobe at cycle %0d or later is ignored, one up to cycle %0d ends the search (%0d trials)",
             boundary, boundary - 1, last_cycle - first_cycle + 1);
    for (int c = boundary - AFTER_TRIALS; c < boundary; c++)
      after_trial(c);
  endtask

  initial begin
    string test;
    collecting = 1'b0;
    beats_seen = 0;
    if (!$value$plusargs("test=%s", test))
      test = "sweep";
    case (test)
      "sweep": run_sweep();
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
