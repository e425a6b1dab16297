// ============================================================================
// clock_reset.sv    Test clock muxes and reset synchronizers
// ============================================================================

module clock_reset (
    input  logic clk,
    input  logic ring_clk,
    input  logic tck,
    input  logic rst_n,
    input  logic ring_rst_n,
    input  logic trst_n,
    input  logic test_mode,
    output logic clk_core,
    output logic ring_clk_core,
    output logic tck_core,
    output logic rst_n_core,
    output logic ring_rst_n_core,
    output logic trst_n_core
);

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    clock_mux u_clk_mux (
        .clk_func (clk),
        .clk_test (tck),
        .select   (test_mode),
        .clk_out  (clk_core)
    );

    clock_mux u_ring_clk_mux (
        .clk_func (ring_clk),
        .clk_test (tck),
        .select   (test_mode),
        .clk_out  (ring_clk_core)
    );

    assign tck_core = tck;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    reset_sync u_rst_sync (
        .clk         (clk_core),
        .rst_async_n (rst_n),
        .test_mode   (test_mode),
        .rst_n       (rst_n_core)
    );

    reset_sync u_ring_rst_sync (
        .clk         (ring_clk_core),
        .rst_async_n (ring_rst_n),
        .test_mode   (test_mode),
        .rst_n       (ring_rst_n_core)
    );

    reset_sync u_trst_sync (
        .clk         (tck_core),
        .rst_async_n (trst_n),
        .test_mode   (test_mode),
        .rst_n       (trst_n_core)
    );

endmodule
