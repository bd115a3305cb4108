// Ping-pong burst buffer over four 512x32 SRAMs with preamble capture and unit ports.
module burst_buffer (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         scan_mode,
    input         unit_enable,
    input         sample_valid,
    input  [11:0] search_index,
    input         search_first,
    input  [7:0]  sample_round_i,
    input  [7:0]  sample_round_q,
    input         capture_enable,
    input         capture_bank,
    input         est_read,
    input  [9:0]  est_address,
    output [31:0] est_data,
    input         write_bank,
    input         track_write,
    input  [9:0]  track_address,
    input  [31:0] track_data,
    input         read_bank,
    input         detector_read,
    input  [9:0]  detector_address,
    output [31:0] detector_data,
    output reg    collision,
    input          test_enable,
    input          bist_enable,
    input          bist_memory_enable,
    input          bist_write,
    input  [8:0]   bist_address,
    input  [127:0] bist_data,
    output [127:0] test_read_data
);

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

    // CAPTURE WORDS
    // The even sample of a pair is kept on every even search index, so a
    // search that restarts on an odd index still writes a whole word. Capture
    // words are registered once before arbitration because the rounded
    // samples arrive late in the cycle.
    // A search whose first sample has an even index S writes a zero word at
    // the word of samples S - 2 and S - 1, since a preamble found at the first
    // entry of the search starts at S - 1, which the search never captured:
    // the estimator then reads a zero for it, not a word of an earlier window
    // or search. The search's next sample, S + 1, is written three cycles or
    // more later.
    reg  [15:0] pair_data;
    reg         capture_write;
    reg         capture_target;
    reg  [9:0]  capture_address;
    reg  [31:0] capture_data;
    wire        even_sample = sample_valid & ~search_index[0];
    wire        odd_capture = sample_valid & search_index[0] & capture_enable;
    wire        first_clear = sample_valid & ~search_index[0] & search_first & capture_enable;

    always @(posedge gated_clk) begin
        if (even_sample) begin
            pair_data <= {sample_round_q, sample_round_i};
        end
        if (odd_capture | first_clear) begin
            capture_target <= capture_bank;
            capture_address <= {2'b11, search_index[8:1] - {7'd0, first_clear}};
            capture_data <= first_clear ? 32'd0 : {sample_round_q, sample_round_i, pair_data};
        end
    end

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_write <= 1'b0;
        end else begin
            capture_write <= odd_capture | first_clear;
        end
    end

    // BANK ARBITRATION
    // Capture wins over the estimator, the estimator over tracking and
    // tracking over the detector. A schedule never lets two meet in one bank.
    wire [1:0] capture_request = {capture_write & capture_target, capture_write & ~capture_target};
    wire [1:0] est_request = {est_read & capture_bank, est_read & ~capture_bank};
    wire [1:0] track_request = {track_write & write_bank, track_write & ~write_bank};
    wire [1:0] detector_request = {detector_read & read_bank, detector_read & ~read_bank};

    reg  [1:0] bank_request;
    reg  [1:0] bank_write;
    reg  [9:0] bank_address [0:1];
    reg [31:0] bank_data [0:1];
    reg  [1:0] bank_conflict;
    integer bank;

    always @(*) begin
        for (bank = 0; bank < 2; bank = bank + 1) begin
            bank_request[bank] = capture_request[bank] | est_request[bank] | track_request[bank] | detector_request[bank];
            bank_conflict[bank] = (capture_request[bank] & (est_request[bank] | track_request[bank] | detector_request[bank])) | (est_request[bank] & (track_request[bank] | detector_request[bank])) | (track_request[bank] & detector_request[bank]);
            if (capture_request[bank]) begin
                bank_write[bank] = 1'b1;
                bank_address[bank] = capture_address;
                bank_data[bank] = capture_data;
            end else if (est_request[bank]) begin
                bank_write[bank] = 1'b0;
                bank_address[bank] = est_address;
                bank_data[bank] = track_data;
            end else if (track_request[bank]) begin
                bank_write[bank] = 1'b1;
                bank_address[bank] = track_address;
                bank_data[bank] = track_data;
            end else begin
                bank_write[bank] = 1'b0;
                bank_address[bank] = detector_address;
                bank_data[bank] = track_data;
            end
        end
    end

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            collision <= 1'b0;
        end else begin
            collision <= |bank_conflict;
        end
    end

    // MACROS
    // u_bb0 and u_bb1 hold words 0-511 and 512-1023 of bank 0, u_bb2 and
    // u_bb3 those of bank 1.
    wire [31:0] macro_data [0:3];

    sram_512x32 u_bb0 (
        .clk        (macro_clk),
        .rst_n      (rst_n),
        .scan_mode  (scan_mode),
        .enable     (bank_request[0] & ~bank_address[0][9]),
        .write      (bank_write[0]),
        .address    (bank_address[0][8:0]),
        .write_data (bank_data[0]),
        .read_data  (macro_data[0]),
        .bist_enable        (bist_enable),
        .bist_memory_enable (bist_memory_enable),
        .bist_write         (bist_write),
        .bist_address       (bist_address),
        .bist_data          (bist_data[32*0 +: 32])
    );

    sram_512x32 u_bb1 (
        .clk        (macro_clk),
        .rst_n      (rst_n),
        .scan_mode  (scan_mode),
        .enable     (bank_request[0] & bank_address[0][9]),
        .write      (bank_write[0]),
        .address    (bank_address[0][8:0]),
        .write_data (bank_data[0]),
        .read_data  (macro_data[1]),
        .bist_enable        (bist_enable),
        .bist_memory_enable (bist_memory_enable),
        .bist_write         (bist_write),
        .bist_address       (bist_address),
        .bist_data          (bist_data[32*1 +: 32])
    );

    sram_512x32 u_bb2 (
        .clk        (macro_clk),
        .rst_n      (rst_n),
        .scan_mode  (scan_mode),
        .enable     (bank_request[1] & ~bank_address[1][9]),
        .write      (bank_write[1]),
        .address    (bank_address[1][8:0]),
        .write_data (bank_data[1]),
        .read_data  (macro_data[2]),
        .bist_enable        (bist_enable),
        .bist_memory_enable (bist_memory_enable),
        .bist_write         (bist_write),
        .bist_address       (bist_address),
        .bist_data          (bist_data[32*2 +: 32])
    );

    sram_512x32 u_bb3 (
        .clk        (macro_clk),
        .rst_n      (rst_n),
        .scan_mode  (scan_mode),
        .enable     (bank_request[1] & bank_address[1][9]),
        .write      (bank_write[1]),
        .address    (bank_address[1][8:0]),
        .write_data (bank_data[1]),
        .read_data  (macro_data[3]),
        .bist_enable        (bist_enable),
        .bist_memory_enable (bist_memory_enable),
        .bist_write         (bist_write),
        .bist_address       (bist_address),
        .bist_data          (bist_data[32*3 +: 32])
    );

    // READ RETURN
    // The macro select of each read travels with it for the three cycles of
    // request register, macro access and capture register.
    reg [1:0] est_select_1;
    reg [1:0] est_select_2;
    reg [1:0] est_select_3;
    reg [1:0] detector_select_1;
    reg [1:0] detector_select_2;
    reg [1:0] detector_select_3;

    always @(posedge gated_clk) begin
        est_select_1 <= {capture_bank, est_address[9]};
        est_select_2 <= est_select_1;
        est_select_3 <= est_select_2;
        detector_select_1 <= {read_bank, detector_address[9]};
        detector_select_2 <= detector_select_1;
        detector_select_3 <= detector_select_2;
    end

    assign est_data = macro_data[est_select_3];
    assign test_read_data = {macro_data[3], macro_data[2], macro_data[1], macro_data[0]};
    assign detector_data = macro_data[detector_select_3];

endmodule
