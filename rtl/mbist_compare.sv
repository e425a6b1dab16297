// ============================================================================
// mbist_compare.sv    BIST read comparator with sticky fail
// ============================================================================

module mbist_compare (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,
    input  logic        compare,
    input  logic [31:0] expected,
    input  logic [31:0] actual,
    output logic        fail
);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail <= 1'b0;
        end else if (clear) begin
            fail <= 1'b0;
        end else if (compare && (actual != expected)) begin
            fail <= 1'b1;
        end
    end

endmodule
