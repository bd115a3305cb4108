`timescale 1ns/1ps

module karnali_bdm_tb;

  // CAPACITIES
  localparam int SAMPLE_CAPACITY = 1 << 17;
  localparam int EVENT_CAPACITY = 1 << 12;
  localparam int BEAT_CAPACITY = 1 << 14;
  localparam int BURST_CAPACITY = 1 << 10;
  localparam int READY_CAPACITY = 1 << 14;     // 32 cycles a word

  // LIMITS AND TIMING
  localparam int SLOT_CYCLES = 12288;
  localparam int HANDOFF_LIMIT = 32;
  localparam int CORE_RESET_CYCLES = 24;
  localparam real CORE_RESET_NS = 200.0;
  localparam int CFG_RESET_CYCLES = 4;
  localparam real CFG_PERIOD_NS = 40.0;
  localparam int RELEASE_EDGES = 4;            // inputs are taken again from this rising edge
  localparam logic [31:0] ID_VALUE = 32'h4B42_4431;

  // REGISTER ADDRESSES
  localparam logic [5:0] REG_ID = 6'h00;
  localparam logic [5:0] REG_CONTROL = 6'h01;
  localparam logic [5:0] REG_SEARCH_OFFSET = 6'h02;
  localparam logic [5:0] REG_SEARCH_LENGTH = 6'h03;
  localparam logic [5:0] REG_DATA_BEATS = 6'h04;
  localparam logic [5:0] REG_PEAK_THRESHOLD = 6'h05;
  localparam logic [5:0] REG_SYNC_THRESHOLD = 6'h06;
  localparam logic [5:0] REG_LLR_SCALE = 6'h07;
  localparam logic [5:0] REG_LOOP_GAINS = 6'h08;
  localparam logic [5:0] REG_STATUS = 6'h10;
  localparam logic [5:0] REG_BURST_COUNT = 6'h11;
  localparam logic [5:0] REG_DROP_COUNT = 6'h12;
  localparam logic [5:0] REG_MISS_COUNT = 6'h13;
  localparam logic [5:0] REG_REJECT_COUNT = 6'h14;
  localparam logic [5:0] REG_LAST_HANDOFF = 6'h15;
  localparam logic [5:0] REG_LAST_FREQ = 6'h16;
  localparam logic [5:0] REG_LAST_INDEX = 6'h17;
  localparam logic [5:0] REG_LAST_TIMING = 6'h18;
  localparam logic [5:0] REG_COLLISION = 6'h19;
  localparam logic [5:0] REG_MBIST_CONTROL = 6'h30;
  localparam logic [5:0] REG_MBIST_STATUS = 6'h31;
  localparam logic [5:0] REG_MBIST_FAIL = 6'h32;

  // EVENT KINDS
  localparam int EVENT_LIST_END = 0;
  localparam int EVENT_STROBE = 1;
  localparam int EVENT_WRITE = 2;
  localparam int EVENT_STALL = 3;
  localparam int EVENT_END = 4;
  localparam int EVENT_EXPECT = 5;

  // READY PATTERNS
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_TOGGLE = 2;

  // ACCESS STATUS
  localparam int DONE = 0;
  localparam int CANCELLED = 1;
  localparam int TIMEOUT = 2;

  // PORTS
  logic        clk_core;
  logic        clk_cfg;
  logic        rst_core_n;
  logic        rst_cfg_n;
  wire  [11:0] smp_i;
  wire  [11:0] smp_q;
  wire         smp_valid;
  wire         slot_strobe;
  wire  [47:0] llr_data;
  wire         llr_valid;
  wire         llr_last;
  wire         llr_ready;
  wire         cfg_req;
  wire         cfg_we;
  wire  [5:0]  cfg_addr;
  wire  [31:0] cfg_wdata;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  longint      core_edges;
  longint      cfg_edges;

  karnali_bdm dut (
    .clk_core    (clk_core),
    .clk_cfg     (clk_cfg),
    .rst_core_n  (rst_core_n),
    .rst_cfg_n   (rst_cfg_n),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .smp_valid   (smp_valid),
    .llr_data    (llr_data),
    .llr_valid   (llr_valid),
    .llr_last    (llr_last),
    .llr_ready   (llr_ready),
    .slot_strobe (slot_strobe),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  sample_source #(.CAPACITY(SAMPLE_CAPACITY)) u_source (
    .clk_core    (clk_core),
    .core_edges  (core_edges),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .smp_valid   (smp_valid),
    .slot_strobe (slot_strobe)
  );

  llr_sink #(.CAPACITY(BEAT_CAPACITY), .BURSTS(BURST_CAPACITY), .READY_WORDS(READY_CAPACITY)) u_sink (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .core_edges (core_edges),
    .llr_data   (llr_data),
    .llr_valid  (llr_valid),
    .llr_last   (llr_last),
    .llr_ready  (llr_ready)
  );

  cfg_host u_host (
    .clk_cfg   (clk_cfg),
    .rst_cfg_n (rst_cfg_n),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata)
  );

  // RUN SETTINGS
  real    period_ns;
  string  test;
  string  mode = "none";
  string  ready_kind;
  int     seed;
  string  folder;
  int     errors;
  int     notes;

  // CASE DATA
  logic [79:0] events [0:EVENT_CAPACITY-1];
  logic [55:0] bursts [0:BURST_CAPACITY-1];
  logic [63:0] estimates [0:BURST_CAPACITY-1];   // {LAST_TIMING, LAST_INDEX, LAST_FREQ} per burst
  int          event_count;
  int          burst_count;
  int          sample_count;
  int          beat_count;
  bit          stalls_present;
  bit          ready_file;

  // REGISTER MODEL
  logic [31:0] shadow [0:63];       // content the block must hold now
  logic [31:0] wanted [0:63];       // configuration written by the case

  // BURST RESULTS
  bit          burst_lost [0:BURST_CAPACITY-1];
  bit          burst_checked [0:BURST_CAPACITY-1];
  int          worst_handoff;
  longint      worst_burst_cycles;
  int          handoffs_checked;
  int          status_checks;

  // TRAFFIC CONTROL
  bit          dispatching;
  int          event_next;
  logic [5:0]  write_address [0:EVENT_CAPACITY-1];
  logic [31:0] write_value [0:EVENT_CAPACITY-1];
  int          write_head;
  int          write_tail;
  bit          traffic_paused;
  int          traffic_active;
  bit          stream_done;
  bit          watchdog_armed;
  bit          handoffs_done;
  bit          plan_done;

  // CHECKS ARMED
  bit          core_reset_seen;
  bit          cfg_reset_seen;
  int          cfg_edges_in_core_reset;
  logic        cfg_ack_last;

  initial begin
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    core_edges = 0;
    cfg_edges = 0;
    errors = 0;
    notes = 0;
    test = "";
    ready_kind = "always";
    seed = 1;
    event_count = 0;
    burst_count = 0;
    sample_count = 0;
    beat_count = 0;
    stalls_present = 1'b0;
    ready_file = 1'b0;
    worst_handoff = -1;
    worst_burst_cycles = -1;
    handoffs_checked = 0;
    status_checks = 0;
    dispatching = 1'b0;
    event_next = 0;
    write_head = 0;
    write_tail = 0;
    traffic_paused = 1'b0;
    traffic_active = 0;
    stream_done = 1'b0;
    watchdog_armed = 1'b0;
    handoffs_done = 1'b0;
    plan_done = 1'b0;
    core_reset_seen = 1'b0;
    cfg_reset_seen = 1'b0;
    cfg_edges_in_core_reset = 0;
    cfg_ack_last = 1'b0;
    for (int k = 0; k < EVENT_CAPACITY; k++) begin
      events[k] = 80'd0;
      write_address[k] = 6'd0;
      write_value[k] = 32'd0;
    end
    for (int k = 0; k < BURST_CAPACITY; k++) begin
      bursts[k] = {56{1'b1}};
      estimates[k] = {64{1'b1}};
      burst_lost[k] = 1'b0;
      burst_checked[k] = 1'b0;
    end
    for (int a = 0; a < 64; a++) begin
      shadow[a] = reset_value(6'(a));
      wanted[a] = reset_value(6'(a));
    end
  end

  // CLOCKS
  // The clocks start at unrelated offsets, so their edges drift against each other.
  initial begin
    period_ns = 8.33;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    clk_core = 1'b0;
    #1.3;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_cfg = 1'b0;
    #17.9;
    forever #(CFG_PERIOD_NS / 2.0) clk_cfg = ~clk_cfg;
  end

  always @(posedge clk_core)
    core_edges <= core_edges + 1;

  always @(posedge clk_cfg)
    cfg_edges <= cfg_edges + 1;

  // REPORTING
  task automatic fail(input string text);
    errors = errors + 1;
    if (errors <= 40)
      $display("ERROR %0.3f ns: %0s", $realtime, text);
  endtask

  task automatic note(input string text);
    notes = notes + 1;
    $display("NOTE %0t ns: %0s", $time, text);
  endtask

  function automatic int total_errors();
    return errors + u_sink.errors;
  endfunction

  // REGISTER MAP
  function automatic logic [31:0] reset_value(input logic [5:0] address);
    case (address)
      REG_ID:             return ID_VALUE;
      REG_SEARCH_OFFSET:  return 32'd16;
      REG_SEARCH_LENGTH:  return 32'd1024;
      REG_DATA_BEATS:     return 32'd117;
      REG_PEAK_THRESHOLD: return 32'd44;
      REG_SYNC_THRESHOLD: return 32'd36;
      REG_LOOP_GAINS:     return 32'h6FC;
      REG_LLR_SCALE:      return 32'd16;
      default:            return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] field_mask(input logic [5:0] address);
    case (address)
      REG_ID:             return 32'hFFFF_FFFF;
      REG_CONTROL:        return 32'h0000_0001;
      REG_SEARCH_OFFSET:  return 32'h0000_0FFF;
      REG_SEARCH_LENGTH:  return 32'h0000_0FFF;
      REG_DATA_BEATS:     return 32'h0000_007F;
      REG_PEAK_THRESHOLD: return 32'h0000_00FF;
      REG_SYNC_THRESHOLD: return 32'h0000_00FF;
      REG_LLR_SCALE:      return 32'h0000_00FF;
      REG_LOOP_GAINS:     return 32'h0000_0FFF;
      REG_STATUS:         return 32'h0000_003F;
      REG_BURST_COUNT:    return 32'h0000_FFFF;
      REG_DROP_COUNT:     return 32'h0000_FFFF;
      REG_MISS_COUNT:     return 32'h0000_FFFF;
      REG_REJECT_COUNT:   return 32'h0000_FFFF;
      REG_LAST_HANDOFF:   return 32'h0000_F33F;
      REG_LAST_FREQ:      return 32'h000F_FFFF;
      REG_LAST_INDEX:     return 32'h0000_FFFF;
      REG_LAST_TIMING:    return 32'h0000_07FF;
      REG_COLLISION:      return 32'h0000_0001;
      REG_MBIST_CONTROL:  return 32'h0000_0000;
      REG_MBIST_STATUS:   return 32'h0000_07FF;
      REG_MBIST_FAIL:     return 32'h8003_FFFF;
      default:            return 32'd0;
    endcase
  endfunction

  function automatic bit writable(input logic [5:0] address);
    return address >= REG_CONTROL && address <= REG_LOOP_GAINS;
  endfunction

  function automatic string register_name(input logic [5:0] address);
    case (address)
      REG_ID:             return "ID";
      REG_CONTROL:        return "CONTROL";
      REG_SEARCH_OFFSET:  return "SEARCH_OFFSET";
      REG_SEARCH_LENGTH:  return "SEARCH_LENGTH";
      REG_DATA_BEATS:     return "DATA_BEATS";
      REG_PEAK_THRESHOLD: return "PEAK_THRESHOLD";
      REG_SYNC_THRESHOLD: return "SYNC_THRESHOLD";
      REG_LLR_SCALE:      return "LLR_SCALE";
      REG_LOOP_GAINS:     return "LOOP_GAINS";
      REG_STATUS:         return "STATUS";
      REG_BURST_COUNT:    return "BURST_COUNT";
      REG_DROP_COUNT:     return "DROP_COUNT";
      REG_MISS_COUNT:     return "MISS_COUNT";
      REG_REJECT_COUNT:   return "REJECT_COUNT";
      REG_LAST_HANDOFF:   return "LAST_HANDOFF";
      REG_LAST_FREQ:      return "LAST_FREQ";
      REG_LAST_INDEX:     return "LAST_INDEX";
      REG_LAST_TIMING:    return "LAST_TIMING";
      REG_COLLISION:      return "COLLISION";
      REG_MBIST_CONTROL:  return "MBIST_CONTROL";
      REG_MBIST_STATUS:   return "MBIST_STATUS";
      REG_MBIST_FAIL:     return "MBIST_FAIL";
      default:            return $sformatf("address 0x%02h", address);
    endcase
  endfunction

  // REGISTER ACCESS
  // Every completed access is held to the map: unlisted bits read 0.
  task automatic access(input bit write, input logic [5:0] address, input logic [31:0] data, input bit first,
                        output logic [31:0] read_data, output int status);
    u_host.access(write, address, data, first, read_data, status);
    if (status == DONE && ((read_data & ~field_mask(address)) !== 32'd0))
      fail($sformatf("%0s %0s returned %h, with bits set outside its fields", write ? "write to" : "read of",
                     register_name(address), read_data));
  endtask

  task automatic read_expect(input logic [5:0] address, input logic [31:0] value, input string context_text);
    logic [31:0] data;
    int status;
    access(1'b0, address, 32'd0, 1'b0, data, status);
    if (status != DONE)
      fail($sformatf("%0s: read of %0s did not complete (status %0d)", context_text, register_name(address),
                     status));
    else if (data !== value)
      fail($sformatf("%0s: %0s reads %h, expected %h", context_text, register_name(address), data, value));
  endtask

  task automatic write_expect(input logic [5:0] address, input logic [31:0] value, input string context_text);
    logic [31:0] data;
    int status;
    access(1'b1, address, value, 1'b0, data, status);
    if (status != DONE)
      fail($sformatf("%0s: write to %0s did not complete (status %0d)", context_text, register_name(address),
                     status));
    else if (data !== shadow[address])
      fail($sformatf("%0s: write to %0s returned %h as its old value, expected %h", context_text,
                     register_name(address), data, shadow[address]));
    if (writable(address))
      shadow[address] = value & field_mask(address);
  endtask

  // Every listed register and two unlisted addresses.
  task automatic check_reset_values(input string context_text);
    for (int a = 0; a < 32; a++)
      if (a <= int'(REG_LOOP_GAINS) || (a >= int'(REG_STATUS) && a <= int'(REG_COLLISION)))
        read_expect(6'(a), reset_value(6'(a)), context_text);
    for (int a = int'(REG_MBIST_CONTROL); a <= int'(REG_MBIST_FAIL); a++)
      read_expect(6'(a), reset_value(6'(a)), context_text);
    read_expect(6'h09, 32'd0, context_text);
    read_expect(6'h3F, 32'd0, context_text);
  endtask

  // CASE FILES
  // A file that is missing leaves its array at the fill value, which the counts below reveal.
  task automatic load_case();
    $readmemh({folder, "/samples.hex"}, u_source.samples);
    $readmemh({folder, "/events.hex"}, events);
    event_count = 0;
    while (event_count < EVENT_CAPACITY && events[event_count][79:72] != 8'(EVENT_LIST_END))
      event_count = event_count + 1;
    if (event_count == EVENT_CAPACITY)
      fail("events.hex has no end entry");
    if (event_count == 0)
      fail($sformatf("%0s/events.hex is missing or empty", folder));

    u_sink.load({folder, "/expect.hex"}, beat_count);

    $readmemh({folder, "/bursts.hex"}, bursts);
    burst_count = 0;
    while (burst_count < BURST_CAPACITY && bursts[burst_count] !== {56{1'b1}}) begin
      u_sink.add_burst(int'(bursts[burst_count][7:0]));
      burst_count = burst_count + 1;
    end

    $readmemh({folder, "/estimates.hex"}, estimates);
    for (int b = 0; b <= burst_count && b < BURST_CAPACITY; b++)
      if ((estimates[b] === {64{1'b1}}) != (b == burst_count))
        fail($sformatf("estimates.hex does not close after the %0d bursts of bursts.hex", burst_count));

    u_sink.load_ready({folder, "/ready.hex"});
    ready_file = 1'b1;

    // events that the stream needs before it starts
    sample_count = -1;
    for (int e = 0; e < event_count; e++) begin
      int kind;
      int sample;
      kind = int'(events[e][79:72]);
      sample = int'(events[e][71:48]);
      if (e > 0 && sample < int'(events[e - 1][71:48]))
        fail($sformatf("events.hex entry %0d is out of sample order", e));
      if (kind == EVENT_STROBE)
        u_source.add_strobe(sample);
      if (kind == EVENT_STALL)
        stalls_present = 1'b1;
      if (kind == EVENT_END)
        sample_count = sample + 1;
      if (kind == EVENT_WRITE && !writable(events[e][45:40]))
        note($sformatf("event %0d writes %0s, which is not writable", e, register_name(events[e][45:40])));
    end
    if (sample_count < 1 || sample_count > SAMPLE_CAPACITY)
      fail($sformatf("events.hex gives no usable end of case (%0d samples)", sample_count));
    else if (u_source.loaded(sample_count) != sample_count)
      fail($sformatf("samples.hex holds %0d of the %0d samples the case drives", u_source.loaded(sample_count),
                     sample_count));
    if (burst_count > 0 && u_sink.burst_first[burst_count - 1] + u_sink.burst_beats[burst_count - 1] != beat_count)
      fail($sformatf("bursts.hex lists %0d beats, expect.hex holds %0d",
                     u_sink.burst_first[burst_count - 1] + u_sink.burst_beats[burst_count - 1], beat_count));
    $display("case %0s: %0d samples, %0d events, %0d bursts, %0d beats", test, sample_count, event_count,
             burst_count, beat_count);
  endtask

  // Stalls from events.hex and the per-cycle pattern of ready.hex, both counted from the cycle of sample 0.
  task automatic register_stalls();
    for (int e = 0; e < event_count; e++)
      if (int'(events[e][79:72]) == EVENT_STALL)
        u_sink.add_stall(u_source.port_edge(int'(events[e][71:48])),
                         u_source.port_edge(int'(events[e][71:48]) + int'(events[e][39:8])));
    u_sink.ready_base = u_source.port_edge(0);
  endtask

  // EVENT DISPATCH
  // Runs at the rising edge that takes the sample, so an event acts in the cycle of its sample.
  always @(posedge clk_core) begin
    if (dispatching && u_source.current >= 0) begin
      while (event_next < event_count && int'(events[event_next][71:48]) <= u_source.current) begin
        if (int'(events[event_next][79:72]) == EVENT_WRITE) begin
          write_address[write_tail] = events[event_next][45:40];
          write_value[write_tail] = events[event_next][39:8];
          write_tail = write_tail + 1;
          if (writable(events[event_next][45:40]))
            wanted[events[event_next][45:40]] = events[event_next][39:8] & field_mask(events[event_next][45:40]);
        end
        event_next = event_next + 1;
      end
    end
  end

  // Case writes go out in order and ahead of every other access.
  initial begin : writer
    logic [31:0] data;
    int status;
    logic [5:0] address;
    logic [31:0] value;
    forever begin
      @(posedge clk_cfg);
      if (write_head < write_tail && !traffic_paused) begin
        traffic_active = traffic_active + 1;
        address = write_address[write_head];
        value = write_value[write_head];
        write_head = write_head + 1;
        access(1'b1, address, value, 1'b1, data, status);
        if (status != DONE)
          fail($sformatf("case write to %0s did not complete (status %0d)", register_name(address), status));
        else if (writable(address) && data !== shadow[address])
          fail($sformatf("case write to %0s returned %h as its old value, expected %h", register_name(address),
                         data, shadow[address]));
        if (writable(address))
          shadow[address] = value & field_mask(address);

        // read-back, ahead of other traffic
        if (status == DONE) begin
          access(1'b0, address, 32'd0, 1'b1, data, status);
          if (status != DONE)
            fail($sformatf("read-back of %0s after a case write did not complete", register_name(address)));
          else if (data !== shadow[address])
            fail($sformatf("%0s reads %h after a case write of %h, expected %h", register_name(address), data,
                           value, shadow[address]));
        end
        traffic_active = traffic_active - 1;
      end
    end
  end

  // HAND-OFF CHECKS
  // LAST_HANDOFF, LAST_FREQ, LAST_INDEX and LAST_TIMING load together at each hand-off. A burst's own
  // hand-off lies before its first data sample plus 32 cycles, and the next one after the next burst's
  // sync word, at least 320 samples after this burst's last data sample. Reads started two samples
  // after the last data sample therefore see this burst's values.
  task automatic check_estimate(input int burst, input logic [5:0] address, input logic [31:0] data, input int status,
                                input logic [31:0] value);
    if (status != DONE)
      fail($sformatf("burst %0d: read of %0s did not complete (status %0d)", burst, register_name(address), status));
    else if (data !== value)
      fail($sformatf("burst %0d: %0s reads %h, expected %h", burst, register_name(address), data, value));
  endtask

  task automatic check_handoffs();
    logic [31:0] data;
    int status;
    logic [31:0] estimate_data [0:2];
    int estimate_status [0:2];
    logic [5:0] estimate_address [0:2];
    int last_sample;
    int expected_bin;
    int expected_candidate;
    int expected_cycles;
    estimate_address[0] = REG_LAST_FREQ;
    estimate_address[1] = REG_LAST_INDEX;
    estimate_address[2] = REG_LAST_TIMING;
    for (int b = 0; b < burst_count; b++) begin
      last_sample = int'(bursts[b][55:32]);
      while (u_source.next_sample <= last_sample + 2 && !stream_done)
        @(posedge clk_cfg);
      while (traffic_paused)
        @(posedge clk_cfg);
      if (burst_lost[b])
        continue;
      traffic_active = traffic_active + 1;
      access(1'b0, REG_LAST_HANDOFF, 32'd0, 1'b0, data, status);
      for (int r = 0; r < 3; r++)
        access(1'b0, estimate_address[r], 32'd0, 1'b0, estimate_data[r], estimate_status[r]);
      traffic_active = traffic_active - 1;
      if (burst_lost[b])
        continue;
      if (status != DONE) begin
        fail($sformatf("burst %0d: read of LAST_HANDOFF did not complete (status %0d)", b, status));
        continue;
      end
      expected_bin = int'(bursts[b][31:24]);
      expected_candidate = int'($signed(bursts[b][23:16]));
      expected_cycles = int'(bursts[b][15:8]);
      burst_checked[b] = 1'b1;
      handoffs_checked = handoffs_checked + 1;
      if (int'(data[5:0]) > worst_handoff)
        worst_handoff = int'(data[5:0]);
      if (int'(data[5:0]) > HANDOFF_LIMIT)
        fail($sformatf("burst %0d: hand-off took %0d cycles, more than %0d", b, data[5:0], HANDOFF_LIMIT));
      if (int'(data[5:0]) != expected_cycles || data[9:8] != 2'(expected_candidate) ||
          int'(data[15:12]) != expected_bin)
        fail($sformatf("burst %0d: LAST_HANDOFF cycles %0d candidate %0d bin %0d, expected cycles %0d candidate %0d bin %0d",
                       b, data[5:0], $signed(data[9:8]), data[15:12], expected_cycles, expected_candidate,
                       expected_bin));
      check_estimate(b, REG_LAST_FREQ, estimate_data[0], estimate_status[0], {12'd0, estimates[b][19:0]});
      check_estimate(b, REG_LAST_INDEX, estimate_data[1], estimate_status[1], {16'd0, estimates[b][47:32]});
      check_estimate(b, REG_LAST_TIMING, estimate_data[2], estimate_status[2], {21'd0, estimates[b][58:48]});
    end
  endtask

  // STATUS IN CASES WITHOUT BURSTS
  // With no burst every window closes as a miss and frees its bank, so each window takes bank 0:
  // STATUS reads searching with bank 0 filling (0x11) in the middle of a window, and 0 once the window
  // has closed (64 cycles after its last sample) and before the next strobe. Without strobes it reads 0.
  task automatic read_status_at(input int sample, input logic [31:0] value, input string context_text);
    logic [31:0] data;
    int status;
    while (u_source.next_sample <= sample && !stream_done)
      @(posedge clk_cfg);
    if (stream_done)
      return;
    while (traffic_paused)
      @(posedge clk_cfg);
    traffic_active = traffic_active + 1;
    access(1'b0, REG_STATUS, 32'd0, 1'b0, data, status);
    traffic_active = traffic_active - 1;
    status_checks = status_checks + 1;
    if (status != DONE)
      fail($sformatf("%0s: read of STATUS did not complete", context_text));
    else if (data !== value)
      fail($sformatf("%0s: STATUS reads %h, expected %h", context_text, data, value));
  endtask

  task automatic check_status_without_bursts();
    int strobe;
    int next;
    int offset;
    int length;
    int strobes;
    if (burst_count != 0)
      return;
    strobes = 0;
    for (int e = 0; e < event_count; e++) begin
      if (int'(events[e][79:72]) != EVENT_STROBE)
        continue;
      strobes = strobes + 1;
      strobe = int'(events[e][71:48]);
      next = strobe_after(strobe);
      while (u_source.next_sample <= strobe && !stream_done)
        @(posedge clk_cfg);
      if (shadow[REG_CONTROL][0] !== 1'b1)
        continue;
      offset = int'(shadow[REG_SEARCH_OFFSET]) < 4 ? 4 : int'(shadow[REG_SEARCH_OFFSET]);
      length = int'(shadow[REG_SEARCH_LENGTH]) < 1 ? 1 : int'(shadow[REG_SEARCH_LENGTH]);
      if (length >= 64)
        read_status_at(strobe + offset + length / 2, 32'h11, $sformatf("window of the strobe at sample %0d", strobe));
      if (next < 0 || next > strobe + offset + length + 100)
        read_status_at(strobe + offset + length + 40, 32'h0,
                       $sformatf("after the window of the strobe at sample %0d", strobe));
    end
    if (strobes == 0)
      for (int q = 1; q < 4; q++)
        read_status_at(q * sample_count / 4, 32'h0, "without strobes");
  endtask

  // CONTROL OUTPUT CHECKS
  // Before the resets have acted the state is arbitrary, so these checks start with them. A simulator
  // that starts a synchronizer at 0 gives its flops no falling reset edge, and they clear only at the
  // next clock edge, so a reset counts as acting after two rising edges of its clock. The immediate
  // checks after a falling reset apply once a first reset has acted.
  int core_reset_edges;
  int cfg_reset_edges;

  initial begin
    core_reset_edges = 0;
    cfg_reset_edges = 0;
  end

  always @(negedge rst_core_n) begin
    #0.5;
    if (core_reset_seen && llr_valid !== 1'b0)
      fail("llr_valid not low right after rst_core_n fell");
  end

  always @(negedge rst_cfg_n) begin
    #0.5;
    if (core_reset_seen && cfg_reset_seen && cfg_ack !== 1'b0)
      fail("cfg_ack not low right after rst_cfg_n fell");
  end

  always @(posedge clk_core) begin
    if (rst_core_n !== 1'b1)
      core_reset_edges = core_reset_edges + 1;
    else
      core_reset_edges = 0;
    if (core_reset_edges >= 2)
      core_reset_seen = 1'b1;
    if (core_reset_seen) begin
      assert (!$isunknown({llr_valid, llr_last}))
      else begin
        errors = errors + 1;
        $error("llr_valid or llr_last unknown: %b %b", llr_valid, llr_last);
      end
      if (core_reset_edges >= 2 && llr_valid !== 1'b0)
        fail("llr_valid high while rst_core_n is low");
    end
  end

  always @(posedge clk_cfg) begin
    if (rst_cfg_n !== 1'b1)
      cfg_reset_edges = cfg_reset_edges + 1;
    else
      cfg_reset_edges = 0;
    if (cfg_reset_edges >= 2)
      cfg_reset_seen = 1'b1;
    if (core_reset_seen && cfg_reset_seen) begin
      assert (!$isunknown(cfg_ack))
      else begin
        errors = errors + 1;
        $error("cfg_ack unknown: %b", cfg_ack);
      end
      if (cfg_reset_edges >= 2 && cfg_ack !== 1'b0)
        fail("cfg_ack high while rst_cfg_n is low");
      // an acknowledge already crossing may rise up to the third clk_cfg edge after rst_core_n fell,
      // and is seen one edge later
      if (cfg_ack === 1'b1 && cfg_ack_last === 1'b0 && cfg_edges_in_core_reset >= 4)
        fail("cfg_ack rose while the core was in reset");
      if (cfg_ack === 1'b1 && cfg_ack_last === 1'b0 && cfg_req !== 1'b1)
        fail("cfg_ack rose without a request");
    end
    cfg_ack_last = cfg_ack;
    if (rst_core_n === 1'b0)
      cfg_edges_in_core_reset = cfg_edges_in_core_reset + 1;
    else
      cfg_edges_in_core_reset = 0;
  end

  // RESET DRIVERS
  // Resets are applied a quarter of a core period after a falling edge, away from both clocks' rising edges.
  function automatic real core_reset_ns();
    real length;
    length = CORE_RESET_CYCLES * period_ns;
    if (length < CORE_RESET_NS)
      length = CORE_RESET_NS;
    return length;
  endfunction

  task automatic align_core();
    @(negedge clk_core);
    #(period_ns / 4.0);
  endtask

  task automatic pulse_core_reset(input real length);
    rst_core_n = 1'b0;
    #(length);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_cfg_reset(input real length);
    rst_cfg_n = 1'b0;
    #(length);
    rst_cfg_n = 1'b1;
  endtask

  task automatic wait_core_edges(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_cfg_edges(input int count);
    repeat (count) @(posedge clk_cfg);
  endtask

  // Stops the case's own traffic and waits until the port is idle.
  task automatic pause_traffic();
    traffic_paused = 1'b1;
    while (traffic_active > 0 || u_host.busy)
      @(posedge clk_cfg);
  endtask

  task automatic resume_traffic();
    traffic_paused = 1'b0;
  endtask

  // RESET TESTS
  bit          core_reset_done;    // a core reset in mid-traffic has cleared the counters
  int          first_served;       // first burst served after the last core reset
  realtime     cfg_rise_time;
  int          sweep_count;
  int          latency_min;
  int          latency_max;
  int          fall_min;
  int          fall_max;

  initial begin
    core_reset_done = 1'b0;
    first_served = 0;
    cfg_rise_time = 0;
    sweep_count = 0;
    latency_min = 1000;
    latency_max = -1;
    fall_min = 1000;
    fall_max = -1;
  end

  always @(posedge clk_cfg)
    cfg_rise_time = $realtime;

  function automatic int strobe_at_or_before(input int sample);
    int found;
    found = -1;
    for (int e = 0; e < event_count; e++)
      if (int'(events[e][79:72]) == EVENT_STROBE && int'(events[e][71:48]) <= sample)
        found = int'(events[e][71:48]);
    return found;
  endfunction

  function automatic int strobe_after(input int sample);
    for (int e = 0; e < event_count; e++)
      if (int'(events[e][79:72]) == EVENT_STROBE && int'(events[e][71:48]) > sample)
        return int'(events[e][71:48]);
    return -1;
  endfunction

  // The strobe that opened a burst's window lies at least SEARCH_OFFSET (4 or more) samples before its
  // preamble, which starts 4 * (80 + 8 * beats) - 1 samples before its last data sample.
  function automatic int burst_strobe(input int burst);
    int preamble;
    preamble = int'(bursts[burst][55:32]) - 4 * (80 + 8 * int'(bursts[burst][7:0])) + 1;
    return strobe_at_or_before(preamble - 4);
  endfunction

  // A register whose case value differs from its reset value shows which of the two a read returned.
  function automatic logic [5:0] telling_register();
    for (int a = int'(REG_CONTROL); a <= int'(REG_LOOP_GAINS); a++)
      if (shadow[a] !== reset_value(6'(a)))
        return 6'(a);
    return REG_CONTROL;
  endfunction

  // Ends at a clk_cfg rising edge plus 7 ns, so a pulse of whole clk_cfg periods releases just before
  // a falling edge and the host can raise its request in the first cycle after the release.
  task automatic align_cfg();
    @(posedge clk_cfg);
    #7.0;
  endtask

  task automatic note_latency();
    int rise;
    int fall;
    rise = int'(u_host.ack_edge - u_host.request_edge);
    fall = int'(u_host.fall_edge - u_host.drop_edge);
    if (rise < latency_min)
      latency_min = rise;
    if (rise > latency_max)
      latency_max = rise;
    if (fall < fall_min)
      fall_min = fall;
    if (fall > fall_max)
      fall_max = fall;
  endtask

  // An access from an idle port, with clk_core at its nominal period, is held to the stated timing:
  // cfg_ack rises in the fifth or sixth cycle after the first cycle with cfg_req high, and is low from
  // the second cycle after the first cycle with cfg_req low. The host drives cfg_req at falling edges,
  // so those cycles end at the rising edges after request_edge and drop_edge, and an output that
  // changes at one rising edge is seen at the next: 6 or 7 edges to the rise, 3 to the fall.
  task automatic timed_access(input bit write, input logic [5:0] address, input logic [31:0] data,
                              input string context_text);
    logic [31:0] read_data;
    int status;
    int rise;
    int fall;
    wait_cfg_edges(8);
    if (write)
      write_expect(address, data, context_text);
    else
      read_expect(address, data, context_text);
    rise = int'(u_host.ack_edge - u_host.request_edge);
    fall = int'(u_host.fall_edge - u_host.drop_edge);
    note_latency();
    if (period_ns > 8.24 && period_ns < 8.42) begin
      if (rise < 6 || rise > 7)
        fail($sformatf("%0s: cfg_ack rose %0d clk_cfg edges after the request", context_text, rise));
      if (fall != 3)
        fail($sformatf("%0s: cfg_ack fell %0d clk_cfg edges after the request was withdrawn", context_text,
                       fall));
    end
  endtask

  // CORE RESET IN MID-TRAFFIC
  // Burst 0 is cut in the middle of its output while a register read waits for the core. The block must
  // come back with its reset values, serve no slot whose strobe came before the new CONTROL.enable, and
  // deliver the later bursts exactly as in the case.
  task automatic core_reset_in_traffic();
    logic [5:0] address;
    logic [31:0] previous;
    logic [31:0] data;
    int status;
    bit finished;
    int target;
    int next_strobe;
    int control_sample;
    int reset_sample;

    if (burst_count < 2) begin
      fail("the core reset test needs a case with two bursts or more");
      return;
    end
    target = u_sink.burst_first[0] + u_sink.burst_beats[0] / 2;
    while (u_sink.position < target && !stream_done)
      @(posedge clk_core);
    if (stream_done) begin
      fail($sformatf("the core reset point (beat %0d) was never reached", target));
      return;
    end
    pause_traffic();

    address = telling_register();
    previous = shadow[address];
    finished = 1'b0;
    fork
      begin
        access(1'b0, address, 32'd0, 1'b0, data, status);
        finished = 1'b1;
      end
    join_none
    wait (cfg_req === 1'b1);
    wait_cfg_edges(2);
    align_core();
    reset_sample = u_source.next_sample;
    $display("rst_core_n low at sample %0d, beat %0d, with a read of %0s in flight", reset_sample,
             u_sink.position, register_name(address));
    u_sink.enabled = 1'b0;
    pulse_core_reset(core_reset_ns());
    for (int a = 0; a < 64; a++)
      shadow[a] = reset_value(6'(a));
    core_reset_done = 1'b1;

    wait (finished);
    if (status != DONE)
      fail($sformatf("read in flight across rst_core_n got no acknowledge (status %0d)", status));
    else if (data !== previous && data !== reset_value(address))
      fail($sformatf("read in flight across rst_core_n returned %h, neither %h from before nor the reset value %h",
                     data, previous, reset_value(address)));
    check_reset_values("after rst_core_n in mid-traffic");

    // configuration again, enable last and clear of any strobe
    for (int a = int'(REG_SEARCH_OFFSET); a <= int'(REG_LOOP_GAINS); a++)
      if (wanted[a] !== shadow[a])
        write_expect(6'(a), wanted[a], "configuration after rst_core_n");
    next_strobe = strobe_after(u_source.next_sample);
    if (next_strobe >= 0 && next_strobe - u_source.next_sample < 64)
      while (u_source.next_sample <= next_strobe + 2)
        @(posedge clk_core);
    write_expect(REG_CONTROL, wanted[REG_CONTROL], "configuration after rst_core_n");
    control_sample = u_source.next_sample;

    first_served = burst_count;
    for (int b = burst_count - 1; b >= 0; b--)
      if (burst_strobe(b) > control_sample)
        first_served = b;
    for (int b = 0; b < first_served; b++)
      if (u_sink.burst_end_edge[b] < 0) begin
        burst_lost[b] = 1'b1;
        $display("burst %0d is lost to the reset", b);
      end
    $display("enabled again at sample %0d, burst %0d is the next to come out", control_sample, first_served);
    if (first_served >= burst_count)
      fail("no burst of the case comes after the core reset, so its recovery goes unchecked");
    u_sink.skip_to_burst(first_served);
    u_sink.enabled = 1'b1;
    resume_traffic();
  endtask

  // CFG RESET IN MID-TRAFFIC
  // The host drops its request with the reset. The core must keep demodulating, with every beat,
  // counter and hand-off as in the case, and the port must serve a request in the first cycle after
  // the release.
  task automatic cfg_reset_in_traffic(input int point, input int delay);
    logic [5:0] address;
    logic [31:0] value;
    logic [31:0] data;
    int status;
    bit finished;
    bit acknowledged;
    int latency;

    if (burst_count < 2) begin
      fail("the clk_cfg reset test needs a case with two bursts or more");
      return;
    end
    if (point == 0) begin
      while (u_sink.position < u_sink.burst_first[0] + u_sink.burst_beats[0] / 2 && !stream_done)
        @(posedge clk_core);
    end else begin
      while (u_source.next_sample < int'(bursts[burst_count - 1][55:32]) - 200 && !stream_done)
        @(posedge clk_core);
    end
    if (stream_done) begin
      fail($sformatf("the clk_cfg reset point %0d was never reached", point));
      return;
    end
    pause_traffic();

    address = telling_register();
    value = shadow[address];
    finished = 1'b0;
    fork
      begin
        access(1'b0, address, 32'd0, 1'b0, data, status);
        finished = 1'b1;
      end
    join_none
    wait (cfg_req === 1'b1);
    wait_cfg_edges(delay);
    align_cfg();
    acknowledged = u_host.acknowledged;
    $display("rst_cfg_n low at sample %0d, %0d clk_cfg edges into a read of %0s", u_source.next_sample,
             delay, register_name(address));
    pulse_cfg_reset(CFG_RESET_CYCLES * CFG_PERIOD_NS);

    // First cycle after the release. ID differs from the register of the cut read, so an acknowledge
    // left over from that read would show.
    access(1'b0, REG_ID, 32'd0, 1'b0, data, status);
    if (status != DONE)
      fail($sformatf("read in the first cycle after rst_cfg_n did not complete (status %0d)", status));
    else if (data !== ID_VALUE)
      fail($sformatf("read of ID in the first cycle after rst_cfg_n returned %h", data));
    // The request is taken from the fourth rising edge after the release instead of the first, so
    // the acknowledge comes at most three edges later than from an idle port.
    latency = int'(u_host.ack_edge - u_host.request_edge);
    $display("read in the first cycle after rst_cfg_n acknowledged after %0d clk_cfg edges", latency);
    if (!finished)
      fail("read cut by rst_cfg_n still running");
    else if (status == DONE && latency > 7 + RELEASE_EDGES - 1)
      fail($sformatf("read in the first cycle after rst_cfg_n took %0d clk_cfg edges", latency));
    for (int a = 0; a <= int'(REG_LOOP_GAINS); a++)
      read_expect(6'(a), shadow[a], "register kept across rst_cfg_n");
    resume_traffic();
  endtask

  task automatic reset_plan();
    if (mode == "core")
      core_reset_in_traffic();
    else if (mode == "cfg") begin
      cfg_reset_in_traffic(0, 2);
      cfg_reset_in_traffic(1, 5);
    end
  endtask

  // Counters after a core reset in mid-traffic count only what came after it.
  function automatic bit counter_expected(input logic [5:0] address, input logic [31:0] value,
                                          input logic [31:0] data);
    if (!core_reset_done)
      return data === value;
    case (address)
      REG_BURST_COUNT:
        return data === 32'(burst_count - first_served);
      REG_DROP_COUNT, REG_MISS_COUNT, REG_REJECT_COUNT:
        return (value == 0) ? (data === 32'd0) : (data <= value);
      REG_LAST_HANDOFF, REG_LAST_FREQ, REG_LAST_INDEX, REG_LAST_TIMING:
        return (first_served < burst_count) ? (data === value) : (data === 32'd0);
      default:
        return data === value;
    endcase
  endfunction

  // REGISTER TRAFFIC
  task automatic register_traffic();
    logic [31:0] pattern;
    logic [5:0] unlisted [0:5];
    unlisted[0] = 6'h09;
    unlisted[1] = 6'h0F;
    unlisted[2] = 6'h1A;
    unlisted[3] = 6'h20;
    unlisted[4] = 6'h2A;
    unlisted[5] = 6'h3F;
    for (int a = int'(REG_CONTROL); a <= int'(REG_LOOP_GAINS); a++) begin
      timed_access(1'b1, 6'(a), 32'hFFFF_FFFF, "register traffic");
      timed_access(1'b0, 6'(a), field_mask(6'(a)), "register traffic");
      pattern = 32'hA5C3_5A3C ^ (32'h1111_1111 * a);
      timed_access(1'b1, 6'(a), pattern, "register traffic");
      timed_access(1'b0, 6'(a), pattern & field_mask(6'(a)), "register traffic");
    end
    for (int a = int'(REG_CONTROL); a <= int'(REG_LOOP_GAINS); a++)
      timed_access(1'b0, 6'(a), shadow[a], "register read-back");
    for (int a = 0; a < 32; a++) begin
      if (writable(6'(a)))
        continue;
      timed_access(1'b1, 6'(a), 32'hFFFF_FFFF, "write to a read-only address");
      timed_access(1'b0, 6'(a), reset_value(6'(a)), "read-only address after a write");
    end
    for (int k = 0; k < 6; k++) begin
      timed_access(1'b1, unlisted[k], 32'hFFFF_FFFF, "write to an unlisted address");
      timed_access(1'b0, unlisted[k], 32'd0, "unlisted address after a write");
    end
    mbist_register_traffic();
    for (int a = int'(REG_CONTROL); a <= int'(REG_LOOP_GAINS); a++)
      timed_access(1'b1, 6'(a), reset_value(6'(a)), "register restore");
  endtask

  // RESET ACROSS A TRANSFER
  // kind 0: rst_core_n; kind 1: rst_cfg_n with the host dropping its request; kind 2: rst_cfg_n with the
  // request held through the reset. The reset falls at a growing delay after the request rises, in steps
  // of one clk_core period, over the whole handshake and a little past it.
  task automatic sweep(input int kind, input bit write);
    localparam logic [31:0] OLD = 32'h5A5;
    localparam logic [31:0] NEW = 32'hA5A;
    logic [31:0] reset_length;
    logic [31:0] data;
    logic [31:0] read_back;
    int status;
    int check_status;
    bit finished;
    bit taken;
    bit acknowledged;
    real step_ns;
    real span_ns;
    int early;
    int between;
    int late;
    realtime request_time;
    string label;
    logic [31:0] initial_value;

    reset_length = reset_value(REG_SEARCH_LENGTH);
    step_ns = period_ns;
    span_ns = 12.0 * CFG_PERIOD_NS;
    label = $sformatf("%0s during a %0s", (kind == 0) ? "rst_core_n" : (kind == 1) ? "rst_cfg_n" :
                      "rst_cfg_n with the request held", write ? "write" : "read");

    early = 0;
    between = 0;
    late = 0;
    for (int step = 0; step * step_ns < span_ns; step++) begin
      write_expect(REG_SEARCH_LENGTH, OLD, label);
      wait_cfg_edges(8);
      u_host.hold = (kind == 2);
      finished = 1'b0;
      fork
        begin
          u_host.access(write, REG_SEARCH_LENGTH, NEW, 1'b0, data, status);
          finished = 1'b1;
        end
      join_none
      wait (cfg_req === 1'b1);
      request_time = $realtime;
      #(step * step_ns + 0.13);
      taken = cfg_rise_time > request_time;
      acknowledged = u_host.acknowledged;
      if (kind == 0) begin
        pulse_core_reset(core_reset_ns());
        for (int a = 0; a < 64; a++)
          shadow[a] = reset_value(6'(a));
      end else begin
        pulse_cfg_reset(CFG_RESET_CYCLES * CFG_PERIOD_NS);
      end
      while (!finished)
        @(posedge clk_cfg);
      u_host.hold = 1'b0;
      wait_cfg_edges(8);
      access(1'b0, REG_SEARCH_LENGTH, 32'd0, 1'b0, read_back, check_status);
      if (check_status != DONE)
        fail($sformatf("%0s, step %0d: the read-back did not complete", label, step));
      sweep_count = sweep_count + 1;

      case (kind)
        0: begin
          if (status != DONE)
            fail($sformatf("%0s, step %0d: the host got no acknowledge", label, step));
          else if (acknowledged) begin
            if (data !== OLD || read_back !== reset_length)
              fail($sformatf("%0s, step %0d, after the acknowledge: returned %h, register %h; expected %h and %h",
                             label, step, data, read_back, OLD, reset_length));
          end else if (!taken) begin
            if (data !== reset_length || read_back !== (write ? NEW : reset_length))
              fail($sformatf("%0s, step %0d, before the request was taken: returned %h, register %h; expected %h and %h",
                             label, step, data, read_back, reset_length, write ? NEW : reset_length));
          end else if (write) begin
            if (!((data === reset_length && read_back === NEW) || (data === OLD && read_back === reset_length)))
              fail($sformatf("%0s, step %0d: returned %h with register %h, neither a write after the release nor one cleared by the reset",
                             label, step, data, read_back));
          end else begin
            if ((data !== OLD && data !== reset_length) || read_back !== reset_length)
              fail($sformatf("%0s, step %0d: returned %h with register %h; expected %h or %h, register %h",
                             label, step, data, read_back, OLD, reset_length, reset_length));
          end
        end
        1: begin
          if (acknowledged) begin
            if (status != DONE || data !== OLD || read_back !== (write ? NEW : OLD))
              fail($sformatf("%0s, step %0d, after the acknowledge: status %0d returned %h, register %h",
                             label, step, status, data, read_back));
          end else begin
            if (status != CANCELLED)
              fail($sformatf("%0s, step %0d: the host saw an acknowledge for a request cut by the reset (status %0d)",
                             label, step, status));
            if (write && read_back !== OLD && read_back !== NEW)
              fail($sformatf("%0s, step %0d: register %h, neither %h nor %h", label, step, read_back, OLD, NEW));
            if ((!write || !taken) && read_back !== OLD)
              fail($sformatf("%0s, step %0d: register %h, expected %h", label, step, read_back, OLD));
          end
        end
        default: begin
          if (status != DONE)
            fail($sformatf("%0s, step %0d: the held request did not complete (status %0d)", label, step, status));
          else if (write) begin
            if (read_back !== NEW || (data !== OLD && data !== NEW) || (!taken && data !== OLD))
              fail($sformatf("%0s, step %0d: returned %h, register %h; expected %h", label, step, data, read_back,
                             NEW));
          end else if (data !== OLD || read_back !== OLD) begin
            fail($sformatf("%0s, step %0d: returned %h, register %h; expected %h", label, step, data, read_back, OLD));
          end
        end
      endcase
      shadow[REG_SEARCH_LENGTH] = read_back;
      if (acknowledged)
        late = late + 1;
      else if (taken)
        between = between + 1;
      else
        early = early + 1;
    end
    $display("%0s: %0d cuts before the request was taken, %0d during the access, %0d after the acknowledge",
             label, early, between, late);
  endtask

  // SCAN MODE WITH SHIFT OFF
  // In scan_mode the reset pins drive both domains directly, and with scan_en low no clock gate is
  // forced open, so the register port and the register file must work as in func. The SRAMs are off
  // in scan_mode, so no slot is run. The clocks keep their func periods.
  task automatic scan_mode_checks();
    logic [31:0] data;
    int status;
    bit finished;
    longint release_edge;

    align_cfg();
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    scan_mode = 1'b1;
    scan_en = 1'b0;
    #(core_reset_ns());
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    for (int a = 0; a < 64; a++)
      shadow[a] = reset_value(6'(a));

    // port working from the release
    access(1'b0, REG_ID, 32'd0, 1'b0, data, status);
    if (status != DONE) begin
      fail($sformatf("scan_mode: read of ID after both resets did not complete (status %0d)", status));
      return;
    end
    if (data !== ID_VALUE)
      fail($sformatf("scan_mode: ID reads %h", data));
    check_reset_values("scan_mode, after both resets");
    for (int a = int'(REG_CONTROL); a <= int'(REG_LOOP_GAINS); a++)
      timed_access(1'b1, 6'(a), ~reset_value(6'(a)), "scan_mode, register write");
    for (int a = int'(REG_CONTROL); a <= int'(REG_LOOP_GAINS); a++)
      timed_access(1'b0, 6'(a), shadow[a], "scan_mode, register read-back");

    // clk_cfg reset alone keeps the register file
    align_cfg();
    pulse_cfg_reset(CFG_RESET_CYCLES * CFG_PERIOD_NS);
    for (int a = 0; a <= int'(REG_LOOP_GAINS); a++)
      read_expect(6'(a), shadow[a], "scan_mode, register kept across rst_cfg_n");

    // A read raised in a long core reset waits for the release and then returns the reset value.
    align_core();
    rst_core_n = 1'b0;
    for (int a = 0; a < 64; a++)
      shadow[a] = reset_value(6'(a));
    finished = 1'b0;
    fork
      begin
        access(1'b0, REG_SEARCH_LENGTH, 32'd0, 1'b0, data, status);
        finished = 1'b1;
      end
    join_none
    wait_cfg_edges(30);
    if (finished)
      fail("scan_mode: a read completed while rst_core_n was low");
    align_core();
    rst_core_n = 1'b1;
    release_edge = cfg_edges;
    wait (finished);
    if (status != DONE)
      fail($sformatf("scan_mode: read held across rst_core_n got no acknowledge (status %0d)", status));
    else if (data !== reset_value(REG_SEARCH_LENGTH))
      fail($sformatf("scan_mode: read held across rst_core_n returned %h, expected the reset value %h", data,
                     reset_value(REG_SEARCH_LENGTH)));
    $display("scan_mode: read held across rst_core_n acknowledged %0d clk_cfg edges after the release",
             u_host.ack_edge - release_edge);
    check_reset_values("scan_mode, after rst_core_n alone");

    // back to func through both resets
    align_cfg();
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    #(core_reset_ns());
    scan_mode = 1'b0;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    read_expect(REG_ID, ID_VALUE, "func again after scan_mode");
  endtask

  // SWEEP RUN
  task automatic run_sweep();
    logic [31:0] data;
    int status;

    // random start, then each reset alone at its minimum length
    wait_core_edges(40);
    align_core();
    pulse_core_reset(core_reset_ns());
    u_sink.watching = 1'b1;
    wait_core_edges(16);
    align_cfg();
    pulse_cfg_reset(CFG_RESET_CYCLES * CFG_PERIOD_NS);
    read_expect(REG_CONTROL, 32'd0, "first cycle after rst_cfg_n alone");
    check_reset_values("after each reset alone from a random start");

    // both together at their minimum lengths
    write_expect(REG_SEARCH_LENGTH, 32'h123, "before both resets");
    align_cfg();
    fork
      pulse_core_reset(core_reset_ns());
      pulse_cfg_reset(CFG_RESET_CYCLES * CFG_PERIOD_NS);
    join
    for (int a = 0; a < 64; a++)
      shadow[a] = reset_value(6'(a));
    read_expect(REG_SEARCH_LENGTH, reset_value(REG_SEARCH_LENGTH), "first cycle after both resets");
    check_reset_values("after both resets together");

    register_traffic();

    // core alone at its minimum length, then an access in the first cycle after it
    for (int a = int'(REG_CONTROL); a <= int'(REG_LOOP_GAINS); a++)
      write_expect(6'(a), ~reset_value(6'(a)), "before rst_core_n alone");
    align_cfg();
    pulse_core_reset(core_reset_ns());
    for (int a = 0; a < 64; a++)
      shadow[a] = reset_value(6'(a));
    read_expect(REG_DATA_BEATS, reset_value(REG_DATA_BEATS), "first cycle after rst_core_n alone");
    check_reset_values("after rst_core_n alone");

    for (int kind = 0; kind < 3; kind++) begin
      sweep(kind, 1'b1);
      sweep(kind, 1'b0);
    end
    read_expect(REG_ID, ID_VALUE, "after the sweeps");
    $display("reset sweeps: %0d transfers cut", sweep_count);
    scan_mode_checks();
    $display("cfg_ack rose %0d to %0d and fell %0d to %0d clk_cfg edges after the request edges",
             latency_min, latency_max, fall_min, fall_max);
  endtask

  // CASE RUN
  task automatic run_case();
    longint drain_limit;
    longint quiet_until;
    realtime stream_start_ns;

    load_case();
    if (total_errors() > 0)
      return;

    // power-on reset, twice the minimum length
    u_sink.enabled = 1'b1;
    fork
      begin
        #(2.0 * CFG_RESET_CYCLES * CFG_PERIOD_NS + 3.1);
        rst_cfg_n = 1'b1;
      end
      begin
        #(2.0 * core_reset_ns() + 0.7);
        rst_core_n = 1'b1;
      end
    join
    wait_cfg_edges(RELEASE_EDGES + 1);
    wait_core_edges(RELEASE_EDGES + 1);
    u_sink.watching = 1'b1;

    read_expect(REG_ID, ID_VALUE, "after reset");

    // stream
    if (ready_kind == "random")
      u_sink.set_pattern(READY_RANDOM, seed);
    else if (ready_kind == "toggle")
      u_sink.set_pattern(READY_TOGGLE, seed);
    u_source.start(sample_count);
    register_stalls();
    watchdog_armed = 1'b1;
    dispatching = 1'b1;
    fork
      begin
        check_handoffs();
        handoffs_done = 1'b1;
      end
      begin
        reset_plan();
        check_status_without_bursts();
        plan_done = 1'b1;
      end
    join_none

    stream_start_ns = $realtime;
    while (u_source.running)
      @(posedge clk_core);
    stream_done = 1'b1;
    $display("stream of %0d samples ended at edge %0d", sample_count, core_edges);
    $display("FIGURE stream_start_ns %0d", longint'(stream_start_ns));
    $display("FIGURE stream_end_ns %0d", longint'($realtime));

    // drain
    drain_limit = core_edges + 2 * SLOT_CYCLES;
    for (int s = 0; s < u_sink.stall_count; s++)
      drain_limit = drain_limit + (u_sink.stall_to[s] - u_sink.stall_from[s]);
    while (u_sink.position < beat_count && core_edges < drain_limit)
      @(posedge clk_core);
    while (!handoffs_done || !plan_done)
      @(posedge clk_core);
    quiet_until = core_edges + 2048;
    while (core_edges < quiet_until)
      @(posedge clk_core);
    dispatching = 1'b0;

    if (u_sink.position < beat_count)
      fail($sformatf("%0d of %0d expected beats came out; the first missing one is beat %0d of burst %0d",
                     u_sink.position, beat_count, u_sink.position, u_sink.burst_of_beat(u_sink.position)));
    if (write_head != write_tail)
      fail($sformatf("%0d case writes never went out", write_tail - write_head));

    check_counters();
    check_burst_figures();
  endtask

  // COUNTERS AT THE END
  task automatic check_counters();
    logic [31:0] data;
    int status;
    logic [5:0] address;
    logic [31:0] value;
    for (int e = 0; e < event_count; e++) begin
      if (int'(events[e][79:72]) != EVENT_EXPECT)
        continue;
      address = events[e][45:40];
      value = events[e][39:8];
      access(1'b0, address, 32'd0, 1'b0, data, status);
      if (status != DONE) begin
        fail($sformatf("end of case: read of %0s did not complete", register_name(address)));
        continue;
      end
      if (!counter_expected(address, value, data))
        fail($sformatf("end of case: %0s reads %h, expected %h", register_name(address), data, value));
      else
        $display("end of case: %0s = %h as expected", register_name(address), data);
    end
  endtask

  task automatic check_burst_figures();
    longint cycles;
    bit always_ready;
    always_ready = (ready_kind == "always") && !stalls_present && !ready_pattern_used();
    for (int b = 0; b < burst_count; b++) begin
      if (burst_lost[b])
        continue;
      if (u_sink.burst_end_edge[b] < 0) begin
        fail($sformatf("burst %0d never gave its last beat", b));
        continue;
      end
      if (!burst_checked[b])
        fail($sformatf("burst %0d: LAST_HANDOFF was not read", b));
      cycles = u_sink.burst_end_edge[b] - u_source.port_edge(int'(bursts[b][55:32]));
      if (cycles > worst_burst_cycles)
        worst_burst_cycles = cycles;
    end
    if (status_checks > 0)
      $display("STATUS checked %0d times", status_checks);
    if (handoffs_checked > 0)
      $display("FIGURE handoff_cycles %0d", worst_handoff);
    if (always_ready && worst_burst_cycles >= 0) begin
      $display("FIGURE burst_cycles %0d", worst_burst_cycles);
      if (worst_burst_cycles > longint'(SLOT_CYCLES))
        fail($sformatf("a burst took %0d cycles from its last sample to its last beat, more than %0d",
                       worst_burst_cycles, SLOT_CYCLES));
    end else if (worst_burst_cycles >= 0) begin
      $display("burst cycles %0d with the decoder not always ready", worst_burst_cycles);
    end
  endtask

  function automatic bit ready_pattern_used();
    if (!ready_file)
      return 1'b0;
    return u_sink.ready_low_cycles(3 * sample_count) > 0;
  endfunction

  // MEMORY SELF-TEST AND SATURATION PHASES (release 3.0)
  // Runs take these phases after all that they checked before, through the ports alone and with
  // the kit's SRAM models: the idle run a fault-free test with its run time to the cycle and a full
  // load of the workload case after a test, with starts refused while its bursts run; the windows run
  // starts refused while a window is armed and open; the acquisition run CONTROL and start writes
  // during a test and the function after it; the core-reset run a core reset during a test; the
  // thresholds run MISS_COUNT to 0xFFFF by real misses and STATUS[5]. The specification, section
  // Memory self-test, and the interface, section Register map, give the rules.
  localparam int MBIST_CYCLES = 30752;               // start write's core cycle to busy falling
  localparam logic [31:0] MBIST_BUSY = 32'h1;
  localparam logic [31:0] MBIST_DONE = 32'h2;
  localparam logic [31:0] MBIST_REFUSED = 32'h4;
  localparam logic [31:0] MBIST_PASS = 32'h8;
  localparam logic [31:0] MBIST_CLEAN = 32'hA;       // done and pass, no flag: model/mbist.py, fault-free
  localparam logic [31:0] STATUS_SEARCHING = 32'h11; // searching, bank 0 filling
  localparam logic [31:0] STATUS_SATURATED = 32'h20;
  localparam int PHASE_BASE = 3 << 15;               // first sample of the phases' own stimulus
  localparam int PHASE_STROBES = (SAMPLE_CAPACITY - PHASE_BASE) / 4;
  localparam longint CFG_FIRST_FALL_PS = 57900;      // first falling clk_cfg edge
  localparam longint CFG_PERIOD_PS = 40000;
  localparam longint CORE_START_PS = 1300;           // clk_core's first rise comes half a period later

  bit     mbist_running;        // a test runs, so llr_valid must stay low
  longint request_rise_ps;      // time at which cfg_req last rose
  longint request_core_edge;    // core_edges when that request reached the core side, 60 ns later

  initial begin
    mbist_running = 1'b0;
    request_rise_ps = -1;
    request_core_edge = -1;
  end

  always @(posedge clk_core)
    if (mbist_running && rst_core_n === 1'b1 && llr_valid !== 1'b0)
      fail($sformatf("llr_valid is %b while a memory self-test runs", llr_valid));

  // The register port holds a request at the next rising clk_cfg edge and passes it to the core
  // side at the one after, 60 ns after the falling edge that raised it.
  always @(posedge cfg_req) begin
    request_rise_ps = now_ps();
    repeat (2) @(posedge clk_cfg);
    request_core_edge = core_edges;
  end

  // $realtime is taken into a real variable first: in an expression the simulator takes it in whole ns.
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'($rtoi(now_ns * 1000.0 + 0.5));
  endfunction

  // REQUEST PLANNING
  // Both clocks start from fixed phases, so the core edge that sees a request raised at a given
  // falling clk_cfg edge is known in advance. Requests are raised only where that point lies 1 ns
  // or more from every rising core edge; two such requests then reach the core exactly
  // core_edge_of(n1) - core_edge_of(n0) cycles apart.
  function automatic longint half_period_ps();
    real half_ps;
    half_ps = period_ns * 500.0;
    return longint'($rtoi(half_ps + 0.5));
  endfunction

  function automatic longint fall_ps(input longint fall);
    return CFG_FIRST_FALL_PS + CFG_PERIOD_PS * fall;
  endfunction

  // Index of the first falling clk_cfg edge after now.
  function automatic longint next_fall();
    longint t;
    t = now_ps();
    if (t < CFG_FIRST_FALL_PS)
      return 0;
    return (t - CFG_FIRST_FALL_PS) / CFG_PERIOD_PS + 1;
  endfunction

  function automatic longint fall_of_request();
    return (request_rise_ps - CFG_FIRST_FALL_PS + CFG_PERIOD_PS / 2) / CFG_PERIOD_PS;
  endfunction

  function automatic longint core_edge_of(input longint fall);
    return (fall_ps(fall) + 3 * CFG_PERIOD_PS / 2 - CORE_START_PS - half_period_ps()) / (2 * half_period_ps()) + 1;
  endfunction

  function automatic bit fall_aligned(input longint fall);
    longint phase;
    phase = (fall_ps(fall) + 3 * CFG_PERIOD_PS / 2 - CORE_START_PS - half_period_ps()) % (2 * half_period_ps());
    return phase > 1000 && phase < 2 * half_period_ps() - 1000;
  endfunction

  // One access whose request rises at falling edge fall. The port must be free.
  task automatic access_at_fall(input longint fall, input bit write, input logic [5:0] address,
                                input logic [31:0] data, output logic [31:0] read_data, output int status);
    if (fall <= next_fall() || u_host.busy || cfg_ack !== 1'b0) begin
      fail($sformatf("planned request at clk_cfg fall %0d cannot be raised (next fall %0d, port busy %0d)",
                     fall, next_fall(), u_host.busy));
      status = TIMEOUT;
      return;
    end
    while (next_fall() < fall)
      @(negedge clk_cfg);
    access(write, address, data, 1'b0, read_data, status);
    if (fall_of_request() != fall)
      fail($sformatf("request planned at clk_cfg fall %0d rose at fall %0d", fall, fall_of_request()));
    else if (request_core_edge != core_edge_of(fall))
      fail($sformatf("request at clk_cfg fall %0d reached the core at edge %0d, planned %0d", fall,
                     request_core_edge, core_edge_of(fall)));
  endtask

  // REGISTER STEPS
  task automatic expect_read(input logic [5:0] address, input logic [31:0] value, input string context_text);
    read_expect(address, value, context_text);
  endtask

  task automatic read_value(input logic [5:0] address, output logic [31:0] data, input string context_text);
    int status;
    access(1'b0, address, 32'd0, 1'b0, data, status);
    if (status != DONE)
      fail($sformatf("%0s: read of %0s did not complete (status %0d)", context_text, register_name(address),
                     status));
  endtask

  // A write to MBIST_CONTROL returns its read value, 0, and starts a test when bit 0 is set.
  // start_edge is the core edge that took the request.
  task automatic mbist_write(input logic [31:0] value, input string context_text, output longint start_edge);
    logic [31:0] data;
    int status;
    access(1'b1, REG_MBIST_CONTROL, value, 1'b0, data, status);
    start_edge = request_core_edge;
    if (status != DONE)
      fail($sformatf("%0s: write to MBIST_CONTROL did not complete (status %0d)", context_text, status));
    else if (data !== 32'd0)
      fail($sformatf("%0s: write to MBIST_CONTROL returned %h, expected 0", context_text, data));
  endtask

  // A start that must be refused: refused reads 1 and nothing else changes, so busy stays 0 and
  // done, pass, the flags and MBIST_FAIL keep the last test's values, which status_before gives.
  task automatic start_refused(input string context_text, input logic [31:0] status_before);
    longint start_edge;
    expect_read(REG_MBIST_STATUS, status_before, {context_text, ", MBIST_STATUS before the start"});
    mbist_write(32'd1, context_text, start_edge);
    expect_read(REG_MBIST_STATUS, status_before | MBIST_REFUSED, {context_text, ", MBIST_STATUS after the start"});
    wait_core_edges(64);
    expect_read(REG_MBIST_STATUS, status_before | MBIST_REFUSED, {context_text, ", MBIST_STATUS 64 cycles later"});
    expect_read(REG_MBIST_FAIL, 32'd0, {context_text, ", MBIST_FAIL"});
  endtask

  // Polls MBIST_STATUS until busy falls, at most twice the run time after the start.
  task automatic mbist_wait_end(input longint start_edge, input logic [31:0] final_status, input string context_text);
    logic [31:0] data;
    longint end_edge;
    do begin
      read_value(REG_MBIST_STATUS, data, context_text);
      end_edge = request_core_edge;
    end while (data[0] === 1'b1 && end_edge - start_edge < 2 * MBIST_CYCLES && total_errors() < 40);
    mbist_running = 1'b0;
    if (data !== final_status)
      fail($sformatf("%0s: MBIST_STATUS reads %h after the test, expected %h", context_text, data, final_status));
    if (end_edge - start_edge < MBIST_CYCLES)
      fail($sformatf("%0s: busy fell before %0d core cycles", context_text, end_edge - start_edge));
    expect_read(REG_MBIST_FAIL, 32'd0, {context_text, ", MBIST_FAIL after the test"});
  endtask

  // A start that must be taken, busy read at once, and the test's end.
  task automatic mbist_test(input string context_text, input logic [31:0] final_status);
    longint start_edge;
    mbist_write(32'd1, context_text, start_edge);
    mbist_running = 1'b1;
    expect_read(REG_MBIST_STATUS, MBIST_BUSY, {context_text, ", MBIST_STATUS after the start"});
    mbist_wait_end(start_edge, final_status, context_text);
  endtask

  // CONTROL to 0, then STATUS[4:0] 0: no search, both banks free.
  task automatic bring_to_idle(input string context_text);
    logic [31:0] data;
    int tries;
    write_expect(REG_CONTROL, 32'd0, context_text);
    tries = 0;
    do begin
      read_value(REG_STATUS, data, context_text);
      tries = tries + 1;
    end while (data[4:0] !== 5'd0 && tries < 200);
    if (data[4:0] !== 5'd0)
      fail($sformatf("%0s: STATUS reads %h, the block does not come to idle", context_text, data));
  endtask

  // Drives samples PHASE_BASE + first to PHASE_BASE + first + count - 1, zeros with the strobes set
  // there, and returns after the last one.
  task automatic drive_phase_samples(input int first, input int count);
    if (first + count > SAMPLE_CAPACITY - PHASE_BASE) begin
      fail($sformatf("phase samples %0d to %0d lie past the sample source", first, first + count - 1));
      return;
    end
    u_source.start_at(PHASE_BASE + first, count);
    while (u_source.running)
      @(posedge clk_core);
  endtask

  // MBIST REGISTER TRAFFIC
  // With CONTROL.enable 1 as register_traffic leaves it: MBIST_STATUS and MBIST_FAIL ignore writes,
  // a write to MBIST_CONTROL without bit 0 starts nothing, and a start is refused.
  task automatic mbist_register_traffic();
    if (shadow[REG_CONTROL][0] !== 1'b1)
      fail("register traffic: CONTROL.enable is not 1 before the MBIST writes");
    timed_access(1'b1, REG_MBIST_STATUS, 32'hFFFF_FFFF, "write to a read-only address");
    timed_access(1'b0, REG_MBIST_STATUS, 32'd0, "read-only address after a write");
    timed_access(1'b1, REG_MBIST_FAIL, 32'hFFFF_FFFF, "write to a read-only address");
    timed_access(1'b0, REG_MBIST_FAIL, 32'd0, "read-only address after a write");
    timed_access(1'b1, REG_MBIST_CONTROL, 32'hFFFF_FFFE, "write to MBIST_CONTROL without bit 0");
    timed_access(1'b0, REG_MBIST_CONTROL, 32'd0, "MBIST_CONTROL after a write");
    timed_access(1'b0, REG_MBIST_STATUS, 32'd0, "MBIST_STATUS after a write without bit 0");
    timed_access(1'b1, REG_MBIST_CONTROL, 32'hFFFF_FFFF, "start with CONTROL.enable 1");
    timed_access(1'b0, REG_MBIST_STATUS, MBIST_REFUSED, "MBIST_STATUS after a start with CONTROL.enable 1");
    timed_access(1'b0, REG_MBIST_FAIL, 32'd0, "MBIST_FAIL after a refused start");
  endtask

  // PHASE: IDLE RUN
  // The run time is found to the cycle by two tests with a read planned at a known core cycle after
  // the start write's: busy at 30,751 cycles and not busy at 30,752.
  task automatic timed_test(input int offset, input logic [31:0] probe_value, input string context_text);
    longint start_fall;
    longint probe_fall;
    longint first;
    logic [31:0] data;
    int status;
    longint start_edge;
    start_fall = -1;
    probe_fall = -1;
    first = next_fall() + 4;
    for (longint s = first; s < first + 200 && probe_fall < 0; s++) begin
      longint near;
      if (!fall_aligned(s))
        continue;
      near = s + longint'(offset) * 2 * half_period_ps() / CFG_PERIOD_PS;
      for (longint p = near - 3; p <= near + 3; p++)
        if (fall_aligned(p) && core_edge_of(p) - core_edge_of(s) == longint'(offset)) begin
          start_fall = s;
          probe_fall = p;
          break;
        end
    end
    if (probe_fall < 0) begin
      fail($sformatf("%0s: no pair of request edges %0d core cycles apart", context_text, offset));
      return;
    end
    access_at_fall(start_fall, 1'b1, REG_MBIST_CONTROL, 32'd1, data, status);
    start_edge = request_core_edge;
    mbist_running = 1'b1;
    if (status != DONE || data !== 32'd0)
      fail($sformatf("%0s: start write returned %h (status %0d)", context_text, data, status));
    expect_read(REG_MBIST_STATUS, MBIST_BUSY, {context_text, ", MBIST_STATUS after the start"});
    access_at_fall(probe_fall, 1'b0, REG_MBIST_STATUS, 32'd0, data, status);
    $display("%0s: MBIST_STATUS %h at core edge %0d, %0d cycles after the start write's", context_text, data,
             request_core_edge, request_core_edge - start_edge);
    if (status != DONE)
      fail($sformatf("%0s: planned read did not complete", context_text));
    else if (data !== probe_value)
      fail($sformatf("%0s: MBIST_STATUS reads %h %0d core cycles after the start write's, expected %h",
                     context_text, data, request_core_edge - start_edge, probe_value));
    mbist_wait_end(start_edge, MBIST_CLEAN, context_text);
  endtask

  task automatic phase_idle();
    bit refused_before;
    longint edge_unused;
    $display("phase: memory self-test at idle, run time, full load after the test");
    expect_read(REG_MBIST_STATUS, 32'd0, "idle case end: MBIST_STATUS");
    expect_read(REG_MBIST_FAIL, 32'd0, "idle case end: MBIST_FAIL");
    expect_read(REG_MBIST_CONTROL, 32'd0, "idle case end: MBIST_CONTROL");
    refused_before = (shadow[REG_CONTROL][0] === 1'b1);
    if (refused_before)
      start_refused("start with CONTROL.enable 1", 32'd0);
    bring_to_idle("before the test");
    mbist_write(32'hFFFF_FFFE, "write without bit 0", edge_unused);
    expect_read(REG_MBIST_STATUS, refused_before ? MBIST_REFUSED : 32'd0, "MBIST_STATUS after a write without bit 0");
    timed_test(MBIST_CYCLES - 1, MBIST_BUSY, "fault-free test, read at the run time less one");
    timed_test(MBIST_CYCLES, MBIST_CLEAN, "fault-free test, read at the run time");
    expect_read(REG_CONTROL, 32'd0, "CONTROL after the tests");
    load_after_test("workload");
  endtask

  // FULL LOAD AFTER A TEST
  // Another case of the model, played after the test without a reset, from the reset
  // configuration, with every beat, hand-off and counter checked as in its own run. Starts are
  // refused while its bursts are captured, tracked and detected: first with CONTROL.enable 1 as the
  // case leaves it, then with enable cleared where no strobe falls, so that only the busy block refuses.
  task automatic load_after_test(input string name);
    longint drain_limit;
    longint quiet_until;
    int points [0:2];
    folder = {"tests/cases/", name};
    $display("full load after the test: case %0s", name);
    u_source.clear_strobes();
    u_sink.clear_case();
    event_count = 0;
    burst_count = 0;
    sample_count = 0;
    beat_count = 0;
    stalls_present = 1'b0;
    for (int b = 0; b < BURST_CAPACITY; b++) begin
      burst_lost[b] = 1'b0;
      burst_checked[b] = 1'b0;
    end
    worst_handoff = -1;
    worst_burst_cycles = -1;
    handoffs_checked = 0;
    event_next = 0;
    write_head = 0;
    write_tail = 0;
    stream_done = 1'b0;
    handoffs_done = 1'b0;
    load_case();
    if (total_errors() > 0)
      return;
    for (int a = int'(REG_CONTROL); a <= int'(REG_LOOP_GAINS); a++) begin
      if (shadow[a] !== reset_value(6'(a)))
        write_expect(6'(a), reset_value(6'(a)), "reset configuration before the load");
      wanted[a] = reset_value(6'(a));
    end
    if (burst_count < 1) begin
      fail($sformatf("case %0s has no burst", name));
      return;
    end
    points[0] = int'(bursts[0][55:32]) - 4 * (80 + 8 * int'(bursts[0][7:0])) + 1 + 100;
    points[1] = int'(bursts[0][55:32]) - 16 * int'(bursts[0][7:0]);
    points[2] = int'(bursts[burst_count - 1][55:32]) + 20;

    u_source.start(sample_count);
    register_stalls();
    dispatching = 1'b1;
    fork
      begin
        check_handoffs();
        handoffs_done = 1'b1;
      end
    join_none
    for (int p = 0; p < 3; p++) begin
      logic [31:0] data;
      int strobe;
      while (u_source.next_sample <= points[p] && !stream_done && u_source.running)
        @(posedge clk_cfg);
      read_value(REG_STATUS, data, "refusal point");
      $display("refusal point %0d at sample %0d: STATUS %h", p, points[p], data);
      if (data[4:0] === 5'd0)
        fail($sformatf("refusal point %0d at sample %0d: STATUS %h, the block is idle", p, points[p], data));
      start_refused($sformatf("start at sample %0d with CONTROL.enable 1", points[p]),
                    (p == 0) ? MBIST_CLEAN : MBIST_CLEAN | MBIST_REFUSED);
      strobe = strobe_after(u_source.next_sample);
      if (strobe >= 0 && strobe - u_source.next_sample < 200) begin
        fail($sformatf("refusal point %0d: a strobe at sample %0d is too near", p, strobe));
        continue;
      end
      write_expect(REG_CONTROL, 32'd0, "refusal point");
      start_refused($sformatf("start at sample %0d with CONTROL.enable 0", points[p]), MBIST_CLEAN | MBIST_REFUSED);
      write_expect(REG_CONTROL, 32'd1, "refusal point");
      if (strobe >= 0 && strobe < u_source.next_sample)
        fail($sformatf("the strobe at sample %0d fell while CONTROL.enable was 0", strobe));
    end
    while (u_source.running)
      @(posedge clk_core);
    stream_done = 1'b1;
    drain_limit = core_edges + 2 * SLOT_CYCLES;
    while (u_sink.position < beat_count && core_edges < drain_limit)
      @(posedge clk_core);
    while (!handoffs_done)
      @(posedge clk_core);
    quiet_until = core_edges + 2048;
    while (core_edges < quiet_until)
      @(posedge clk_core);
    dispatching = 1'b0;
    if (u_sink.position < beat_count)
      fail($sformatf("full load after the test: %0d of %0d expected beats came out", u_sink.position, beat_count));
    if (write_head != write_tail)
      fail($sformatf("full load after the test: %0d case writes never went out", write_tail - write_head));
    check_counters();
    for (int b = 0; b < burst_count; b++) begin
      if (u_sink.burst_end_edge[b] < 0)
        fail($sformatf("full load after the test: burst %0d never gave its last beat", b));
      else if (!burst_checked[b])
        fail($sformatf("full load after the test: LAST_HANDOFF of burst %0d was not read", b));
      else if (u_sink.burst_end_edge[b] - u_source.port_edge(int'(bursts[b][55:32])) > longint'(SLOT_CYCLES))
        fail($sformatf("full load after the test: burst %0d took more than %0d cycles", b, SLOT_CYCLES));
    end
    expect_read(REG_MBIST_STATUS, MBIST_CLEAN | MBIST_REFUSED, "MBIST_STATUS after the load");
    $display("full load after the test: %0d beats of %0d bursts, %0d hand-offs checked", u_sink.position,
             burst_count, handoffs_checked);
  endtask

  // PHASE: WINDOWS RUN
  // A window armed by a strobe with CONTROL.enable 1 refuses a start after enable fell, before it
  // opens and while it is open. Once it has closed as a miss, a start is refused while
  // CONTROL.enable is 1 and taken after it is cleared.
  localparam int WINDOW_OFFSET = 1000;
  localparam int WINDOW_LENGTH = 200;

  task automatic phase_windows();
    logic [31:0] misses;
    $display("phase: memory self-test starts with a window armed and open");
    bring_to_idle("before the window");
    read_value(REG_MISS_COUNT, misses, "before the window");
    write_expect(REG_SEARCH_OFFSET, WINDOW_OFFSET, "window for the refusals");
    write_expect(REG_SEARCH_LENGTH, WINDOW_LENGTH, "window for the refusals");
    write_expect(REG_CONTROL, 32'd1, "window for the refusals");
    u_source.add_strobe(PHASE_BASE);
    drive_phase_samples(0, 1);
    write_expect(REG_CONTROL, 32'd0, "window armed");
    expect_read(REG_STATUS, 32'd0, "window armed, not yet open: STATUS");
    start_refused("start with a window armed, not yet open", 32'd0);
    drive_phase_samples(1, WINDOW_OFFSET + WINDOW_LENGTH / 2);
    expect_read(REG_STATUS, STATUS_SEARCHING, "window open: STATUS");
    start_refused("start with the window open", MBIST_REFUSED);
    drive_phase_samples(1 + WINDOW_OFFSET + WINDOW_LENGTH / 2, WINDOW_LENGTH / 2 + 64 + 16);
    expect_read(REG_STATUS, 32'd0, "window closed: STATUS");
    expect_read(REG_MISS_COUNT, misses + 32'd1, "window closed: MISS_COUNT");
    write_expect(REG_CONTROL, 32'd1, "block idle");
    start_refused("start with CONTROL.enable 1 and the block idle", MBIST_REFUSED);
    write_expect(REG_CONTROL, 32'd0, "block idle");
    mbist_test("start after the window closed", MBIST_CLEAN);
  endtask

  // PHASE: ACQUISITION RUN
  // While a test runs, a write of 1 to CONTROL is ignored, a strobe is ignored, and a start is
  // refused without changing the test, which ends at its time with refused still set. After it,
  // the function runs again: a window opens and closes as a miss, and a new start clears refused.
  task automatic phase_acquisition();
    logic [31:0] misses;
    logic [31:0] data;
    int status;
    longint start_edge;
    longint unused_edge;
    $display("phase: CONTROL, strobes and starts during a memory self-test");
    bring_to_idle("before the test");
    read_value(REG_MISS_COUNT, misses, "before the test");
    write_expect(REG_SEARCH_OFFSET, 32'd4, "short window");
    write_expect(REG_SEARCH_LENGTH, 32'd8, "short window");
    mbist_write(32'd1, "start", start_edge);
    mbist_running = 1'b1;
    expect_read(REG_MBIST_STATUS, MBIST_BUSY, "MBIST_STATUS after the start");

    access(1'b1, REG_CONTROL, 32'd1, 1'b0, data, status);
    if (status != DONE || data !== 32'd0)
      fail($sformatf("write of 1 to CONTROL during a test returned %h (status %0d)", data, status));
    expect_read(REG_CONTROL, 32'd0, "CONTROL after a write of 1 during a test");
    u_source.add_strobe(PHASE_BASE);
    drive_phase_samples(0, 40);
    expect_read(REG_STATUS, 32'd0, "STATUS after a strobe during a test");
    expect_read(REG_MISS_COUNT, misses, "MISS_COUNT after a strobe during a test");
    write_expect(REG_SEARCH_LENGTH, 32'd9, "register write during a test");
    expect_read(REG_SEARCH_LENGTH, 32'd9, "register read during a test");

    mbist_write(32'd1, "start during a test", unused_edge);
    expect_read(REG_MBIST_STATUS, MBIST_BUSY | MBIST_REFUSED, "MBIST_STATUS after a start during a test");
    expect_read(REG_MBIST_FAIL, 32'd0, "MBIST_FAIL after a start during a test");
    mbist_write(32'hFFFF_FFFE, "write without bit 0 during a test", unused_edge);
    mbist_wait_end(start_edge, MBIST_CLEAN | MBIST_REFUSED, "test with a refused start");
    expect_read(REG_CONTROL, 32'd0, "CONTROL after the test");

    write_expect(REG_CONTROL, 32'd1, "function after the test");
    drive_phase_samples(0, 8);
    expect_read(REG_STATUS, STATUS_SEARCHING, "STATUS in a window after the test");
    drive_phase_samples(8, 40);
    expect_read(REG_STATUS, 32'd0, "STATUS after the window");
    expect_read(REG_MISS_COUNT, misses + 32'd1, "MISS_COUNT after a window after the test");
    write_expect(REG_CONTROL, 32'd0, "before a new test");
    mbist_test("new test after a refused start", MBIST_CLEAN);
  endtask

  // PHASE: CORE RESET RUN
  // rst_core_n in the middle of a test stops it and clears its results, the registers read their
  // reset values, and a new test passes.
  task automatic phase_core_reset();
    longint start_edge;
    $display("phase: core reset during a memory self-test");
    bring_to_idle("before the test");
    mbist_write(32'd1, "start", start_edge);
    mbist_running = 1'b1;
    expect_read(REG_MBIST_STATUS, MBIST_BUSY, "MBIST_STATUS after the start");
    while (core_edges - start_edge < MBIST_CYCLES / 2)
      @(posedge clk_core);
    expect_read(REG_MBIST_STATUS, MBIST_BUSY, "MBIST_STATUS before the reset");
    align_core();
    pulse_core_reset(core_reset_ns());
    mbist_running = 1'b0;
    for (int a = 0; a < 64; a++)
      shadow[a] = reset_value(6'(a));
    check_reset_values("after rst_core_n during a memory self-test");
    mbist_test("test after the core reset", MBIST_CLEAN);
  endtask

  // PHASE: THRESHOLDS RUN
  // With SEARCH_OFFSET 4 a window opens at the third sample after its strobe, and the next strobe
  // closes it as a miss; SEARCH_LENGTH 4095 keeps it open while no samples come. One strobe every
  // fourth sample then gives a miss every 12 cycles. MISS_COUNT goes to 0xFFFE with the flag
  // clear, to 0xFFFF with it still clear, and the first miss at 0xFFFF sets STATUS[5]. The flag and
  // the counter then stay through more misses, CONTROL writes, ignored strobes, a rst_cfg_n, the
  // window's own close and a memory self-test; rst_core_n clears both.
  bit window_open;

  task automatic add_misses(input int count);
    int strobes;
    int first;
    strobes = window_open ? count : count + 1;
    first = 0;
    while (strobes > 0) begin
      int now_strobes;
      now_strobes = (strobes > PHASE_STROBES) ? PHASE_STROBES : strobes;
      drive_phase_samples(0, 4 * now_strobes);
      strobes = strobes - now_strobes;
    end
    window_open = 1'b1;
  endtask

  task automatic phase_thresholds();
    logic [31:0] counts_before [REG_STATUS:REG_REJECT_COUNT];
    logic [31:0] misses;
    $display("phase: MISS_COUNT to 0xFFFF by real misses, STATUS[5]");
    bring_to_idle("before the misses");
    for (int a = int'(REG_STATUS); a <= int'(REG_REJECT_COUNT); a++)
      read_value(6'(a), counts_before[a], "before the misses");
    if (counts_before[REG_STATUS] !== 32'd0)
      fail($sformatf("STATUS reads %h before the misses", counts_before[REG_STATUS]));
    for (int k = 0; k < PHASE_STROBES; k++)
      u_source.add_strobe(PHASE_BASE + 4 * k);
    write_expect(REG_SEARCH_OFFSET, 32'd4, "windows for misses");
    write_expect(REG_SEARCH_LENGTH, 32'hFFF, "windows for misses");
    write_expect(REG_CONTROL, 32'd1, "windows for misses");
    window_open = 1'b0;
    misses = counts_before[REG_MISS_COUNT];
    add_misses(int'(32'hFFF0 - misses));
    expect_read(REG_MISS_COUNT, 32'hFFF0, "MISS_COUNT after misses to 0xFFF0");
    expect_read(REG_STATUS, STATUS_SEARCHING, "STATUS at 0xFFF0");
    add_misses(14);
    expect_read(REG_MISS_COUNT, 32'hFFFE, "MISS_COUNT at 0xFFFE");
    expect_read(REG_STATUS, STATUS_SEARCHING, "STATUS at 0xFFFE");
    add_misses(1);
    expect_read(REG_MISS_COUNT, 32'hFFFF, "MISS_COUNT after the miss at 0xFFFE");
    expect_read(REG_STATUS, STATUS_SEARCHING, "STATUS after the miss at 0xFFFE");
    add_misses(1);
    expect_read(REG_MISS_COUNT, 32'hFFFF, "MISS_COUNT after the first miss at 0xFFFF");
    expect_read(REG_STATUS, STATUS_SATURATED | STATUS_SEARCHING, "STATUS after the first miss at 0xFFFF");
    add_misses(3);
    expect_read(REG_MISS_COUNT, 32'hFFFF, "MISS_COUNT after more misses");
    expect_read(REG_STATUS, STATUS_SATURATED | STATUS_SEARCHING, "STATUS after more misses");
    for (int a = int'(REG_BURST_COUNT); a <= int'(REG_REJECT_COUNT); a++)
      if (a != int'(REG_MISS_COUNT))
        expect_read(6'(a), counts_before[a], "other counters after the misses");

    // sticky
    write_expect(REG_CONTROL, 32'd0, "strobes ignored");
    drive_phase_samples(0, 8);
    expect_read(REG_STATUS, STATUS_SATURATED | STATUS_SEARCHING, "STATUS after ignored strobes");
    align_cfg();
    pulse_cfg_reset(CFG_RESET_CYCLES * CFG_PERIOD_NS);
    expect_read(REG_STATUS, STATUS_SATURATED | STATUS_SEARCHING, "STATUS after rst_cfg_n alone");
    expect_read(REG_MISS_COUNT, 32'hFFFF, "MISS_COUNT after rst_cfg_n alone");
    drive_phase_samples(0, 4096 + 40);
    expect_read(REG_STATUS, STATUS_SATURATED, "STATUS after the window closed");
    expect_read(REG_MISS_COUNT, 32'hFFFF, "MISS_COUNT after the window closed");
    mbist_test("memory self-test with STATUS[5] set", MBIST_CLEAN);
    expect_read(REG_STATUS, STATUS_SATURATED, "STATUS after a memory self-test");

    // cleared by rst_core_n alone
    align_core();
    pulse_core_reset(core_reset_ns());
    for (int a = 0; a < 64; a++)
      shadow[a] = reset_value(6'(a));
    check_reset_values("after rst_core_n with STATUS[5] set");
    write_expect(REG_SEARCH_OFFSET, 32'd4, "misses after the reset");
    write_expect(REG_SEARCH_LENGTH, 32'hFFF, "misses after the reset");
    write_expect(REG_CONTROL, 32'd1, "misses after the reset");
    window_open = 1'b0;
    add_misses(2);
    expect_read(REG_MISS_COUNT, 32'd2, "MISS_COUNT after two misses after the reset");
    expect_read(REG_STATUS, STATUS_SEARCHING, "STATUS after two misses after the reset");
  endtask

  task automatic run_phases();
    if (mode == "core")
      phase_core_reset();
    else if (test == "idle")
      phase_idle();
    else if (test == "windows")
      phase_windows();
    else if (test == "acquisition")
      phase_acquisition();
    else if (test == "thresholds")
      phase_thresholds();
  endtask

  // Core cycles that a run's phases may take, for the watchdog.
  function automatic longint phase_cycles();
    if (mode == "core")
      return 3 * longint'(MBIST_CYCLES) + 20000;
    if (test == "idle")
      return 4 * longint'(MBIST_CYCLES) + 3 * longint'(SAMPLE_CAPACITY) / 2 + 3 * longint'(SLOT_CYCLES) + 40000;
    if (test == "windows")
      return 2 * longint'(MBIST_CYCLES) + 20000;
    if (test == "acquisition")
      return 3 * longint'(MBIST_CYCLES) + 20000;
    if (test == "thresholds")
      return 12 * 65600 + 3 * 4200 + 2 * longint'(MBIST_CYCLES) + 20000;
    return 0;
  endfunction

  // WATCHDOG
  initial begin : watchdog
    longint limit;
    #1.0;
    wait (watchdog_armed);
    if (mode == "sweep")
      limit = 200000;
    else
      limit = 3 * longint'(sample_count) + 3 * longint'(SLOT_CYCLES) + 40000;
    for (int s = 0; s < u_sink.stall_count; s++)
      limit = limit + (u_sink.stall_to[s] - u_sink.stall_from[s]);
    limit = limit + phase_cycles();
    while (core_edges < limit)
      @(posedge clk_core);
    fail($sformatf("watchdog: still running after %0d clk_core cycles (beat %0d of %0d, sample %0d)", limit,
                   u_sink.position, beat_count, u_source.next_sample));
    finish();
  end

  task automatic finish();
    int total;
    total = total_errors();
    $display("beats received %0d, expected %0d, mismatched %0d, extra %0d", u_sink.received, beat_count,
             u_sink.mismatches, u_sink.extra);
    if (total == 0 && test != "") begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", total);
      $error("testbench found %0d errors", total);
    end
    $finish;
  endtask

  // MAIN
  initial begin : main
    if ($value$plusargs("mode=%s", mode)) begin
    end
    // Both resets rise and then fall at the start, so a simulator that starts them at 0 still sees the
    // falling edge that the asynchronous reset needs.
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    #0.05;
    rst_core_n = (mode == "sweep") ? 1'b1 : 1'b0;
    rst_cfg_n = (mode == "sweep") ? 1'b1 : 1'b0;
    #0.05;
    if (!$value$plusargs("test=%s", test)) begin
      test = "";
      fail("no +test=NAME given");
    end
    if ($value$plusargs("ready=%s", ready_kind)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    folder = {"tests/cases/", test};
    $display("test %0s mode %0s ready %0s seed %0d period %0.3f ns", test, mode, ready_kind, seed, period_ns);
    if (mode == "sweep")
      watchdog_armed = 1'b1;

    if (mode == "sweep") begin
      u_sink.enabled = 1'b0;
      run_sweep();
    end else if (test != "") begin
      run_case();
      if (total_errors() == 0)
        run_phases();
    end
    $display("ended at clk_core edge %0d", core_edges);
    finish();
  end

endmodule
