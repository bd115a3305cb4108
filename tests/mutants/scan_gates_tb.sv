`timescale 1ns/1ps

package scan_gates_pkg;
  int probes = 0;
  int faults = 0;
  int edges = 0;
endpackage

// Bound into every clock_gate. With the block's scan_en high the gate must pass every rising edge of
// its clock, whatever its functional enable, or the flops behind it cannot shift.
module scan_gate_probe (
  input logic clk,
  input logic gated_clk
);
  import scan_gates_pkg::*;

  int clock_edges = 0;
  int gated_edges = 0;
  bit reported = 1'b0;

  initial probes = probes + 1;

  always @(posedge clk)
    if (scan_gates_tb.scan_en === 1'b1) begin
      clock_edges = clock_edges + 1;
      edges = edges + 1;
    end

  always @(posedge gated_clk)
    if (scan_gates_tb.scan_en === 1'b1)
      gated_edges = gated_edges + 1;

  always @(negedge clk)
    if (scan_gates_tb.scan_en === 1'b1 && gated_edges != clock_edges && !reported) begin
      faults = faults + 1;
      reported = 1'b1;
      $display("FAULT %m: %0d of %0d clock edges passed with scan_en high", gated_edges, clock_edges);
    end
endmodule

bind clock_gate scan_gate_probe u_scan_gate_probe (.clk(clk), .gated_clk(gated_clk));

module scan_gates_tb;
  import scan_gates_pkg::*;

  localparam int GATES = 9;          // clock_gate instances in the RTL
  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam int SHIFT_CYCLES = 80;

  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  wire  [47:0] llr_data;
  wire         llr_valid;
  wire         llr_last;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  wire  [7:0]  scan_out;

  karnali_bdm dut (
    .clk_core    (clk_core),
    .clk_cfg     (clk_cfg),
    .rst_core_n  (rst_core_n),
    .rst_cfg_n   (rst_cfg_n),
    .smp_i       (12'd0),
    .smp_q       (12'd0),
    .smp_valid   (1'b0),
    .llr_data    (llr_data),
    .llr_valid   (llr_valid),
    .llr_last    (llr_last),
    .llr_ready   (1'b1),
    .slot_strobe (1'b0),
    .cfg_req     (1'b0),
    .cfg_we      (1'b0),
    .cfg_addr    (6'd0),
    .cfg_wdata   (32'd0),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCKS
  initial begin
    #3.1;
    forever #(SHIFT_PERIOD_NS / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #11.7;
    forever #(SHIFT_PERIOD_NS / 2.0) clk_cfg = ~clk_cfg;
  end

  // SHIFT MODE
  // Every unit enable is low after reset, so each gate passes the clock only through its test pin.
  // Shift runs once with the resets held and once after their release.
  initial begin
    scan_mode = 1'b1;
    repeat (4) @(posedge clk_core);
    @(negedge clk_core);
    scan_en = 1'b1;
    repeat (SHIFT_CYCLES / 2) @(posedge clk_core);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (SHIFT_CYCLES / 2) @(posedge clk_core);
    @(negedge clk_core);
    scan_en = 1'b0;
    repeat (4) @(posedge clk_core);

    if (probes != GATES)
      $error("%0d clock gates probed, expected %0d", probes, GATES);
    else if (edges < GATES * SHIFT_CYCLES)
      $error("the probes saw %0d clock edges with scan_en high, expected %0d", edges, GATES * SHIFT_CYCLES);
    else if (faults != 0)
      $error("%0d faults: a clock gate held its clock with scan_en high", faults);
    else begin
      $display("%0d clock gates passed every clock edge with scan_en high", probes);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
