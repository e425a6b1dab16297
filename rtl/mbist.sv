// ============================================================================
// mbist.sv    March C- sequencer for the ten SRAM macros
// ============================================================================

module mbist #(
    parameter int DRAIN_CYCLES   = 16,
    parameter int GAP_CYCLES     = 4,
    parameter int RELEASE_CYCLES = 32,
    parameter int READ_LATENCY   = 2
) (
    input  logic             clk,
    input  logic             rst_n,

    // Start handshake, request from tck
    input  logic             bist_request,
    output logic             bist_acknowledge,
    output logic             bist_ready,

    // Results
    output logic             bist_busy,
    output logic [9:0]       bist_macro_done,
    output logic [9:0]       bist_macro_fail,
    output logic             bist_done,
    output logic             bist_fail,
    output logic             ev_bist_start,

    // Datapath stop
    output logic             bist_active,
    output logic             bist_hold,

    // Macro BIST pins
    output logic             bist_en,
    output logic             bist_a_men,
    output logic             bist_a_wen,
    output logic             bist_a_ren,
    output logic [9:0]       bist_a_addr,
    output logic [31:0]      bist_a_din,
    output logic             bist_b_men,
    output logic             bist_b_wen,
    output logic             bist_b_ren,
    output logic [9:0]       bist_b_addr,
    output logic [31:0]      bist_b_din,
    output logic             bist_grid_men,

    // Read registers at the macros
    input  logic [3:0][31:0] bist_a_dout_left,
    input  logic [3:0][31:0] bist_b_dout_left,
    input  logic [3:0][31:0] bist_a_dout_right,
    input  logic [3:0][31:0] bist_b_dout_right,
    input  logic [31:0]      bist_grid_dout_left,
    input  logic [31:0]      bist_grid_dout_right
);

    // ------------------------------------------------------------------------
    // Start handshake
    // ------------------------------------------------------------------------

    logic request_core;
    logic request_seen;
    logic request_valid;
    logic request_live;
    logic start;

    sync_cell u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (bist_request),
        .q     (request_core)
    );

    // A request still high when rst_n ends was made while the domain was in
    // reset. It is acknowledged but starts no run. The synchronizer holds a
    // sample from after the reset from the second edge on and request_seen
    // from the third, so a start waits for request_live.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_ready    <= 1'b0;
            request_valid <= 1'b0;
            request_live  <= 1'b0;
            request_seen  <= 1'b0;
        end else begin
            bist_ready    <= 1'b1;
            request_valid <= bist_ready;
            request_live  <= request_valid;
            request_seen  <= request_core;
        end
    end

    assign bist_acknowledge = request_seen;

    // ------------------------------------------------------------------------
    // Run control
    // ------------------------------------------------------------------------

    typedef enum logic [2:0] {
        IDLE,
        DRAIN,
        HOLD_LEAD,
        ENABLE_LEAD,
        MARCH,
        ENABLE_TRAIL,
        HOLD_TRAIL,
        RELEASE
    } state_t;

    state_t     state;
    logic [5:0] wait_count;
    logic       wait_over;
    logic       march_over;

    assign start = request_core & ~request_seen & request_live & (state == IDLE);

    always_comb begin
        case (state)
            DRAIN:   wait_over = (wait_count == 6'(DRAIN_CYCLES - 1));
            RELEASE: wait_over = (wait_count == 6'(RELEASE_CYCLES - 1));
            default: wait_over = (wait_count == 6'(GAP_CYCLES - 1));
        endcase
    end

    // The datapath stops on bist_active and drains before bist_hold closes
    // the functional enables. BIST_EN changes only inside the hold, with
    // idle cycles on both sides. Done is set halfway through the release
    // and busy falls at its end, so that a reader in another clock domain
    // never sees done before the last fail or idle before done.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state           <= IDLE;
            wait_count      <= '0;
            bist_busy       <= 1'b0;
            bist_active     <= 1'b0;
            bist_hold       <= 1'b0;
            bist_en         <= 1'b0;
            bist_macro_done <= '0;
            bist_done       <= 1'b0;
            ev_bist_start   <= 1'b0;
        end else begin
            ev_bist_start <= start;
            if (state != IDLE && state != MARCH) begin
                wait_count <= wait_count + 6'd1;
            end

            case (state)
                IDLE: begin
                    if (start) begin
                        state           <= DRAIN;
                        wait_count      <= '0;
                        bist_busy       <= 1'b1;
                        bist_active     <= 1'b1;
                        bist_macro_done <= '0;
                        bist_done       <= 1'b0;
                    end
                end
                DRAIN: begin
                    if (wait_over) begin
                        state      <= HOLD_LEAD;
                        wait_count <= '0;
                        bist_hold  <= 1'b1;
                    end
                end
                HOLD_LEAD: begin
                    if (wait_over) begin
                        state      <= ENABLE_LEAD;
                        wait_count <= '0;
                        bist_en    <= 1'b1;
                    end
                end
                ENABLE_LEAD: begin
                    if (wait_over) begin
                        state <= MARCH;
                    end
                end
                MARCH: begin
                    if (march_over) begin
                        state      <= ENABLE_TRAIL;
                        wait_count <= '0;
                    end
                end
                ENABLE_TRAIL: begin
                    if (wait_over) begin
                        state      <= HOLD_TRAIL;
                        wait_count <= '0;
                        bist_en    <= 1'b0;
                    end
                end
                HOLD_TRAIL: begin
                    if (wait_over) begin
                        state      <= RELEASE;
                        wait_count <= '0;
                        bist_hold  <= 1'b0;
                    end
                end
                default: begin
                    if (wait_count == 6'(RELEASE_CYCLES / 2)) begin
                        bist_macro_done <= '1;
                        bist_done       <= 1'b1;
                    end
                    if (wait_over) begin
                        state       <= IDLE;
                        bist_busy   <= 1'b0;
                        bist_active <= 1'b0;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // March C- counters
    // ------------------------------------------------------------------------

    // Passes: port A solid, port A checkerboard, port B solid, port B
    // checkerboard. Elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1)
    // down(r1,w0) up(r0).
    logic [1:0] pass;
    logic [2:0] element;
    logic       step;
    logic [9:0] address;
    logic       op_read;
    logic       op_write;
    logic       op_value;
    logic       last_step;
    logic       descending;
    logic       last_address;
    logic       turn_in_place;
    logic       port_b_pass;
    logic       checker_pass;

    assign port_b_pass   = pass[1];
    assign checker_pass  = pass[0];
    assign op_read       = (element != 3'd0) & ~step;
    assign op_write      = (element == 3'd0) | ((element != 3'd5) & step);
    assign last_step     = (element == 3'd0) | (element == 3'd5) | step;
    assign descending    = (element == 3'd3) | (element == 3'd4);
    assign last_address  = descending ? (address == 10'd0) : (address == 10'd1023);
    assign turn_in_place = (element == 3'd2) | (element == 3'd4);
    assign march_over    = (state == MARCH) & last_step & last_address & (element == 3'd5) & (pass == 2'd3);

    always_comb begin
        case (element)
            3'd1, 3'd3: op_value = step;
            3'd2, 3'd4: op_value = ~step;
            default:    op_value = 1'b0;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass    <= '0;
            element <= '0;
            step    <= 1'b0;
            address <= '0;
        end else if (state != MARCH) begin
            pass    <= '0;
            element <= '0;
            step    <= 1'b0;
            address <= '0;
        end else if (!last_step) begin
            step <= 1'b1;
        end else begin
            step <= 1'b0;
            if (!(last_address && turn_in_place)) begin
                address <= descending ? address - 10'd1 : address + 10'd1;
            end
            if (last_address) begin
                if (element == 3'd5) begin
                    element <= '0;
                    pass    <= pass + 2'd1;
                end else begin
                    element <= element + 3'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Macro pins
    // ------------------------------------------------------------------------

    logic [31:0] op_word;
    logic        access;

    // Checkerboard: 0 is 55555555 at even and AAAAAAAA at odd addresses
    assign op_word = {32{op_value}} ^ (checker_pass ? (address[0] ? 32'hAAAA_AAAA : 32'h5555_5555) : 32'h0);
    assign access  = (state == MARCH);

    // Port A and port B share the address and data registers; only the
    // memory enables tell the passes apart. The grid stores have 512 words
    // and join the port A passes in the lower half of each sweep.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_a_men    <= 1'b0;
            bist_b_men    <= 1'b0;
            bist_grid_men <= 1'b0;
            bist_a_wen    <= 1'b0;
            bist_a_ren    <= 1'b0;
            bist_a_addr   <= '0;
            bist_a_din    <= '0;
        end else begin
            bist_a_men    <= access & ~port_b_pass;
            bist_b_men    <= access & port_b_pass;
            bist_grid_men <= access & ~port_b_pass & ~address[9];
            bist_a_wen    <= access & op_write;
            bist_a_ren    <= access & op_read;
            if (access) begin
                bist_a_addr <= address;
                bist_a_din  <= op_word;
            end
        end
    end

    assign bist_b_wen  = bist_a_wen;
    assign bist_b_ren  = bist_a_ren;
    assign bist_b_addr = bist_a_addr;
    assign bist_b_din  = bist_a_din;

    // ------------------------------------------------------------------------
    // Expected data
    // ------------------------------------------------------------------------

    // Stage 0 launches with the pins. The macro reads at the next edge and
    // the read registers beside it take the word one edge later, so the
    // expected word waits READ_LATENCY edges.
    logic [READ_LATENCY:0]       compare_valid;
    logic [READ_LATENCY:0]       compare_port_b;
    logic [READ_LATENCY:0]       compare_grid;
    logic [READ_LATENCY:0][31:0] compare_expected;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            compare_valid    <= '0;
            compare_port_b   <= '0;
            compare_grid     <= '0;
            compare_expected <= '0;
        end else begin
            compare_valid[0]    <= access & op_read;
            compare_port_b[0]   <= port_b_pass;
            compare_grid[0]     <= ~port_b_pass & ~address[9];
            compare_expected[0] <= op_word;
            for (int stage = 1; stage <= READ_LATENCY; stage++) begin
                compare_valid[stage]    <= compare_valid[stage-1];
                compare_port_b[stage]   <= compare_port_b[stage-1];
                compare_grid[stage]     <= compare_grid[stage-1];
                compare_expected[stage] <= compare_expected[stage-1];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Comparators
    // ------------------------------------------------------------------------

    logic              line_compare;
    logic              grid_compare;
    logic [7:0][31:0]  line_actual;
    logic [1:0][31:0]  grid_actual;
    logic [31:0]       expected;

    assign line_compare = compare_valid[READ_LATENCY];
    assign grid_compare = compare_valid[READ_LATENCY] & compare_grid[READ_LATENCY];
    assign expected     = compare_expected[READ_LATENCY];
    assign grid_actual  = {bist_grid_dout_right, bist_grid_dout_left};

    for (genvar bank = 0; bank < 4; bank++) begin : g_line_actual
        assign line_actual[bank]     = compare_port_b[READ_LATENCY] ? bist_b_dout_left[bank] : bist_a_dout_left[bank];
        assign line_actual[bank + 4] = compare_port_b[READ_LATENCY] ? bist_b_dout_right[bank] : bist_a_dout_right[bank];
    end

    for (genvar macro = 0; macro < 8; macro++) begin : g_line_compare
        mbist_compare u_compare (
            .clk      (clk),
            .rst_n    (rst_n),
            .clear    (start),
            .compare  (line_compare),
            .expected (expected),
            .actual   (line_actual[macro]),
            .fail     (bist_macro_fail[macro])
        );
    end

    for (genvar macro = 0; macro < 2; macro++) begin : g_grid_compare
        mbist_compare u_compare (
            .clk      (clk),
            .rst_n    (rst_n),
            .clear    (start),
            .compare  (grid_compare),
            .expected (expected),
            .actual   (grid_actual[macro]),
            .fail     (bist_macro_fail[macro + 8])
        );
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_fail <= 1'b0;
        end else begin
            bist_fail <= |bist_macro_fail;
        end
    end

endmodule
