// trellis_detector against release 2.3's, with the memory self-test idle.
module trellis_detector_proof (
    input         clk,
    input         request_reset,
    input         scan_en,
    input         scan_mode,
    input         unit_enable,
    input         detector_start,
    input [6:0]   detector_beats,
    input [31:0]  detector_data,
    input         bit_stall,
    input         bist_memory_enable,
    input         bist_write,
    input [5:0]   bist_address,
    input [191:0] bist_data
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
    trellis_detector u_new (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .scan_mode          (scan_mode),
        .unit_enable        (unit_enable),
        .detector_start     (detector_start),
        .detector_beats     (detector_beats),
        .detector_data      (detector_data),
        .bit_stall          (bit_stall),
        .test_enable        (1'b0),
        .bist_enable        (1'b0),
        .bist_memory_enable (bist_memory_enable),
        .bist_write         (bist_write),
        .bist_address       (bist_address),
        .bist_data          (bist_data)
    );

    trellis_detector_release u_release (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .unit_enable    (unit_enable),
        .detector_start (detector_start),
        .detector_beats (detector_beats),
        .detector_data  (detector_data),
        .bit_stall      (bit_stall)
    );

    // MACROS
    // Each macro of release 3.0 and its counterpart read the same data.
    assign u_release.u_mb0.u_macro.A_DOUT = u_new.u_mb0.u_macro.A_DOUT;
    assign u_release.u_mb1.u_macro.A_DOUT = u_new.u_mb1.u_macro.A_DOUT;
    assign u_release.u_mb2.u_macro.A_DOUT = u_new.u_mb2.u_macro.A_DOUT;

    // OUTPUTS AND MACRO INPUTS
    // A_BIST_EN must match; with it low the macro takes no other A_BIST pin.
    always @(*) begin
        if (reset_cycles == 2'd2) begin
            assert (u_new.detector_done == u_release.detector_done);
            assert (u_new.detector_read == u_release.detector_read);
            assert (u_new.detector_address == u_release.detector_address);
            assert (u_new.bit_valid == u_release.bit_valid);
            assert (u_new.bit_llr == u_release.bit_llr);
            assert (u_new.bit_last == u_release.bit_last);
            assert (u_new.u_mb0.u_macro.A_CLK == u_release.u_mb0.u_macro.A_CLK);
            assert (u_new.u_mb0.u_macro.A_MEN == u_release.u_mb0.u_macro.A_MEN);
            assert (u_new.u_mb0.u_macro.A_WEN == u_release.u_mb0.u_macro.A_WEN);
            assert (u_new.u_mb0.u_macro.A_REN == u_release.u_mb0.u_macro.A_REN);
            assert (u_new.u_mb0.u_macro.A_ADDR == u_release.u_mb0.u_macro.A_ADDR);
            assert (u_new.u_mb0.u_macro.A_DIN == u_release.u_mb0.u_macro.A_DIN);
            assert (u_new.u_mb0.u_macro.A_DLY == u_release.u_mb0.u_macro.A_DLY);
            assert (u_new.u_mb0.u_macro.A_BM == u_release.u_mb0.u_macro.A_BM);
            assert (u_new.u_mb0.u_macro.A_BIST_EN == u_release.u_mb0.u_macro.A_BIST_EN);
            assert (u_new.u_mb1.u_macro.A_CLK == u_release.u_mb1.u_macro.A_CLK);
            assert (u_new.u_mb1.u_macro.A_MEN == u_release.u_mb1.u_macro.A_MEN);
            assert (u_new.u_mb1.u_macro.A_WEN == u_release.u_mb1.u_macro.A_WEN);
            assert (u_new.u_mb1.u_macro.A_REN == u_release.u_mb1.u_macro.A_REN);
            assert (u_new.u_mb1.u_macro.A_ADDR == u_release.u_mb1.u_macro.A_ADDR);
            assert (u_new.u_mb1.u_macro.A_DIN == u_release.u_mb1.u_macro.A_DIN);
            assert (u_new.u_mb1.u_macro.A_DLY == u_release.u_mb1.u_macro.A_DLY);
            assert (u_new.u_mb1.u_macro.A_BM == u_release.u_mb1.u_macro.A_BM);
            assert (u_new.u_mb1.u_macro.A_BIST_EN == u_release.u_mb1.u_macro.A_BIST_EN);
            assert (u_new.u_mb2.u_macro.A_CLK == u_release.u_mb2.u_macro.A_CLK);
            assert (u_new.u_mb2.u_macro.A_MEN == u_release.u_mb2.u_macro.A_MEN);
            assert (u_new.u_mb2.u_macro.A_WEN == u_release.u_mb2.u_macro.A_WEN);
            assert (u_new.u_mb2.u_macro.A_REN == u_release.u_mb2.u_macro.A_REN);
            assert (u_new.u_mb2.u_macro.A_ADDR == u_release.u_mb2.u_macro.A_ADDR);
            assert (u_new.u_mb2.u_macro.A_DIN == u_release.u_mb2.u_macro.A_DIN);
            assert (u_new.u_mb2.u_macro.A_DLY == u_release.u_mb2.u_macro.A_DLY);
            assert (u_new.u_mb2.u_macro.A_BM == u_release.u_mb2.u_macro.A_BM);
            assert (u_new.u_mb2.u_macro.A_BIST_EN == u_release.u_mb2.u_macro.A_BIST_EN);
        end
    end

endmodule
