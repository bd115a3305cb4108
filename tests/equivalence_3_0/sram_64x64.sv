// sram_64x64 against release 2.3's, with the BIST port off.
module sram_64x64_proof (
    input        clk,
    input        scan_mode,
    input        enable,
    input        write,
    input [5:0]  address,
    input [63:0] write_data,
    input        bist_memory_enable,
    input        bist_write,
    input [5:0]  bist_address,
    input [63:0] bist_data
);

    // THE TWO DESIGNS
    sram_64x64 u_new (
        .clk                (clk),
        .scan_mode          (scan_mode),
        .enable             (enable),
        .write              (write),
        .address            (address),
        .write_data         (write_data),
        .bist_enable        (1'b0),
        .bist_memory_enable (bist_memory_enable),
        .bist_write         (bist_write),
        .bist_address       (bist_address),
        .bist_data          (bist_data)
    );

    sram_64x64_release u_release (
        .clk        (clk),
        .scan_mode  (scan_mode),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data (write_data)
    );

    // MACROS
    // Each macro of release 3.0 and its counterpart read the same data.
    assign u_release.u_macro.A_DOUT = u_new.u_macro.A_DOUT;

    // OUTPUTS AND MACRO INPUTS
    // A_BIST_EN must match; with it low the macro takes no other A_BIST pin.
    always @(*) begin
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

endmodule
