`timescale 1ns/1ps

// Behavioural sequencer of one macro group, with the entry, op counter and exit of the test.
module march_sequencer #(
  parameter int ADDRESS_BITS = 9,
  parameter int BACKGROUNDS = 6
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    start,
  input  logic                    skip_entry,
  output logic                    test_enable,
  output logic                    bist_enable,
  output logic                    memory_enable,
  output logic                    write_enable,
  output logic [ADDRESS_BITS-1:0] address,
  output logic [2:0]              background,
  output logic                    polarity,
  output logic                    compare,
  output logic [2:0]              compare_element,
  output logic [ADDRESS_BITS-1:0] compare_address,
  output logic                    done
);

  localparam int A = ADDRESS_BITS;
  localparam int W = 1 << A;
  localparam int FIRST = W;
  localparam int LAST = 11 * W + 3;

  typedef enum logic [2:0] {IDLE, ENTRY, RUN, EXIT, FINISH} state_t;

  state_t       state;
  logic [1:0]   entry_count;
  logic [A+3:0] u;
  logic         read_valid_1;
  logic         read_valid_2;
  logic         read_polarity_1;
  logic         read_polarity_2;

  // DECODE
  function automatic logic [2:0] element_of(input logic [A+3:0] count);
    return count[A+3:A+1];
  endfunction

  function automatic logic [A-1:0] address_of(input logic [A+3:0] count);
    case (element_of(count))
      3'd0, 3'd5: return count[A-1:0];
      3'd1, 3'd2: return count[A:1];
      default:    return ~count[A:1];
    endcase
  endfunction

  logic [2:0] element;
  logic       operation;
  logic       reading;

  always_comb begin
    element = element_of(u);
    operation = (state == RUN) && (u < 11 * W);
    reading = operation && (element == 3'd5 || (element != 3'd0 && !u[0]));
  end

  // OUTPUTS
  always_comb begin
    test_enable = (state == ENTRY) || (state == RUN) || (state == EXIT);
    bist_enable = (state == ENTRY) || (state == RUN);
    memory_enable = operation;
    write_enable = operation && !reading;
    address = address_of(u);
    done = (state == FINISH);
    if (write_enable)
      polarity = (element == 3'd1) || (element == 3'd3);
    else
      polarity = read_valid_2 ? read_polarity_2 : 1'b0;
    compare = read_valid_2;
    compare_element = element_of(u - 2);
    compare_address = address_of(u - 2);
  end

  // STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      entry_count <= 2'd0;
      u <= '0;
      background <= 3'd0;
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
      read_polarity_1 <= 1'b0;
      read_polarity_2 <= 1'b0;
    end else begin
      read_valid_1 <= reading;
      read_valid_2 <= read_valid_1;
      read_polarity_1 <= (element == 3'd2) || (element == 3'd4);
      read_polarity_2 <= read_polarity_1;
      case (state)
        IDLE: begin
          if (start) begin
            state <= skip_entry ? RUN : ENTRY;
            entry_count <= 2'd0;
            u <= FIRST;
            background <= 3'd0;
          end
        end
        ENTRY: begin
          entry_count <= entry_count + 2'd1;
          if (entry_count == 2'd2)
            state <= RUN;
        end
        RUN: begin
          if (u == LAST) begin
            u <= FIRST;
            if (background == BACKGROUNDS - 1)
              state <= EXIT;
            else
              background <= background + 3'd1;
          end else begin
            u <= u + 1'b1;
          end
        end
        EXIT: state <= FINISH;
        default: state <= IDLE;
      endcase
    end
  end

endmodule


// Data decoder, capture register and comparator of one macro, with the capture register
// loaded after a BIST read as the wrapper loads it.
module march_check #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic [2:0]       background,
  input  logic             polarity,
  input  logic             memory_enable,
  input  logic             write_enable,
  input  logic             compare,
  input  logic [WIDTH-1:0] read_data,
  output logic [WIDTH-1:0] bist_data,
  output logic             fail,
  output logic [5:0]       fail_bit
);

  logic             read_pending;
  logic [WIDTH-1:0] capture;
  logic [WIDTH-1:0] difference;

  always_comb begin
    for (int i = 0; i < WIDTH; i++)
      bist_data[i] = (background == 3'd0) ? polarity : (((i >> (background - 1)) & 1) != 0) ^ polarity;
  end

  always_ff @(posedge clk) begin
    read_pending <= memory_enable & ~write_enable;
    if (read_pending)
      capture <= read_data;
  end

  always_comb begin
    difference = capture ^ bist_data;
    fail = compare && (difference !== '0);
    fail_bit = 6'd0;
    for (int i = WIDTH - 1; i >= 0; i--)
      if (difference[i] !== 1'b0)
        fail_bit = 6'(i);
  end

endmodule
