// ============================================================================
// spline_horizontal.sv    Horizontal Catmull-Rom pass and source register
// ============================================================================

module spline_horizontal #(
    parameter int WEIGHT_BITS = rect_pkg::WEIGHT_BITS
) (
    input  logic                                clk,
    input  logic                                rst_n,
    input  logic                                flush,
    input  logic                                stop,
    input  logic                                advance,

    // Column store, four columns from the head of the read bank
    input  logic [3:0][2*(11+WEIGHT_BITS)-1:0]  head,
    input  logic                                bank_ready,
    output logic                                bank_shift,
    output logic                                bank_release,
    output logic                                row_ready,

    // Issue stage
    input  logic                                issue_valid,
    input  logic [10:0]                         issue_x,
    input  logic                                issue_sof,
    input  logic                                issue_eol,
    input  logic [2:0]                          issue_row_low,
    input  logic [2:0]                          issue_row_high,
    input  logic [3:0]                          issue_slot,

    // Source position, edge 0
    output logic                                src_valid,
    output logic [10+WEIGHT_BITS:0]             src_x,
    output logic [WEIGHT_BITS-1:0]              src_fy,
    output logic [3:0]                          src_slot0,
    output logic                                src_y_last,
    output logic                                src_sof,
    output logic                                src_eol,
    output logic                                row_clamp
);

    localparam int WB          = WEIGHT_BITS;
    localparam int COLUMN_BITS = 11 + WB;
    localparam int P_BITS      = 31 + WB;
    localparam int D1_BITS     = 26 + WB;
    localparam int D2_BITS     = 22 + WB;
    localparam int D3_BITS     = 17 + WB;
    localparam int CUBIC_BITS  = COLUMN_BITS + 3;
    localparam int QUAD_BITS   = COLUMN_BITS + 5;
    localparam int LINEAR_BITS = COLUMN_BITS + 1;
    localparam int SHIFT_BITS  = 12 + WB;
    localparam int X_SUM_BITS  = 13 + WB;
    localparam int DY_BITS     = 4 + WB;
    localparam int LOW_BITS    = 18;

    // ------------------------------------------------------------------------
    // Segment loader
    // ------------------------------------------------------------------------

    // Each 64-pixel segment takes its four columns from the head of the read
    // bank, which then shifts by one. The 20th load of a row frees the bank.
    // A load takes two cycles, the second one with segment_loading high.
    logic [4:0] load_count;
    logic       load_go;
    logic       consume;
    logic       segment_loading;
    logic       segment_valid;
    logic       segment_first;
    logic       segment_start;

    assign consume      = advance & issue_valid & segment_start;
    assign load_go      = bank_ready & ~segment_valid & ~segment_loading & ~flush;
    assign bank_shift   = load_go;
    assign bank_release = load_go & (load_count == 5'd19);
    assign row_ready    = segment_valid & segment_first;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_count      <= 5'd0;
            segment_loading <= 1'b0;
            segment_valid   <= 1'b0;
            segment_first   <= 1'b0;
        end else if (flush) begin
            load_count      <= 5'd0;
            segment_loading <= 1'b0;
            segment_valid   <= 1'b0;
            segment_first   <= 1'b0;
        end else begin
            segment_loading <= load_go;
            if (load_go) begin
                segment_first <= load_count == 5'd0;
                if (bank_release) begin
                    load_count <= 5'd0;
                end else begin
                    load_count <= load_count + 5'd1;
                end
            end
            if (segment_loading) begin
                segment_valid <= 1'b1;
            end else if (consume) begin
                segment_valid <= 1'b0;
            end

            // A segment start must find its columns loaded
            if (consume) begin
                assert (segment_valid);
            end
        end
    end

    // The issue stage holds a segment start (issue_x[5:0] zero) whenever a
    // row begins or its column passes 63. The flag is kept here so that the
    // stage F selects start from a local register, not the column compare.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            segment_start <= 1'b1;
        end else begin
            if (advance) begin
                segment_start <= ~issue_valid | (issue_x[5:0] == 6'd63);
            end
            if (issue_valid) begin
                assert (segment_start == (issue_x[5:0] == 6'd0));
            end
        end
    end

    // ------------------------------------------------------------------------
    // Segment coefficients and forward differences, per component
    // ------------------------------------------------------------------------

    // The segment polynomial b3 f^3 + b2 f^2 + b1 f + b0 is held as b3,
    // q = b2 / 64, h = b1 / 4096 and the centre column c1. P(f) is the exact
    // integer cubic, so three adders step it from one pixel to the next in
    // stage F. The rounding constant 2^18 rides in P.
    logic [1:0][SHIFT_BITS-1:0] shift;

    // The 36-bit position sum is added in carry-select form, since it must
    // resolve in one pixel. The high part with carry is formed from operands
    // widened by a set bit, so that synthesis does not build it from the
    // plain high part.
    function automatic logic [P_BITS-1:0] select_add(
        input logic [P_BITS-1:0] a,
        input logic [P_BITS-1:0] b
    );
        logic [LOW_BITS:0]            low;
        logic [P_BITS-LOW_BITS-1:0]   high_plain;
        logic [P_BITS-LOW_BITS:0]     high_carry;
        low        = {1'b0, a[LOW_BITS-1:0]} + {1'b0, b[LOW_BITS-1:0]};
        high_plain = a[P_BITS-1:LOW_BITS] + b[P_BITS-1:LOW_BITS];
        high_carry = {a[P_BITS-1:LOW_BITS], 1'b1} + {b[P_BITS-1:LOW_BITS], 1'b1};
        return {low[LOW_BITS] ? high_carry[P_BITS-LOW_BITS:1] : high_plain, low[LOW_BITS-1:0]};
    endfunction

    for (genvar c = 0; c < 2; c++) begin : g_component
        logic signed [COLUMN_BITS-1:0] c0;
        logic signed [COLUMN_BITS-1:0] c1;
        logic signed [COLUMN_BITS-1:0] c2;
        logic signed [COLUMN_BITS-1:0] c3;
        logic signed [QUAD_BITS-1:0]   held0;
        logic signed [QUAD_BITS-1:0]   held1;
        logic signed [QUAD_BITS-1:0]   held2;
        logic signed [QUAD_BITS-1:0]   held3;
        logic signed [CUBIC_BITS-1:0]  segment_cubic;
        logic signed [QUAD_BITS-1:0]   segment_quadratic;
        logic signed [LINEAR_BITS-1:0] segment_linear;
        logic signed [COLUMN_BITS-1:0] segment_centre;
        logic signed [D1_BITS-1:0]     cubic;
        logic signed [D1_BITS-1:0]     quadratic;
        logic signed [D1_BITS-1:0]     linear;
        logic signed [P_BITS-1:0]      start_sum;
        logic signed [D1_BITS-1:0]     start_delta1;
        logic signed [D2_BITS-1:0]     start_delta2;
        logic signed [D3_BITS-1:0]     start_delta3;
        logic signed [P_BITS-1:0]      sum;
        logic signed [D1_BITS-1:0]     delta1;
        logic signed [D2_BITS-1:0]     delta2;
        logic signed [D3_BITS-1:0]     delta3;

        // Loader stage
        assign c0 = head[0][c*COLUMN_BITS +: COLUMN_BITS];
        assign c1 = head[1][c*COLUMN_BITS +: COLUMN_BITS];
        assign c2 = head[2][c*COLUMN_BITS +: COLUMN_BITS];
        assign c3 = head[3][c*COLUMN_BITS +: COLUMN_BITS];

        // The first cycle of a load only copies the four columns into the
        // segment registers (c0 in quadratic, c1 in centre, c2 in linear, c3
        // in cubic), and the second forms the coefficients from them. This
        // keeps the widely spread bank select away from the adders.
        assign held0 = segment_quadratic;
        assign held1 = QUAD_BITS'(segment_centre);
        assign held2 = QUAD_BITS'(segment_linear);
        assign held3 = QUAD_BITS'(segment_cubic);

        always_ff @(posedge clk) begin
            if (load_go) begin
                segment_cubic     <= CUBIC_BITS'(c3);
                segment_quadratic <= QUAD_BITS'(c0);
                segment_linear    <= LINEAR_BITS'(c2);
                segment_centre    <= c1;
            end else if (segment_loading) begin
                segment_cubic     <= CUBIC_BITS'(held3 - held0 + (held1 - held2) + ((held1 - held2) <<< 1));
                segment_quadratic <= (held0 <<< 1) - (held1 <<< 2) - held1 + (held2 <<< 2) - held3;
                segment_linear    <= LINEAR_BITS'(held2 - held0);
            end
        end

        // Start of a segment
        assign cubic        = D1_BITS'(segment_cubic);
        assign quadratic    = D1_BITS'(segment_quadratic);
        assign linear       = D1_BITS'(segment_linear);
        assign start_sum    = (P_BITS'(segment_centre) <<< 19) + (P_BITS'(1) <<< 18);
        assign start_delta1 = cubic + (quadratic <<< 6) + (linear <<< 12);
        assign start_delta2 = D2_BITS'(6 * cubic + (quadratic <<< 7));
        assign start_delta3 = D3_BITS'(6 * cubic);

        // Stage F
        always_ff @(posedge clk) begin
            if (advance & issue_valid) begin
                if (segment_start) begin
                    sum    <= start_sum;
                    delta1 <= start_delta1;
                    delta2 <= start_delta2;
                    delta3 <= start_delta3;
                end else begin
                    sum    <= select_add(sum, P_BITS'(delta1));
                    delta1 <= delta1 + D1_BITS'(delta2);
                    delta2 <= delta2 + D2_BITS'(delta3);
                end
            end
        end

        assign shift[c] = sum[P_BITS-1:19];
    end

    // ------------------------------------------------------------------------
    // Stage F raster
    // ------------------------------------------------------------------------

    logic        f_valid;
    logic        f_sof;
    logic        f_eol;
    logic [10:0] f_x;
    logic [2:0]  f_row_low;
    logic [2:0]  f_row_high;
    logic [3:0]  f_slot;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            f_valid <= 1'b0;
            f_sof   <= 1'b0;
            f_eol   <= 1'b0;
        end else if (stop) begin
            f_valid <= 1'b0;
            f_sof   <= 1'b0;
            f_eol   <= 1'b0;
        end else if (advance) begin
            f_valid <= issue_valid;
            f_sof   <= issue_valid & issue_sof;
            f_eol   <= issue_valid & issue_eol;
        end
    end

    always_ff @(posedge clk) begin
        if (advance & issue_valid) begin
            f_x        <= issue_x;
            f_row_low  <= issue_row_low;
            f_row_high <= issue_row_high;
            f_slot     <= issue_slot;
        end
    end

    // ------------------------------------------------------------------------
    // Source column
    // ------------------------------------------------------------------------

    localparam logic signed [X_SUM_BITS-1:0] X_LIMIT = X_SUM_BITS'(1279) <<< WB;

    logic signed [SHIFT_BITS-1:0] shift_x;
    logic signed [X_SUM_BITS-1:0] position_x;
    logic [10+WB:0]               clamped_x;

    assign shift_x    = shift[0];
    assign position_x = (X_SUM_BITS'(f_x) <<< WB) + X_SUM_BITS'(shift_x);

    always_comb begin
        if (position_x < 0) begin
            clamped_x = '0;
        end else if (position_x > X_LIMIT) begin
            clamped_x = (11+WB)'(X_LIMIT);
        end else begin
            clamped_x = position_x[10+WB:0];
        end
    end

    // ------------------------------------------------------------------------
    // Source row
    // ------------------------------------------------------------------------

    // The row is kept as an offset from the output row r, so the window
    // clamp and the status check compare the shift alone.
    localparam logic signed [SHIFT_BITS-1:0] DY_MIN = -(SHIFT_BITS'(4) <<< WB);
    localparam logic signed [SHIFT_BITS-1:0] DY_MAX = SHIFT_BITS'(5) <<< WB;

    logic signed [SHIFT_BITS-1:0] shift_y;
    logic signed [SHIFT_BITS-1:0] low_bound;
    logic signed [SHIFT_BITS-1:0] high_bound;
    logic signed [DY_BITS-1:0]    clamped_y;
    logic signed [3:0]            row_offset;
    logic signed [5:0]            slot_sum;
    logic [3:0]                   slot0;
    logic                         outside_window;

    assign shift_y        = shift[1];
    assign low_bound      = -(SHIFT_BITS'(f_row_low) <<< WB);
    assign high_bound     = SHIFT_BITS'(f_row_high) <<< WB;
    assign outside_window = (shift_y < DY_MIN) | (shift_y > DY_MAX);

    always_comb begin
        if (shift_y < low_bound) begin
            clamped_y = DY_BITS'(low_bound);
        end else if (shift_y > high_bound) begin
            clamped_y = DY_BITS'(high_bound);
        end else begin
            clamped_y = DY_BITS'(shift_y);
        end
    end

    assign row_offset = clamped_y[DY_BITS-1:WB];
    assign slot_sum   = 6'(f_slot) + 6'(row_offset);

    always_comb begin
        if (slot_sum < 0) begin
            slot0 = 4'(slot_sum + 6'sd12);
        end else if (slot_sum > 6'sd11) begin
            slot0 = 4'(slot_sum - 6'sd12);
        end else begin
            slot0 = 4'(slot_sum);
        end
    end

    // ------------------------------------------------------------------------
    // Edge 0, source position register
    // ------------------------------------------------------------------------

    logic pixel_out;
    logic pixel_load;

    // The position registers load without stop, which is a late, widely
    // spread signal. Their contents matter only with src_valid high.
    assign pixel_out  = advance & f_valid & ~stop;
    assign pixel_load = advance & f_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            src_valid <= 1'b0;
            src_sof   <= 1'b0;
            src_eol   <= 1'b0;
            row_clamp <= 1'b0;
        end else begin
            src_valid <= pixel_out;
            src_sof   <= pixel_out & f_sof;
            src_eol   <= pixel_out & f_eol;
            row_clamp <= pixel_out & outside_window;
        end
    end

    always_ff @(posedge clk) begin
        if (pixel_load) begin
            src_x      <= clamped_x;
            src_fy     <= clamped_y[WB-1:0];
            src_slot0  <= slot0;
            src_y_last <= row_offset == 4'(f_row_high);
        end
    end

endmodule
