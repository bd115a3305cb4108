  // REGISTER ADDRESSES
  localparam logic [5:0] REG_ID = 6'h00;
  localparam logic [5:0] REG_CONTROL = 6'h01;
  localparam logic [5:0] REG_SEARCH_OFFSET = 6'h02;
  localparam logic [5:0] REG_SEARCH_LENGTH = 6'h03;
  localparam logic [5:0] REG_DATA_BEATS = 6'h04;
  localparam logic [5:0] REG_PEAK_THRESHOLD = 6'h05;
  localparam logic [5:0] REG_SYNC_THRESHOLD = 6'h06;
  localparam logic [5:0] REG_STATUS = 6'h10;
  localparam logic [5:0] REG_BURST_COUNT = 6'h11;
  localparam logic [5:0] REG_MISS_COUNT = 6'h13;
  localparam logic [5:0] REG_MBIST_CONTROL = 6'h30;
  localparam logic [5:0] REG_MBIST_STATUS = 6'h31;
  localparam logic [5:0] REG_MBIST_FAIL = 6'h32;

  // MBIST_STATUS FIELDS
  localparam logic [31:0] MBIST_BUSY = 32'h1;
  localparam logic [31:0] MBIST_DONE = 32'h2;
  localparam logic [31:0] MBIST_REFUSED = 32'h4;
  localparam logic [31:0] MBIST_PASS = 32'h8;
  localparam logic [31:0] MBIST_FLAGS = 32'h7F0;
  localparam logic [31:0] MBIST_CLEAN = MBIST_DONE | MBIST_PASS;

  localparam int RUN_CYCLES = 30752;                 // start write's core cycle to busy falling
  localparam int MACROS = 7;
  localparam int MACRO_OPERATIONS [0:MACROS-1] = '{15360, 15360, 15360, 15360, 2240, 2240, 2240};
  localparam logic [31:0] STATUS_SEARCHING = 32'h11;  // searching, bank 0 filling

  // CLOCKS IN PICOSECONDS
  // Both clocks start from fixed phases, so the bench can tell in advance at which core edge a
  // request raised at a given clk_cfg falling edge is seen.
  localparam longint CORE_PERIOD_PS = 8330;
  localparam longint CORE_FIRST_RISE_PS = 1300 + CORE_PERIOD_PS / 2;
  localparam longint CFG_PERIOD_PS = 40000;
  localparam longint CFG_FIRST_FALL_PS = 17900 + CFG_PERIOD_PS;
  localparam int ACK_LIMIT = 400;                    // clk_cfg cycles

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
  longint core_edges;
  int     errors;
  int     checks;
  string  negate;
  bit     host_busy;
  bit     test_running;

  // PLANT MODELS
  // run.sh builds the bench with the project's SRAM models (SRAM_PLANT), which count operations,
  // check the switch rule round A_BIST_EN and take planted faults. Built with the kit's models,
  // as in a sign-off run, the bench leaves those checks out and says so.
  localparam int PLANT_BIST_WRITES = 0;
  localparam int PLANT_BIST_READS = 1;
  localparam int PLANT_FUNCTIONAL = 2;
  localparam int PLANT_RISES = 3;
  localparam int PLANT_VIOLATIONS = 4;
  localparam int PLANT_REGISTERED = 5;
  localparam int PLANT_ENABLED = 6;

`ifdef SRAM_PLANT
  localparam bit PLANT = 1'b1;

  function automatic int plant(input int kind, input int m);
    case (kind)
      PLANT_BIST_WRITES: return sram_plant::bist_writes[m];
      PLANT_BIST_READS:  return sram_plant::bist_reads[m];
      PLANT_FUNCTIONAL:  return sram_plant::functional_writes[m] + sram_plant::functional_reads[m];
      PLANT_RISES:       return sram_plant::bist_enable_rises[m];
      PLANT_VIOLATIONS:  return sram_plant::switch_violations[m];
      PLANT_REGISTERED:  return sram_plant::registered[m];
      default:           return sram_plant::bist_enabled[m];
    endcase
  endfunction

  task automatic plant_reset_switch(input bit on);
    sram_plant::reset_switch = on;
  endtask

  task automatic plant_fault(input bit on);
    sram_plant::fault_enabled = on;
  endtask
`else
  localparam bit PLANT = 1'b0;

  function automatic int plant(input int kind, input int m);
    return 0;
  endfunction

  task automatic plant_reset_switch(input bit on);
  endtask

  task automatic plant_fault(input bit on);
  endtask
