  // REGISTER ADDRESSES
  localparam logic [5:0] REG_CONTROL = 6'h01;
  localparam logic [5:0] REG_SEARCH_OFFSET = 6'h02;
  localparam logic [5:0] REG_SEARCH_LENGTH = 6'h03;
  localparam logic [5:0] REG_SYNC_THRESHOLD = 6'h06;
  localparam logic [5:0] REG_STATUS = 6'h10;
  localparam logic [5:0] REG_BURST_COUNT = 6'h11;
  localparam logic [5:0] REG_DROP_COUNT = 6'h12;
  localparam logic [5:0] REG_MISS_COUNT = 6'h13;
  localparam logic [5:0] REG_REJECT_COUNT = 6'h14;
  localparam logic [5:0] REG_COLLISION = 6'h19;

  localparam logic [31:0] STATUS_SATURATED = 32'h20;
  localparam logic [31:0] STATUS_SEARCHING = 32'h11;   // searching, bank 0 filling, bank 1 free
  localparam real CFG_PERIOD_NS = 40.0;
  localparam int SAMPLE_CAPACITY = 1 << 14;
  localparam int ACK_LIMIT = 400;                     // clk_cfg cycles

  // PORTS
  logic        clk_core;
  logic        clk_cfg;
  logic        rst_core_n;
  logic        rst_cfg_n;
  logic [11:0] smp_i;
  logic [11:0] smp_q;
  logic        smp_valid;
  logic        slot_strobe;
  wire  [47:0] llr_data;
  wire         llr_valid;
  wire         llr_last;
  logic        llr_ready;
  logic        cfg_req;
  logic        cfg_we;
  logic [5:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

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

  // STATE
  real     period_ns;
  realtime core_rise_time;
  longint  core_edges;
  int      errors;
  int      checks;
  logic [23:0] samples [0:SAMPLE_CAPACITY-1];   // {q, i} of the case stream
  int      next_sample;                          // next sample of the stream to drive

  // CLOCKS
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

  initial begin
    core_edges = 0;
    core_rise_time = 0;
    next_sample = 0;
    errors = 0;
    checks = 0;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    smp_i = 12'd0;
    smp_q = 12'd0;
    smp_valid = 1'b0;
    slot_strobe = 1'b0;
    llr_ready = 1'b1;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = 6'd0;
    cfg_wdata = 32'd0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
  end

  always @(posedge clk_core) begin
    core_edges <= core_edges + 1;
    core_rise_time = $realtime;
  end

  // REPORTING
  task automatic fail(input string text);
    errors = errors + 1;
    $display("BENCH FAIL %0.3f ns: %0s", $realtime, text);
  endtask

  task automatic expect_value(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    checks = checks + 1;
    if (seen !== wanted)
      fail($sformatf("%0s reads %h, expected %h", what, seen, wanted));
  endtask

  // RESETS
  // Both resets go low a quarter period after a falling core edge and stay low for 24 core cycles.
  task automatic apply_core_reset();
    @(negedge clk_core);
    #(period_ns / 4.0);
    rst_core_n = 1'b0;
    repeat (24) @(posedge clk_core);
    @(negedge clk_core);
    #(period_ns / 4.0);
    rst_core_n = 1'b1;
    repeat (8) @(posedge clk_core);
  endtask

  task automatic apply_cfg_reset();
    @(negedge clk_cfg);
    rst_cfg_n = 1'b0;
    repeat (4) @(posedge clk_cfg);
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    repeat (4) @(posedge clk_cfg);
  endtask

  task automatic apply_resets();
    @(negedge clk_core);
    #(period_ns / 4.0);
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    repeat (24) @(posedge clk_core);
    @(negedge clk_core);
    #(period_ns / 4.0);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (8) @(posedge clk_cfg);
  endtask

  // REGISTER ACCESS
  // A request is raised at a falling clk_cfg edge that lies 1 to 4 ns after a rising core edge.
  // Clock edges then never meet on the way through the port synchronizers, so the core's access
  // cycle lies a fixed number of core cycles after the request edge, and the saturation cases can
  // place an event in exactly that cycle.
  longint request_edge;     // core_edges when the last request rose
  event   request_raised;

  task automatic access(input bit write, input logic [5:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int count;
    realtime phase;
    read_data = 32'hxxxx_xxxx;
    count = 0;
    while (cfg_ack !== 1'b0) begin
      @(posedge clk_cfg);
      count = count + 1;
      if (count > ACK_LIMIT) begin
        fail("cfg_ack stays high before an access");
        return;
      end
    end
    forever begin
      @(negedge clk_cfg);
      phase = $realtime - core_rise_time;
      if (phase > 1.0 && phase < 4.0)
        break;
    end
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    request_edge = core_edges;
    ->request_raised;
    count = 0;
    while (cfg_ack !== 1'b1) begin
      @(posedge clk_cfg);
      count = count + 1;
      if (count > ACK_LIMIT) begin
        fail($sformatf("no cfg_ack for the access to 0x%02h", address));
        cfg_req = 1'b0;
        return;
      end
    end
    read_data = cfg_rdata;
    @(negedge clk_cfg);
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = 6'h3F;
    cfg_wdata = 32'hDEAD_BEEF;
  endtask

  task automatic write_register(input logic [5:0] address, input logic [31:0] data);
    logic [31:0] old;
    access(1'b1, address, data, old);
  endtask

  task automatic read_register(input logic [5:0] address, output logic [31:0] data);
    access(1'b0, address, 32'd0, data);
  endtask

  task automatic check_register(input string what, input logic [5:0] address, input logic [31:0] wanted);
    logic [31:0] data;
    read_register(address, data);
    expect_value(what, data, wanted);
  endtask

  // SAMPLES
  // One sample every third core cycle, driven at the falling edge before the rising edge that
  // takes it. drive_sample returns at the falling edge after its three cycles.
  task automatic drive_sample(input bit strobe, input logic [23:0] word);
    @(negedge clk_core);
    smp_valid = 1'b1;
    slot_strobe = strobe;
    smp_i = word[11:0];
    smp_q = word[23:12];
    @(negedge clk_core);
    smp_valid = 1'b0;
    slot_strobe = 1'b0;
    @(negedge clk_core);
  endtask

  // One sample, with or without a strobe, taken at the rising edge at which core_edges becomes
  // taken_edge.
  task automatic sample_at_edge(input bit strobe, input longint taken_edge);
    if (core_edges >= taken_edge - 1)
      fail($sformatf("sample for edge %0d asked for at edge %0d", taken_edge, core_edges));
    do
      @(negedge clk_core);
    while (core_edges < taken_edge - 1);
    smp_valid = 1'b1;
    slot_strobe = strobe;
    smp_i = 12'd0;
    smp_q = 12'd0;
    @(negedge clk_core);
    smp_valid = 1'b0;
    slot_strobe = 1'b0;
    @(negedge clk_core);
  endtask

  // COUNTER EVENTS
  // With SEARCH_OFFSET 4 a window opens at the third sample after its strobe. While a window is
  // open the next strobe closes it as a miss, and while both banks are held every opening is a
  // drop instead. Either way one event takes a strobe and three samples. SEARCH_LENGTH 4095 keeps
  // a window open while no samples come.
  localparam int MISS = 0;
  localparam int DROP = 1;

  logic [15:0] expected [REG_BURST_COUNT:REG_REJECT_COUNT];   // counters the block must hold
  bit          saturated;      // STATUS[5] that the block must hold
  int          access_delay;   // core cycles from the request edge to the access cycle

  function automatic string counter_name(input logic [5:0] address);
    case (address)
      REG_BURST_COUNT: return "BURST_COUNT";
      REG_DROP_COUNT:  return "DROP_COUNT";
      REG_MISS_COUNT:  return "MISS_COUNT";
      REG_REJECT_COUNT: return "REJECT_COUNT";
      default:         return "STATUS";
    endcase
  endfunction

  function automatic logic [5:0] counter_of(input int kind);
    return kind == MISS ? REG_MISS_COUNT : REG_DROP_COUNT;
  endfunction

  task automatic clear_expected();
    for (int a = REG_BURST_COUNT; a <= REG_REJECT_COUNT; a++)
      expected[a] = 16'd0;
    saturated = 1'b0;
  endtask

  task automatic step_counter(input logic [5:0] address);
    if (address != REG_BURST_COUNT && expected[address] == 16'hFFFF)
      saturated = 1'b1;
    else
      expected[address] = expected[address] + 16'd1;
  endtask

  task automatic count_event(input int kind);
    step_counter(counter_of(kind));
  endtask

  task automatic reopen();
    repeat (3) drive_sample(1'b0, 24'd0);
  endtask

  task automatic add_events(input int kind, input int count);
    repeat (count) begin
      drive_sample(1'b1, 24'd0);
      reopen();
      count_event(kind);
    end
  endtask

  task automatic start_slots();
    write_register(REG_SEARCH_OFFSET, 32'd4);
    write_register(REG_SEARCH_LENGTH, 32'hFFF);
    write_register(REG_CONTROL, 32'd1);
    drive_sample(1'b1, 24'd0);
    reopen();
  endtask

  task automatic check_counters(input string when, input logic [31:0] status);
    check_register({when, ": STATUS"}, REG_STATUS, status);
    for (int a = REG_BURST_COUNT; a <= REG_REJECT_COUNT; a++)
      check_register({when, ": ", counter_name(6'(a))}, 6'(a), {16'd0, expected[a]});
  endtask

  // ACCESS CYCLE
  // CONTROL is cleared by an aligned write while a window is open, and a lone strobe is placed
  // delay cycles after the request edge. The strobe still closes the window as a miss when it is
  // taken no later than the access cycle, because the write changes CONTROL at the end of that
  // cycle. The largest such delay is the access cycle.
  task automatic find_access_cycle();
    logic [31:0] data;
    bit stepped;
    bit seen_step;
    bit seen_hold;
    access_delay = -1;
    seen_step = 1'b0;
    seen_hold = 1'b0;
    for (int delay = 4; delay <= 24; delay++) begin
      fork
        write_register(REG_CONTROL, 32'd0);
        begin
          @(request_raised);
          sample_at_edge(1'b1, request_edge + delay);
        end
      join
      read_register(REG_MISS_COUNT, data);
      stepped = (data === {16'd0, expected[REG_MISS_COUNT] + 16'd1});
      if (!stepped)
        expect_value($sformatf("MISS_COUNT after a strobe %0d cycles after a CONTROL write", delay), data,
                     {16'd0, expected[REG_MISS_COUNT]});
      write_register(REG_CONTROL, 32'd1);
      if (stepped) begin
        count_event(MISS);
        reopen();
        if (seen_hold)
          fail($sformatf("a strobe %0d cycles after a CONTROL write counts after a later one did not", delay));
        access_delay = delay;
        seen_step = 1'b1;
      end else begin
        seen_hold = 1'b1;
      end
    end
    if (!seen_step || !seen_hold)
      fail("no access cycle between 4 and 24 core cycles after the request");
    $display("access cycle %0d core cycles after the request edge", access_delay);
  endtask

  // An event whose register is loaded offset cycles after the access cycle of a read of address
  // (0: event and read in the same cycle). The event register loads one cycle after the strobe of
  // a miss or the window-opening sample of a drop is taken.
  task automatic read_with_event(input int kind, input logic [5:0] address, input int offset,
                                 output logic [31:0] data);
    if (kind == DROP) begin
      drive_sample(1'b1, 24'd0);
      drive_sample(1'b0, 24'd0);
      drive_sample(1'b0, 24'd0);
    end
    fork
      read_register(address, data);
      begin
        @(request_raised);
        sample_at_edge(kind == MISS, request_edge + access_delay + offset - 1);
        if (kind == MISS)
          reopen();
      end
    join
    count_event(kind);
  endtask

  // SATURATION
  // From 0xFFFC: an event read one cycle after it, an event in the cycle of a read, 0xFFFE to
  // 0xFFFF with the flag clear, the first event at 0xFFFF setting the flag at its edge, and more
  // events that leave both. status_event is STATUS in the cycle after an event, status_idle
  // between events.
  task automatic check_saturation(input int kind, input logic [31:0] status_event, input logic [31:0] status_idle);
    logic [5:0] counter;
    string name;
    logic [31:0] data;
    counter = counter_of(kind);
    name = counter_name(counter);
    check_counters({name, " at 0xFFFC"}, status_idle);
    if (expected[counter] !== 16'hFFFC)
      fail($sformatf("%0s starts its saturation steps at %h", name, expected[counter]));

    read_with_event(kind, counter, -1, data);
    expect_value({name, " read the cycle after an event at 0xFFFC"}, data, 32'hFFFD);
    read_with_event(kind, counter, 0, data);
    expect_value({name, " read in the cycle of an event at 0xFFFD"}, data, 32'hFFFD);
    check_register({name, " after the event at 0xFFFD"}, counter, 32'hFFFE);

    read_with_event(kind, REG_STATUS, 0, data);
    expect_value({"STATUS read in the cycle of the ", name, " event at 0xFFFE"}, data, status_event);
    check_register({name, " after the event at 0xFFFE"}, counter, 32'hFFFF);
    check_register({"STATUS after the ", name, " event at 0xFFFE"}, REG_STATUS, status_idle);

    read_with_event(kind, REG_STATUS, 0, data);
    expect_value({"STATUS read in the cycle of the first ", name, " event at 0xFFFF"}, data, status_event);
    check_register({"STATUS after the first ", name, " event at 0xFFFF"}, REG_STATUS,
                   status_idle | STATUS_SATURATED);
    check_register({name, " after the first event at 0xFFFF"}, counter, 32'hFFFF);

    add_events(kind, 40);
    check_counters({name, " 40 events after saturation"}, status_idle | STATUS_SATURATED);
  endtask

  // CASE STREAM
  // Samples and strobes of the workload case (tests/cases/workload), whose first three slots carry a
  // burst each.
  localparam logic [31:0] STATUS_HELD = 32'h0B;   // bank 0 reading, bank 1 full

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
    next_sample = first;
    for (int s = first; s <= last; s++) begin
      drive_sample(s == strobe0 || s == strobe1 || s == strobe2, samples[s]);
      next_sample = s + 1;
    end
  endtask

  task automatic wait_sample(input int sample);
    while (next_sample < sample)
      @(negedge clk_core);
  endtask

  task automatic check_flag(input string when);
    logic [31:0] data;
    read_register(REG_STATUS, data);
    expect_value({when, ": STATUS[5]"}, {31'd0, data[5]}, {31'd0, saturated});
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

  // Slot 0 (strobe at sample 768) carries a burst whose detector starts by sample 4987. With
  // SYNC_THRESHOLD 255 from sample 4600 on, slot 1 (strobe 4864) rejects its sync word near sample
  // 5189 and slot 2 (strobe 8960) near sample 9287, and both windows then close as misses. The
  // reference model gives the same outcomes for these settings.
  task automatic stream_rejects();
    write_register(REG_SEARCH_OFFSET, 32'd4);
    write_register(REG_SEARCH_LENGTH, 32'd1024);
    write_register(REG_CONTROL, 32'd1);
    next_sample = 0;
    fork
      play(0, 10200, 768, 4864, 8960);
      begin
        wait_sample(4600);
        write_register(REG_SYNC_THRESHOLD, 32'd255);

        wait_sample(5040);
        step_counter(REG_BURST_COUNT);
        check_count("burst 0 handed to the detector", REG_BURST_COUNT);
        check_flag("burst 0 handed to the detector");
        check_count("before the slot 1 rejection", REG_REJECT_COUNT);

        wait_sample(6000);
        step_counter(REG_REJECT_COUNT);
        step_counter(REG_MISS_COUNT);
        check_count("slot 1 rejected", REG_REJECT_COUNT);
        check_flag("slot 1 rejected");
        check_count("slot 1 closed", REG_MISS_COUNT);

        wait_sample(10100);
        step_counter(REG_REJECT_COUNT);
        step_counter(REG_MISS_COUNT);
        check_counters("slot 2 rejected", saturated ? STATUS_SATURATED : 32'd0);
        check_flag("later read");
      end
    join
    write_register(REG_SYNC_THRESHOLD, 32'd36);
  endtask

  // llr_ready stays low, so the detector keeps bank 0 with burst 0 and bank 1 stays full with
  // burst 1 (last data sample 8962). Every later window then finds no free bank.
  task automatic stream_drops();
    llr_ready = 1'b0;
    write_register(REG_SEARCH_OFFSET, 32'd4);
    write_register(REG_SEARCH_LENGTH, 32'd1024);
    write_register(REG_CONTROL, 32'd1);
    play(0, 9400, 768, 4864, -1);
    step_counter(REG_BURST_COUNT);
    check_counters("two bursts held", STATUS_HELD);
    add_events(DROP, 3);
    check_counters("three drops", STATUS_HELD);
  endtask

