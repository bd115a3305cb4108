`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int CFG_CHAIN = 7;
  localparam real PERIOD_NS = 40.0;          // 25 MHz shift on both clocks
  localparam real CFG_OFFSET_NS = 13.3;
  localparam real DRIVE_DELAY_NS = 2.0;
  localparam int MARGIN = 64;
  localparam int RESET_CYCLES = 8;
  localparam int REPORT_LIMIT = 5;

  `include "scan_chains.svh"

  localparam int SHIFT_CYCLES = LONGEST_CHAIN + MARGIN;

  // PORTS
  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_cfg_n = 1'b1;
  logic [11:0] smp_i = '0;
  logic [11:0] smp_q = '0;
  logic        smp_valid = 1'b0;
  wire  [47:0] llr_data;
  wire         llr_valid;
  wire         llr_last;
  logic        llr_ready = 1'b0;
  logic        slot_strobe = 1'b0;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [5:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  logic        scan_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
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

  // CLOCKS
  always #(PERIOD_NS / 2) clk_core = ~clk_core;

  initial begin
    #(CFG_OFFSET_NS);
    forever #(PERIOD_NS / 2) clk_cfg = ~clk_cfg;
  end

  task automatic falling_edge(input int chain);
    if (chain == CFG_CHAIN) begin
      @(negedge clk_cfg);
    end else begin
      @(negedge clk_core);
    end
  endtask

  // FUNCTIONAL INPUTS
  // The data inputs keep toggling so a flop that still takes D in shift shows up as a chain error.
  always @(negedge clk_core) begin
    smp_i <= 12'($urandom);
    smp_q <= 12'($urandom);
    smp_valid <= 1'($urandom);
    llr_ready <= 1'($urandom);
    slot_strobe <= 1'($urandom);
  end

  always @(negedge clk_cfg) begin
    cfg_req <= 1'($urandom);
    cfg_we <= 1'($urandom);
    cfg_addr <= 6'($urandom);
    cfg_wdata <= $urandom;
  end

  // MEMORY ENABLES
  int memory_errors = 0;

  always @(negedge clk_core) begin
    if (memory_enable !== '0) begin
      memory_errors++;
      if (memory_errors <= REPORT_LIMIT) begin
        $error("memory enables %b in scan mode at %0t", memory_enable, $time);
      end
    end
  end

  // CHAIN SHIFT
  int chain_errors [CHAINS];
  int unknown_outputs [CHAINS];
  int state_errors [CHAINS];
  int checked_bits [CHAINS];

  function automatic int unsigned next_state(input int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Every flop must hold the bit that entered as many edges ago as its place in the chain.
  task automatic check_state(input int chain, input bit pattern [], input int edge_count, input string phase);
    for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
      if (chain_state(chain, position) !== pattern[edge_count - 1 - position]) begin
        state_errors[chain]++;
        if (state_errors[chain] <= REPORT_LIMIT) begin
          $error("%s: chain %0d flop %0d holds %b at falling edge %0d, expected %b", phase, chain, position,
                 chain_state(chain, position), edge_count, pattern[edge_count - 1 - position]);
        end
      end
    end
  endtask

  // Bit n goes onto scan_in at falling edge n and must reach scan_out at falling edge n + length.
  task automatic shift_chain(input int chain, input int unsigned seed, input string phase);
    int length = CHAIN_LENGTH[chain];
    int unsigned state = seed;
    bit pattern [] = new[SHIFT_CYCLES];
    logic observed;

    for (int edge_count = 0; edge_count <= SHIFT_CYCLES; edge_count++) begin
      falling_edge(chain);
      observed = scan_out[chain];
      if (edge_count >= length) begin
        checked_bits[chain]++;
        if ($isunknown(observed)) begin
          unknown_outputs[chain]++;
          if (unknown_outputs[chain] <= REPORT_LIMIT) begin
            $error("%s: scan_out[%0d] is %b at falling edge %0d", phase, chain, observed, edge_count);
          end
        end else if (observed !== pattern[edge_count - length]) begin
          chain_errors[chain]++;
          if (chain_errors[chain] <= REPORT_LIMIT) begin
            $error("%s: scan_out[%0d] is %b at falling edge %0d, bit %0d went in as %b", phase, chain,
                   observed, edge_count, edge_count - length, pattern[edge_count - length]);
          end
        end
      end
      if (edge_count == length || edge_count == SHIFT_CYCLES) begin
        check_state(chain, pattern, edge_count, phase);
      end
      if (edge_count == SHIFT_CYCLES) begin
        break;
      end
      state = next_state(state);
      pattern[edge_count] = state[0];
      scan_in[chain] = state[0];
    end
  endtask

  task automatic shift_all(input int unsigned seed, input string phase);
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int index = chain;
      automatic int unsigned chain_seed = seed + 32'h9E37_79B9 * (index + 1);
      if (chain_seed == 0) begin
        chain_seed = 1;
      end
      fork
        shift_chain(index, chain_seed, phase);
      join_none
    end
    wait fork;
  endtask

  // RESET
  // In scan mode the reset pins reach the flops without the synchronizers, so every flop with a
  // reset must read 0 while the pins are low, and the first rising edge after release must shift.
  int reset_errors = 0;
  int reset_checked = 0;

  task automatic check_reset_state();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        if (chain_reset(chain, position)) begin
          reset_checked++;
          if (chain_state(chain, position) !== 1'b0) begin
            reset_errors++;
            if (reset_errors <= REPORT_LIMIT) begin
              $error("reset pins low: chain %0d flop %0d holds %b", chain, position,
                     chain_state(chain, position));
            end
          end
        end
      end
    end
  endtask

  // Each pin is released just after the first falling edge of the next shift, so the bit driven at
  // that edge meets the following rising edge with the chain out of reset.
  task automatic release_reset(input int chain);
    falling_edge(chain);
    #(DRIVE_DELAY_NS);
    if (chain == CFG_CHAIN) begin
      rst_cfg_n = 1'b1;
    end else begin
      rst_core_n = 1'b1;
    end
  endtask

  // SEQUENCE
  int unsigned seed;
  int total_errors;
  int total_checked;

  initial begin
    seed = $urandom;
    $write("scan shift: chain lengths");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $write(" %0d", CHAIN_LENGTH[chain]);
    end
    $display(", %0d shift cycles a phase", SHIFT_CYCLES);

    shift_all(seed, "resets high");

    // Ones fill every chain first, so a flop that misses the reset stays at 1.
    scan_in = '1;
    repeat (LONGEST_CHAIN + 2) @(negedge clk_core);
    #(DRIVE_DELAY_NS);
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk_cfg);
    check_reset_state();

    fork
      release_reset(0);
      release_reset(CFG_CHAIN);
      shift_all(~seed, "after reset");
    join

    total_errors = memory_errors + reset_errors;
    total_checked = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      total_errors += chain_errors[chain] + unknown_outputs[chain] + state_errors[chain];
      total_checked += checked_bits[chain];
      $display("chain %0d: length %0d, %0d output bits checked, %0d wrong, %0d unknown, %0d flops wrong",
               chain, CHAIN_LENGTH[chain], checked_bits[chain], chain_errors[chain], unknown_outputs[chain],
               state_errors[chain]);
    end
    $display("reset pins low: %0d flops with reset checked, %0d not cleared", reset_checked, reset_errors);
    $display("memory enables: %0d times seen on in scan mode", memory_errors);
    if (total_errors == 0) begin
      $display("PASS: %0d chains, %0d output bits and all flop states checked in two phases", CHAINS,
               total_checked);
    end else begin
      $error("FAIL: %0d errors", total_errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(PERIOD_NS * (4 * SHIFT_CYCLES + 100));
    $fatal(1, "scan shift did not finish");
  end

endmodule
