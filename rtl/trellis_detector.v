// Windowed 20-state max-log trellis detector for CPFSK with h = 7/10, one step in three cycles.
module trellis_detector (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         scan_mode,
    input         unit_enable,
    input         detector_start,
    input  [6:0]  detector_beats,
    output reg    detector_done,
    output reg    detector_read,
    output reg [9:0] detector_address,
    input  [31:0] detector_data,
    output        bit_valid,
    output [11:0] bit_llr,
    output        bit_last,
    input         bit_stall,
    input          test_enable,
    input          bist_enable,
    input          bist_memory_enable,
    input          bist_write,
    input  [5:0]   bist_address,
    input  [191:0] bist_data,
    output [191:0] test_read_data
);

    localparam [1:0] STATE_IDLE = 2'd0;
    localparam [1:0] STATE_SETUP = 2'd1;
    localparam [1:0] STATE_RUN = 2'd2;
    localparam [1:0] STATE_FINISH = 2'd3;

    localparam [1:0] PASS_CHECKPOINT = 2'd1;
    localparam [1:0] PASS_BACKWARD = 2'd2;
    localparam [1:0] PASS_FORWARD = 2'd3;

    localparam [1:0] INIT_ZERO = 2'd0;
    localparam [1:0] INIT_START = 2'd1;
    localparam [1:0] INIT_MEMORY = 2'd2;
    localparam [1:0] INIT_KEEP = 2'd3;

    localparam [5:0] WINDOW_STEPS = 6'd32;

    // Word 63 keeps the forward metrics between windows.
    localparam [5:0] FORWARD_WORD = 6'd63;

    // CLOCK GATE
    reg  enable_register;
    wire gated_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_register <= 1'b0;
        end else begin
            enable_register <= unit_enable;
        end
    end

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable_register),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // MACRO CLOCK GATE
    // The wrappers run on a gate of their own, which the memory self-test also opens, so that in
    // a test no other register of the unit sees a clock edge.
    reg  test_register;
    wire macro_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            test_register <= 1'b0;
        end else begin
            test_register <= test_enable;
        end
    end

    clock_gate u_macro_clock_gate (
        .clk         (clk),
        .enable      (enable_register | test_register),
        .test_enable (scan_en),
        .gated_clk   (macro_clk)
    );

    // SEQUENCER STATE
    reg [1:0] state;
    reg [1:0] pass;
    reg [4:0] window;
    reg [9:0] remaining;
    reg [9:0] bit_index;
    reg [1:0] phase;
    reg [2:0] drain;
    reg       first_pending;
    reg [1:0] init_source;
    reg [5:0] init_address;
    reg       prefetch;
    reg [3:0] outstanding;

    wire pop;
    wire finish;

    // BURST SIZE
    reg  [6:0] beats;
    wire [9:0] last_bit = {beats, 3'b111};
    wire [4:0] last_window = beats[6:2];
    wire [5:0] last_length = {1'b0, beats[1:0], 3'b111} + 6'd1;

    always @(posedge gated_clk) begin
        if (detector_start && state == STATE_IDLE) begin
            beats <= detector_beats;
        end
    end

    // NEXT PASS
    reg        next_finish;
    reg [1:0]  next_pass;
    reg [4:0]  next_window;
    reg [9:0]  next_steps;
    reg [9:0]  next_bit;
    reg [1:0]  next_init;
    reg [5:0]  next_address;
    reg [5:0]  next_length;
    reg        next_ready;

    always @(*) begin
        next_finish = 1'b0;
        next_pass = PASS_BACKWARD;
        next_window = 5'd0;
        next_init = INIT_MEMORY;
        next_ready = 1'b1;
        if (state == STATE_SETUP) begin
            if (beats >= 7'd4) begin
                next_pass = PASS_CHECKPOINT;
            end
        end else if (pass == PASS_BACKWARD) begin
            next_pass = PASS_FORWARD;
            next_window = window;
            next_ready = (outstanding == 4'd0);
        end else if (pass == PASS_FORWARD) begin
            next_window = window + 5'd1;
            next_finish = (window == last_window);
        end

        next_length = (next_window == last_window) ? last_length : WINDOW_STEPS;
        next_address = {1'b1, next_window};
        next_steps = {4'd0, next_length} - 10'd1;
        next_bit = {next_window, 5'd0} + {4'd0, next_length} - 10'd1;

        // The last window starts from the zero tail, and window 0 after the checkpoint pass
        // from the metrics that pass has just formed.
        if (next_window == last_window) begin
            next_init = INIT_ZERO;
        end else if (pass == PASS_CHECKPOINT && state != STATE_SETUP) begin
            next_init = INIT_KEEP;
        end

        if (next_pass == PASS_CHECKPOINT) begin
            next_init = INIT_ZERO;
            next_steps = last_bit - 10'd31;
            next_bit = last_bit;
        end else if (next_pass == PASS_FORWARD) begin
            next_steps = {4'd0, next_length};
            next_bit = {next_window, 5'd0};
            next_init = INIT_MEMORY;
            if (next_window == 5'd0) begin
                next_init = INIT_START;
            end else begin
                next_address = FORWARD_WORD;
            end
        end
    end

    // STEP ISSUE
    // A forward step issues only while the queue has room for its soft value, and steps keep
    // to the three-cycle grid of their pass, so a held step never meets a flush.
    wire room = (pass != PASS_FORWARD) | (outstanding != 4'd8);
    wire issue = (state == STATE_RUN) & (remaining != 10'd0) & (phase == 2'd0) & room;
    wire pass_end = (state == STATE_RUN) & (remaining == 10'd0) & (drain == 3'd0);
    wire setup = (state == STATE_SETUP) | (pass_end & next_ready & ~next_finish);
    wire last_step = (remaining == 10'd1);

    reg       issue_write;
    reg [5:0] issue_write_address;
    reg [5:0] issue_read_address;

    always @(*) begin
        issue_write = 1'b1;
        issue_write_address = {1'b0, bit_index[4:0] - 5'd1};
        issue_read_address = last_step ? {1'b1, window} : {1'b0, bit_index[4:0]};
        if (pass == PASS_CHECKPOINT) begin
            issue_write = (bit_index[4:0] == 5'd0);
            issue_write_address = {1'b1, bit_index[9:5] - 5'd1};
        end else if (pass == PASS_FORWARD) begin
            issue_write = last_step;
            issue_write_address = FORWARD_WORD;
        end
    end

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            pass <= PASS_CHECKPOINT;
            window <= 5'd0;
            remaining <= 10'd0;
            phase <= 2'd0;
            drain <= 3'd0;
            first_pending <= 1'b0;
            init_source <= INIT_ZERO;
            init_address <= 6'd0;
            prefetch <= 1'b0;
        end else begin
            if (setup || phase == 2'd2) begin
                phase <= 2'd0;
            end else begin
                phase <= phase + 2'd1;
            end

            case (state)
                STATE_IDLE: begin
                    if (detector_start) begin
                        state <= STATE_SETUP;
                    end
                end
                STATE_SETUP: begin
                    state <= STATE_RUN;
                end
                STATE_RUN: begin
                    if (pass_end && next_ready && next_finish) begin
                        state <= STATE_FINISH;
                    end
                end
                default: begin
                    if (finish) begin
                        state <= STATE_IDLE;
                    end
                end
            endcase

            if (issue) begin
                remaining <= remaining - 10'd1;
                first_pending <= 1'b0;
                // A forward pass waits for the backward metrics of this pass's last
                // write, and a backward pass only for the lanes.
                if (last_step) begin
                    drain <= (pass == PASS_BACKWARD) ? 3'd5 : 3'd4;
                end
            end else if (drain != 3'd0) begin
                drain <= drain - 3'd1;
            end

            if (setup) begin
                pass <= next_pass;
                window <= next_window;
                remaining <= next_steps;
                first_pending <= 1'b1;
                init_source <= next_init;
                init_address <= next_address;
                prefetch <= (next_pass == PASS_BACKWARD) && (next_window != 5'd0);
            end
        end
    end

    always @(posedge gated_clk) begin
        if (setup) begin
            bit_index <= next_bit;
        end else if (issue) begin
            if (pass == PASS_FORWARD) begin
                bit_index <= bit_index + 10'd1;
            end else begin
                bit_index <= bit_index - 10'd1;
            end
        end
    end

    // WORD REQUEST
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            detector_read <= 1'b0;
        end else begin
            detector_read <= issue;
        end
    end

    always @(posedge gated_clk) begin
        if (issue) begin
            detector_address <= bit_index;
        end
    end

    // STEP TOKENS
    // Stage n holds the step whose word was requested n cycles ago.
    reg [10:0] token_valid;
    reg [4:0]  token_first;
    reg [7:0]  token_backward;
    reg [10:0] token_forward;
    reg [10:0] token_write;
    reg [10:0] token_last;
    reg [5:0]  token_write_address [0:9];
    reg [5:0]  token_read_address [0:3];

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            token_valid <= 11'd0;
        end else begin
            token_valid <= {token_valid[9:0], issue};
        end
    end

    always @(posedge gated_clk) begin
        token_first <= {token_first[3:0], first_pending};
        token_backward <= {token_backward[6:0], pass != PASS_FORWARD};
        token_forward <= {token_forward[9:0], pass == PASS_FORWARD};
        token_write <= {token_write[9:0], issue_write};
        token_last <= {token_last[9:0], (pass == PASS_FORWARD) && (bit_index == last_bit)};
    end

    genvar stage;
    generate
        for (stage = 0; stage < 10; stage = stage + 1) begin : write_address_stage
            always @(posedge gated_clk) begin
                if (stage == 0) begin
                    token_write_address[stage] <= issue_write_address;
                end else begin
                    token_write_address[stage] <= token_write_address[stage - 1];
                end
            end
        end
        for (stage = 0; stage < 4; stage = stage + 1) begin : read_address_stage
            always @(posedge gated_clk) begin
                if (stage == 0) begin
                    token_read_address[stage] <= issue_read_address;
                end else begin
                    token_read_address[stage] <= token_read_address[stage - 1];
                end
            end
        end
    endgenerate

    // METRIC BUFFER REQUESTS
    // Every access is issued from a register, one cycle after the stage that asks for it. Reads
    // take all three macros. A write takes one macro, macro m in stage 8 + m, while the lanes
    // form the distances that it holds. A backward pass that precedes a forward pass with
    // stored start metrics reads them early, and the capture registers hold them through the
    // pass, because no other read comes before the forward pass.
    wire       read_init = token_valid[0] & token_first[0] & token_backward[0] & (init_source == INIT_MEMORY);
    wire       read_forward = token_valid[4] & token_first[4] & prefetch;
    wire       read_backward = token_valid[3] & token_forward[3];
    wire       read_any = read_init | read_forward | read_backward;
    wire [2:0] write_metric = token_valid[9:7] & token_write[9:7];

    reg [2:0] buffer_enable;
    reg       buffer_write;
    reg [5:0] buffer_address;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_enable <= 3'd0;
            buffer_write <= 1'b0;
        end else begin
            buffer_enable <= {3{read_any}} | write_metric;
            buffer_write <= |write_metric;
        end
    end

    always @(posedge gated_clk) begin
        if (write_metric[0]) begin
            buffer_address <= token_write_address[7];
        end else if (write_metric[1]) begin
            buffer_address <= token_write_address[8];
        end else if (write_metric[2]) begin
            buffer_address <= token_write_address[9];
        end else if (read_backward) begin
            buffer_address <= token_read_address[3];
        end else if (read_forward) begin
            buffer_address <= FORWARD_WORD;
        end else if (read_init) begin
            buffer_address <= init_address;
        end
    end

    // METRIC BUFFER
    // Macro m holds the seven states whose distances the lanes form in stage 8 + m, lane i in
    // bits 9i + 8:9i. Bit 63 is written as zero, and u_mb2 takes lane 6 as a copy of lane 5.
    wire [62:0]  distance_flat;
    wire [63:0]  buffer_write_data = {1'b0, distance_flat};
    wire [191:0] buffer_read_data;
    wire [179:0] stored_flat;

    assign test_read_data = buffer_read_data;

    genvar stored_state;
    generate
        for (stored_state = 0; stored_state < 20; stored_state = stored_state + 1) begin : stored
            localparam integer READER = ((3 * stored_state) % 20 + 1) % 20;
            localparam integer MACRO = (READER < 14) ? READER / 7 : 2;
            localparam integer SLOT = (READER < 14) ? READER % 7 : READER - 14;

            assign stored_flat[9 * stored_state +: 9] = buffer_read_data[64 * MACRO + 9 * SLOT +: 9];
        end
    endgenerate

    sram_64x64 u_mb0 (
        .clk        (macro_clk),
        .scan_mode  (scan_mode),
        .enable     (buffer_enable[0]),
        .write      (buffer_write),
        .address    (buffer_address),
        .write_data (buffer_write_data),
        .read_data  (buffer_read_data[63:0]),
        .bist_enable        (bist_enable),
        .bist_memory_enable (bist_memory_enable),
        .bist_write         (bist_write),
        .bist_address       (bist_address),
        .bist_data          (bist_data[63:0])
    );

    sram_64x64 u_mb1 (
        .clk        (macro_clk),
        .scan_mode  (scan_mode),
        .enable     (buffer_enable[1]),
        .write      (buffer_write),
        .address    (buffer_address),
        .write_data (buffer_write_data),
        .read_data  (buffer_read_data[127:64]),
        .bist_enable        (bist_enable),
        .bist_memory_enable (bist_memory_enable),
        .bist_write         (bist_write),
        .bist_address       (bist_address),
        .bist_data          (bist_data[127:64])
    );

    sram_64x64 u_mb2 (
        .clk        (macro_clk),
        .scan_mode  (scan_mode),
        .enable     (buffer_enable[2]),
        .write      (buffer_write),
        .address    (buffer_address),
        .write_data (buffer_write_data),
        .read_data  (buffer_read_data[191:128]),
        .bist_enable        (bist_enable),
        .bist_memory_enable (bist_memory_enable),
        .bist_write         (bist_write),
        .bist_address       (bist_address),
        .bist_data          (bist_data[191:128])
    );

    // DATAPATH
    // Stage 4 loads the branch metrics, stages 5 to 7 run the compare-select of groups 0 to 2
    // and stages 6 to 8 their soft-value terms. In stages 8 to 10 the lanes form the written
    // distances, as the next step's compare-select or as a flush after the last step of a pass.
    wire [2:0] select_group = token_valid[7:5];
    wire [2:0] capture_group = token_valid[10:8] & token_write[10:8];
    wire       select_backward = |(token_valid[7:5] & token_backward[7:5]);
    wire [2:0] term_group = token_valid[8:6] & token_forward[8:6];
    wire [2:0] backward_group = term_group & ~token_last[8:6];
    wire [199:0] branch_flat;
    wire [76:0]  minus_flat;
    wire [76:0]  plus_flat;
    wire [11:0]  step_llr;

    branch_metric u_branch_metric (
        .clk         (gated_clk),
        .word_load   (token_valid[3]),
        .word        (detector_data),
        .metric_flat (branch_flat)
    );

    acs_unit u_acs_unit (
        .clk         (gated_clk),
        .init_load   (token_valid[4] & token_first[4] & (init_source != INIT_KEEP)),
        .init_source (init_source),
        .init_metric (stored_flat),
        .group       (select_group | capture_group),
        .update      (|select_group),
        .backward    (select_backward),
        .branch_flat (branch_flat),
        .distance_flat (distance_flat),
        .minus_flat  (minus_flat),
        .plus_flat   (plus_flat)
    );

    llr_combiner u_llr_combiner (
        .clk            (gated_clk),
        .group          (term_group),
        .backward_group (backward_group),
        .minus_flat     (minus_flat),
        .plus_flat      (plus_flat),
        .backward_flat  (stored_flat),
        .llr            (step_llr)
    );

    // OUTPUT QUEUE
    llr_queue u_llr_queue (
        .clk       (gated_clk),
        .rst_n     (rst_n),
        .push      (token_valid[10] & token_forward[10]),
        .push_llr  (step_llr),
        .push_last (token_last[10]),
        .stall     (bit_stall),
        .pop       (pop),
        .bit_valid (bit_valid),
        .bit_llr   (bit_llr),
        .bit_last  (bit_last)
    );

    // Forward steps issued and not yet presented. A forward window also starts only when
    // every earlier soft value has left.
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            outstanding <= 4'd0;
        end else if (issue && pass == PASS_FORWARD && !pop) begin
            outstanding <= outstanding + 4'd1;
        end else if (pop && !(issue && pass == PASS_FORWARD)) begin
            outstanding <= outstanding - 4'd1;
        end
    end

    // DONE
    assign finish = bit_valid & bit_last & (state == STATE_FINISH);

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            detector_done <= 1'b0;
        end else begin
            detector_done <= finish;
        end
    end

endmodule
