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

    // ------------------------------------------------------------------------
    // Byte mismatches
    // ------------------------------------------------------------------------

    // The read registers sit at their macro, up to 2 mm from the sequencer,
    // so the compare is split: one flop a byte lands next to the macro, and
    // the sticky fail follows a cycle later.
    logic [3:0] byte_mismatch;
    logic       compare_late;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            byte_mismatch <= 4'b0;
            compare_late  <= 1'b0;
        end else begin
            for (int index = 0; index < 4; index++) begin
                byte_mismatch[index] <= |(actual[8*index +: 8] ^ expected[8*index +: 8]);
            end
            compare_late <= compare & ~clear;
        end
    end

    // ------------------------------------------------------------------------
    // Sticky fail
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail <= 1'b0;
        end else if (clear) begin
            fail <= 1'b0;
        end else if (compare_late && (byte_mismatch != 4'b0)) begin
            fail <= 1'b1;
        end
    end

endmodule
