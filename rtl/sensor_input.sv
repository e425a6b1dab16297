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
    input  logic        stop,
    input  logic        frame_start,
    input  logic        window_close,
    input  logic        in_frame,
    input  logic        write_enable,
    input  logic [9:0]  frame_height,
    input  logic [9:0]  input_height,
    input  logic        protect_valid,
    input  logic        protect_all,
    input  logic        protect_range,
    input  logic        protect_own,
    input  logic [3:0]  protect_slot,
    input  logic [3:0]  protect_span,

    // Frame and row state to issue control
    output logic        frame_sof,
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
    // Frame state
    // ------------------------------------------------------------------------

    // A sof opens a window, which issue control starts as a frame or
    // closes. Rows of an open window are written before the pair is known,
    // and a window that closes gives its slots back.
    typedef enum logic [1:0] {
        IDLE,
        OPEN,
        FRAME
    } eye_state_t;

    eye_state_t state;
    logic       sof_now;
    logic       window_now;
    logic       frame_now;
    logic [3:0] window_base;
    logic [3:0] next_slot;
    logic       stopped;
    logic       window_dropped;
    logic       window_format;
    logic       format_now;

    assign sof_now    = frame_sof & ~stop;
    assign window_now = sof_now | (state == OPEN);
    assign frame_now  = ~sof_now & (state == FRAME);
    assign sof_slot   = (state == OPEN) ? window_base : next_slot;

    // ------------------------------------------------------------------------
    // Row slots
    // ------------------------------------------------------------------------

    // Every row of a window or of a queued frame takes the next slot,
    // written or not, so row y of a frame stays in slot base + y. A row is
    // checked against the oldest protected slot two cycles after its first
    // pixel, or at an earlier eol, because that slot moves on some cycles
    // after the row that frees it completes, and at the largest skew the
    // other eye's next row starts in between. Its first word is written two
    // cycles after the check, when reads issued before the move have passed
    // the macro.
    logic       row_counted;
    logic       row_slotted;
    logic       row_write;
    logic [3:0] row_slot;
    logic [9:0] rows_begun;
    logic [9:0] height_limit;
    logic       row_inside;
    logic       counted_now;
    logic       slotted_now;
    logic       wanted_now;
    logic [3:0] start_slot;
    logic       check_live;
    logic       check_due;
    logic       check_late;
    logic       check_now;
    logic       check_slotted;
    logic       check_wanted;
    logic [3:0] check_slot;
    logic       own_row;
    logic [3:0] check_distance;
    logic       conflict;
    logic       dropped;
    logic       closing;

    assign height_limit = (state == FRAME) ? input_height : frame_height;
    assign row_inside   = sof_now | (rows_begun < height_limit);
    assign counted_now  = row_inside & (window_now | (state == FRAME));
    assign slotted_now  = row_inside & (window_now | (frame_now & in_frame));
    assign wanted_now   = slotted_now & (sof_now | (~stopped & (window_now | write_enable)));
    assign start_slot   = sof_now ? sof_slot : next_slot;
    assign closing      = stop | (window_close & window_now);

    // A row of one beat is checked at its first pixel. The oldest slot of a
    // head that has not started is the eye's own row 0 until twelve rows of
    // that frame are written.
    assign check_late    = check_live & ~row_start & (row_end | check_due);
    assign check_now     = check_late | (row_start & slotted_now & row_end);
    assign check_slotted = row_start ? slotted_now : row_slotted;
    assign check_wanted  = row_start ? wanted_now : row_write;
    assign check_slot    = row_start ? start_slot : row_slot;
    assign own_row       = protect_own & frame_now & in_frame & (row_start ? (rows_begun < 10'd12) : (rows_begun < 10'd13));
    assign check_distance = (check_slot >= protect_slot) ? check_slot - protect_slot : check_slot + 4'd12 - protect_slot;
    assign conflict       = protect_all | (protect_range & (check_distance < protect_span))
                          | (protect_valid & (check_slot == protect_slot) & ~own_row);
    assign dropped       = check_now & check_wanted & conflict;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= IDLE;
            window_base    <= 4'd0;
            stopped        <= 1'b0;
            window_dropped <= 1'b0;
            window_format  <= 1'b0;
            row_counted    <= 1'b0;
            row_slotted    <= 1'b0;
            row_write      <= 1'b0;
            row_slot       <= 4'd0;
            next_slot      <= 4'd0;
            rows_begun     <= 10'd0;
            rows_done      <= 10'd0;
            check_live     <= 1'b0;
            check_due      <= 1'b0;
        end else begin
            // Rows and their checks
            check_due <= 1'b0;
            if (row_start) begin
                row_counted <= counted_now;
                row_slotted <= slotted_now;
                row_write   <= wanted_now & ~(row_end & conflict);
                row_slot    <= start_slot;
                check_live  <= slotted_now & ~row_end;
                if (sof_now) begin
                    rows_begun <= 10'd1;
                end else if (counted_now) begin
                    rows_begun <= rows_begun + 10'd1;
                end
            end else if (check_late) begin
                row_write  <= row_write & ~conflict;
                check_live <= 1'b0;
            end else if (check_live) begin
                check_due <= 1'b1;
            end

            // Slot counter
            if (closing) begin
                if (window_now) begin
                    next_slot <= sof_slot;
                end
            end else if (check_now & check_slotted) begin
                next_slot <= (check_slot == 4'd11) ? 4'd0 : check_slot + 4'd1;
            end else if (sof_now) begin
                next_slot <= start_slot;
            end
            if (closing) begin
                row_write  <= 1'b0;
                check_live <= 1'b0;
            end

            // Window and frame
            if (closing) begin
                state <= IDLE;
            end else if (frame_start & window_now) begin
                state <= FRAME;
            end else if (sof_now) begin
                state <= OPEN;
            end
            if (sof_now) begin
                window_base <= start_slot;
            end
            if (sof_now) begin
                stopped <= dropped;
            end else if (dropped) begin
                stopped <= 1'b1;
            end
            if (closing | frame_now) begin
                window_dropped <= 1'b0;
                window_format  <= 1'b0;
            end else if (sof_now) begin
                window_dropped <= dropped;
                window_format  <= format_now;
            end else if (state == OPEN) begin
                window_dropped <= window_dropped | dropped;
                window_format  <= window_format | format_now;
            end

            // A row counts as complete at its eol, written or not
            if (sof_now) begin
                rows_done <= row_end ? 10'd1 : 10'd0;
            end else if (row_end & (row_start ? counted_now : row_counted)) begin
                rows_done <= rows_done + 10'd1;
            end
        end
    end

    // A drop in a window is reported once the window has started a frame
    assign overrun = (dropped & frame_now) | ((state == FRAME) & window_dropped);

    // ------------------------------------------------------------------------
    // Format errors
    // ------------------------------------------------------------------------

    // Rows beyond the frame height, rows too short or too long. A row cut by
    // a sof is not checked, and beats outside a window or frame set nothing.
    assign format_now = (window_now | (state == FRAME))
                      & ((row_start & ~row_inside)
                       | (row_end & (column != 11'd1279))
                       | (beat_valid & ~column_inside));
    assign ev_format  = (format_now & frame_now) | ((state == FRAME) & window_format);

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
    logic        word_write;
    logic [31:0] word_data;
    logic [9:0]  slot_base;

    assign word_complete = beat_valid & column_inside & (column[1:0] == 2'd3);
    assign word_partial  = row_end & column_inside & (column[1:0] != 2'd3);
    assign word_write    = (word_complete | word_partial) & check_wanted & ~(check_now & conflict);

    assign word_data[7:0]   = (column[1:0] == 2'd0) ? beat_pixel : lanes[7:0];
    assign word_data[15:8]  = (column[1:0] == 2'd1) ? beat_pixel : lanes[15:8];
    assign word_data[23:16] = (column[1:0] == 2'd2) ? beat_pixel : lanes[23:16];
    assign word_data[31:24] = beat_pixel;

    always_comb begin
        case (check_slot[3:1])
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
            wr_en <= word_write;
        end
    end

    always_ff @(posedge clk) begin
        if (word_complete | word_partial) begin
            wr_bank    <= {check_slot[0], column[2]};
            wr_addr    <= slot_base + 10'(column[10:3]);
            wr_data    <= word_data;
            write_slot <= check_slot;
        end
    end

    assign write = wr_en;

endmodule
