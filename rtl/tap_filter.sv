// ============================================================================
// tap_filter.sv    Tap crossbar and bilinear filter
// ============================================================================

module tap_filter #(
    parameter int WB = rect_pkg::WEIGHT_BITS
) (
    input  logic                clk,
    input  logic                rst_n,

    // Read words, tap selects and weights, edge 3
    input  logic [3:0][31:0]    read_data,
    input  logic                read_y0_odd,
    input  logic                read_y1_odd,
    input  logic                read_x0_odd_word,
    input  logic                read_x1_odd_word,
    input  logic [1:0]          read_x0_lane,
    input  logic [1:0]          read_x1_lane,
    input  logic [2*WB:0]       read_weight_00,
    input  logic [2*WB-1:0]     read_weight_01,
    input  logic [2*WB-1:0]     read_weight_10,
    input  logic [2*WB-1:0]     read_weight_11,
    input  logic                read_valid,
    input  logic                read_sof,
    input  logic                read_eol,

    // Filtered pixel, edge 5
    output logic [7:0]          pixel,
    output logic                pixel_valid,
    output logic                pixel_sof,
    output logic                pixel_eol
);

    localparam int SUM_WIDTH = 2 * WB + 8;

    // ------------------------------------------------------------------------
    // Crossbar
    // ------------------------------------------------------------------------

    // Byte 4*bank + lane, with bank = 2*(row parity) + (word parity). The
    // selects are decoded at edge 1, so this stage holds only the wires from
    // the read registers and one mux tree.
    logic [15:0][7:0] read_bytes;
    logic [3:0]       index_00;
    logic [3:0]       index_01;
    logic [3:0]       index_10;
    logic [3:0]       index_11;

    assign read_bytes = read_data;
    assign index_00   = {read_y0_odd, read_x0_odd_word, read_x0_lane};
    assign index_01   = {read_y0_odd, read_x1_odd_word, read_x1_lane};
    assign index_10   = {read_y1_odd, read_x0_odd_word, read_x0_lane};
    assign index_11   = {read_y1_odd, read_x1_odd_word, read_x1_lane};

    // ------------------------------------------------------------------------
    // Edge 4, taps
    // ------------------------------------------------------------------------

    logic [7:0]      tap_00;
    logic [7:0]      tap_01;
    logic [7:0]      tap_10;
    logic [7:0]      tap_11;
    logic [2*WB:0]   weight_00;
    logic [2*WB-1:0] weight_01;
    logic [2*WB-1:0] weight_10;
    logic [2*WB-1:0] weight_11;
    logic            tap_valid;
    logic            tap_sof;
    logic            tap_eol;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_valid <= 1'b0;
            tap_sof   <= 1'b0;
            tap_eol   <= 1'b0;
        end else begin
            tap_valid <= read_valid;
            tap_sof   <= read_sof;
            tap_eol   <= read_eol;
        end
    end

    always_ff @(posedge clk) begin
        tap_00    <= read_bytes[index_00];
        tap_01    <= read_bytes[index_01];
        tap_10    <= read_bytes[index_10];
        tap_11    <= read_bytes[index_11];
        weight_00 <= read_weight_00;
        weight_01 <= read_weight_01;
        weight_10 <= read_weight_10;
        weight_11 <= read_weight_11;
    end

    // ------------------------------------------------------------------------
    // Bilinear sum
    // ------------------------------------------------------------------------

    // The four weights add up to 2^(2*WB), so the rounded sum of 8-bit taps
    // stays below 2^SUM_WIDTH.
    localparam logic [SUM_WIDTH-1:0] ROUNDING = SUM_WIDTH'(1) << (2 * WB - 1);

    logic [SUM_WIDTH-1:0] sum;

    assign sum = SUM_WIDTH'(tap_00) * SUM_WIDTH'(weight_00)
               + SUM_WIDTH'(tap_01) * SUM_WIDTH'(weight_01)
               + SUM_WIDTH'(tap_10) * SUM_WIDTH'(weight_10)
               + SUM_WIDTH'(tap_11) * SUM_WIDTH'(weight_11)
               + ROUNDING;

    // ------------------------------------------------------------------------
    // Edge 5, result
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pixel_valid <= 1'b0;
            pixel_sof   <= 1'b0;
            pixel_eol   <= 1'b0;
        end else begin
            pixel_valid <= tap_valid;
            pixel_sof   <= tap_sof;
            pixel_eol   <= tap_eol;
        end
    end

    always_ff @(posedge clk) begin
        pixel <= 8'(sum >> (2 * WB));
    end

endmodule
