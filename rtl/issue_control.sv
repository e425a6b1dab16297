// ============================================================================
// issue_control.sv    Frame pairing, row pacing and output raster
// ============================================================================

module issue_control (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        advance,

    // Ring registers and BIST
    input  logic [9:0]  frame_height,
    input  logic        frames_allowed,
    input  logic        bist_active,

    // Left sensor input
    input  logic        left_sof,
    input  logic [3:0]  left_sof_slot,
    input  logic [9:0]  left_rows_done,
    input  logic        left_overrun,
    input  logic        left_write,
    input  logic [3:0]  left_write_slot,

    // Right sensor input
    input  logic        right_sof,
    input  logic [3:0]  right_sof_slot,
    input  logic [9:0]  right_rows_done,
    input  logic        right_overrun,
    input  logic        right_write,
    input  logic [3:0]  right_write_slot,

    // Row admission to the sensor inputs
    output logic        frame_start,
    output logic        left_window_close,
    output logic        right_window_close,
    output logic        left_in_frame,
    output logic        right_in_frame,
    output logic        left_write_enable,
    output logic        right_write_enable,
    output logic [9:0]  input_height,
    output logic        protect_valid,
    output logic        protect_all,
    output logic        protect_range,
    output logic        protect_own,
    output logic [3:0]  left_protect_slot,
    output logic [3:0]  right_protect_slot,
    output logic [3:0]  left_protect_span,
    output logic [3:0]  right_protect_span,

    // Spline units
    output logic        pass_start,
    output logic [9:0]  pass_row,
    input  logic        left_pass_idle,
    input  logic        right_pass_idle,
    input  logic        left_row_ready,
    input  logic        right_row_ready,
    output logic        spline_flush,

    // Issue stage
    output logic        issue_valid,
    output logic [10:0] issue_x,
    output logic        issue_sof,
    output logic        issue_eol,
    output logic [2:0]  issue_row_low,
    output logic [2:0]  issue_row_high,
    output logic [3:0]  issue_left_slot,
    output logic [3:0]  issue_right_slot,

    // Status
    output logic        ev_unpaired_left,
    output logic        ev_unpaired_right,
    output logic        ev_overrun,
    output logic        ev_short_frame,
    output logic        ev_frame_done,
    output logic        frame_active
);

    localparam int QUEUE_DEPTH = 4;

    typedef struct packed {
        logic [9:0] height;
        logic [3:0] left_base;
        logic [3:0] right_base;
    } frame_t;

    function automatic logic [3:0] slot_add(input logic [3:0] slot, input logic [3:0] offset);
        logic [4:0] total;
        total = 5'(slot) + 5'(offset);
        if (total >= 5'd12) begin
            total = total - 5'd12;
        end
        return total[3:0];
    endfunction

    // Slots from low up to top, twelve where they meet
    function automatic logic [3:0] slot_span(input logic [3:0] low, input logic [3:0] top);
        logic [3:0] distance;
        distance = (top >= low) ? top - low : top + 4'd12 - low;
        return (distance == 4'd0) ? 4'd12 : distance;
    endfunction

    // Height mod 12 from its residues mod 4 and mod 3
    function automatic logic [3:0] height_slots(input logic [9:0] height);
        logic [3:0] digit_sum;
        logic [3:0] by_three;
        logic [3:0] result;
        digit_sum = 4'(height[1:0]) + 4'(height[3:2]) + 4'(height[5:4]) + 4'(height[7:6]) + 4'(height[9:8]);
        by_three  = digit_sum;
        for (int step = 0; step < 5; step++) begin
            if (by_three >= 4'd3) begin
                by_three = by_three - 4'd3;
            end
        end
        result = 4'(height[1:0]);
        for (int k = 0; k < 3; k++) begin
            if ((4'(height[1:0]) + 4'(k)) % 4'd3 == by_three) begin
                result = 4'(height[1:0]) + 4'(4 * k);
            end
        end
        return result;
    endfunction

    function automatic logic slot_in_window(input logic [3:0] slot, input logic [3:0] low, input logic [3:0] span);
        logic [3:0] distance;
        distance = (slot >= low) ? slot - low : slot + 4'd12 - low;
        return distance < span;
    endfunction

    // ------------------------------------------------------------------------
    // Start-of-frame pairing
    // ------------------------------------------------------------------------

    // An eye's sof opens a window of 1280 cycles for the other eye's sof.
    logic        left_pending;
    logic        right_pending;
    logic [10:0] left_window;
    logic [10:0] right_window;
    logic [3:0]  left_pending_base;
    logic [3:0]  right_pending_base;
    logic        pair_formed;
    logic [3:0]  pair_left_base;
    logic [3:0]  pair_right_base;
    logic        left_expired;
    logic        right_expired;
    logic        left_unpaired;
    logic        right_unpaired;

    always_comb begin
        pair_formed     = 1'b0;
        pair_left_base  = left_sof_slot;
        pair_right_base = right_sof_slot;
        if (left_sof & right_sof) begin
            pair_formed = 1'b1;
        end else if (left_sof & right_pending) begin
            pair_formed     = 1'b1;
            pair_right_base = right_pending_base;
        end else if (right_sof & left_pending) begin
            pair_formed    = 1'b1;
            pair_left_base = left_pending_base;
        end
    end

    // Sofs of both eyes in one cycle pair with each other, so a window still
    // open on either eye is then unpaired.
    assign left_expired   = left_pending & ~right_sof & (left_window == 11'd1);
    assign right_expired  = right_pending & ~left_sof & (right_window == 11'd1);
    assign left_unpaired  = left_expired | (left_sof & left_pending);
    assign right_unpaired = right_expired | (right_sof & right_pending);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            left_pending         <= 1'b0;
            right_pending        <= 1'b0;
            left_window          <= 11'd0;
            right_window         <= 11'd0;
            left_pending_base    <= 4'd0;
            right_pending_base   <= 4'd0;
        end else if (bist_active) begin
            left_pending  <= 1'b0;
            right_pending <= 1'b0;
        end else begin
            // Left window
            if (left_sof & ~right_sof & ~right_pending) begin
                left_pending        <= 1'b1;
                left_window         <= 11'd1279;
                left_pending_base   <= left_sof_slot;
            end else if (pair_formed | left_expired) begin
                left_pending <= 1'b0;
            end else begin
                left_window <= left_window - 11'd1;
            end

            // Right window
            if (right_sof & ~left_sof & ~left_pending) begin
                right_pending        <= 1'b1;
                right_window         <= 11'd1279;
                right_pending_base   <= right_sof_slot;
            end else if (pair_formed | right_expired) begin
                right_pending <= 1'b0;
            end else begin
                right_window <= right_window - 11'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Frame queue
    // ------------------------------------------------------------------------

    // Entry 0 is the output frame. Frames of a few rows can pair faster than
    // they are issued, so the later ones wait here with their slot bases.
    frame_t [QUEUE_DEPTH-1:0] queue;
    logic [2:0]  count;
    logic        skip;
    logic        skip_tail;
    logic        frame_stopped;
    logic        push;
    logic        pop;
    logic        discard;
    logic        tail_ended;
    logic        queue_full;
    logic        left_short;
    logic        right_short;
    logic        short_frame;
    logic        overrun_in_frame;
    logic        queue_overrun;
    logic        overrun;
    logic        end_head;
    logic        pair_start;
    logic [2:0]  push_position;
    frame_t      pushed;
    frame_t      head;

    assign head             = queue[0];
    assign left_short       = left_sof & left_in_frame & (left_rows_done < input_height);
    assign right_short      = right_sof & right_in_frame & (right_rows_done < input_height);
    assign short_frame      = left_short | right_short;
    assign overrun_in_frame = (left_overrun & left_in_frame) | (right_overrun & right_in_frame);
    assign discard          = short_frame & (count >= 3'd2) & ~frame_stopped;
    assign end_head         = short_frame & (count == 3'd1);
    assign queue_full       = (count - 3'(discard)) == 3'(QUEUE_DEPTH);
    assign pair_start       = pair_formed & frames_allowed & ~skip & ~bist_active;
    assign push             = pair_start & ~queue_full;
    assign queue_overrun    = pair_start & queue_full;
    assign overrun          = overrun_in_frame | queue_overrun;
    assign push_position    = count - 3'(discard) - 3'(pop);
    assign pushed           = {frame_height, pair_left_base, pair_right_base};
    assign frame_start      = push;

    // Windows that close without a frame give their slots back
    assign left_window_close  = (left_expired & ~left_sof) | (pair_formed & ~push);
    assign right_window_close = (right_expired & ~right_sof) | (pair_formed & ~push);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue <= '0;
            count <= 3'd0;
        end else if (bist_active) begin
            count <= 3'd0;
        end else begin
            for (int i = 0; i < QUEUE_DEPTH; i++) begin
                if (push & (push_position == 3'(i))) begin
                    queue[i] <= pushed;
                end else if (pop & (i < QUEUE_DEPTH - 1)) begin
                    queue[i] <= queue[i+1];
                end
            end
            count <= count - 3'(discard) - 3'(pop) + 3'(push);
        end
    end

    // Eyes inside the newest frame, skip after an overrun. A dropped row
    // stops the newest frame, which still runs out, and pairs are skipped
    // until it has left the queue. After a pair that finds the queue full
    // they are skipped until the output frame ends. A stopped frame that
    // ends early while it waits is not removed, because its unwritten rows
    // have taken slots up to the head's. It leaves at the head without an
    // output frame.
    logic tail_leaves;

    assign tail_leaves = discard | (pop & (count == 3'd1));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            left_in_frame  <= 1'b0;
            right_in_frame <= 1'b0;
            frame_stopped  <= 1'b0;
            skip           <= 1'b0;
            skip_tail      <= 1'b0;
            tail_ended     <= 1'b0;
            input_height   <= 10'd800;
        end else if (bist_active) begin
            left_in_frame  <= 1'b0;
            right_in_frame <= 1'b0;
            frame_stopped  <= 1'b0;
            skip           <= 1'b0;
            skip_tail      <= 1'b0;
            tail_ended     <= 1'b0;
        end else begin
            if (push) begin
                left_in_frame  <= 1'b1;
                right_in_frame <= 1'b1;
                input_height   <= frame_height;
            end else if (short_frame | tail_leaves) begin
                left_in_frame  <= 1'b0;
                right_in_frame <= 1'b0;
            end else begin
                if (left_sof) begin
                    left_in_frame <= 1'b0;
                end
                if (right_sof) begin
                    right_in_frame <= 1'b0;
                end
            end
            if (push | tail_leaves) begin
                frame_stopped <= 1'b0;
            end else if (overrun_in_frame) begin
                frame_stopped <= 1'b1;
            end
            if (push | tail_leaves) begin
                tail_ended <= 1'b0;
            end else if (short_frame & (count >= 3'd2) & frame_stopped) begin
                tail_ended <= 1'b1;
            end
            if (overrun_in_frame) begin
                skip      <= 1'b1;
                skip_tail <= 1'b1;
            end else if (queue_overrun) begin
                skip <= 1'b1;
            end else if ((count == 3'd0) | (skip_tail ? tail_leaves : pop)) begin
                skip      <= 1'b0;
                skip_tail <= 1'b0;
            end
        end
    end

    assign left_write_enable  = left_in_frame & ~frame_stopped & ~bist_active;
    assign right_write_enable = right_in_frame & ~frame_stopped & ~bist_active;

    // ------------------------------------------------------------------------
    // Output frame
    // ------------------------------------------------------------------------

    logic [9:0] rows_begun;
    logic [3:0] row_offset;
    logic       ending;
    logic [9:0] rows_remaining;
    logic [9:0] rows_ahead;
    logic       head_newest;
    logic       left_complete;
    logic       right_complete;
    logic       row_go;
    logic       load_row;
    logic       head_done;
    logic       pop_ready;
    logic [3:0] row_left_slot;
    logic [3:0] row_right_slot;
    logic [3:0] tail_offset;
    logic [3:0] row_left_tail;
    logic [3:0] row_right_tail;
    logic [2:0] row_low;
    logic [2:0] row_high;

    // Output row r waits for input row min(r+5, H-1) in both eyes. The two
    // bounds are compared apart, so that no subtraction precedes the compare.
    assign rows_remaining = head.height - rows_begun;
    assign rows_ahead     = rows_begun + 10'd6;
    assign head_newest    = count == 3'd1;
    assign left_complete  = ~(head_newest & left_in_frame) | (left_rows_done >= rows_ahead) | (left_rows_done >= head.height);
    assign right_complete = ~(head_newest & right_in_frame) | (right_rows_done >= rows_ahead) | (right_rows_done >= head.height);
    assign head_done      = ending | (tail_ended & head_newest) | (rows_begun == head.height);

    // The head leaves the queue while its last pixel but one is issued, so
    // that the next frame's row 0 can follow the last pixel directly.
    assign pop_ready = ~issue_valid | issue_eol | (advance & (issue_x == 11'd1278));
    assign pop       = (count != 3'd0) & head_done & pop_ready & ~bist_active;

    // The flush after a frame ended early clears columns already loaded for
    // a row that never issues, so no row starts in its cycle.
    assign row_go = (count != 3'd0) & ~head_done & left_complete & right_complete
                  & left_row_ready & right_row_ready & ~spline_flush & ~bist_active;
    assign load_row = advance & row_go & (~issue_valid | issue_eol);

    // Row parameters
    assign row_left_slot  = slot_add(head.left_base, row_offset);
    assign row_right_slot = slot_add(head.right_base, row_offset);
    assign tail_offset    = (rows_begun < 10'd4) ? 4'd0 : slot_add(row_offset, 4'd8);
    assign row_left_tail  = slot_add(head.left_base, tail_offset);
    assign row_right_tail = slot_add(head.right_base, tail_offset);
    assign row_low        = (rows_begun < 10'd4) ? 3'(rows_begun) : 3'd4;
    assign row_high       = (rows_remaining <= 10'd6) ? 3'(rows_remaining - 10'd1) : 3'd5;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rows_begun <= 10'd0;
            row_offset <= 4'd0;
            ending     <= 1'b0;
        end else if (bist_active | pop) begin
            rows_begun <= 10'd0;
            row_offset <= 4'd0;
            ending     <= 1'b0;
        end else begin
            if (load_row) begin
                rows_begun <= rows_begun + 10'd1;
                row_offset <= slot_add(row_offset, 4'd1);
            end
            if (end_head) begin
                ending <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Issue stage
    // ------------------------------------------------------------------------

    logic [3:0] issue_left_tail;
    logic [3:0] issue_right_tail;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
            issue_sof   <= 1'b0;
            issue_eol   <= 1'b0;
        end else if (bist_active) begin
            issue_valid <= 1'b0;
            issue_sof   <= 1'b0;
            issue_eol   <= 1'b0;
        end else if (advance) begin
            if (issue_valid & ~issue_eol) begin
                issue_sof <= 1'b0;
                issue_eol <= issue_x == 11'd1278;
            end else if (load_row) begin
                issue_valid <= 1'b1;
                issue_sof   <= rows_begun == 10'd0;
                issue_eol   <= 1'b0;
            end else begin
                issue_valid <= 1'b0;
                issue_sof   <= 1'b0;
                issue_eol   <= 1'b0;
            end
        end
    end

    // While the stage holds no row, or passes on its last pixel, the column
    // and the row parameters follow the row counters. A row taken by
    // load_row finds them loaded, so the row admission logic stays off
    // their enables.
    logic row_open;

    assign row_open = ~issue_valid | (issue_eol & advance);

    always_ff @(posedge clk) begin
        if (row_open) begin
            issue_x          <= 11'd0;
            issue_row_low    <= row_low;
            issue_row_high   <= row_high;
            issue_left_slot  <= row_left_slot;
            issue_right_slot <= row_right_slot;
            issue_left_tail  <= row_left_tail;
            issue_right_tail <= row_right_tail;
        end else if (advance) begin
            issue_x <= issue_x + 11'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Vertical pass schedule
    // ------------------------------------------------------------------------

    // The pass of row q starts once row q-1 is in the issue stage. The pass
    // of the next frame's row 0 waits for this frame's last row.
    logic [9:0] pass_count;
    logic       next_pass_started;
    logic       flush_pending;
    logic       pass_head;
    logic       pass_next;
    logic       pass_go;
    logic       flush_at_pop;

    assign pass_head = (count != 3'd0) & ~head_done & (pass_count < head.height) & (pass_count <= rows_begun);
    assign pass_next = (count >= 3'd2) & ~ending & ~(tail_ended & (count == 3'd2)) & (pass_count == head.height) & (rows_begun == head.height)
                     & ~next_pass_started & ~flush_pending;
    assign pass_go   = (pass_head | pass_next) & left_pass_idle & right_pass_idle & ~pass_start
                     & ~spline_flush & ~pop & ~discard & ~bist_active;

    // A frame that ends early leaves passes for rows that never issue.
    assign flush_at_pop = ending | (tail_ended & head_newest) | flush_pending | (discard & (count == 3'd2) & next_pass_started);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_start        <= 1'b0;
            pass_row          <= 10'd0;
            pass_count        <= 10'd0;
            next_pass_started <= 1'b0;
            flush_pending     <= 1'b0;
            spline_flush      <= 1'b0;
        end else if (bist_active) begin
            pass_start        <= 1'b0;
            pass_count        <= 10'd0;
            next_pass_started <= 1'b0;
            flush_pending     <= 1'b0;
            spline_flush      <= 1'b1;
        end else begin
            pass_start   <= pass_go;
            spline_flush <= pop & flush_at_pop;
            if (pass_go) begin
                pass_row <= pass_head ? pass_count : 10'd0;
            end
            if (pop) begin
                pass_count        <= (next_pass_started & ~flush_at_pop) ? 10'd1 : 10'd0;
                next_pass_started <= 1'b0;
                flush_pending     <= 1'b0;
            end else begin
                if (pass_go & pass_head) begin
                    pass_count <= pass_count + 10'd1;
                end
                if (pass_go & pass_next) begin
                    next_pass_started <= 1'b1;
                end
                if (discard & (count == 3'd2) & next_pass_started) begin
                    next_pass_started <= 1'b0;
                    flush_pending     <= 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Protected slots
    // ------------------------------------------------------------------------

    // Slots from the oldest row the output may still read up to the newest
    // written row are kept. The oldest row moves when a row's first pixel
    // leaves the issue stage, so reads still in flight stay covered.
    logic       f_valid;
    logic [3:0] f_left_tail;
    logic [3:0] f_right_tail;
    logic [3:0] f_span;
    logic [3:0] issue_span;

    assign issue_span = 4'(issue_row_low) + 4'(issue_row_high) + 4'd1;

    // Rows of a stopped frame take their slots unwritten, so the eyes can
    // run more than twelve rows ahead of its output. Every slot is kept
    // while it waits, and while it is issued with more than six rows left,
    // after which the oldest slot alone bounds the kept span again. Once
    // it is ended early, only the slots that the output can still read are
    // kept, up to the last row of the frame ahead of it or of the row in
    // the issue stage, until the next frame's first pixel leaves the issue
    // stage or the output runs empty.
    logic       first_pixel_out;
    logic       keep_all;
    logic       stopped_ended;
    logic       queue_readable;
    frame_t     readable;
    logic [3:0] readable_slots;
    logic [3:0] left_read_top;
    logic [3:0] right_read_top;

    assign first_pixel_out = advance & issue_valid & (issue_x == 11'd0);
    assign stopped_ended   = end_head | ending | (short_frame & (count >= 3'd2)) | tail_ended;
    assign protect_all     = keep_all & frame_stopped & ~stopped_ended & ((count != 3'd0) | issue_valid | f_valid);
    assign protect_range   = keep_all & ~(frame_stopped & ~stopped_ended) & (queue_readable | issue_valid | f_valid);

    assign queue_readable = frame_stopped & (count >= 3'd2) & ~(ending & (count == 3'd2));
    assign readable       = queue[2'(count - 3'd2)];
    assign readable_slots = height_slots(readable.height);
    assign left_read_top  = queue_readable ? slot_add(readable.left_base, readable_slots)
                          : issue_valid    ? slot_add(issue_left_tail, issue_span)
                          :                  slot_add(f_left_tail, f_span);
    assign right_read_top = queue_readable ? slot_add(readable.right_base, readable_slots)
                          : issue_valid    ? slot_add(issue_right_tail, issue_span)
                          :                  slot_add(f_right_tail, f_span);

    assign left_protect_span  = slot_span(left_protect_slot, left_read_top);
    assign right_protect_span = slot_span(right_protect_slot, right_read_top);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            keep_all <= 1'b0;
        end else if (bist_active) begin
            keep_all <= 1'b0;
        end else begin
            keep_all <= (frame_stopped & ((count >= 3'd2) | ((count == 3'd1) & (rows_remaining > 10'd6))))
                      | (keep_all & (issue_valid | f_valid) & ~first_pixel_out);
        end
    end

    // Before the output starts, the oldest slot is the head's base. While
    // the head is also the newest frame, that slot is the eyes' own row 0
    // until they have written twelve rows, which the inputs tell apart.
    logic protect_head;

    assign protect_own = protect_head & (count == 3'd1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            f_valid            <= 1'b0;
            protect_valid      <= 1'b0;
            protect_head       <= 1'b0;
            left_protect_slot  <= 4'd0;
            right_protect_slot <= 4'd0;
        end else if (bist_active) begin
            f_valid       <= 1'b0;
            protect_valid <= 1'b0;
            protect_head  <= 1'b0;
        end else begin
            if (advance) begin
                f_valid <= issue_valid;
            end
            if (first_pixel_out) begin
                protect_valid      <= 1'b1;
                protect_head       <= 1'b0;
                left_protect_slot  <= issue_left_tail;
                right_protect_slot <= issue_right_tail;
            end else if (~issue_valid & ~f_valid) begin
                if (count == 3'd0) begin
                    protect_valid <= 1'b0;
                    protect_head  <= 1'b0;
                end else if (rows_begun == 10'd0) begin
                    protect_valid      <= 1'b1;
                    protect_head       <= 1'b1;
                    left_protect_slot  <= head.left_base;
                    right_protect_slot <= head.right_base;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (advance & issue_valid) begin
            f_left_tail  <= issue_left_tail;
            f_right_tail <= issue_right_tail;
            f_span       <= issue_span;
        end
    end

    // ------------------------------------------------------------------------
    // Status events
    // ------------------------------------------------------------------------

    // A frame counts once its last pixel has left the issue stage
    logic done_armed;
    logic done_leaving;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_armed   <= 1'b0;
            done_leaving <= 1'b0;
        end else if (bist_active) begin
            done_armed   <= 1'b0;
            done_leaving <= 1'b0;
        end else begin
            done_leaving <= (done_armed | (pop & issue_valid & (rows_begun != 10'd0))) & advance & issue_eol;
            if (pop & issue_valid & (rows_begun != 10'd0)) begin
                done_armed <= ~(advance & issue_eol);
            end else if (advance & issue_eol) begin
                done_armed <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ev_unpaired_left  <= 1'b0;
            ev_unpaired_right <= 1'b0;
            ev_overrun        <= 1'b0;
            ev_short_frame    <= 1'b0;
            ev_frame_done     <= 1'b0;
            frame_active      <= 1'b0;
        end else begin
            ev_unpaired_left  <= left_unpaired & ~bist_active;
            ev_unpaired_right <= right_unpaired & ~bist_active;
            ev_overrun        <= overrun & ~bist_active;
            ev_short_frame    <= short_frame & ~bist_active;
            ev_frame_done     <= (pop & ~issue_valid & (rows_begun != 10'd0)) | done_leaving;
            frame_active      <= (count != 3'd0) | issue_valid | f_valid;

            // A slot being written is never one the output reads
            if (left_write) begin
                assert (!(issue_valid & slot_in_window(left_write_slot, issue_left_tail, issue_span)));
                assert (!(f_valid & slot_in_window(left_write_slot, f_left_tail, f_span)));
            end
            if (right_write) begin
                assert (!(issue_valid & slot_in_window(right_write_slot, issue_right_tail, issue_span)));
                assert (!(f_valid & slot_in_window(right_write_slot, f_right_tail, f_span)));
            end
        end
    end

endmodule
