// ============================================================================
// spline_unit.sv    Grid expansion to one source position per pixel
// ============================================================================

module spline_unit #(
    parameter int WEIGHT_BITS = rect_pkg::WEIGHT_BITS
) (
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic                        scan_enable,
    input  logic                        advance,
    input  logic                        flush,
    input  logic                        stop,

    // Vertical pass command
    input  logic                        pass_start,
    input  logic [9:0]                  pass_row,
    output logic                        pass_idle,
    output logic                        row_ready,

    // Issue stage
    input  logic                        issue_valid,
    input  logic [10:0]                 issue_x,
    input  logic                        issue_sof,
    input  logic                        issue_eol,
    input  logic [2:0]                  issue_row_low,
    input  logic [2:0]                  issue_row_high,
    input  logic [3:0]                  issue_slot,

    // Grid reads
    output logic                        grid_read_request,
    output logic [8:0]                  grid_read_address,
    input  logic                        grid_read_grant,
    input  logic                        grid_read_valid,
    input  logic [31:0]                 grid_read_data,

    // Source position, edge 0
    output logic                        src_valid,
    output logic [10+WEIGHT_BITS:0]     src_x,
    output logic [WEIGHT_BITS-1:0]      src_fy,
    output logic [3:0]                  src_slot0,
    output logic                        src_y_last,
    output logic                        src_sof,
    output logic                        src_eol,
    output logic                        ev_row_clamp
);

    localparam int ENTRY_BITS = 2 * (11 + WEIGHT_BITS);

    // ------------------------------------------------------------------------
    // Vertical pass
    // ------------------------------------------------------------------------

    logic                  vertical_idle;
    logic                  pass_done;
    logic                  column_write;
    logic [ENTRY_BITS-1:0] column_value;

    spline_vertical #(
        .WEIGHT_BITS (WEIGHT_BITS)
    ) u_vertical (
        .clk          (clk),
        .rst_n        (rst_n),
        .flush        (flush),
        .pass_start   (pass_start),
        .pass_row     (pass_row),
        .pass_idle    (vertical_idle),
        .pass_done    (pass_done),
        .read_request (grid_read_request),
        .read_address (grid_read_address),
        .read_grant   (grid_read_grant),
        .read_valid   (grid_read_valid),
        .read_data    (grid_read_data),
        .column_write (column_write),
        .column_value (column_value)
    );

    // ------------------------------------------------------------------------
    // Column store bank state
    // ------------------------------------------------------------------------

    // Two banks of 23 columns. The vertical pass shifts a row in at the tail
    // of the write bank while the segment loader shifts the read bank out at
    // its head, so no bank needs a column address.
    logic [1:0] bank_full;
    logic       write_bank;
    logic       read_bank;
    logic       bank_shift;
    logic       bank_release;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_full  <= 2'b00;
            write_bank <= 1'b0;
            read_bank  <= 1'b0;
        end else if (flush) begin
            bank_full  <= 2'b00;
            write_bank <= 1'b0;
            read_bank  <= 1'b0;
        end else begin
            if (pass_done) begin
                bank_full[write_bank] <= 1'b1;
                write_bank            <= ~write_bank;
            end
            if (bank_release) begin
                bank_full[read_bank] <= 1'b0;
                read_bank            <= ~read_bank;
            end
        end
    end

    assign pass_idle = vertical_idle & ~bank_full[write_bank] & ~pass_start;

    // ------------------------------------------------------------------------
    // Column store banks
    // ------------------------------------------------------------------------

    logic [1:0]                  bank_enable;
    logic [1:0][3:0][ENTRY_BITS-1:0] bank_head;

    for (genvar b = 0; b < 2; b++) begin : g_bank
        logic                  gated_clk;
        logic [ENTRY_BITS-1:0] entry [23];

        assign bank_enable[b] = (column_write & (write_bank == 1'(b))) | (bank_shift & (read_bank == 1'(b)));

        clock_gate u_gate (
            .clk         (clk),
            .enable      (bank_enable[b]),
            .scan_enable (scan_enable),
            .gclk        (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            for (int i = 0; i < 22; i++) begin
                entry[i] <= entry[i+1];
            end
            entry[22] <= column_value;
        end

        for (genvar i = 0; i < 4; i++) begin : g_head
            assign bank_head[b][i] = entry[i];
        end
    end

    // ------------------------------------------------------------------------
    // Horizontal pass and source register
    // ------------------------------------------------------------------------

    logic [3:0][ENTRY_BITS-1:0] head;

    assign head = bank_head[read_bank];

    spline_horizontal #(
        .WEIGHT_BITS (WEIGHT_BITS)
    ) u_horizontal (
        .clk            (clk),
        .rst_n          (rst_n),
        .flush          (flush),
        .stop          (stop),
        .advance        (advance),
        .head           (head),
        .bank_ready     (bank_full[read_bank]),
        .bank_shift     (bank_shift),
        .bank_release   (bank_release),
        .row_ready      (row_ready),
        .issue_valid    (issue_valid),
        .issue_x        (issue_x),
        .issue_sof      (issue_sof),
        .issue_eol      (issue_eol),
        .issue_row_low  (issue_row_low),
        .issue_row_high (issue_row_high),
        .issue_slot     (issue_slot),
        .src_valid      (src_valid),
        .src_x          (src_x),
        .src_fy         (src_fy),
        .src_slot0      (src_slot0),
        .src_y_last     (src_y_last),
        .src_sof        (src_sof),
        .src_eol        (src_eol),
        .row_clamp      (ev_row_clamp)
    );

endmodule
