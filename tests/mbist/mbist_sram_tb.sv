`timescale 1ns/1ps

// One macro with its own decoder, capture register and comparator, driven on its BIST port.
module march_slice #(
  parameter int WIDTH = 32,
  parameter int ADDRESS_BITS = 9
) (
  input  logic                    clk,
  input  logic                    bist_clock,
  input  logic                    bist_enable,
  input  logic                    memory_enable,
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] address,
  input  logic [2:0]              background,
  input  logic                    polarity,
  input  logic                    compare,
  output logic                    fail,
  output logic [5:0]              fail_bit
);

  wire [WIDTH-1:0] read_data;
  wire [WIDTH-1:0] bist_data;

  if (WIDTH == 32) begin : narrow
    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
      .A_CLK(clk), .A_MEN(1'b0), .A_WEN(1'b0), .A_REN(1'b1), .A_ADDR('0), .A_DIN('0), .A_DLY(1'b1),
      .A_DOUT(read_data), .A_BM('1), .A_BIST_CLK(bist_clock), .A_BIST_EN(bist_enable),
      .A_BIST_MEN(memory_enable), .A_BIST_WEN(write_enable), .A_BIST_REN(~write_enable),
      .A_BIST_ADDR(address), .A_BIST_DIN(bist_data), .A_BIST_BM('1)
    );
  end else begin : wide
    RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
      .A_CLK(clk), .A_MEN(1'b0), .A_WEN(1'b0), .A_REN(1'b1), .A_ADDR('0), .A_DIN('0), .A_DLY(1'b1),
      .A_DOUT(read_data), .A_BM('1), .A_BIST_CLK(bist_clock), .A_BIST_EN(bist_enable),
      .A_BIST_MEN(memory_enable), .A_BIST_WEN(write_enable), .A_BIST_REN(~write_enable),
      .A_BIST_ADDR(address), .A_BIST_DIN(bist_data), .A_BIST_BM('1)
    );
  end

  march_check #(.WIDTH(WIDTH)) u_check (
    .clk           (clk),
    .background    (background),
    .polarity      (polarity),
    .memory_enable (memory_enable),
    .write_enable  (write_enable),
    .compare       (compare),
    .read_data     (read_data),
    .bist_data     (bist_data),
    .fail          (fail),
    .fail_bit      (fail_bit)
  );

endmodule


module mbist_sram_tb;

  localparam real PERIOD_NS = 8.33;
  localparam int MACROS = 7;
  localparam int BB_OPERATIONS = 6 * 5 * 512;   // writes, and reads, of one 512x32 in a test
  localparam int MB_OPERATIONS = 7 * 5 * 64;
  localparam int TEST_LIMIT = 40000;            // cycles

  // CLOCK AND CONTROLS
  logic clk;
  logic rst_n;
  logic start;
  logic skip_entry;
  logic bist_clock;
  bit   tie_clocks;

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  assign bist_clock = tie_clocks ? clk : 1'b0;

  // SEQUENCERS
  logic       bb_test_enable, mb_test_enable;
  logic       bb_bist_enable, mb_bist_enable;
  logic       bb_memory_enable, mb_memory_enable;
  logic       bb_write_enable, mb_write_enable;
  logic [8:0] bb_address;
  logic [5:0] mb_address;
  logic [2:0] bb_background, mb_background;
  logic       bb_polarity, mb_polarity;
  logic       bb_compare, mb_compare;
  logic [2:0] bb_compare_element, mb_compare_element;
  logic [8:0] bb_compare_address;
  logic [5:0] mb_compare_address;
  logic       bb_done, mb_done;

  march_sequencer #(.ADDRESS_BITS(9), .BACKGROUNDS(6)) u_sequencer_bb (
    .clk(clk), .rst_n(rst_n), .start(start), .skip_entry(skip_entry),
    .test_enable(bb_test_enable), .bist_enable(bb_bist_enable), .memory_enable(bb_memory_enable),
    .write_enable(bb_write_enable), .address(bb_address), .background(bb_background),
    .polarity(bb_polarity), .compare(bb_compare), .compare_element(bb_compare_element),
    .compare_address(bb_compare_address), .done(bb_done)
  );

  march_sequencer #(.ADDRESS_BITS(6), .BACKGROUNDS(7)) u_sequencer_mb (
    .clk(clk), .rst_n(rst_n), .start(start), .skip_entry(skip_entry),
    .test_enable(mb_test_enable), .bist_enable(mb_bist_enable), .memory_enable(mb_memory_enable),
    .write_enable(mb_write_enable), .address(mb_address), .background(mb_background),
    .polarity(mb_polarity), .compare(mb_compare), .compare_element(mb_compare_element),
    .compare_address(mb_compare_address), .done(mb_done)
  );

  // MACROS
  logic [MACROS-1:0] fail;
  logic [5:0]        fail_bit [0:MACROS-1];

  march_slice #(.WIDTH(32), .ADDRESS_BITS(9)) u_bb0 (
    .clk(clk), .bist_clock(bist_clock), .bist_enable(bb_bist_enable), .memory_enable(bb_memory_enable),
    .write_enable(bb_write_enable), .address(bb_address), .background(bb_background), .polarity(bb_polarity),
    .compare(bb_compare), .fail(fail[0]), .fail_bit(fail_bit[0]));
  march_slice #(.WIDTH(32), .ADDRESS_BITS(9)) u_bb1 (
    .clk(clk), .bist_clock(bist_clock), .bist_enable(bb_bist_enable), .memory_enable(bb_memory_enable),
    .write_enable(bb_write_enable), .address(bb_address), .background(bb_background), .polarity(bb_polarity),
    .compare(bb_compare), .fail(fail[1]), .fail_bit(fail_bit[1]));
  march_slice #(.WIDTH(32), .ADDRESS_BITS(9)) u_bb2 (
    .clk(clk), .bist_clock(bist_clock), .bist_enable(bb_bist_enable), .memory_enable(bb_memory_enable),
    .write_enable(bb_write_enable), .address(bb_address), .background(bb_background), .polarity(bb_polarity),
    .compare(bb_compare), .fail(fail[2]), .fail_bit(fail_bit[2]));
  march_slice #(.WIDTH(32), .ADDRESS_BITS(9)) u_bb3 (
    .clk(clk), .bist_clock(bist_clock), .bist_enable(bb_bist_enable), .memory_enable(bb_memory_enable),
    .write_enable(bb_write_enable), .address(bb_address), .background(bb_background), .polarity(bb_polarity),
    .compare(bb_compare), .fail(fail[3]), .fail_bit(fail_bit[3]));
  march_slice #(.WIDTH(64), .ADDRESS_BITS(6)) u_mb0 (
    .clk(clk), .bist_clock(bist_clock), .bist_enable(mb_bist_enable), .memory_enable(mb_memory_enable),
    .write_enable(mb_write_enable), .address(mb_address), .background(mb_background), .polarity(mb_polarity),
    .compare(mb_compare), .fail(fail[4]), .fail_bit(fail_bit[4]));
  march_slice #(.WIDTH(64), .ADDRESS_BITS(6)) u_mb1 (
    .clk(clk), .bist_clock(bist_clock), .bist_enable(mb_bist_enable), .memory_enable(mb_memory_enable),
    .write_enable(mb_write_enable), .address(mb_address), .background(mb_background), .polarity(mb_polarity),
    .compare(mb_compare), .fail(fail[5]), .fail_bit(fail_bit[5]));
  march_slice #(.WIDTH(64), .ADDRESS_BITS(6)) u_mb2 (
    .clk(clk), .bist_clock(bist_clock), .bist_enable(mb_bist_enable), .memory_enable(mb_memory_enable),
    .write_enable(mb_write_enable), .address(mb_address), .background(mb_background), .polarity(mb_polarity),
    .compare(mb_compare), .fail(fail[6]), .fail_bit(fail_bit[6]));

  // REPORTING
  int    errors;
  int    checks;
  string negate;

  initial begin
    errors = 0;
    checks = 0;
    negate = "";
    if ($value$plusargs("negate=%s", negate))
      $display("negated checks: %0s", negate);
  end

  task automatic fail_check(input string text);
    errors++;
    $display("BENCH FAIL %0.3f ns: %0s", $realtime, text);
  endtask

  // A check of the group named by +negate expects the complement, so that it must fail.
  task automatic check(input string group, input string what, input logic [31:0] seen, input logic [31:0] wanted);
    checks++;
    if (negate == group)
      wanted = ~wanted;
    if (seen !== wanted)
      fail_check($sformatf("%0s is %h, expected %h", what, seen, wanted));
  endtask

  // FIRST FAILURES
  longint      cycle;
  bit          flag [0:MACROS-1];
  longint      first_cycle [0:MACROS-1];
  logic [31:0] first_word [0:MACROS-1];

  logic [5:0]  first_bit [0:MACROS-1];

  function automatic logic [31:0] fail_word(input int macro, input logic [2:0] element, input logic [2:0] background,
                                            input logic [8:0] address);
    return {1'b1, 13'd0, 3'(macro), element, background, address};
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int m = 0; m < MACROS; m++) begin
      if (fail[m] === 1'b1 && !flag[m]) begin
        flag[m] = 1'b1;
        first_cycle[m] = cycle;
        first_bit[m] = fail_bit[m];
        if (m < 4)
          first_word[m] = fail_word(m, bb_compare_element, bb_background, bb_compare_address);
        else
          first_word[m] = fail_word(m, mb_compare_element, mb_background, {3'd0, mb_compare_address});
      end
    end
  end

  // MARCH RUN
  task automatic run_march();
    logic [31:0] expect_status;
    logic [31:0] expect_fail;
    logic [31:0] expect_macro;
    logic [31:0] status;
    logic [31:0] first;
    int          winner;
    int          waited;
    bit          bb_finished;
    bit          mb_finished;

    for (int m = 0; m < MACROS; m++) begin
      flag[m] = 1'b0;
      first_cycle[m] = -1;
      first_word[m] = 32'd0;
      first_bit[m] = 6'd0;
    end
    start = 1'b0;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    bb_finished = 1'b0;
    mb_finished = 1'b0;
    waited = 0;
    while (!(bb_finished && mb_finished) && waited < TEST_LIMIT) begin
      @(posedge clk);
      bb_finished |= (bb_done === 1'b1);
      mb_finished |= (mb_done === 1'b1);
      waited++;
    end
    if (!(bb_finished && mb_finished))
      fail_check($sformatf("the sequencers did not finish in %0d cycles", TEST_LIMIT));
    repeat (4) @(posedge clk);
    $display("march finished %0d cycles after the start", waited);

    // registers as the status block forms them
    status = 32'h2;
    for (int m = 0; m < MACROS; m++)
      status[4 + m] = flag[m];
    if (status[10:4] == 7'd0)
      status[3] = 1'b1;
    winner = -1;
    for (int m = 0; m < MACROS; m++)
      if (flag[m] && (winner < 0 || first_cycle[m] < first_cycle[winner]))
        winner = m;
    first = (winner < 0) ? 32'd0 : first_word[winner];
    $display("MBIST_STATUS %h MBIST_FAIL %h", status, first);

    if (!$value$plusargs("expect_status=%h", expect_status) || !$value$plusargs("expect_fail=%h", expect_fail)) begin
      fail_check("no +expect_status and +expect_fail given");
    end else begin
      check("status", "MBIST_STATUS", status, expect_status);
      check("fail", "MBIST_FAIL", first, expect_fail);
    end
    for (int m = 0; m < MACROS; m++) begin
      int expect_bit;
      if ($value$plusargs($sformatf("expect_macro%0d=%%h", m), expect_macro)
          && $value$plusargs($sformatf("expect_bit%0d=%%d", m), expect_bit)) begin
        check("macro", $sformatf("first failure of macro %0d", m), first_word[m], expect_macro);
        check("macro", $sformatf("lowest failing bit of macro %0d", m), first_bit[m], expect_bit);
      end else begin
        fail_check($sformatf("no +expect_macro%0d and +expect_bit%0d given", m, m));
      end
    end

    // operations seen by the models
    for (int m = 0; m < MACROS; m++) begin
      int operations;
      operations = (m < 4) ? BB_OPERATIONS : MB_OPERATIONS;
      check("counts", $sformatf("BIST writes of macro %0d", m), sram_plant::bist_writes[m], operations);
      check("counts", $sformatf("BIST reads of macro %0d", m), sram_plant::bist_reads[m], operations);
      check("counts", $sformatf("functional operations of macro %0d", m),
            sram_plant::functional_writes[m] + sram_plant::functional_reads[m], 0);
      check("counts", $sformatf("BIST enable rises of macro %0d", m), sram_plant::bist_enable_rises[m], 1);
      check("counts", $sformatf("switch rule violations of macro %0d", m), sram_plant::switch_violations[m], 0);
      check("counts", $sformatf("macro %0d model found", m), sram_plant::registered[m], 1);
    end
  endtask

  // KIT COMPARISON
  // The project's model and the kit's functional model side by side, under the same random
  // operations on both ports, with write-through and partial bit masks. The kit's memory starts
  // unknown, so every word is written first and only known kit outputs are compared.
  logic        kit_enable;
  logic        kit_men, kit_wen, kit_ren, kit_bist_men, kit_bist_wen, kit_bist_ren;
  logic [8:0]  kit_addr, kit_bist_addr;
  logic [63:0] kit_din, kit_bist_din, kit_bm, kit_bist_bm;
  wire  [31:0] narrow_plant_out, narrow_kit_out;
  wire  [63:0] wide_plant_out, wide_kit_out;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_narrow_plant (
    .A_CLK(clk), .A_MEN(kit_men), .A_WEN(kit_wen), .A_REN(kit_ren), .A_ADDR(kit_addr), .A_DIN(kit_din[31:0]),
    .A_DLY(1'b1), .A_DOUT(narrow_plant_out), .A_BM(kit_bm[31:0]), .A_BIST_CLK(clk), .A_BIST_EN(kit_enable),
    .A_BIST_MEN(kit_bist_men), .A_BIST_WEN(kit_bist_wen), .A_BIST_REN(kit_bist_ren), .A_BIST_ADDR(kit_bist_addr),
    .A_BIST_DIN(kit_bist_din[31:0]), .A_BIST_BM(kit_bist_bm[31:0]));

  SRAM_1P_behavioral_bm_bist #(.P_DATA_WIDTH(32), .P_ADDR_WIDTH(9)) u_narrow_kit (
    .A_CLK(clk), .A_MEN(kit_men), .A_WEN(kit_wen), .A_REN(kit_ren), .A_ADDR(kit_addr), .A_DIN(kit_din[31:0]),
    .A_DLY(1'b1), .A_DOUT(narrow_kit_out), .A_BM(kit_bm[31:0]), .A_BIST_CLK(clk), .A_BIST_EN(kit_enable),
    .A_BIST_MEN(kit_bist_men), .A_BIST_WEN(kit_bist_wen), .A_BIST_REN(kit_bist_ren), .A_BIST_ADDR(kit_bist_addr),
    .A_BIST_DIN(kit_bist_din[31:0]), .A_BIST_BM(kit_bist_bm[31:0]));

  RM_IHPSG13_1P_64x64_c2_bm_bist u_wide_plant (
    .A_CLK(clk), .A_MEN(kit_men), .A_WEN(kit_wen), .A_REN(kit_ren), .A_ADDR(kit_addr[5:0]), .A_DIN(kit_din),
    .A_DLY(1'b1), .A_DOUT(wide_plant_out), .A_BM(kit_bm), .A_BIST_CLK(clk), .A_BIST_EN(kit_enable),
    .A_BIST_MEN(kit_bist_men), .A_BIST_WEN(kit_bist_wen), .A_BIST_REN(kit_bist_ren),
    .A_BIST_ADDR(kit_bist_addr[5:0]), .A_BIST_DIN(kit_bist_din), .A_BIST_BM(kit_bist_bm));

  SRAM_1P_behavioral_bm_bist #(.P_DATA_WIDTH(64), .P_ADDR_WIDTH(6)) u_wide_kit (
    .A_CLK(clk), .A_MEN(kit_men), .A_WEN(kit_wen), .A_REN(kit_ren), .A_ADDR(kit_addr[5:0]), .A_DIN(kit_din),
    .A_DLY(1'b1), .A_DOUT(wide_kit_out), .A_BM(kit_bm), .A_BIST_CLK(clk), .A_BIST_EN(kit_enable),
    .A_BIST_MEN(kit_bist_men), .A_BIST_WEN(kit_bist_wen), .A_BIST_REN(kit_bist_ren),
    .A_BIST_ADDR(kit_bist_addr[5:0]), .A_BIST_DIN(kit_bist_din), .A_BIST_BM(kit_bist_bm));

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  function automatic logic [63:0] random_mask();
    case ($urandom_range(3))
      0: return random_word();
      1: return 64'hFFFF_FFFF_0000_0000 >> ($urandom_range(63));
      default: return '1;
    endcase
  endfunction

  task automatic idle_ports();
    kit_men = 1'b0;
    kit_bist_men = 1'b0;
  endtask

  // Random pins on both ports, the unselected one included; quiet marks the edges round a
  // change of A_BIST_EN, at which neither memory enable may be high.
  task automatic random_ports(input bit quiet);
    kit_men = quiet ? 1'b0 : ($urandom_range(9) < 7);
    kit_wen = $urandom_range(1);
    kit_ren = $urandom_range(1);
    kit_addr = $urandom;
    kit_din = random_word();
    kit_bm = random_mask();
    kit_bist_men = quiet ? 1'b0 : ($urandom_range(9) < 7);
    kit_bist_wen = $urandom_range(1);
    kit_bist_ren = $urandom_range(1);
    kit_bist_addr = $urandom;
    kit_bist_din = random_word();
    kit_bist_bm = random_mask();
  endtask

  int kit_compares;

  always @(posedge clk) begin
    #1;
    if (kit_compares >= 0) begin
      if (!$isunknown(narrow_kit_out)) begin
        check("kit", "512x32 A_DOUT against the kit's model", narrow_plant_out, narrow_kit_out);
        kit_compares++;
      end
      if (!$isunknown(wide_kit_out)) begin
        check("kit", "64x64 A_DOUT[31:0] against the kit's model", wide_plant_out[31:0], wide_kit_out[31:0]);
        check("kit", "64x64 A_DOUT[63:32] against the kit's model", wide_plant_out[63:32], wide_kit_out[63:32]);
        kit_compares++;
      end
    end
  end

  task automatic run_kit(input int cycles);
    int switch_at;
    kit_compares = -1;
    kit_enable = 1'b0;
    idle_ports();
    repeat (2) @(posedge clk);

    // every word written from the functional side
    for (int a = 0; a < 512; a++) begin
      @(negedge clk);
      kit_men = 1'b1;
      kit_wen = 1'b1;
      kit_ren = 1'b0;
      kit_addr = 9'(a);
      kit_din = random_word();
      kit_bm = '1;
    end
    @(negedge clk);
    idle_ports();
    kit_compares = 0;

    // random operations, with a change of side every few dozen cycles
    switch_at = $urandom_range(60, 10);
    for (int c = 0; c < cycles; c++) begin
      @(negedge clk);
      if (c == switch_at) begin
        idle_ports();
        @(negedge clk);
        kit_enable = ~kit_enable;
        @(negedge clk);
        random_ports(1'b1);
        switch_at = c + $urandom_range(60, 10);
      end else begin
        random_ports(1'b0);
      end
    end
    @(negedge clk);
    idle_ports();
    repeat (2) @(posedge clk);
    $display("kit comparison: %0d cycles with a known kit output", kit_compares);
    if (kit_compares < cycles / 2)
      fail_check($sformatf("only %0d compares against the kit's model", kit_compares));
  endtask

  // MAIN
  initial begin
    string test;
    int    seed;
    rst_n = 1'b0;
    start = 1'b0;
    skip_entry = $test$plusargs("skip_entry");
    tie_clocks = !$test$plusargs("untied_clock");
    cycle = 0;
    kit_compares = -1;
    kit_enable = 1'b0;
    idle_ports();
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test))
      test = "march";
    case (test)
      "march": run_march();
      "kit": run_kit(20000);
      default: fail_check($sformatf("unknown test %0s", test));
    endcase
    $display("%0d checks, %0d failed", checks, errors);
    if (errors == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
