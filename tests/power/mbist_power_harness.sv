`timescale 1ns/1ps

// Activity of a running memory self-test, for the fourth power figure.
module mbist_power_harness;

  localparam real CORE_PERIOD_NS = 8.33;
  localparam real CFG_PERIOD_NS = 40.0;
  localparam int  WINDOW_START = 2000;     // clk_core cycles after the start write
  localparam int  WINDOW_LENGTH = 20000;

  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [5:0]  cfg_addr = 6'd0;
  logic [31:0] cfg_wdata = 32'd0;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  wire  [47:0] llr_data;
  wire         llr_valid;
  wire         llr_last;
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
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;
  always #(CFG_PERIOD_NS / 2.0) clk_cfg = ~clk_cfg;

  // REGISTER ACCESS
  task automatic access(input bit write, input logic [5:0] address, input logic [31:0] data,
                        output logic [31:0] value);
    int waited;
    @(posedge clk_cfg);
    cfg_we <= write;
    cfg_addr <= address;
    cfg_wdata <= data;
    cfg_req <= 1'b1;
    waited = 0;
    do begin
      @(posedge clk_cfg);
      waited++;
      if (waited > 400) $fatal(1, "no acknowledge at address 0x%02h", address);
    end while (!cfg_ack);
    value = cfg_rdata;
    cfg_req <= 1'b0;
    do @(posedge clk_cfg); while (cfg_ack);
  endtask

  // RUN
  initial begin
    logic [31:0] value;
    longint start_ps;
    longint given_ps;

    repeat (30) @(posedge clk_cfg);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (10) @(posedge clk_cfg);
    access(1'b1, 6'h30, 32'd1, value);
    access(1'b0, 6'h31, 32'd0, value);
    if (value[0] !== 1'b1)
      $fatal(1, "the self-test did not start: MBIST_STATUS 0x%08h", value);

    repeat (WINDOW_START) @(posedge clk_core);
    start_ps = longint'($realtime * 1000.0);
    $display("power window opens at %0d ps", start_ps);
    if ($value$plusargs("power_start_ps=%d", given_ps) && given_ps != start_ps)
      $fatal(1, "activity starts at %0d ps, the window at %0d ps", given_ps, start_ps);
    if ($test$plusargs("power_probe"))
      $finish;

    repeat (WINDOW_LENGTH) @(posedge clk_core);
    access(1'b0, 6'h31, 32'd0, value);
    if (value[0] !== 1'b1)
      $fatal(1, "the self-test ended inside the window: MBIST_STATUS 0x%08h", value);
    $display("power window closes at %0d ps, after %0d ps, testbench errors 0", longint'($realtime * 1000.0),
             longint'($realtime * 1000.0) - start_ps);
    $finish;
  end

endmodule
