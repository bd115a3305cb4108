// burst_buffer against release 2.3's, with the memory self-test idle, in func mode.
module burst_buffer_proof (
    input         clk,
    input         request_reset,
    input         scan_mode,
    input         unit_enable,
    input         sample_valid,
    input [11:0]  search_index,
    input [7:0]   sample_round_i,
    input [7:0]   sample_round_q,
    input         capture_enable,
    input         capture_bank,
    input         est_read,
    input [9:0]   est_address,
    input         write_bank,
    input         track_write,
    input [9:0]   track_address,
    input [31:0]  track_data,
    input         read_bank,
    input         detector_read,
    input [9:0]   detector_address,
    input         bist_memory_enable,
    input         bist_write,
    input [8:0]   bist_address,
    input [127:0] bist_data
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
    burst_buffer u_new (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_mode          (scan_mode),
        .unit_enable        (unit_enable),
        .sample_valid       (sample_valid),
        .search_index       (search_index),
        .sample_round_i     (sample_round_i),
        .sample_round_q     (sample_round_q),
        .capture_enable     (capture_enable),
        .capture_bank       (capture_bank),
        .est_read           (est_read),
        .est_address        (est_address),
        .write_bank         (write_bank),
        .track_write        (track_write),
        .track_address      (track_address),
        .track_data         (track_data),
        .read_bank          (read_bank),
        .detector_read      (detector_read),
        .detector_address   (detector_address),
        .scan_en            (1'b0),
        .test_enable        (1'b0),
        .bist_enable        (1'b0),
        .bist_memory_enable (bist_memory_enable),
        .bist_write         (bist_write),
        .bist_address       (bist_address),
        .bist_data          (bist_data)
    );

    burst_buffer_release u_release (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_mode        (scan_mode),
        .unit_enable      (unit_enable),
        .sample_valid     (sample_valid),
        .search_index     (search_index),
        .sample_round_i   (sample_round_i),
        .sample_round_q   (sample_round_q),
        .capture_enable   (capture_enable),
        .capture_bank     (capture_bank),
        .est_read         (est_read),
        .est_address      (est_address),
        .write_bank       (write_bank),
        .track_write      (track_write),
        .track_address    (track_address),
        .track_data       (track_data),
        .read_bank        (read_bank),
        .detector_read    (detector_read),
        .detector_address (detector_address),
        .scan_en          (1'b0)
    );

    // MACROS
    // Each macro of release 3.0 and its counterpart read the same data. Release 2.3's request
    // enables have no reset and keep, through a reset, the request of the last clock edge before
    // it, where release 3.0 clears them; a reset is taken to come only while they are 0, as at
    // power-up, where they start at zero like every register without a reset. ANY_RESET drops
    // that assumption, to show the difference that it hides.
    assign u_release.u_bb0.u_macro.A_DOUT = u_new.u_bb0.u_macro.A_DOUT;
    assign u_release.u_bb1.u_macro.A_DOUT = u_new.u_bb1.u_macro.A_DOUT;
    assign u_release.u_bb2.u_macro.A_DOUT = u_new.u_bb2.u_macro.A_DOUT;
    assign u_release.u_bb3.u_macro.A_DOUT = u_new.u_bb3.u_macro.A_DOUT;

    always @(*) begin
`ifndef ANY_RESET
        if (!rst_n) begin
            assume (!u_release.u_bb0.request_enable);
            assume (!u_release.u_bb1.request_enable);
            assume (!u_release.u_bb2.request_enable);
            assume (!u_release.u_bb3.request_enable);
        end
`endif
    end

    // OUTPUTS AND MACRO INPUTS
    // A_BIST_EN must match; with it low the macro takes no other A_BIST pin.
    always @(*) begin
        if (reset_cycles == 2'd2) begin
            assert (u_new.est_data == u_release.est_data);
            assert (u_new.detector_data == u_release.detector_data);
            assert (u_new.collision == u_release.collision);
            assert (u_new.u_bb0.u_macro.A_CLK == u_release.u_bb0.u_macro.A_CLK);
            assert (u_new.u_bb0.u_macro.A_MEN == u_release.u_bb0.u_macro.A_MEN);
            assert (u_new.u_bb0.u_macro.A_WEN == u_release.u_bb0.u_macro.A_WEN);
            assert (u_new.u_bb0.u_macro.A_REN == u_release.u_bb0.u_macro.A_REN);
            assert (u_new.u_bb0.u_macro.A_ADDR == u_release.u_bb0.u_macro.A_ADDR);
            assert (u_new.u_bb0.u_macro.A_DIN == u_release.u_bb0.u_macro.A_DIN);
            assert (u_new.u_bb0.u_macro.A_DLY == u_release.u_bb0.u_macro.A_DLY);
            assert (u_new.u_bb0.u_macro.A_BM == u_release.u_bb0.u_macro.A_BM);
            assert (u_new.u_bb0.u_macro.A_BIST_EN == u_release.u_bb0.u_macro.A_BIST_EN);
            assert (u_new.u_bb1.u_macro.A_CLK == u_release.u_bb1.u_macro.A_CLK);
            assert (u_new.u_bb1.u_macro.A_MEN == u_release.u_bb1.u_macro.A_MEN);
            assert (u_new.u_bb1.u_macro.A_WEN == u_release.u_bb1.u_macro.A_WEN);
            assert (u_new.u_bb1.u_macro.A_REN == u_release.u_bb1.u_macro.A_REN);
            assert (u_new.u_bb1.u_macro.A_ADDR == u_release.u_bb1.u_macro.A_ADDR);
            assert (u_new.u_bb1.u_macro.A_DIN == u_release.u_bb1.u_macro.A_DIN);
            assert (u_new.u_bb1.u_macro.A_DLY == u_release.u_bb1.u_macro.A_DLY);
            assert (u_new.u_bb1.u_macro.A_BM == u_release.u_bb1.u_macro.A_BM);
            assert (u_new.u_bb1.u_macro.A_BIST_EN == u_release.u_bb1.u_macro.A_BIST_EN);
            assert (u_new.u_bb2.u_macro.A_CLK == u_release.u_bb2.u_macro.A_CLK);
            assert (u_new.u_bb2.u_macro.A_MEN == u_release.u_bb2.u_macro.A_MEN);
            assert (u_new.u_bb2.u_macro.A_WEN == u_release.u_bb2.u_macro.A_WEN);
            assert (u_new.u_bb2.u_macro.A_REN == u_release.u_bb2.u_macro.A_REN);
            assert (u_new.u_bb2.u_macro.A_ADDR == u_release.u_bb2.u_macro.A_ADDR);
            assert (u_new.u_bb2.u_macro.A_DIN == u_release.u_bb2.u_macro.A_DIN);
            assert (u_new.u_bb2.u_macro.A_DLY == u_release.u_bb2.u_macro.A_DLY);
            assert (u_new.u_bb2.u_macro.A_BM == u_release.u_bb2.u_macro.A_BM);
            assert (u_new.u_bb2.u_macro.A_BIST_EN == u_release.u_bb2.u_macro.A_BIST_EN);
            assert (u_new.u_bb3.u_macro.A_CLK == u_release.u_bb3.u_macro.A_CLK);
            assert (u_new.u_bb3.u_macro.A_MEN == u_release.u_bb3.u_macro.A_MEN);
            assert (u_new.u_bb3.u_macro.A_WEN == u_release.u_bb3.u_macro.A_WEN);
            assert (u_new.u_bb3.u_macro.A_REN == u_release.u_bb3.u_macro.A_REN);
            assert (u_new.u_bb3.u_macro.A_ADDR == u_release.u_bb3.u_macro.A_ADDR);
            assert (u_new.u_bb3.u_macro.A_DIN == u_release.u_bb3.u_macro.A_DIN);
            assert (u_new.u_bb3.u_macro.A_DLY == u_release.u_bb3.u_macro.A_DLY);
            assert (u_new.u_bb3.u_macro.A_BM == u_release.u_bb3.u_macro.A_BM);
            assert (u_new.u_bb3.u_macro.A_BIST_EN == u_release.u_bb3.u_macro.A_BIST_EN);
        end
    end

endmodule
