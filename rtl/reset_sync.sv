// ============================================================================
// reset_sync.sv    Reset synchronizer with scan bypass
// ============================================================================

module reset_sync (
    input  logic clk,
    input  logic rst_async_n,
    input  logic test_mode,
    output logic rst_n
);

    logic stage1;
    logic stage2;

    // Asserted at once, released on the second rising edge
    always_ff @(posedge clk or negedge rst_async_n) begin
        if (!rst_async_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // The raw port drives the reset in the scan modes so that the tester
    // controls it directly.
    assign rst_n = test_mode ? rst_async_n : stage2;

endmodule
