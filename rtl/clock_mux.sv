// ============================================================================
// clock_mux.sv    Test clock multiplexer on a kit cell
// ============================================================================

module clock_mux (
    input  logic clk_func,
    input  logic clk_test,
    input  logic select,
    output logic clk_out
);

    // A kit cell keeps synthesis from restructuring the clock path
    sg13g2_mux2_2 u_mux (
        .A0 (clk_func),
        .A1 (clk_test),
        .S  (select),
        .X  (clk_out)
    );

endmodule
