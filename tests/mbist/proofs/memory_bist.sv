// memory_bist against one of its mutants. Both take the same inputs, every one of them free in
// every step, and the reset is free after the first two clock edges. Every output must be equal.
module memory_bist_proof (
    input          clk,
    input          request_reset,
    input          scan_en,
    input          start_request,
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

    // THE TWO DESIGNS
    wire [386:0] original_outputs;
    wire [386:0] mutant_outputs;

    memory_bist u_original (
        .clk                       (clk),
        .rst_n                     (rst_n),
        .scan_en                   (scan_en),
        .start_request             (start_request),
        .control_enable            (control_enable),
        .block_idle                (block_idle),
        .busy                      (original_outputs[0]),
        .status                    (original_outputs[11:1]),
        .fail                      (original_outputs[43:12]),
        .burst_test_enable         (original_outputs[44]),
        .burst_bist_enable         (original_outputs[45]),
        .burst_bist_memory_enable  (original_outputs[46]),
        .burst_bist_write          (original_outputs[47]),
        .burst_bist_address        (original_outputs[56:48]),
        .burst_bist_data           (original_outputs[184:57]),
        .burst_read_data           (burst_read_data),
        .metric_test_enable        (original_outputs[185]),
        .metric_bist_enable        (original_outputs[186]),
        .metric_bist_memory_enable (original_outputs[187]),
        .metric_bist_write         (original_outputs[188]),
        .metric_bist_address       (original_outputs[194:189]),
        .metric_bist_data          (original_outputs[386:195]),
        .metric_read_data          (metric_read_data)
    );

    memory_bist_mutant u_mutant (
        .clk                       (clk),
        .rst_n                     (rst_n),
        .scan_en                   (scan_en),
        .start_request             (start_request),
        .control_enable            (control_enable),
        .block_idle                (block_idle),
        .busy                      (mutant_outputs[0]),
        .status                    (mutant_outputs[11:1]),
        .fail                      (mutant_outputs[43:12]),
        .burst_test_enable         (mutant_outputs[44]),
        .burst_bist_enable         (mutant_outputs[45]),
        .burst_bist_memory_enable  (mutant_outputs[46]),
        .burst_bist_write          (mutant_outputs[47]),
        .burst_bist_address        (mutant_outputs[56:48]),
        .burst_bist_data           (mutant_outputs[184:57]),
        .burst_read_data           (burst_read_data),
        .metric_test_enable        (mutant_outputs[185]),
        .metric_bist_enable        (mutant_outputs[186]),
        .metric_bist_memory_enable (mutant_outputs[187]),
        .metric_bist_write         (mutant_outputs[188]),
        .metric_bist_address       (mutant_outputs[194:189]),
        .metric_bist_data          (mutant_outputs[386:195]),
        .metric_read_data          (metric_read_data)
    );

    always @(*) begin
        if (reset_cycles == 2'd2) begin
            assert (original_outputs == mutant_outputs);
        end
    end

endmodule
