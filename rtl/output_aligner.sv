// ============================================================================
// output_aligner.sv    Output registers of the matcher link
// ============================================================================

module output_aligner (
    input  logic        clk,
    input  logic        rst_n,

    // Filtered pixels, edge 5
    input  logic [7:0]  left_pixel,
    input  logic        left_valid,
    input  logic        left_sof,
    input  logic        left_eol,
    input  logic [7:0]  right_pixel,

    // Matcher link
    output logic [15:0] match_pixel,
    output logic        match_valid,
    output logic        match_sof,
    output logic        match_eol,
    input  logic        match_ready,

    // Throttle to issue and spline
    output logic        ready_q
);

    // ------------------------------------------------------------------------
    // Edge 6, output registers
    // ------------------------------------------------------------------------

    // Both eyes run in lockstep from one raster, so the left eye's flags
    // stand for the pair.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            match_pixel <= 16'd0;
            match_valid <= 1'b0;
            match_sof   <= 1'b0;
            match_eol   <= 1'b0;
        end else begin
            match_valid <= left_valid;
            match_sof   <= left_sof;
            match_eol   <= left_eol;
            if (left_valid) begin
                match_pixel <= {right_pixel, left_pixel};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Ready register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
        end else begin
            ready_q <= match_ready;
        end
    end

endmodule
