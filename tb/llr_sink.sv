`timescale 1ns/1ps

module llr_sink #(
  parameter int CAPACITY = 1 << 14,
  parameter int BURSTS = 1 << 10,
  parameter int STALLS = 1 << 10,
  parameter int READY_WORDS = 1 << 14
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  longint      core_edges,
  input  logic [47:0] llr_data,
  input  logic        llr_valid,
  input  logic        llr_last,
  output logic        llr_ready
);

  // READY PATTERNS
  localparam int ALWAYS = 0;
  localparam int RANDOM = 1;
  localparam int TOGGLE = 2;

  logic [51:0] expected [0:CAPACITY-1];
  int          expected_count;
  int          burst_count;
  int          burst_first [0:BURSTS-1];   // first beat of each burst
  int          burst_beats [0:BURSTS-1];
  longint      burst_end_edge [0:BURSTS-1]; // edge of each burst's last beat, -1 before it

  longint      stall_from [0:STALLS-1];    // edges, first low
  longint      stall_to [0:STALLS-1];      // edges, first high again
  int          stall_count;
  int          stall_next;
  longint      stall_until;

  logic [31:0] ready_words [0:READY_WORDS-1]; // per-cycle pattern of the case, bit j of word w is cycle 32w+j
  longint      ready_base;                  // edge that ends cycle 0 of the pattern

  int          pattern;
  logic [31:0] random_state;
  int          random_percent;             // chance of ready in the random pattern
  bit          toggle_state;
  bit          watching;                   // outputs are judged once a reset has acted
  bit          enabled;                    // beats may come out
  bit          offered;                    // a beat was offered and not taken at the last edge
  logic [48:0] offered_beat;

  int          position;                   // next expected beat
  int          received;                   // beats seen in total
  int          mismatches;
  int          extra;
  int          errors;
  int          print_limit;

  initial begin
    llr_ready = 1'b0;
    expected_count = 0;
    burst_count = 0;
    stall_count = 0;
    stall_next = 0;
    stall_until = 0;
    pattern = ALWAYS;
    random_state = 32'h1;
    random_percent = 60;
    toggle_state = 1'b0;
    watching = 1'b0;
    enabled = 1'b1;
    offered = 1'b0;
    offered_beat = 49'd0;
    ready_base = 64'h7FFF_FFFF_FFFF_FFFF;
    position = 0;
    received = 0;
    mismatches = 0;
    extra = 0;
    errors = 0;
    print_limit = 8;
    for (int k = 0; k < CAPACITY; k++)
      expected[k] = {52{1'b1}};
    for (int k = 0; k < BURSTS; k++) begin
      burst_first[k] = 0;
      burst_beats[k] = 0;
      burst_end_edge[k] = -1;
    end
    for (int k = 0; k < READY_WORDS; k++)
      ready_words[k] = 32'hFFFF_FFFF;
    for (int k = 0; k < STALLS; k++) begin
      stall_from[k] = 0;
      stall_to[k] = 0;
    end
  end

  task automatic report(input string text);
    errors = errors + 1;
    if (errors <= print_limit)
      $display("ERROR %0.3f ns llr: %0s", $realtime, text);
  endtask

  // Reads expect.hex and returns the beat count up to the all-ones word.
  task automatic load(input string path, output int count);
    $readmemh(path, expected);
    count = 0;
    while (count < CAPACITY && expected[count] !== {52{1'b1}})
      count = count + 1;
    expected_count = count;
    if (count == CAPACITY)
      report($sformatf("%0s has no end word within %0d beats", path, CAPACITY));
  endtask

  // Burst grouping from bursts.hex beats, checked against the last flags of expect.hex.
  task automatic add_burst(input int beats);
    int first;
    first = (burst_count == 0) ? 0 : burst_first[burst_count - 1] + burst_beats[burst_count - 1];
    burst_first[burst_count] = first;
    burst_beats[burst_count] = beats;
    for (int k = first; k < first + beats; k++) begin
      if (k >= expected_count) begin
        report($sformatf("burst %0d ends past the last expected beat", burst_count));
        break;
      end
      if (expected[k][48] !== (k == first + beats - 1))
        report($sformatf("burst %0d: last flag of expected beat %0d disagrees with its length %0d",
                         burst_count, k, beats));
    end
    burst_count = burst_count + 1;
  endtask

  task automatic load_ready(input string path);
    $readmemh(path, ready_words);
  endtask

  function automatic int ready_low_cycles(input int cycles);
    int count;
    count = 0;
    for (int c = 0; c < cycles && c < 32 * READY_WORDS; c++)
      if (ready_words[c / 32][c % 32] !== 1'b1)
        count = count + 1;
    return count;
  endfunction

  task automatic add_stall(input longint from_edge, input longint to_edge);
    if (stall_count < STALLS) begin
      stall_from[stall_count] = from_edge;
      stall_to[stall_count] = to_edge;
      stall_count = stall_count + 1;
    end
  endtask

  task automatic set_pattern(input int kind, input int seed);
    pattern = kind;
    random_state = 32'h9E37_79B9 ^ seed;
    if (random_state == 32'd0)
      random_state = 32'h1;
  endtask

  // Empties the expectation, so that the testbench can load and play another case in the same run.
  task automatic clear_case();
    burst_count = 0;
    position = 0;
    expected_count = 0;
    stall_count = 0;
    stall_next = 0;
    stall_until = 0;
    ready_base = 64'h7FFF_FFFF_FFFF_FFFF;
    for (int k = 0; k < CAPACITY; k++)
      expected[k] = {52{1'b1}};
    for (int k = 0; k < BURSTS; k++)
      burst_end_edge[k] = -1;
    for (int k = 0; k < READY_WORDS; k++)
      ready_words[k] = 32'hFFFF_FFFF;
  endtask

  // Moves the expectation to the first beat of a burst, for beats lost to a core reset.
  task automatic skip_to_burst(input int burst);
    if (burst >= burst_count)
      position = expected_count;
    else
      position = burst_first[burst];
  endtask

  function automatic int burst_of_beat(input int beat);
    for (int b = 0; b < burst_count; b++)
      if (beat >= burst_first[b] && beat < burst_first[b] + burst_beats[b])
        return b;
    return -1;
  endfunction

  function automatic logic [31:0] next_random(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // READY
  // Decided half a cycle before the edge it applies to, so the edge is core_edges + 1.
  always @(negedge clk_core) begin
    logic ready;
    longint edge_number;
    edge_number = core_edges + 1;
    while (stall_next < stall_count && stall_from[stall_next] <= edge_number) begin
      if (stall_to[stall_next] > stall_until)
        stall_until = stall_to[stall_next];
      stall_next = stall_next + 1;
    end
    case (pattern)
      RANDOM: begin
        random_state = next_random(random_state);
        ready = (random_state % 100) < random_percent;
      end
      TOGGLE: begin
        toggle_state = ~toggle_state;
        ready = toggle_state;
      end
      default: ready = 1'b1;
    endcase
    if (edge_number < stall_until)
      ready = 1'b0;
    if (edge_number >= ready_base && edge_number - ready_base < 32 * longint'(READY_WORDS)) begin
      longint cycle;
      cycle = edge_number - ready_base;
      if (ready_words[int'(cycle / 32)][int'(cycle % 32)] !== 1'b1)
        ready = 1'b0;
    end
    llr_ready = ready;
  end

  // BEAT CHECK
  always @(posedge clk_core) begin
    longint edge_number;
    int burst;
    edge_number = core_edges + 1;

    // a beat offered stays, unchanged, until it is taken
    if (watching && offered && rst_core_n === 1'b1 &&
        (llr_valid !== 1'b1 || {llr_last, llr_data} !== offered_beat))
      report($sformatf("beat offered at the last edge changed before it was taken (valid %b data %h last %b, was data %h last %b)",
                       llr_valid, llr_data, llr_last, offered_beat[47:0], offered_beat[48]));
    offered = watching && rst_core_n === 1'b1 && llr_valid === 1'b1 && llr_ready !== 1'b1;
    offered_beat = {llr_last, llr_data};

    if (watching && llr_valid === 1'b1 && llr_ready === 1'b1) begin
      received = received + 1;
      if (!enabled) begin
        report($sformatf("beat transferred while none may come out (data %h last %b)", llr_data, llr_last));
      end else if (position >= expected_count) begin
        extra = extra + 1;
        report($sformatf("extra beat %0d after the last expected one (data %h last %b)",
                         position, llr_data, llr_last));
        position = position + 1;
      end else begin
        burst = burst_of_beat(position);
        if (llr_data !== expected[position][47:0] || llr_last !== expected[position][48]) begin
          mismatches = mismatches + 1;
          report($sformatf("beat %0d (burst %0d, beat %0d of it): got data %h last %b, expected data %h last %b",
                           position, burst, (burst < 0) ? 0 : position - burst_first[burst],
                           llr_data, llr_last, expected[position][47:0], expected[position][48]));
          for (int lane = 0; lane < 8; lane++)
            if (mismatches == 1 && llr_data[6*lane +: 6] !== expected[position][6*lane +: 6])
              $display("  lane %0d: got %0d expected %0d", lane, $signed(llr_data[6*lane +: 6]),
                       $signed(expected[position][6*lane +: 6]));
        end
        if (burst >= 0 && position == burst_first[burst] + burst_beats[burst] - 1) begin
          burst_end_edge[burst] = edge_number;
        end
        position = position + 1;
      end
    end
  end

endmodule
