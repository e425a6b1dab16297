// ============================================================================
// ring_node.sv    Register ring node, register file and core crossings
// ============================================================================

module ring_node (
    // Ring, ring_clk
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic [7:0]  ring_in_data,
    input  logic        ring_in_frame,
    output logic [7:0]  ring_out_data,
    output logic        ring_out_frame,

    // Core side, clk
    input  logic        clk,
    input  logic        clk_rst_n,

    // Grid stores
    output logic        grid_req_left,
    output logic        grid_req_right,
    output logic        grid_we,
    output logic [8:0]  grid_addr,
    output logic [31:0] grid_wdata,
    input  logic [31:0] grid_rdata_left,
    input  logic        grid_rvalid_left,
    input  logic [31:0] grid_rdata_right,
    input  logic        grid_rvalid_right,

    // Frame control
    output logic [9:0]  frame_height,
    output logic        frames_allowed,

    // Status events and levels
    input  logic        ev_unpaired_left,
    input  logic        ev_unpaired_right,
    input  logic        ev_overrun,
    input  logic        ev_short_frame,
    input  logic        ev_format_left,
    input  logic        ev_format_right,
    input  logic        ev_row_clamp_left,
    input  logic        ev_row_clamp_right,
    input  logic        ev_frame_done,
    input  logic        ev_bist_start,
    input  logic        frame_active,
    input  logic        bist_done,
    input  logic        bist_fail
);

    localparam logic [31:0] ID_VALUE       = 32'h4D52_0100;
    localparam logic [9:0]  HEIGHT_DEFAULT = 10'd800;
    localparam int          EVENT_COUNT    = 10;

    // ========================================================================
    // Handshake timing
    // ========================================================================
    //
    // Every control bit crosses in a two-flop sync_cell. In the worst case a
    // change is acted on at the fourth destination edge (one edge lost to
    // metastability, two stages, one register): 37.7 ns at 106 MHz, 80 ns at
    // 50 MHz.
    //
    // Grid write, byte 7 at ring edge 0: grid_req by 37.7 ns, and the slot is
    // free again at ring edge 10. Writes can come every 9 ring edges, so two
    // slots take turns.
    // Grid read, byte 3 at ring edge 0: the data is held on the clk side by
    // 66 ns and in read_data at ring edge 7, two edges before byte 12. Reads
    // to this node can start every 5 ring edges when packets are cut short,
    // so a read request is a toggle and does not wait for the last one.
    // FRAME_HEIGHT: the clk copy follows a write within 80 ns.
    // Events: stretched to four clk cycles (37.7 ns, more than one ring
    // period), so a sticky bit is set within 5 ring edges.
    //
    // Neither side takes a grid request or a status event that was raised
    // while it was in reset. The FRAME_HEIGHT copy is taken, because it
    // carries the register's present value. A ring reset must last 16 ring
    // cycles so that every clk-side acknowledge has followed the cleared
    // requests before the ring side leaves reset.

    // ========================================================================
    // Core crossings, clk side
    // ========================================================================

    logic [1:0]       write_request;
    logic             read_request;
    logic             height_request;
    logic             grid_lost;
    logic [1:0]       write_hold_right;
    logic [1:0][8:0]  write_hold_address;
    logic [1:0][31:0] write_hold_data;
    logic             read_hold_right;
    logic [8:0]       read_hold_address;
    logic [9:0]       height_hold;

    logic [1:0]       write_request_core;
    logic             read_request_core;
    logic             height_request_core;
    logic             grid_lost_core;

    for (genvar slot = 0; slot < 2; slot++) begin : g_write_request_sync
        sync_cell u_sync (
            .clk   (clk),
            .rst_n (clk_rst_n),
            .d     (write_request[slot]),
            .q     (write_request_core[slot])
        );
    end

    sync_cell u_read_request_sync (
        .clk   (clk),
        .rst_n (clk_rst_n),
        .d     (read_request),
        .q     (read_request_core)
    );

    sync_cell u_height_request_sync (
        .clk   (clk),
        .rst_n (clk_rst_n),
        .d     (height_request),
        .q     (height_request_core)
    );

    // Reset value 1 keeps new frames blocked until the ring says otherwise
    sync_cell #(
        .RESET_VALUE (1'b1)
    ) u_grid_lost_sync (
        .clk   (clk),
        .rst_n (clk_rst_n),
        .d     (grid_lost),
        .q     (grid_lost_core)
    );

    assign frames_allowed = ~grid_lost_core;

    // ------------------------------------------------------------------------
    // Grid access arbiter
    // ------------------------------------------------------------------------

    logic        core_up;
    logic        core_settled;
    logic        core_live;
    logic [1:0]  write_ack;
    logic        read_ack;
    logic        read_served;
    logic        read_busy;
    logic        read_from_right;
    logic [1:0]  read_timer;
    logic [31:0] read_data_core;
    logic [1:0]  write_pending;
    logic        read_pending;
    logic        grant_write0;
    logic        grant_write1;
    logic        grant_read;
    logic        read_returned;
    logic        read_timeout;

    // The request synchronizers hold samples from after the reset from the
    // second edge on. At the third, requests still pending were raised
    // while this side was in reset: they are acknowledged and not performed.
    always_ff @(posedge clk or negedge clk_rst_n) begin
        if (!clk_rst_n) begin
            core_up      <= 1'b0;
            core_settled <= 1'b0;
            core_live    <= 1'b0;
        end else begin
            core_up      <= 1'b1;
            core_settled <= core_up;
            core_live    <= core_settled;
        end
    end

    assign write_pending = write_request_core & ~write_ack & {2{core_live}};
    assign read_pending  = (read_request_core != read_served) & ~read_busy & core_live;
    assign grant_write0  = write_pending[0];
    assign grant_write1  = write_pending[1] & ~write_pending[0];
    assign grant_read    = read_pending & ~write_pending[0] & ~write_pending[1];
    assign read_returned = read_from_right ? grid_rvalid_right : grid_rvalid_left;
    assign read_timeout  = (read_timer == 2'd3);

    // One request a cycle, writes first. A read that gets no grid_rvalid
    // still completes after a few cycles so that the ring never waits.
    always_ff @(posedge clk or negedge clk_rst_n) begin
        if (!clk_rst_n) begin
            grid_req_left   <= 1'b0;
            grid_req_right  <= 1'b0;
            grid_we         <= 1'b0;
            grid_addr       <= '0;
            grid_wdata      <= '0;
            write_ack       <= '0;
            read_ack        <= 1'b0;
            read_served     <= 1'b0;
            read_busy       <= 1'b0;
            read_from_right <= 1'b0;
            read_timer      <= '0;
            read_data_core  <= '0;
        end else begin
            grid_req_left  <= 1'b0;
            grid_req_right <= 1'b0;

            if (grant_write0) begin
                grid_req_left  <= ~write_hold_right[0];
                grid_req_right <= write_hold_right[0];
                grid_we        <= 1'b1;
                grid_addr      <= write_hold_address[0];
                grid_wdata     <= write_hold_data[0];
            end else if (grant_write1) begin
                grid_req_left  <= ~write_hold_right[1];
                grid_req_right <= write_hold_right[1];
                grid_we        <= 1'b1;
                grid_addr      <= write_hold_address[1];
                grid_wdata     <= write_hold_data[1];
            end else if (grant_read) begin
                grid_req_left  <= ~read_hold_right;
                grid_req_right <= read_hold_right;
                grid_we        <= 1'b0;
                grid_addr      <= read_hold_address;
            end

            // Write acknowledge
            for (int slot = 0; slot < 2; slot++) begin
                if (!write_request_core[slot]) begin
                    write_ack[slot] <= 1'b0;
                end
            end
            if (grant_write0) begin
                write_ack[0] <= 1'b1;
            end
            if (grant_write1) begin
                write_ack[1] <= 1'b1;
            end

            // Read return, the acknowledge toggle follows the request taken
            if (grant_read) begin
                read_served     <= read_request_core;
                read_busy       <= 1'b1;
                read_from_right <= read_hold_right;
                read_timer      <= '0;
            end else if (read_busy) begin
                read_timer <= read_timer + 2'd1;
                if (read_returned) begin
                    read_data_core <= read_from_right ? grid_rdata_right : grid_rdata_left;
                end
                if (read_returned || read_timeout) begin
                    read_busy <= 1'b0;
                    read_ack  <= read_served;
                end
            end

            // Requests left from the reset
            if (!core_live) begin
                write_ack   <= write_request_core;
                read_served <= read_request_core;
                read_ack    <= read_request_core;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Frame height copy
    // ------------------------------------------------------------------------

    logic height_ack;

    always_ff @(posedge clk or negedge clk_rst_n) begin
        if (!clk_rst_n) begin
            frame_height <= HEIGHT_DEFAULT;
            height_ack   <= 1'b0;
        end else begin
            if (height_request_core && !height_ack) begin
                frame_height <= height_hold;
            end
            height_ack <= height_request_core;
        end
    end

    // ------------------------------------------------------------------------
    // Event stretchers and status levels
    // ------------------------------------------------------------------------

    logic [EVENT_COUNT-1:0]      event_pulse;
    logic [EVENT_COUNT-1:0][1:0] event_count;
    logic [EVENT_COUNT-1:0]      event_level;
    logic [2:0]                  level_core;

    assign event_pulse = {ev_bist_start,
                          ev_frame_done,
                          ev_row_clamp_right,
                          ev_row_clamp_left,
                          ev_format_right,
                          ev_format_left,
                          ev_short_frame,
                          ev_overrun,
                          ev_unpaired_right,
                          ev_unpaired_left};

    always_ff @(posedge clk or negedge clk_rst_n) begin
        if (!clk_rst_n) begin
            event_count <= '0;
            event_level <= '0;
            level_core  <= '0;
        end else begin
            for (int index = 0; index < EVENT_COUNT; index++) begin
                if (event_pulse[index]) begin
                    event_count[index] <= 2'd3;
                end else if (event_count[index] != 2'd0) begin
                    event_count[index] <= event_count[index] - 2'd1;
                end
                event_level[index] <= event_pulse[index] | (event_count[index] != 2'd0);
            end
            level_core <= {frame_active, bist_fail, bist_done};
        end
    end

    // ========================================================================
    // Core crossings, ring side
    // ========================================================================

    logic [1:0]             write_ack_ring;
    logic                   read_ack_ring;
    logic                   height_ack_ring;
    logic                   core_up_ring;
    logic [EVENT_COUNT-1:0] event_ring;
    logic [2:0]             level_ring;

    for (genvar slot = 0; slot < 2; slot++) begin : g_write_ack_sync
        sync_cell u_sync (
            .clk   (ring_clk),
            .rst_n (ring_rst_n),
            .d     (write_ack[slot]),
            .q     (write_ack_ring[slot])
        );
    end

    sync_cell u_read_ack_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (read_ack),
        .q     (read_ack_ring)
    );

    sync_cell u_height_ack_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (height_ack),
        .q     (height_ack_ring)
    );

    sync_cell u_core_up_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (core_up),
        .q     (core_up_ring)
    );

    for (genvar index = 0; index < EVENT_COUNT; index++) begin : g_event_sync
        sync_cell u_sync (
            .clk   (ring_clk),
            .rst_n (ring_rst_n),
            .d     (event_level[index]),
            .q     (event_ring[index])
        );
    end

    // An event level still high when ring_rst_n ends belongs to an event
    // during the reset, so each event is taken only once its level has been
    // seen low. The synchronizers hold samples from after the reset from the
    // second edge on.
    logic [1:0]             event_settle;
    logic [EVENT_COUNT-1:0] event_armed;
    logic [EVENT_COUNT-1:0] event_taken;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            event_settle <= '0;
            event_armed  <= '0;
        end else begin
            event_settle <= {event_settle[0], 1'b1};
            if (event_settle[1]) begin
                event_armed <= event_armed | ~event_ring;
            end
        end
    end

    assign event_taken = event_ring & event_armed;

    for (genvar index = 0; index < 3; index++) begin : g_level_sync
        sync_cell u_sync (
            .clk   (ring_clk),
            .rst_n (ring_rst_n),
            .d     (level_core[index]),
            .q     (level_ring[index])
        );
    end

    // ========================================================================
    // Packet decode
    // ========================================================================

    logic [4:0]  byte_index;
    logic        frame_previous;
    logic        aligned;
    logic        accept;
    logic        packet_byte;
    logic        execute;
    logic        command_write;
    logic [7:0]  address_high;
    logic [7:2]  address_low;
    logic [31:8] write_data;
    logic [31:0] read_data;

    // A node leaving reset inside a packet drops the rest of it, so that the
    // next node never sees a fragment with a data byte in the hop position.
    // The frame bit is sampled through reset, so a packet that starts on the
    // first edge out of reset is taken whole.
    always_ff @(posedge ring_clk) begin
        frame_previous <= ring_in_frame;
    end

    assign accept      = aligned | ~frame_previous;
    assign packet_byte = ring_in_frame & accept;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            byte_index <= '0;
            aligned    <= 1'b0;
        end else begin
            aligned <= ~ring_in_frame | accept;
            if (!ring_in_frame) begin
                byte_index <= '0;
            end else if (byte_index != 5'd16) begin
                byte_index <= byte_index + 5'd1;
            end
        end
    end

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            execute       <= 1'b0;
            command_write <= 1'b0;
            address_high  <= '0;
            address_low   <= '0;
            write_data    <= '0;
        end else if (packet_byte) begin
            case (byte_index)
                5'd0: execute       <= (ring_in_data == 8'h00);
                5'd1: command_write <= ring_in_data[0];
                5'd2: address_high  <= ring_in_data;
                5'd3: address_low   <= ring_in_data[7:2];
                5'd4: write_data[31:24] <= ring_in_data;
                5'd5: write_data[23:16] <= ring_in_data;
                5'd6: write_data[15:8]  <= ring_in_data;
                default: ;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Commands
    // ------------------------------------------------------------------------

    logic        write_now;
    logic        read_start;
    logic        read_local;
    logic [31:0] write_value;
    logic        grid_left_page;
    logic        grid_right_page;
    logic        grid_read_page;
    logic [8:0]  grid_read_index;
    logic        local_page;

    assign write_now   = packet_byte & execute & command_write & (byte_index == 5'd7);
    assign read_start  = packet_byte & execute & ~command_write & (byte_index == 5'd3);
    assign read_local  = packet_byte & execute & ~command_write & (byte_index == 5'd4);
    assign write_value = {write_data, ring_in_data};

    // Pages: 0x10xx to 0x17xx left grid, 0x20xx to 0x27xx right grid
    assign grid_left_page  = (address_high[7:3] == 5'b00010);
    assign grid_right_page = (address_high[7:3] == 5'b00100);
    assign local_page      = (address_high == 8'h00) & (address_low[7:4] == 4'h0);

    // Byte 3 is still on the input when a grid read starts
    assign grid_read_page  = grid_left_page | grid_right_page;
    assign grid_read_index = {address_high[2:0], ring_in_data[7:2]};

    // ------------------------------------------------------------------------
    // Grid requests
    // ------------------------------------------------------------------------

    logic [1:0] write_slot_free;
    logic       grid_write;
    logic       write_to_slot0;
    logic       write_to_slot1;
    logic       grid_read;
    logic       read_waiting;
    logic       read_stale;
    logic       read_returned_ring;

    assign write_slot_free    = ~write_request & ~write_ack_ring;
    assign grid_write         = write_now & (grid_left_page | grid_right_page) & core_up_ring;
    assign write_to_slot0     = grid_write & write_slot_free[0];
    assign write_to_slot1     = grid_write & ~write_slot_free[0] & write_slot_free[1];
    assign grid_read          = read_start & grid_read_page & core_up_ring;
    assign read_returned_ring = read_waiting & ~read_stale & (read_ack_ring == read_request);

    // Held request fields have no reset. The clk side takes them only after
    // a request change, and a ring reset in mid-request must not change them.
    always_ff @(posedge ring_clk) begin
        if (write_to_slot0) begin
            write_hold_right[0]   <= grid_right_page;
            write_hold_address[0] <= {address_high[2:0], address_low[7:2]};
            write_hold_data[0]    <= write_value;
        end
        if (write_to_slot1) begin
            write_hold_right[1]   <= grid_right_page;
            write_hold_address[1] <= {address_high[2:0], address_low[7:2]};
            write_hold_data[1]    <= write_value;
        end
        if (grid_read) begin
            read_hold_right   <= grid_right_page;
            read_hold_address <= grid_read_index;
        end
    end

    // A read started while the last one is still unanswered (a cut packet)
    // toggles the request again. read_stale then waits out the older answer
    // so that it is not taken for the new one.
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            write_request <= '0;
            read_request  <= 1'b0;
            read_stale    <= 1'b0;
            read_waiting  <= 1'b0;
        end else begin
            for (int slot = 0; slot < 2; slot++) begin
                if (write_ack_ring[slot]) begin
                    write_request[slot] <= 1'b0;
                end
            end
            if (write_to_slot0) begin
                write_request[0] <= 1'b1;
            end
            if (write_to_slot1) begin
                write_request[1] <= 1'b1;
            end

            if (grid_read) begin
                read_request <= ~read_request;
                read_stale   <= (read_ack_ring != read_request);
            end else if (read_ack_ring != read_request) begin
                read_stale <= 1'b0;
            end
            if (read_start) begin
                read_waiting <= grid_read;
            end else if (read_returned_ring) begin
                read_waiting <= 1'b0;
            end
        end
    end

    // ========================================================================
    // Register file
    // ========================================================================

    logic [9:0]  height_register;
    logic        height_dirty;
    logic [8:0]  sticky;
    logic [8:0]  sticky_set;
    logic [8:0]  sticky_clear;
    logic [15:0] frame_count;
    logic        frame_done_seen;
    logic        height_write;
    logic        status_write;
    logic [31:0] status_value;

    assign height_write = write_now & local_page & (address_low[3:2] == 2'd1)
                        & (write_value != 32'd0) & (write_value <= 32'd800);
    assign status_write = write_now & local_page & (address_low[3:2] == 2'd2);

    // A reset of the core side, or a BIST start, loses the grid contents
    assign sticky_set   = {event_taken[7:0], event_taken[9] | ~core_up_ring};
    assign sticky_clear = status_write ? write_value[8:0] : 9'd0;
    assign status_value = {20'd0, level_ring[2], level_ring[1], level_ring[0], sticky};

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            height_register <= HEIGHT_DEFAULT;
            sticky          <= 9'h001;
            frame_count     <= '0;
            frame_done_seen <= 1'b0;
        end else begin
            if (height_write) begin
                height_register <= write_value[9:0];
            end

            // A set in the same cycle as a clear wins
            sticky <= (sticky & ~sticky_clear) | sticky_set;

            frame_done_seen <= event_ring[8];
            if (!core_up_ring) begin
                frame_count <= '0;
            end else if (event_taken[8] && !frame_done_seen) begin
                frame_count <= frame_count + 16'd1;
            end
        end
    end

    assign grid_lost = sticky[0];

    // ------------------------------------------------------------------------
    // Frame height handshake
    // ------------------------------------------------------------------------

    // The copy is sent again after any write and after a reset of either
    // side, because both sides restart from 800 and the core side may have
    // lost a copy in flight.
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            height_request <= 1'b0;
            height_dirty   <= 1'b1;
        end else begin
            if (height_request && height_ack_ring) begin
                height_request <= 1'b0;
            end else if (!height_request && !height_ack_ring && height_dirty) begin
                height_request <= 1'b1;
            end

            if (height_write || !core_up_ring) begin
                height_dirty <= 1'b1;
            end else if (!height_request && !height_ack_ring) begin
                height_dirty <= 1'b0;
            end
        end
    end

    always_ff @(posedge ring_clk) begin
        if (!height_request && !height_ack_ring && height_dirty) begin
            height_hold <= height_register;
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    logic [31:0] local_value;

    always_comb begin
        case (address_low[3:2])
            2'd0:    local_value = ID_VALUE;
            2'd1:    local_value = {22'd0, height_register};
            2'd2:    local_value = status_value;
            default: local_value = {16'd0, frame_count};
        endcase
    end

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            read_data <= '0;
        end else begin
            if (read_start) begin
                read_data <= '0;
            end else if (read_local && local_page) begin
                read_data <= local_value;
            end else if (read_returned_ring) begin
                read_data <= read_data_core;
            end
        end
    end

    // ========================================================================
    // Ring output, one ring_clk a node
    // ========================================================================

    logic [7:0] out_next;
    logic       read_reply;

    assign read_reply = execute & ~command_write & (byte_index[4:2] == 3'd3);

    always_comb begin
        out_next = ring_in_data;
        if (packet_byte) begin
            if (byte_index == 5'd0) begin
                out_next = ring_in_data - 8'd1;
            end else if (byte_index == 5'd1 && execute) begin
                out_next = ring_in_data | 8'h80;
            end else if (read_reply) begin
                case (byte_index[1:0])
                    2'd0:    out_next = read_data[31:24];
                    2'd1:    out_next = read_data[23:16];
                    2'd2:    out_next = read_data[15:8];
                    default: out_next = read_data[7:0];
                endcase
            end
        end
    end

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_out_data  <= '0;
            ring_out_frame <= 1'b0;
        end else begin
            ring_out_data  <= out_next;
            ring_out_frame <= packet_byte;
        end
    end

endmodule
