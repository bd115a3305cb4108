  // CASE FILES
  // The bench keeps llr_ready high, so a case with stalls or a ready pattern is refused.
  localparam int CASE_SAMPLES = 1 << 15;
  localparam int CASE_EVENTS = 1 << 10;
  localparam int CASE_BEATS = 1 << 12;
  localparam int CASE_BURSTS = 64;
  localparam int EVENT_STROBE = 1;
  localparam int EVENT_WRITE = 2;
  localparam int EVENT_STALL = 3;
  localparam int EVENT_END = 4;
  localparam int EVENT_EXPECT = 5;
  localparam int CASE_READY = 1 << 14;
  localparam int DRAIN_CYCLES = 30000;

  logic [23:0] case_samples [0:CASE_SAMPLES-1];
  logic [79:0] case_events [0:CASE_EVENTS-1];
  logic [51:0] case_beats [0:CASE_BEATS-1];
  logic [55:0] case_bursts [0:CASE_BURSTS-1];
  logic [31:0] case_ready [0:CASE_READY-1];
  int          event_count;
  int          beat_count;
  int          burst_count;
  int          sample_count;
  int          next_sample;
  bit          sink_on;
  int          beats_seen;
  int          beat_errors;

  task automatic load_case(input string folder);
    bit ready_always;
    for (int k = 0; k < CASE_SAMPLES; k++)
      case_samples[k] = 24'hxxxxxx;
    for (int k = 0; k < CASE_EVENTS; k++)
      case_events[k] = 80'd0;
    for (int k = 0; k < CASE_BEATS; k++)
      case_beats[k] = {52{1'b1}};
    for (int k = 0; k < CASE_BURSTS; k++)
      case_bursts[k] = {56{1'b1}};
    for (int k = 0; k < CASE_READY; k++)
      case_ready[k] = 32'hFFFF_FFFF;
    $readmemh({folder, "/samples.hex"}, case_samples);
    $readmemh({folder, "/events.hex"}, case_events);
    $readmemh({folder, "/expect.hex"}, case_beats);
    $readmemh({folder, "/bursts.hex"}, case_bursts);
    $readmemh({folder, "/ready.hex"}, case_ready);

    event_count = 0;
    sample_count = -1;
    while (event_count < CASE_EVENTS && case_events[event_count][79:72] != 8'd0) begin
      case (int'(case_events[event_count][79:72]))
        EVENT_END: sample_count = int'(case_events[event_count][71:48]) + 1;
        EVENT_STALL: fail($sformatf("%0s has llr_ready stalls, which this bench does not drive", folder));
        default: ;
      endcase
      event_count++;
    end
    beat_count = 0;
    while (beat_count < CASE_BEATS && case_beats[beat_count] !== {52{1'b1}})
      beat_count++;
    burst_count = 0;
    while (burst_count < CASE_BURSTS && case_bursts[burst_count] !== {56{1'b1}})
      burst_count++;
    ready_always = 1'b1;
    for (int k = 0; k < CASE_READY; k++)
      if (case_ready[k] !== 32'hFFFF_FFFF)
        ready_always = 1'b0;

    if (!ready_always)
      fail($sformatf("%0s has a ready pattern, which this bench does not drive", folder));
    if (sample_count < 1 || sample_count > CASE_SAMPLES || $isunknown(case_samples[sample_count - 1]))
      fail($sformatf("%0s: no usable end event or too few samples (%0d)", folder, sample_count));
    if (beat_count == 0 || burst_count == 0)
      fail($sformatf("%0s holds no beats or no bursts", folder));
    $display("case %0s: %0d samples, %0d events, %0d bursts, %0d beats", folder, sample_count, event_count,
             burst_count, beat_count);
  endtask

  function automatic bit strobe_at(input int sample);
    for (int e = 0; e < event_count; e++)
      if (int'(case_events[e][79:72]) == EVENT_STROBE && int'(case_events[e][71:48]) == sample)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit strobe_between(input int first, input int last);
    for (int sample = first; sample <= last; sample++)
      if (strobe_at(sample))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int burst_last_sample(input int burst);
    return int'(case_bursts[burst][55:32]);
  endfunction

  function automatic int burst_beats(input int burst);
    return int'(case_bursts[burst][7:0]);
  endfunction

  // BEAT CHECK
  always @(posedge clk_core) begin
    if (sink_on && rst_core_n === 1'b1 && llr_valid === 1'b1 && llr_ready === 1'b1) begin
      logic [48:0] wanted;
      if (beats_seen >= beat_count) begin
        beat_errors++;
        fail($sformatf("extra beat %0d: data %h last %b", beats_seen, llr_data, llr_last));
      end else begin
        wanted = case_beats[beats_seen][48:0];
        checks++;
        if (negate == "llr" && beats_seen == beat_count / 2)
          wanted = ~wanted;
        if ({llr_last, llr_data} !== wanted) begin
          beat_errors++;
          fail($sformatf("beat %0d: data %h last %b, expected data %h last %b", beats_seen, llr_data, llr_last,
                         wanted[47:0], wanted[48]));
        end
      end
      beats_seen++;
    end
  end

  // PLAYER
  task automatic play_samples();
    for (int s = 0; s < sample_count; s++) begin
      drive_sample(strobe_at(s), case_samples[s]);
      next_sample = s + 1;
    end
  endtask

  // Case writes go out when their sample has been driven, in file order.
  task automatic play_writes();
    for (int e = 0; e < event_count; e++) begin
      if (int'(case_events[e][79:72]) != EVENT_WRITE)
        continue;
      while (next_sample <= int'(case_events[e][71:48]))
        @(posedge clk_core);
      write_register(case_events[e][45:40], case_events[e][39:8]);
    end
  endtask

  task automatic wait_sample(input int sample);
    while (next_sample < sample)
      @(posedge clk_core);
  endtask

  task automatic play_case();
    next_sample = 0;
    beats_seen = 0;
    beat_errors = 0;
    sink_on = 1'b1;
    fork
      play_samples();
      play_writes();
    join
  endtask

  // Waits for the last beat, then reads the registers that the case lists at its end.
  task automatic finish_case();
    logic [31:0] data;
    int waited;
    waited = 0;
    while (beats_seen < beat_count && waited < DRAIN_CYCLES) begin
      @(posedge clk_core);
      waited++;
    end
    repeat (64) @(posedge clk_core);
    checks++;
    if (beats_seen != beat_count)
      fail($sformatf("%0d of %0d beats came out", beats_seen, beat_count));
    $display("beats checked %0d of %0d, %0d wrong", beats_seen, beat_count, beat_errors);
    for (int e = 0; e < event_count; e++) begin
      if (int'(case_events[e][79:72]) != EVENT_EXPECT)
        continue;
      read_register(case_events[e][45:40], data);
      check("register", $sformatf("end of case: register 0x%02h", case_events[e][45:40]), data,
            case_events[e][39:8]);
    end
  endtask
