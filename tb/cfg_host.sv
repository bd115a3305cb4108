`timescale 1ns/1ps

module cfg_host (
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  output logic        cfg_req,
  output logic        cfg_we,
  output logic [5:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic [31:0] cfg_rdata
);

  // ACCESS STATUS
  localparam int DONE = 0;
  localparam int CANCELLED = 1;
  localparam int TIMEOUT = 2;

  int          ack_limit;      // clk_cfg cycles to wait for each acknowledge edge
  bit          hold;           // keep the request up through a clk_cfg reset
  bit          busy;
  int          urgent;         // queued accesses that go first
  logic [31:0] scramble;
  longint      cfg_edges;
  longint      request_edge;   // clk_cfg edges before the last request was raised
  longint      ack_edge;       // clk_cfg edge at which the last acknowledge was seen
  longint      drop_edge;      // clk_cfg edges before the last request was withdrawn
  longint      fall_edge;      // clk_cfg edge at which the last acknowledge was seen low
  bit          acknowledged;   // the running access has seen cfg_ack

  initial begin
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = 6'd0;
    cfg_wdata = 32'd0;
    ack_limit = 400;
    hold = 1'b0;
    busy = 1'b0;
    urgent = 0;
    scramble = 32'h3C5A_9617;
    cfg_edges = 0;
    request_edge = 0;
    ack_edge = 0;
    drop_edge = 0;
    fall_edge = 0;
    acknowledged = 1'b0;
  end

  always @(posedge clk_cfg)
    cfg_edges <= cfg_edges + 1;

  // The host belongs to the clk_cfg reset domain, so its request falls with the reset.
  always @(negedge rst_cfg_n)
    if (!hold)
      cfg_req = 1'b0;

  function automatic logic [31:0] next_scramble(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // PORT ARBITRATION
  task automatic acquire(input bit first);
    if (first)
      urgent = urgent + 1;
    while (busy || (!first && urgent > 0))
      @(posedge clk_cfg);
    busy = 1'b1;
    if (first)
      urgent = urgent - 1;
  endtask

  task automatic release_port();
    busy = 1'b0;
  endtask

  // Four-phase transfer on the port. Address, write enable and data are held while the request
  // is up and are replaced by noise after it falls, so a design that samples them late reads garbage.
  task automatic transfer(input bit write, input logic [5:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output int status);
    int count;
    read_data = 32'hxxxx_xxxx;
    status = DONE;
    acknowledged = 1'b0;

    // previous acknowledge gone
    count = 0;
    while (cfg_ack !== 1'b0 || rst_cfg_n !== 1'b1) begin
      @(posedge clk_cfg);
      count = count + 1;
      if (count > ack_limit) begin
        status = TIMEOUT;
        return;
      end
    end

    // request
    @(negedge clk_cfg);
    if (rst_cfg_n !== 1'b1 && !hold) begin
      status = CANCELLED;
      return;
    end
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    request_edge = cfg_edges;

    // acknowledge
    count = 0;
    forever begin
      @(posedge clk_cfg or negedge rst_cfg_n);
      if (rst_cfg_n !== 1'b1) begin
        if (!hold) begin
          status = CANCELLED;
          break;
        end
        count = 0;
      end else if (cfg_ack === 1'b1) begin
        read_data = cfg_rdata;
        ack_edge = cfg_edges + 1;
        acknowledged = 1'b1;
        break;
      end else begin
        count = count + 1;
        if (count > ack_limit) begin
          status = TIMEOUT;
          break;
        end
      end
    end

    // withdraw
    if (status == DONE)
      @(negedge clk_cfg);
    cfg_req = 1'b0;
    drop_edge = cfg_edges;
    scramble = next_scramble(scramble);
    cfg_we = scramble[0];
    cfg_addr = scramble[13:8];
    cfg_wdata = next_scramble(scramble);
    if (status != DONE)
      return;

    // acknowledge falls, or a reset clears it
    count = 0;
    forever begin
      @(posedge clk_cfg or negedge rst_cfg_n);
      if (rst_cfg_n !== 1'b1)
        break;
      if (cfg_ack === 1'b0) begin
        fall_edge = cfg_edges + 1;
        break;
      end
      count = count + 1;
      if (count > ack_limit) begin
        status = TIMEOUT;
        break;
      end
    end
  endtask

  task automatic access(input bit write, input logic [5:0] address, input logic [31:0] data,
                        input bit first, output logic [31:0] read_data, output int status);
    acquire(first);
    transfer(write, address, data, read_data, status);
    release_port();
  endtask

endmodule
