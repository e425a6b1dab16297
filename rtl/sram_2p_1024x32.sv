// ============================================================================
// sram_2p_1024x32.sv    Two-port 1024x32 line-buffer SRAM wrapper
// ============================================================================

module sram_2p_1024x32 (
    input  logic        clk,
    input  logic        scan_enable,
    input  logic        bist_hold,

    // Port A, functional writes
    input  logic        a_men,
    input  logic [9:0]  a_addr,
    input  logic [31:0] a_din,
    output logic [31:0] a_dout,

    // Port B, functional reads
    input  logic        b_men,
    input  logic [9:0]  b_addr,
    output logic [31:0] b_dout,

    // BIST
    input  logic        bist_en,
    input  logic        bist_a_men,
    input  logic        bist_a_wen,
    input  logic        bist_a_ren,
    input  logic [9:0]  bist_a_addr,
    input  logic [31:0] bist_a_din,
    input  logic        bist_b_men,
    input  logic        bist_b_wen,
    input  logic        bist_b_ren,
    input  logic [9:0]  bist_b_addr,
    input  logic [31:0] bist_b_din
);

    // ------------------------------------------------------------------------
    // Enable gating
    // ------------------------------------------------------------------------

    // Scan shift puts arbitrary values on every register that feeds these
    // pins, so all memory enables are held low while scan_enable is high.
    logic functional_allowed;
    logic a_men_gated;
    logic b_men_gated;
    logic bist_a_men_gated;
    logic bist_b_men_gated;

    assign functional_allowed = ~scan_enable & ~bist_hold;
    assign a_men_gated        = a_men & functional_allowed;
    assign b_men_gated        = b_men & functional_allowed;
    assign bist_a_men_gated   = bist_a_men & ~scan_enable;
    assign bist_b_men_gated   = bist_b_men & ~scan_enable;

    // ------------------------------------------------------------------------
    // Macro
    // ------------------------------------------------------------------------

    RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (a_men_gated),
        .A_WEN       (1'b1),
        .A_REN       (1'b0),
        .A_ADDR      (a_addr),
        .A_DIN       (a_din),
        .A_DLY       (1'b1),
        .A_DOUT      (a_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_a_men_gated),
        .A_BIST_WEN  (bist_a_wen),
        .A_BIST_REN  (bist_a_ren),
        .A_BIST_ADDR (bist_a_addr),
        .A_BIST_DIN  (bist_a_din),
        .A_BIST_BM   ({32{1'b1}}),
        .B_CLK       (clk),
        .B_MEN       (b_men_gated),
        .B_WEN       (1'b0),
        .B_REN       (1'b1),
        .B_ADDR      (b_addr),
        .B_DIN       ({32{1'b0}}),
        .B_DLY       (1'b1),
        .B_DOUT      (b_dout),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (bist_en),
        .B_BIST_MEN  (bist_b_men_gated),
        .B_BIST_WEN  (bist_b_wen),
        .B_BIST_REN  (bist_b_ren),
        .B_BIST_ADDR (bist_b_addr),
        .B_BIST_DIN  (bist_b_din),
        .B_BIST_BM   ({32{1'b1}})
    );

endmodule
