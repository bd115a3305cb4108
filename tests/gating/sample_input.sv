// The sample input with the unit enable in its load condition against release 2.0's. Both take the
// same inputs, every one of them free in every step, and the reset is free after the first two
// cycles. Every output must be equal in every step of the global clock.
module sample_input_gating_proof (
    input        request_reset,
    input        unit_enable,
    input [11:0] smp_i,
    input [11:0] smp_q,
    input        smp_valid,
    input [3:0]  tap_select
);

    // CLOCK AND RESET
    (* gclk *) reg global_clock;
    reg       clk = 1'b0;
    reg [1:0] reset_cycles = 2'd0;
    wire      rst_n = (reset_cycles == 2'd2) & ~request_reset;

    always @(posedge global_clock) begin
        clk <= !clk;
    end

    always @(posedge clk) begin
        if (reset_cycles != 2'd2) begin
            reset_cycles <= reset_cycles + 2'd1;
        end
    end

    // THE TWO DESIGNS
    wire [82:0] gated_outputs;
    wire [82:0] release_outputs;

    sample_input u_gated (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .unit_enable    (unit_enable),
        .smp_i          (smp_i),
        .smp_q          (smp_q),
        .smp_valid      (smp_valid),
        .tap_select     (tap_select),
        .sample_valid   (gated_outputs[0]),
        .sample_i       (gated_outputs[12:1]),
        .sample_q       (gated_outputs[24:13]),
        .sample_round_i (gated_outputs[32:25]),
        .sample_round_q (gated_outputs[40:33]),
        .sign_i         (gated_outputs[41]),
        .sign_q         (gated_outputs[42]),
        .delayed_i      (gated_outputs[54:43]),
        .delayed_q      (gated_outputs[66:55]),
        .tap_round_i    (gated_outputs[74:67]),
        .tap_round_q    (gated_outputs[82:75])
    );

    sample_input_release u_release (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .unit_enable    (unit_enable),
        .smp_i          (smp_i),
        .smp_q          (smp_q),
        .smp_valid      (smp_valid),
        .tap_select     (tap_select),
        .sample_valid   (release_outputs[0]),
        .sample_i       (release_outputs[12:1]),
        .sample_q       (release_outputs[24:13]),
        .sample_round_i (release_outputs[32:25]),
        .sample_round_q (release_outputs[40:33]),
        .sign_i         (release_outputs[41]),
        .sign_q         (release_outputs[42]),
        .delayed_i      (release_outputs[54:43]),
        .delayed_q      (release_outputs[66:55]),
        .tap_round_i    (release_outputs[74:67]),
        .tap_round_q    (release_outputs[82:75])
    );

    always @(*) begin
        if (reset_cycles == 2'd2) begin
            assert (gated_outputs == release_outputs);
        end
    end

endmodule
