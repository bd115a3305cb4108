`timescale 1ns/1ps

// COUNTS AND CONTROLS
// Macro m is numbered as in MBIST_STATUS: 0 to 3 u_bb0 to u_bb3, 4 to 6 u_mb0 to u_mb2. A model
// whose instance path names none of them keeps no counts and takes no fault.
package sram_plant;

  localparam int MACROS = 7;

  int  bist_writes [0:MACROS-1];
  int  bist_reads [0:MACROS-1];
  int  functional_writes [0:MACROS-1];
  int  functional_reads [0:MACROS-1];
  int  bist_enable_rises [0:MACROS-1];
  int  background_errors [0:MACROS-1];
  int  switch_violations [0:MACROS-1];
  bit  bist_enabled [0:MACROS-1];
  bit  registered [0:MACROS-1];

  // The bench clears fault_enabled to take a planted fault out between two tests, and sets
  // reset_switch while it drives rst_core_n low in a test, where A_BIST_EN may fall in the
  // cycle after an operation.
  bit  fault_enabled = 1'b1;
  bit  reset_switch = 1'b0;

endpackage


// FAULT CLASSES
// A planted fault is chosen by plusargs and taken by the model whose instance path holds
// "u_<fault_macro>.". A second one on another macro takes the same plusargs with fault2 in
// place of fault, for the order of failures between macros.
//
//   +fault=stuck_cell            cell (fault_address, fault_bit) holds fault_value from time 0 on,
//                                whatever is written
//   +fault=transition            cell (fault_address, fault_bit) keeps its old value on a write that
//                                would take it 0 to 1 (fault_direction=rise) or 1 to 0 (fall)
//   +fault=inversion_word        a write that takes aggressor bit fault_bit of word fault_address
//                                0 to 1 (rise) or 1 to 0 (fall) then inverts victim bit fault_bit2
//                                of the same word, after the write has stored the word
//   +fault=idempotent_word       the same, but the victim bit is set to fault_value
//   +fault=inversion_neighbour   as inversion_word, with the victim in word fault_address + 1, bit
//                                fault_bit2 (fault_bit if not given)
//   +fault=idempotent_neighbour  as idempotent_word, with the victim in word fault_address + 1
//   +fault=address_alias         a write to fault_address also writes word fault_address2 with the
//                                same data and mask; reads are not changed
//   +fault=stuck_read_bit        A_DOUT bit fault_bit reads fault_value
//   +fault=stuck_bist_write      the macro sees A_BIST_WEN as 0, so a BIST write does nothing
//
// A transition is judged on the stored value before and after the write itself. Faults act on
// the functional and the BIST side alike, except stuck_bist_write. model/mbist.py implements the
// same rules.
module sram_plant_core #(
  parameter int WIDTH = 32,
  parameter int ADDRESS_BITS = 9
) (
  input                     A_CLK,
  input                     A_MEN,
  input                     A_WEN,
  input                     A_REN,
  input  [ADDRESS_BITS-1:0] A_ADDR,
  input  [WIDTH-1:0]        A_DIN,
  input                     A_DLY,
  output [WIDTH-1:0]        A_DOUT,
  input  [WIDTH-1:0]        A_BM,
  input                     A_BIST_CLK,
  input                     A_BIST_EN,
  input                     A_BIST_MEN,
  input                     A_BIST_WEN,
  input                     A_BIST_REN,
  input  [ADDRESS_BITS-1:0] A_BIST_ADDR,
  input  [WIDTH-1:0]        A_BIST_DIN,
  input  [WIDTH-1:0]        A_BIST_BM
);

  localparam int WORDS = 1 << ADDRESS_BITS;

  localparam int NONE = 0;
  localparam int STUCK_CELL = 1;
  localparam int TRANSITION = 2;
  localparam int INVERSION_WORD = 3;
  localparam int IDEMPOTENT_WORD = 4;
  localparam int INVERSION_NEIGHBOUR = 5;
  localparam int IDEMPOTENT_NEIGHBOUR = 6;
  localparam int ADDRESS_ALIAS = 7;
  localparam int STUCK_READ_BIT = 8;
  localparam int STUCK_BIST_WRITE = 9;

  reg [WIDTH-1:0] memory [0:WORDS-1];
  reg [WIDTH-1:0] read_register;

  int    macro;
  int    fault_kind;
  int    fault_address;
  int    fault_bit;
  int    fault_address2;
  int    fault_bit2;
  bit    fault_value;
  bit    fault_rise;

  // INSTANCE AND FAULT
  function automatic int find(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return i;
    return -1;
  endfunction

  function automatic int fault_code(input string name);
    case (name)
      "stuck_cell":           return STUCK_CELL;
      "transition":           return TRANSITION;
      "inversion_word":       return INVERSION_WORD;
      "idempotent_word":      return IDEMPOTENT_WORD;
      "inversion_neighbour":  return INVERSION_NEIGHBOUR;
      "idempotent_neighbour": return IDEMPOTENT_NEIGHBOUR;
      "address_alias":        return ADDRESS_ALIAS;
      "stuck_read_bit":       return STUCK_READ_BIT;
      "stuck_bist_write":     return STUCK_BIST_WRITE;
      default:                return -1;
    endcase
  endfunction

  initial begin
    string path;
    string names [0:6];
    string kind;
    string target;
    string direction;
    string prefixes [0:1];
    int    value;
    prefixes = '{"fault", "fault2"};
    names = '{"u_bb0.", "u_bb1.", "u_bb2.", "u_bb3.", "u_mb0.", "u_mb1.", "u_mb2."};
    path = $sformatf("%m");
    macro = -1;
    for (int m = 0; m < 7; m++)
      if (find(path, names[m]) >= 0)
        macro = m;
    if (macro >= 0) begin
      if (sram_plant::registered[macro])
        $error("two SRAM models claim macro %0d (%0s)", macro, path);
      sram_plant::registered[macro] = 1'b1;
    end

    for (int a = 0; a < WORDS; a++)
      memory[a] = {WIDTH{1'b0}};
    read_register = {WIDTH{1'b0}};

    fault_kind = NONE;
    fault_address = 0;
    fault_bit = 0;
    fault_address2 = -1;
    fault_bit2 = -1;
    fault_value = 1'b0;
    fault_rise = 1'b1;
    foreach (prefixes[p]) begin
      if (fault_kind == NONE && $value$plusargs({prefixes[p], "=%s"}, kind)
          && $value$plusargs({prefixes[p], "_macro=%s"}, target) && find(path, {"u_", target, "."}) >= 0) begin
        fault_kind = fault_code(kind);
        if (fault_kind < 0)
          $fatal(1, "unknown fault class %0s", kind);
        if ($value$plusargs({prefixes[p], "_address=%d"}, value)) fault_address = value;
        if ($value$plusargs({prefixes[p], "_bit=%d"}, value)) fault_bit = value;
        if ($value$plusargs({prefixes[p], "_address2=%d"}, value)) fault_address2 = value;
        if ($value$plusargs({prefixes[p], "_bit2=%d"}, value)) fault_bit2 = value;
        if ($value$plusargs({prefixes[p], "_value=%d"}, value)) fault_value = value[0];
        if ($value$plusargs({prefixes[p], "_direction=%s"}, direction)) fault_rise = (direction != "fall");
      end
    end
    if (fault_kind != NONE) begin
      if (fault_bit2 < 0)
        fault_bit2 = fault_bit;
      if (fault_address < 0 || fault_address >= WORDS || fault_bit < 0 || fault_bit >= WIDTH
          || fault_bit2 >= WIDTH || fault_address2 >= WORDS
          || (fault_kind == ADDRESS_ALIAS && fault_address2 < 0)
          || ((fault_kind == INVERSION_NEIGHBOUR || fault_kind == IDEMPOTENT_NEIGHBOUR)
              && fault_address + 1 >= WORDS))
        $fatal(1, "fault %0s does not fit %0s", kind, path);
      if (fault_kind == STUCK_CELL)
        memory[fault_address][fault_bit] = fault_value;
      $display("SRAM model %0s: fault %0s address %0d bit %0d address2 %0d bit2 %0d value %0d direction %0s",
               path, kind, fault_address, fault_bit, fault_address2, fault_bit2, fault_value,
               fault_rise ? "rise" : "fall");
    end
  end

  function automatic bit active(input int kind);
    return fault_kind == kind && sram_plant::fault_enabled;
  endfunction

  // BIST MULTIPLEXER
  wire                    select_bist = (A_BIST_EN == 1'b1);
  wire                    clock = select_bist ? A_BIST_CLK : A_CLK;
  wire                    enable = select_bist ? A_BIST_MEN : A_MEN;
  wire                    write = select_bist ? A_BIST_WEN : A_WEN;
  wire                    read = select_bist ? A_BIST_REN : A_REN;
  wire [ADDRESS_BITS-1:0] address = select_bist ? A_BIST_ADDR : A_ADDR;
  wire [WIDTH-1:0]        data = select_bist ? A_BIST_DIN : A_DIN;
  wire [WIDTH-1:0]        mask = select_bist ? A_BIST_BM : A_BM;

  // WRITE
  task automatic store(input int target, input logic [WIDTH-1:0] word);
    logic [WIDTH-1:0] old;
    logic [WIDTH-1:0] stored;
    bit aggressor_moved;
    old = memory[target];
    stored = (old & ~mask) | (word & mask);

    if (target == fault_address) begin
      if (active(STUCK_CELL))
        stored[fault_bit] = fault_value;
      if (active(TRANSITION) && old[fault_bit] === ~fault_rise && stored[fault_bit] === fault_rise)
        stored[fault_bit] = ~fault_rise;
    end
    memory[target] = stored;

    aggressor_moved = (target == fault_address) && old[fault_bit] === ~fault_rise
                      && stored[fault_bit] === fault_rise;
    if (aggressor_moved) begin
      if (active(INVERSION_WORD))
        memory[target][fault_bit2] = ~memory[target][fault_bit2];
      if (active(IDEMPOTENT_WORD))
        memory[target][fault_bit2] = fault_value;
      if (active(INVERSION_NEIGHBOUR))
        memory[target + 1][fault_bit2] = ~memory[target + 1][fault_bit2];
      if (active(IDEMPOTENT_NEIGHBOUR))
        memory[target + 1][fault_bit2] = fault_value;
    end

    if (target == fault_address && active(ADDRESS_ALIAS))
      memory[fault_address2] = (memory[fault_address2] & ~mask) | (word & mask);
  endtask

  // OPERATION
  // Write-through returns the word as written, as the kit's model does.
  always @(posedge clock) begin
    logic [WIDTH-1:0] written;
    bit writing;
    writing = (write == 1'b1) && !(select_bist && active(STUCK_BIST_WRITE));
    if (enable == 1'b1 && writing) begin
      written = (memory[address] & ~mask) | (data & mask);
      store(address, data);
      if (read == 1'b1)
        read_register <= written;
    end else if (enable == 1'b1 && read == 1'b1) begin
      read_register <= memory[address];
    end
  end

  // READ DATA
  logic [WIDTH-1:0] stuck_mask;
  bit               read_stuck;

  always @* begin
    stuck_mask = {{(WIDTH-1){1'b0}}, 1'b1} << fault_bit;
    read_stuck = (fault_kind == STUCK_READ_BIT) && sram_plant::fault_enabled;
  end

  assign A_DOUT = !read_stuck ? read_register
                : fault_value ? (read_register | stuck_mask) : (read_register & ~stuck_mask);

  // COUNTS
  always @(posedge clock) begin
    if (macro >= 0) begin
      if (select_bist && A_BIST_MEN == 1'b1) begin
        if (A_BIST_WEN == 1'b1)
          sram_plant::bist_writes[macro]++;
        else if (A_BIST_REN == 1'b1)
          sram_plant::bist_reads[macro]++;
      end
      if (!select_bist && A_MEN == 1'b1) begin
        if (A_WEN == 1'b1)
          sram_plant::functional_writes[macro]++;
        else if (A_REN == 1'b1)
          sram_plant::functional_reads[macro]++;
      end
    end
  end

  // WRITTEN BACKGROUNDS
  // Every BIST write must carry the word of the specification: write n after A_BIST_EN rises
  // belongs to background n / 5N, and to element (n mod 5N) / N, which writes the background in
  // elements 0, 2 and 4 and its complement in 1 and 3. This sees a decoder or a background
  // decode that writes and expects the same wrong word, which the self-test itself cannot. The
  // comparison with the kit's model under random traffic turns it off (+no_background_check).
  int unsigned bist_write_count;
  bit          background_check;

  initial background_check = !$test$plusargs("no_background_check");

  function automatic logic [WIDTH-1:0] background_word(input int unsigned background);
    logic [WIDTH-1:0] word;
    word = '0;
    if (background > 0)
      for (int bit_index = 0; bit_index < WIDTH; bit_index++)
        word[bit_index] = (bit_index >> (background - 1)) & 1;
    return word;
  endfunction

  always @(posedge A_BIST_EN)
    bist_write_count = 0;

  always @(posedge clock) begin
    logic [WIDTH-1:0] wanted;
    int unsigned      element;
    if (background_check && select_bist && A_BIST_MEN === 1'b1 && A_BIST_WEN === 1'b1) begin
      element = (bist_write_count % (5 * WORDS)) / WORDS;
      wanted = background_word(bist_write_count / (5 * WORDS)) ^ {WIDTH{element[0]}};
      if (A_BIST_DIN !== wanted) begin
        if (macro >= 0)
          sram_plant::background_errors[macro]++;
        $error("%m: BIST write %0d at address %0d carries %h, the background word is %h", bist_write_count,
               A_BIST_ADDR, A_BIST_DIN, wanted);
      end
      bist_write_count++;
    end
  end

  // SWITCH RULE
  // Neither port may have its memory enable high at the clock edge before or after a change of
  // A_BIST_EN, and both clock pins must be at the same level when it changes. An edge is judged
  // against the first change after it only, so a change after a long stop of the clock is not
  // charged with an operation from before an earlier change.
  bit      operation_at_last_edge;
  bit      last_edge_judged;
  bit      check_next_edge;
  realtime last_edge_time;
  logic    last_select;

  initial begin
    operation_at_last_edge = 1'b0;
    last_edge_judged = 1'b1;
    check_next_edge = 1'b0;
    last_edge_time = 0;
    last_select = 1'bx;
  end

  task automatic violation(input string text);
    if (macro >= 0)
      sram_plant::switch_violations[macro]++;
    $error("%m: %0s", text);
  endtask

  always @(posedge clock) begin
    bit operation;
    operation = (A_MEN === 1'b1) || (A_BIST_MEN === 1'b1);
    if (check_next_edge && operation)
      violation($sformatf("memory enable high (A_MEN %b, A_BIST_MEN %b) at the clock edge after A_BIST_EN changed",
                          A_MEN, A_BIST_MEN));
    check_next_edge = 1'b0;
    operation_at_last_edge = operation;
    last_edge_judged = 1'b0;
    last_edge_time = $realtime;
  end

  always @(A_BIST_EN) begin
    if ((last_select === 1'b0 && A_BIST_EN === 1'b1) || (last_select === 1'b1 && A_BIST_EN === 1'b0)) begin
      if (operation_at_last_edge && !last_edge_judged && !(A_BIST_EN === 1'b0 && sram_plant::reset_switch))
        violation($sformatf("A_BIST_EN went to %b after the clock edge at %0t with a memory enable high",
                            A_BIST_EN, last_edge_time));
      if (A_CLK !== A_BIST_CLK)
        violation($sformatf("A_BIST_EN went to %b while A_CLK is %b and A_BIST_CLK %b", A_BIST_EN, A_CLK,
                            A_BIST_CLK));
      last_edge_judged = 1'b1;
      check_next_edge = 1'b1;
    end
    if (macro >= 0) begin
      if (last_select === 1'b0 && A_BIST_EN === 1'b1)
        sram_plant::bist_enable_rises[macro]++;
      sram_plant::bist_enabled[macro] = (A_BIST_EN === 1'b1);
    end
    last_select = A_BIST_EN;
  end

endmodule


// 512x32 MACRO
module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM
);

  sram_plant_core #(.WIDTH(32), .ADDRESS_BITS(9)) u_core (.*);

endmodule


// 64x64 MACRO
module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [5:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [5:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  sram_plant_core #(.WIDTH(64), .ADDRESS_BITS(6)) u_core (.*);

endmodule
