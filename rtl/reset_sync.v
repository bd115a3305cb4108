// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_sync (
    input  clk,
    input  reset_in_n,
    input  scan_mode,
    output reset_out_n
);

    reg stage_first;
    reg stage_second;

    always @(posedge clk or negedge reset_in_n) begin
        if (!reset_in_n) begin
            stage_first <= 1'b0;
            stage_second <= 1'b0;
        end else begin
            stage_first <= 1'b1;
            stage_second <= stage_first;
        end
    end

    // The reset pin drives the domain directly in scan so the tester controls it
    assign reset_out_n = scan_mode ? reset_in_n : stage_second;

endmodule
