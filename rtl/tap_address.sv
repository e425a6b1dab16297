// ============================================================================
// tap_address.sv    Source position to bank addresses and weights
// ============================================================================

module tap_address #(
    parameter int WB = rect_pkg::WEIGHT_BITS
) (
    input  logic                clk,
    input  logic                rst_n,

    // Source position, edge 0
    input  logic                src_valid,
    input  logic [10+WB:0]      src_x,
    input  logic [WB-1:0]       src_fy,
    input  logic [3:0]          src_slot0,
    input  logic                src_y_last,
    input  logic                src_sof,
    input  logic                src_eol,

    // Bank reads, edge 1
    output logic [3:0]          bank_enable,
    output logic [3:0][9:0]     bank_address,

    // Tap selects and weights, edge 1
    output logic                tap_y0_odd,
    output logic                tap_y1_odd,
    output logic                tap_x0_odd_word,
    output logic                tap_x1_odd_word,
    output logic [1:0]          tap_x0_lane,
    output logic [1:0]          tap_x1_lane,
    output logic [2*WB:0]       weight_00,
    output logic [2*WB-1:0]     weight_01,
    output logic [2*WB-1:0]     weight_10,
    output logic [2*WB-1:0]     weight_11,
    output logic                tap_valid,
    output logic                tap_sof,
    output logic                tap_eol
);

    // ------------------------------------------------------------------------
    // Source fields
    // ------------------------------------------------------------------------

    logic [10:0]   x0;
    logic [WB-1:0] ax;
    logic [WB-1:0] ay;
    logic [8:0]    word;
    logic [1:0]    lane;
    logic          last_word;
    logic          last_column;

    assign x0          = src_x[10+WB:WB];
    assign ax          = src_x[WB-1:0];
    assign ay          = src_fy;
    assign word        = x0[10:2];
    assign lane        = x0[1:0];
    assign last_word   = word == 9'd319;
    assign last_column = last_word & (&lane);

    // ------------------------------------------------------------------------
    // Bank addresses
    // ------------------------------------------------------------------------

    // Row y1 lives in slot (slot0 + 1) mod 12, so the even-row banks see the
    // next slot pair when slot0 is odd, and slot pair 0 again after slot 11.
    logic [2:0] slot_pair;
    logic [2:0] even_slot_pair;
    logic [2:0] odd_slot_pair;
    logic [7:0] even_word_pair;
    logic [7:0] odd_word_pair;
    logic [9:0] even_row_base;
    logic [9:0] odd_row_base;

    assign slot_pair      = src_slot0[3:1];
    assign odd_slot_pair  = slot_pair;
    assign even_word_pair = word[8:1] + {7'd0, word[0]};
    assign odd_word_pair  = word[8:1];

    always_comb begin
        if (!src_slot0[0]) begin
            even_slot_pair = slot_pair;
        end else if (src_slot0 == 4'd11) begin
            even_slot_pair = 3'd0;
        end else begin
            even_slot_pair = slot_pair + 3'd1;
        end
    end

    // Slot pair times 160 words
    assign even_row_base = {even_slot_pair, 7'd0} + {2'd0, even_slot_pair, 5'd0};
    assign odd_row_base  = {odd_slot_pair, 7'd0} + {2'd0, odd_slot_pair, 5'd0};

    logic [3:0][9:0] address_next;

    assign address_next[0] = even_row_base + {2'd0, even_word_pair};
    assign address_next[1] = even_row_base + {2'd0, odd_word_pair};
    assign address_next[2] = odd_row_base + {2'd0, even_word_pair};
    assign address_next[3] = odd_row_base + {2'd0, odd_word_pair};

    // ------------------------------------------------------------------------
    // Bank enables
    // ------------------------------------------------------------------------

    // Taps beyond the image carry zero weight. Their banks stay idle so that
    // no read leaves the image or meets a write on port A.
    logic [1:0] row_enable;
    logic [1:0] column_enable;
    logic [3:0] enable_next;

    assign row_enable[0]    = ~src_slot0[0] | ~src_y_last;
    assign row_enable[1]    = src_slot0[0] | ~src_y_last;
    assign column_enable[0] = ~last_word;
    assign column_enable[1] = 1'b1;

    assign enable_next[0] = src_valid & row_enable[0] & column_enable[0];
    assign enable_next[1] = src_valid & row_enable[0] & column_enable[1];
    assign enable_next[2] = src_valid & row_enable[1] & column_enable[0];
    assign enable_next[3] = src_valid & row_enable[1] & column_enable[1];

    // ------------------------------------------------------------------------
    // Tap selects
    // ------------------------------------------------------------------------

    // Each tap is byte 4*bank + lane of the four read words. At the last
    // column x1 stays at x0, and on the last row y1 stays at y0, so the
    // crossbar repeats a tap that was read instead of one from an idle bank.
    logic [2:0] x1_low;
    logic       y1_odd;

    assign x1_low = x0[2:0] + {2'd0, ~last_column};
    assign y1_odd = src_slot0[0] ^ ~src_y_last;

    // ------------------------------------------------------------------------
    // Bilinear weights
    // ------------------------------------------------------------------------

    // One product ax*ay gives all four weights, since each other weight
    // differs from it by shifted ax and ay terms.
    logic [2*WB-1:0] weight_11_next;
    logic [2*WB-1:0] weight_10_next;
    logic [2*WB-1:0] weight_01_next;
    logic [2*WB:0]   weight_00_next;

    assign weight_11_next = {{WB{1'b0}}, ax} * {{WB{1'b0}}, ay};
    assign weight_01_next = {ax, {WB{1'b0}}} - weight_11_next;
    assign weight_10_next = {ay, {WB{1'b0}}} - weight_11_next;
    assign weight_00_next = {1'b1, {2*WB{1'b0}}} - {1'b0, ax, {WB{1'b0}}} - {1'b0, weight_10_next};

    // ------------------------------------------------------------------------
    // Edge 1 registers
    // ------------------------------------------------------------------------

    // The source register may hold its flags through a stall, so they are
    // qualified with valid here and travel clean to the output.

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_enable <= 4'd0;
            tap_valid   <= 1'b0;
            tap_sof     <= 1'b0;
            tap_eol     <= 1'b0;
        end else begin
            bank_enable <= enable_next;
            tap_valid   <= src_valid;
            tap_sof     <= src_valid & src_sof;
            tap_eol     <= src_valid & src_eol;
        end
    end

    always_ff @(posedge clk) begin
        bank_address    <= address_next;
        tap_y0_odd      <= src_slot0[0];
        tap_y1_odd      <= y1_odd;
        tap_x0_odd_word <= word[0];
        tap_x1_odd_word <= x1_low[2];
        tap_x0_lane     <= lane;
        tap_x1_lane     <= x1_low[1:0];
        weight_00       <= weight_00_next;
        weight_01       <= weight_01_next;
        weight_10       <= weight_10_next;
        weight_11       <= weight_11_next;
    end

endmodule
