// sram_512x32 against release 2.3's, with the BIST port off.
module sram_512x32_proof (
    input        clk,
    input        request_reset,
    input        scan_mode,
    input        enable,
    input        write,
    input [8:0]  address,
    input [31:0] write_data,
    input        bist_memory_enable,
    input        bist_write,
    input [8:0]  bist_address,
    input [31:0] bist_data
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
    sram_512x32 u_new (
        .clk                (clk),
        .scan_mode          (scan_mode),
        .enable             (enable),
        .write              (write),
        .address            (address),
        .write_data         (write_data),
        .rst_n              (rst_n),
        .bist_enable        (1'b0),
        .bist_memory_enable (bist_memory_enable),
        .bist_write         (bist_write),
        .bist_address       (bist_address),
        .bist_data          (bist_data)
    );

    sram_512x32_release u_release (
        .clk        (clk),
        .scan_mode  (scan_mode),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data (write_data)
    );

    // MACROS
    // Both macros read the same data. No request comes while the reset is on, since in
    // burst_buffer the macro clock is shut then. Release 2.3's request enable has no reset and
    // keeps, through a reset, the request of the last clock edge before it, where release 3.0
    // clears it; a reset is taken to come only while it is 0, as at power-up, where it starts
    // at zero like every register without a reset. ANY_RESET drops that assumption, to show the
    // difference that it hides.
    assign u_release.u_macro.A_DOUT = u_new.u_macro.A_DOUT;

    always @(*) begin
        if (!rst_n) begin
            assume (!enable);
`ifndef ANY_RESET
            assume (!u_release.request_enable);
`endif
        end
    end

    // OUTPUTS AND MACRO INPUTS
    // A_BIST_EN must match; with it low the macro takes no other A_BIST pin.
    always @(*) begin
        if (reset_cycles == 2'd2) begin
            assert (u_new.read_data == u_release.read_data);
            assert (u_new.u_macro.A_CLK == u_release.u_macro.A_CLK);
            assert (u_new.u_macro.A_MEN == u_release.u_macro.A_MEN);
            assert (u_new.u_macro.A_WEN == u_release.u_macro.A_WEN);
            assert (u_new.u_macro.A_REN == u_release.u_macro.A_REN);
            assert (u_new.u_macro.A_ADDR == u_release.u_macro.A_ADDR);
            assert (u_new.u_macro.A_DIN == u_release.u_macro.A_DIN);
            assert (u_new.u_macro.A_DLY == u_release.u_macro.A_DLY);
            assert (u_new.u_macro.A_BM == u_release.u_macro.A_BM);
            assert (u_new.u_macro.A_BIST_EN == u_release.u_macro.A_BIST_EN);
        end
    end

endmodule