`endif

  initial begin
    if (!PLANT)
      $display("built with the kit's SRAM models: no operation counts, switch rule or planted faults");
  end

  // CLOCKS
  initial begin
    clk_core = 1'b0;
    #1.3;
    forever #4.165 clk_core = ~clk_core;
  end

  // A planned stretch delays one falling clk_cfg edge, and every later edge, by cfg_stretch_ps.
  // The falling edges from cfg_base_index on lie at cfg_base_ps plus whole periods.
  longint cfg_base_index;
  longint cfg_base_ps;
  longint cfg_stretch_fall;
  longint cfg_stretch_ps;
  longint cfg_falls;           // falling edges so far, counted as they happen

  initial begin
    cfg_falls = 0;
    cfg_base_index = 0;
    cfg_base_ps = CFG_FIRST_FALL_PS;
    cfg_stretch_fall = -1;
    cfg_stretch_ps = 0;
    clk_cfg = 1'b0;
    #37.9;
    forever begin
      longint fall;
      longint high_ps;
      clk_cfg = 1'b1;
      fall = next_fall();
      high_ps = CFG_PERIOD_PS / 2;
      if (fall == cfg_stretch_fall) begin
        high_ps += cfg_stretch_ps;
        cfg_base_ps = fall_time(fall);
        cfg_base_index = fall;
        cfg_stretch_fall = -1;
      end
      #(high_ps * 1ps);
      cfg_falls++;
      clk_cfg = 1'b0;
      #20.0;
    end
  end

  initial begin
    core_edges = 0;
    errors = 0;
    checks = 0;
    host_busy = 1'b0;
    test_running = 1'b0;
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
    negate = "";
    if ($value$plusargs("negate=%s", negate))
      $display("negated checks: %0s", negate);
  end

  always @(posedge clk_core)
    core_edges <= core_edges + 1;

  // REPORTING
  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL %0.3f ns: %0s", $realtime, text);
  endtask

  // A check of the group named by +negate expects the complement, so that it must fail.
  task automatic check(input string group, input string what, input logic [31:0] seen, input logic [31:0] wanted);
    checks++;
    if (negate == group)
      wanted = ~wanted;
    if (seen !== wanted)
      fail($sformatf("%0s reads %h, expected %h", what, seen, wanted));
  endtask

  task automatic check_number(input string group, input string what, input int seen, input int wanted);
    checks++;
    if (negate == group)
      wanted = wanted + 1;
    if (seen != wanted)
      fail($sformatf("%0s is %0d, expected %0d", what, seen, wanted));
  endtask

  // RESETS
  // Resets change 2 ns after a falling core edge and stay low for 24 core cycles.
  task automatic apply_resets();
    @(negedge clk_core);
    #2.0;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    repeat (24) @(posedge clk_core);
    @(negedge clk_core);
    #2.0;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (8) @(posedge clk_cfg);
  endtask

  // The plant models are told of the reset, in which A_BIST_EN may fall right after an operation.
  task automatic pulse_core_reset();
    @(negedge clk_core);
    #2.0;
    plant_reset_switch(1'b1);
    rst_core_n = 1'b0;
    #1.0;
    if (PLANT)
      for (int m = 0; m < MACROS; m++)
        check_number("reset", $sformatf("A_BIST_EN of macro %0d right after rst_core_n fell", m),
                     plant(PLANT_ENABLED, m), 0);
    repeat (24) @(posedge clk_core);
    @(negedge clk_core);
    #2.0;
    rst_core_n = 1'b1;
    repeat (8) @(posedge clk_core);
    plant_reset_switch(1'b0);
  endtask

  // REQUEST EDGES
  // A request raised at falling clk_cfg edge n is held at the next rising edge and passed to the
  // core at the one after, 60 ns after edge n. The core takes it a fixed number of cycles after the
  // last core edge before that second rising edge, seen_edge(n). The bench raises requests only
  // where that rising edge lies 1 ns or more from every core edge. Two requests then reach the
  // core exactly seen_edge(n1) - seen_edge(n0) cycles apart.
  function automatic longint fall_time(input longint fall);
    longint time_ps;
    time_ps = cfg_base_ps + (fall - cfg_base_index) * CFG_PERIOD_PS;
    if (cfg_stretch_fall >= 0 && fall >= cfg_stretch_fall)
      time_ps += cfg_stretch_ps;
    return time_ps;
  endfunction

  function automatic longint seen_edge(input longint fall);
    return (fall_time(fall) + 3 * CFG_PERIOD_PS / 2 - CORE_FIRST_RISE_PS) / CORE_PERIOD_PS + 1;
  endfunction

  function automatic bit aligned(input longint fall);
    longint phase;
    phase = (fall_time(fall) + 3 * CFG_PERIOD_PS / 2 - CORE_FIRST_RISE_PS) % CORE_PERIOD_PS;
    return phase > 1000 && phase < CORE_PERIOD_PS - 1000;
  endfunction

  // Index of the next falling clk_cfg edge after now. It is counted, not taken from the time,
  // because some simulators give $realtime in whole time units.
  function automatic longint next_fall();
    return cfg_falls;
  endfunction

  // First aligned falling edge from fall on.
  function automatic longint aligned_from(input longint fall);
    while (!aligned(fall))
      fall++;
    return fall;
  endfunction

  // REGISTER ACCESS

  task automatic lock_host();
    while (host_busy)
      @(posedge clk_cfg);
    host_busy = 1'b1;
  endtask

  // One access with its request raised at falling edge fall (-1: the next aligned one). request_at
  // is seen_edge of that fall.
  task automatic access_at(input longint fall, input bit write, input logic [5:0] address, input logic [31:0] data,
                           output logic [31:0] read_data, output longint request_at);
    int count;
    read_data = 32'hxxxx_xxxx;
    request_at = -1;
    lock_host();
    count = 0;
    while (cfg_ack !== 1'b0) begin
      @(posedge clk_cfg);
      if (++count > ACK_LIMIT) begin
        fail("cfg_ack stays high before an access");
        host_busy = 1'b0;
        return;
      end
    end
    if (fall < 0)
      fall = aligned_from(next_fall());
    if (fall < next_fall() || !aligned(fall)) begin
      fail($sformatf("request planned at clk_cfg fall %0d, which is past or not aligned", fall));
      host_busy = 1'b0;
      return;
    end
    while (next_fall() <= fall)
      @(negedge clk_cfg);
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    repeat (2) @(posedge clk_cfg);
    request_at = core_edges;
    if (request_at != seen_edge(fall))
      fail($sformatf("request at clk_cfg fall %0d taken after core edge %0d, planned %0d", fall, request_at,
                     seen_edge(fall)));
    count = 0;
    while (cfg_ack !== 1'b1) begin
      @(posedge clk_cfg);
      if (++count > ACK_LIMIT) begin
        fail($sformatf("no cfg_ack for the access to 0x%02h", address));
        cfg_req = 1'b0;
        host_busy = 1'b0;
        return;
      end
    end
    read_data = cfg_rdata;
    @(negedge clk_cfg);
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = 6'h3F;
    cfg_wdata = 32'hDEAD_BEEF;
    host_busy = 1'b0;
  endtask

  task automatic write_register(input logic [5:0] address, input logic [31:0] data);
    logic [31:0] old;
    longint request_at;
    access_at(-1, 1'b1, address, data, old, request_at);
  endtask

  task automatic read_register(input logic [5:0] address, output logic [31:0] data);
    longint request_at;
    access_at(-1, 1'b0, address, 32'd0, data, request_at);
  endtask

  task automatic check_register(input string group, input string what, input logic [5:0] address,
                                input logic [31:0] wanted);
    logic [31:0] data;
    read_register(address, data);
    check(group, what, data, wanted);
  endtask

  // SAMPLES
  // One sample every third core cycle, driven at the falling edge before the rising edge that
  // takes it.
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

  task automatic drive_zeros(input int count);
    repeat (count) drive_sample(1'b0, 24'd0);
  endtask

  // PLANT COUNTS
  int counted [0:PLANT_VIOLATIONS][0:MACROS-1];

  task automatic note_counts();
    for (int kind = 0; kind <= PLANT_VIOLATIONS; kind++)
      for (int m = 0; m < MACROS; m++)
        counted[kind][m] = plant(kind, m);
  endtask

  function automatic int counted_since(input int kind, input int m);
    return plant(kind, m) - counted[kind][m];
  endfunction

  // Operations since note_counts: tests whole tests on every macro, nothing on the functional side.
  task automatic check_counts(input string when, input int tests);
    if (!PLANT)
      return;
    for (int m = 0; m < MACROS; m++) begin
      check_number("counts", $sformatf("%0s: macro %0d model found", when, m), plant(PLANT_REGISTERED, m), 1);
      check_number("counts", $sformatf("%0s: BIST writes of macro %0d", when, m),
                   counted_since(PLANT_BIST_WRITES, m), tests * MACRO_OPERATIONS[m]);
      check_number("counts", $sformatf("%0s: BIST reads of macro %0d", when, m),
                   counted_since(PLANT_BIST_READS, m), tests * MACRO_OPERATIONS[m]);
      check_number("counts", $sformatf("%0s: functional operations of macro %0d", when, m),
                   counted_since(PLANT_FUNCTIONAL, m), 0);
      check_number("counts", $sformatf("%0s: A_BIST_EN rises of macro %0d", when, m),
                   counted_since(PLANT_RISES, m), tests);
      check_number("counts", $sformatf("%0s: switch rule violations of macro %0d", when, m),
                   counted_since(PLANT_VIOLATIONS, m), 0);
    end
  endtask

  // OUTPUT DURING A TEST
  always @(posedge clk_core) begin
    if (test_running && rst_core_n === 1'b1 && llr_valid !== 1'b0)
      fail($sformatf("llr_valid is %b while a test runs", llr_valid));
  end

  // EXPECTED RESULTS
  // run.sh gives them from model/mbist.py. A run without them, as in sign-off, expects the
  // fault-free values that the model gives, unless a fault is planted.
  task automatic expected_results(output logic [31:0] status, output logic [31:0] first);
    if ($value$plusargs("expect_status=%h", status) && $value$plusargs("expect_fail=%h", first))
      return;
    if ($test$plusargs("fault=")) begin
      fail("a planted fault without +expect_status and +expect_fail");
      status = 32'hxxxx_xxxx;
      first = 32'hxxxx_xxxx;
    end else begin
      $display("no +expect_status and +expect_fail: the fault-free values are expected");
      status = MBIST_CLEAN;
      first = 32'd0;
    end
  endtask
