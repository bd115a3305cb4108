// Two-flop synchronizer for signals entering a clock domain.
module synchronizer #(
    parameter WIDTH       = 1,
    parameter RESET_VALUE = 0
) (
    input              clk,
    input              rst_n,
    input  [WIDTH-1:0] data_in,
    output [WIDTH-1:0] data_out
);

    reg [WIDTH-1:0] stage_first;
    reg [WIDTH-1:0] stage_second;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_first <= RESET_VALUE;
            stage_second <= RESET_VALUE;
        end else begin
            stage_first <= data_in;
            stage_second <= stage_first;
        end
    end

    assign data_out = stage_second;

endmodule
