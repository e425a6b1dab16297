// ============================================================================
// sensor_input.sv    Sensor stream registers, row slots and write port
// ============================================================================

module sensor_input (
    input  logic        clk,
    input  logic        rst_n,

    // Sensor stream
    input  logic [7:0]  pixel,
    input  logic        valid,
    input  logic        sof,
    input  logic        eol,

    // Row admission from issue control
    input  logic        start_allowed,
    input  logic        write_enable,
    input  logic [9:0]  input_height,
    input  logic        protect_valid,
    input  logic [3:0]  protect_slot,

    // Frame and row state to issue control
    output logic        frame_sof,
    output logic        sof_accept,
    output logic [3:0]  sof_slot,
    output logic [9:0]  rows_done,
    output logic        overrun,
    output logic        write,
    output logic [3:0]  write_slot,
    output logic        ev_format,

    // Line-buffer write port
    output logic        wr_en,
    output logic [1:0]  wr_bank,
    output logic [9:0]  wr_addr,
    output logic [31:0] wr_data
);

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------

    logic       beat_valid;
    logic       beat_sof;
    logic       beat_eol;
    logic [7:0] beat_pixel;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            beat_sof   <= 1'b0;
            beat_eol   <= 1'b0;
        end else begin
            beat_valid <= valid;
            beat_sof   <= valid & sof;
            beat_eol   <= valid & eol;
        end
    end

    always_ff @(posedge clk) begin
        beat_pixel <= pixel;
    end

    // ------------------------------------------------------------------------
    // Column counter
    // ------------------------------------------------------------------------

    logic        in_row;
    logic        row_start;
    logic        row_end;
    logic [10:0] column_next;
    logic [10:0] column;
    logic        column_inside;

    assign row_start     = beat_valid & (beat_sof | ~in_row);
    assign row_end       = beat_valid & beat_eol;
    assign frame_sof     = beat_valid & beat_sof;
    assign column        = row_start ? 11'd0 : column_next;
    assign column_inside = column < 11'd1280;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_row      <= 1'b0;
            column_next <= 11'd0;
        end else if (beat_valid) begin
            in_row <= ~beat_eol;
            if (column_inside) begin
                column_next <= column + 11'd1;
            end else begin
                column_next <= column;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Row slots
    // ------------------------------------------------------------------------

    // Rows take slots in order and a slot is taken only by a row that is
    // written, so the written rows stay consecutive. A new row meeting the
    // oldest slot the output can still read would overwrite it, so it is
    // dropped instead.
    logic       in_frame;
    logic       row_counted;
    logic       row_write;
    logic [3:0] row_slot;
    logic [3:0] next_slot;
    logic [9:0] rows_begun;
    logic       slot_free;
    logic       row_inside;
    logic       row_wanted;
    logic       row_taken;

    assign slot_free  = ~protect_valid | (next_slot != protect_slot);
    assign row_inside = frame_sof | (rows_begun < input_height);
    assign row_wanted = frame_sof ? start_allowed : write_enable;
    assign row_taken  = row_start & row_inside & row_wanted & slot_free;
    assign sof_accept = start_allowed & slot_free;
    assign sof_slot   = next_slot;
    assign overrun    = row_start & row_inside & row_wanted & ~slot_free;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_frame    <= 1'b0;
            row_counted <= 1'b0;
            row_write   <= 1'b0;
            row_slot    <= 4'd0;
            next_slot   <= 4'd0;
            rows_begun  <= 10'd0;
            rows_done   <= 10'd0;
        end else begin
            if (row_start) begin
                row_write   <= row_taken;
                row_counted <= (in_frame | frame_sof) & row_inside;
                if (frame_sof) begin
                    in_frame   <= 1'b1;
                    rows_begun <= 10'd1;
                end else if (in_frame & row_inside) begin
                    rows_begun <= rows_begun + 10'd1;
                end
                if (row_taken) begin
                    row_slot <= next_slot;
                    if (next_slot == 4'd11) begin
                        next_slot <= 4'd0;
                    end else begin
                        next_slot <= next_slot + 4'd1;
                    end
                end
            end

            // A row counts as complete at its eol, written or not
            if (frame_sof) begin
                rows_done <= row_end ? 10'd1 : 10'd0;
            end else if (row_end & row_counted) begin
                rows_done <= rows_done + 10'd1;
            end
        end
    end

    // Rows beyond the frame height, rows too short or too long
    assign ev_format = (row_start & in_frame & ~row_inside)
                     | (row_end & (column != 11'd1279))
                     | (beat_valid & ~column_inside);

    // ------------------------------------------------------------------------
    // Packing
    // ------------------------------------------------------------------------

    logic [23:0] lanes;

    always_ff @(posedge clk) begin
        if (beat_valid) begin
            case (column[1:0])
                2'd0:    lanes[7:0]   <= beat_pixel;
                2'd1:    lanes[15:8]  <= beat_pixel;
                2'd2:    lanes[23:16] <= beat_pixel;
                default: lanes        <= lanes;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Write port
    // ------------------------------------------------------------------------

    // A row ended early writes its last word with the lanes it has
    logic        word_complete;
    logic        word_partial;
    logic        word_wanted;
    logic [3:0]  word_slot;
    logic [31:0] word_data;
    logic [9:0]  slot_base;

    assign word_complete = beat_valid & column_inside & (column[1:0] == 2'd3);
    assign word_partial  = row_end & column_inside & (column[1:0] != 2'd3);
    assign word_wanted   = row_start ? row_taken : row_write;
    assign word_slot     = row_start ? next_slot : row_slot;

    assign word_data[7:0]   = (column[1:0] == 2'd0) ? beat_pixel : lanes[7:0];
    assign word_data[15:8]  = (column[1:0] == 2'd1) ? beat_pixel : lanes[15:8];
    assign word_data[23:16] = (column[1:0] == 2'd2) ? beat_pixel : lanes[23:16];
    assign word_data[31:24] = beat_pixel;

    always_comb begin
        case (word_slot[3:1])
            3'd0:    slot_base = 10'd0;
            3'd1:    slot_base = 10'd160;
            3'd2:    slot_base = 10'd320;
            3'd3:    slot_base = 10'd480;
            3'd4:    slot_base = 10'd640;
            default: slot_base = 10'd800;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_en <= 1'b0;
        end else begin
            wr_en <= (word_complete | word_partial) & word_wanted;
        end
    end

    always_ff @(posedge clk) begin
        if (word_complete | word_partial) begin
            wr_bank    <= {word_slot[0], column[2]};
            wr_addr    <= slot_base + 10'(column[10:3]);
            wr_data    <= word_data;
            write_slot <= word_slot;
        end
    end

    assign write = wr_en;

endmodule
