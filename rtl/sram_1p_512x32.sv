// ============================================================================
// sram_1p_512x32.sv    Single-port 512x32 grid-store SRAM wrapper
// ============================================================================

module sram_1p_512x32 (
    input  logic        clk,
    input  logic        scan_enable,
    input  logic        bist_hold,

    // Functional port
    input  logic        men,
    input  logic        wen,
    input  logic [8:0]  addr,
    input  logic [31:0] din,
    output logic [31:0] dout,

    // BIST
    input  logic        bist_en,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [8:0]  bist_addr,
    input  logic [31:0] bist_din
);

    // ------------------------------------------------------------------------
    // Enable gating
    // ------------------------------------------------------------------------

    // Scan shift puts arbitrary values on every register that feeds these
    // pins, so all memory enables are held low while scan_enable is high.
    logic men_gated;
    logic bist_men_gated;
    logic read_enable;

    assign men_gated      = men & ~scan_enable & ~bist_hold;
    assign bist_men_gated = bist_men & ~scan_enable;
    assign read_enable    = ~wen;

    // ------------------------------------------------------------------------
    // Macro
    // ------------------------------------------------------------------------

    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (men_gated),
        .A_WEN       (wen),
        .A_REN       (read_enable),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_men_gated),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   ({32{1'b1}})
    );

endmodule
