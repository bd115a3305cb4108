`timescale 1ns/1ps

module sample_source #(
  parameter int CAPACITY = 1 << 17
) (
  input  logic        clk_core,
  input  longint      core_edges,    // rising edges of clk_core so far
  output logic [11:0] smp_i,
  output logic [11:0] smp_q,
  output logic        smp_valid,
  output logic        slot_strobe
);

  logic [24:0] samples [0:CAPACITY-1];  // bit 24 marks an entry that samples.hex did not fill
  bit          strobe_at [0:CAPACITY-1];

  bit     running;
  int     phase;
  int     next_sample;
  int     sample_count;   // samples to drive
  int     current;        // sample on the port in this cycle, -1 when none
  longint start_edge;     // sample k is at the port in the cycle ending at edge start_edge + 3k + 1

  initial begin
    smp_i = 12'd0;
    smp_q = 12'd0;
    smp_valid = 1'b0;
    slot_strobe = 1'b0;
    running = 1'b0;
    phase = 0;
    next_sample = 0;
    sample_count = 0;
    current = -1;
    start_edge = 0;
    for (int k = 0; k < CAPACITY; k++) begin
      samples[k] = 25'h100_0000;
      strobe_at[k] = 1'b0;
    end
  end

  function automatic int loaded(input int count);
    int k;
    k = 0;
    while (k < count && k < CAPACITY && samples[k][24] === 1'b0)
      k = k + 1;
    return k;
  endfunction

  task automatic add_strobe(input int sample);
    if (sample >= 0 && sample < CAPACITY)
      strobe_at[sample] = 1'b1;
  endtask

  // Called at a rising edge, so start_edge is known half a cycle before sample 0 is driven.
  task automatic start(input int count);
    @(posedge clk_core);
    sample_count = count;
    next_sample = 0;
    phase = 0;
    start_edge = core_edges + 1;
    running = 1'b1;
  endtask

  // Drives samples first to first + count - 1, with their strobes, as start does from sample 0.
  // The testbench's phases after a case use entries past the case's samples, which hold zeros.
  task automatic start_at(input int first, input int count);
    @(posedge clk_core);
    sample_count = first + count;
    next_sample = first;
    phase = 0;
    start_edge = core_edges + 1 - 3 * longint'(first);
    running = 1'b1;
  endtask

  task automatic clear_strobes();
    for (int k = 0; k < CAPACITY; k++)
      strobe_at[k] = 1'b0;
  endtask

  function automatic longint port_edge(input int sample);
    return start_edge + 3 * longint'(sample) + 1;
  endfunction

  // STREAM
  always @(negedge clk_core) begin
    if (running && phase == 0 && next_sample < sample_count) begin
      current = next_sample;
      smp_q = samples[next_sample][23:12];
      smp_i = samples[next_sample][11:0];
      smp_valid = 1'b1;
      slot_strobe = strobe_at[next_sample];
      next_sample = next_sample + 1;
    end else begin
      current = -1;
      smp_valid = 1'b0;
      slot_strobe = 1'b0;
    end
    if (running) begin
      phase = (phase == 2) ? 0 : phase + 1;
      if (phase == 0 && next_sample >= sample_count)
        running = 1'b0;
    end
  end

endmodule
