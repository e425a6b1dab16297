// ============================================================================
// clock_gate.sv    Latch-based clock gate on a kit cell
// ============================================================================

module clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic scan_enable,
    output logic gclk
);

    sg13g2_slgcp_1 u_gate (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (scan_enable),
        .GCLK (gclk)
    );

endmodule
