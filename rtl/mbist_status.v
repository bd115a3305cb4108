// Start, refusal, busy and first-failure registers of the memory self-test, beside the register file.
module mbist_status (
    input             clk,
    input             rst_n,
    input             start_request,
    input             control_enable,
    input             block_idle,
    input             burst_running,
    input             metric_running,
    input      [3:0]  burst_flags,
    input      [2:0]  metric_flags,
    input      [2:0]  burst_background,
    input      [2:0]  metric_background,
    input      [12:0] burst_count,
    input      [9:0]  metric_count,
    output reg        start,
    output reg        busy,
    output     [10:0] status,
    output     [31:0] fail
);

    reg        done;
    reg        refused;
    reg        recorded;
    reg        record_metric;
    reg [1:0]  record_macro;
    reg [2:0]  record_background;
    reg [12:0] record_count;

    // START AND END
    // The sequencers clear their flags in the start cycle, so nothing of the last test is taken
    // while start is high.
    wire take = start_request & ~busy & ~control_enable & block_idle;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start <= 1'b0;
            busy <= 1'b0;
            done <= 1'b0;
            refused <= 1'b0;
        end else begin
            start <= take;
            if (take) begin
                busy <= 1'b1;
                done <= 1'b0;
                refused <= 1'b0;
            end else begin
                if (start_request) begin
                    refused <= 1'b1;
                end
                if (busy && !start && !burst_running && !metric_running) begin
                    busy <= 1'b0;
                    done <= 1'b1;
                end
            end
        end
    end

    // FIRST FAILURE
    // A flag sets at the end of its compare cycle, and the record loads a cycle later, so the
    // failing read is three operations before the count that it keeps.
    wire       burst_failed = |burst_flags;
    wire [1:0] burst_macro = burst_flags[0] ? 2'd0 : burst_flags[1] ? 2'd1 : burst_flags[2] ? 2'd2 : 2'd3;
    wire [1:0] metric_macro = metric_flags[0] ? 2'd0 : metric_flags[1] ? 2'd1 : 2'd2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            recorded <= 1'b0;
            record_metric <= 1'b0;
            record_macro <= 2'd0;
            record_background <= 3'd0;
            record_count <= 13'd0;
        end else if (take) begin
            recorded <= 1'b0;
        end else if (!recorded && !start && (burst_failed || |metric_flags)) begin
            recorded <= 1'b1;
            record_metric <= ~burst_failed;
            record_macro <= burst_failed ? burst_macro : metric_macro;
            record_background <= burst_failed ? burst_background : metric_background;
            record_count <= burst_failed ? burst_count : {3'd0, metric_count};
        end
    end

    // READ VALUES
    wire [6:0]  flags = {metric_flags, burst_flags};
    wire [12:0] operation = record_count - 13'd3;
    wire [2:0]  element = record_metric ? operation[9:7] : operation[12:10];
    wire        single = (element == 3'd0) | (element == 3'd5);
    wire        down = (element == 3'd3) | (element == 3'd4);
    wire [8:0]  word = record_metric ? (single ? {3'd0, operation[5:0]} : {3'd0, operation[6:1]})
                                     : (single ? operation[8:0] : operation[9:1]);
    wire [8:0]  address = down ? (record_metric ? {3'd0, ~word[5:0]} : ~word) : word;

    assign status = {flags, done & ~|flags, refused, done, busy};
    assign fail = recorded ? {1'b1, 13'd0, record_metric, record_macro, element, record_background, address} : 32'd0;

endmodule
