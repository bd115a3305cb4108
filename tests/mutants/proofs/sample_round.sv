// Sample rounding against its mutant, for every 12-bit input.
module sample_round_proof (
    input [11:0] value
);

    wire [7:0] original_rounded;
    wire [7:0] mutant_rounded;

    sample_round        u_original (.value (value), .rounded (original_rounded));
    sample_round_mutant u_mutant   (.value (value), .rounded (mutant_rounded));

    always @(*) begin
        assert (original_rounded == mutant_rounded);
    end

endmodule
