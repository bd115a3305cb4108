// memory_bist with no start request holds every output at its idle value.
module memory_bist_idle_proof (
    input          clk,
    input          request_reset,
    input          scan_en,
    input          control_enable,
    input          block_idle,
    input  [127:0] burst_read_data,
    input  [191:0] metric_read_data
);

    // RESET
    reg [1:0] reset_cycles = 2'd0;
    wire      rst_n = (reset_cycles == 2'd2) & ~request_reset;

    always @(posedge clk) begin
        if (reset_cycles != 2'd2) begin
            reset_cycles <= reset_cycles + 2'd1;
        end
    end

    // DESIGN
    wire         busy;
    wire [10:0]  status;
    wire [31:0]  fail;
    wire         burst_test_enable;
    wire         burst_bist_enable;
    wire         burst_bist_memory_enable;
    wire         burst_bist_write;
    wire [8:0]   burst_bist_address;
    wire [127:0] burst_bist_data;
    wire         metric_test_enable;
    wire         metric_bist_enable;
    wire         metric_bist_memory_enable;
    wire         metric_bist_write;
    wire [5:0]   metric_bist_address;
    wire [191:0] metric_bist_data;

    memory_bist u_memory_bist (
        .clk                       (clk),
        .rst_n                     (rst_n),
        .scan_en                   (scan_en),
        .start_request             (1'b0),
        .control_enable            (control_enable),
        .block_idle                (block_idle),
        .busy                      (busy),
        .status                    (status),
        .fail                      (fail),
        .burst_test_enable         (burst_test_enable),
        .burst_bist_enable         (burst_bist_enable),
        .burst_bist_memory_enable  (burst_bist_memory_enable),
        .burst_bist_write          (burst_bist_write),
        .burst_bist_address        (burst_bist_address),
        .burst_bist_data           (burst_bist_data),
        .burst_read_data           (burst_read_data),
        .metric_test_enable        (metric_test_enable),
        .metric_bist_enable        (metric_bist_enable),
        .metric_bist_memory_enable (metric_bist_memory_enable),
        .metric_bist_write         (metric_bist_write),
        .metric_bist_address       (metric_bist_address),
        .metric_bist_data          (metric_bist_data),
        .metric_read_data          (metric_read_data)
    );

    // IDLE VALUES
    // The idle address is the sequencer's entry count, W - 3, and the idle data the solid
    // background's 0.
    always @(*) begin
        if (reset_cycles == 2'd2) begin
            assert (!busy);
            assert (status == 11'd0);
            assert (fail == 32'd0);
            assert (!burst_test_enable && !metric_test_enable);
            assert (!burst_bist_enable && !metric_bist_enable);
            assert (!burst_bist_memory_enable && !metric_bist_memory_enable);
            assert (!burst_bist_write && !metric_bist_write);
            assert (burst_bist_address == 9'd509);
            assert (metric_bist_address == 6'd61);
            assert (burst_bist_data == 128'd0);
            assert (metric_bist_data == 192'd0);
        end
    end

endmodule
