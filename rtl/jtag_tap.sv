// ============================================================================
// jtag_tap.sv    IEEE 1149.1 test access port with MBIST register
// ============================================================================

module jtag_tap (
    input  logic       tck,
    input  logic       trst_n,
    input  logic       tms,
    input  logic       tdi,
    output logic       tdo,
    output logic       tdo_enable,

    // MBIST, start request to clk and results from clk
    output logic       bist_request,
    input  logic       bist_acknowledge,
    input  logic       bist_busy,
    input  logic       bist_ready,
    input  logic [9:0] bist_macro_done,
    input  logic [9:0] bist_macro_fail
);

    localparam logic [31:0] IDCODE_VALUE = 32'h1B5E_C0C3;
    localparam logic [3:0]  IR_CAPTURE   = 4'b0101;
    localparam logic [3:0]  IR_IDCODE    = 4'b0001;
    localparam logic [3:0]  IR_MBIST     = 4'b1000;

    // ------------------------------------------------------------------------
    // Controller
    // ------------------------------------------------------------------------

    localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
    localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
    localparam logic [3:0] SELECT_DR_SCAN   = 4'h7;
    localparam logic [3:0] CAPTURE_DR       = 4'h6;
    localparam logic [3:0] SHIFT_DR         = 4'h2;
    localparam logic [3:0] EXIT1_DR         = 4'h1;
    localparam logic [3:0] PAUSE_DR         = 4'h3;
    localparam logic [3:0] EXIT2_DR         = 4'h0;
    localparam logic [3:0] UPDATE_DR        = 4'h5;
    localparam logic [3:0] SELECT_IR_SCAN   = 4'h4;
    localparam logic [3:0] CAPTURE_IR       = 4'hE;
    localparam logic [3:0] SHIFT_IR         = 4'hA;
    localparam logic [3:0] EXIT1_IR         = 4'h9;
    localparam logic [3:0] PAUSE_IR         = 4'hB;
    localparam logic [3:0] EXIT2_IR         = 4'h8;
    localparam logic [3:0] UPDATE_IR        = 4'hD;

    logic [3:0] state;
    logic [3:0] state_next;

    always_comb begin
        case (state)
            TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
            SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
            CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
            SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
            default:          state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
        endcase
    end

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= state_next;
        end
    end

    // ------------------------------------------------------------------------
    // Instruction register
    // ------------------------------------------------------------------------

    logic [3:0] instruction;
    logic [3:0] instruction_shift;

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            instruction       <= IR_IDCODE;
            instruction_shift <= IR_CAPTURE;
        end else begin
            case (state)
                TEST_LOGIC_RESET: instruction       <= IR_IDCODE;
                CAPTURE_IR:       instruction_shift <= IR_CAPTURE;
                SHIFT_IR:         instruction_shift <= {tdi, instruction_shift[3:1]};
                UPDATE_IR:        instruction       <= instruction_shift;
                default: ;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // MBIST status from clk
    // ------------------------------------------------------------------------

    logic        acknowledge_tck;
    logic        busy_tck;
    logic        ready_tck;
    logic [9:0]  done_tck;
    logic [9:0]  fail_tck;
    logic        bist_pending;
    logic [23:0] bist_status;

    sync_cell u_acknowledge_sync (
        .clk   (tck),
        .rst_n (trst_n),
        .d     (bist_acknowledge),
        .q     (acknowledge_tck)
    );

    sync_cell u_busy_sync (
        .clk   (tck),
        .rst_n (trst_n),
        .d     (bist_busy),
        .q     (busy_tck)
    );

    sync_cell u_ready_sync (
        .clk   (tck),
        .rst_n (trst_n),
        .d     (bist_ready),
        .q     (ready_tck)
    );

    // Done and fail bits are independent levels. The sequencer sets done
    // long after the last fail and drops busy long after done, so a capture
    // never shows a finished run with a missing fail bit.
    for (genvar macro = 0; macro < 10; macro++) begin : g_result_sync
        sync_cell u_done_sync (
            .clk   (tck),
            .rst_n (trst_n),
            .d     (bist_macro_done[macro]),
            .q     (done_tck[macro])
        );

        sync_cell u_fail_sync (
            .clk   (tck),
            .rst_n (trst_n),
            .d     (bist_macro_fail[macro]),
            .q     (fail_tck[macro])
        );
    end

    // A request still in flight counts as busy
    assign bist_pending = busy_tck | bist_request | acknowledge_tck;
    assign bist_status  = {done_tck, fail_tck, 1'b0, |fail_tck, &done_tck, bist_pending};

    // ------------------------------------------------------------------------
    // Data registers
    // ------------------------------------------------------------------------

    logic [31:0] data_shift;
    logic        select_idcode;
    logic        select_mbist;

    assign select_idcode = (instruction == IR_IDCODE);
    assign select_mbist  = (instruction == IR_MBIST);

    // One shift register serves IDCODE (32 bits), MBIST (24) and BYPASS (1).
    // TDI enters at the top of the selected length and TDO is always bit 0.
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            data_shift <= '0;
        end else if (state == CAPTURE_DR) begin
            if (select_idcode) begin
                data_shift <= IDCODE_VALUE;
            end else if (select_mbist) begin
                data_shift <= {8'd0, bist_status};
            end else begin
                data_shift <= '0;
            end
        end else if (state == SHIFT_DR) begin
            if (select_idcode) begin
                data_shift <= {tdi, data_shift[31:1]};
            end else if (select_mbist) begin
                data_shift[23:0] <= {tdi, data_shift[23:1]};
            end else begin
                data_shift[0] <= tdi;
            end
        end
    end

    // ------------------------------------------------------------------------
    // MBIST start request
    // ------------------------------------------------------------------------

    // Four-phase: the request stays high until the acknowledge returns, and
    // a new one waits until both are low and no run is going. A start is
    // discarded while the clk domain is seen in reset, and a request in
    // flight is withdrawn when it goes into reset.
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            bist_request <= 1'b0;
        end else if (bist_request) begin
            if (acknowledge_tck || !ready_tck) begin
                bist_request <= 1'b0;
            end
        end else if (state == UPDATE_DR && select_mbist && data_shift[0] && !bist_pending && ready_tck) begin
            bist_request <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // TDO, falling edge
    // ------------------------------------------------------------------------

    always_ff @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tdo        <= 1'b0;
            tdo_enable <= 1'b0;
        end else begin
            tdo        <= (state == SHIFT_IR) ? instruction_shift[0] : data_shift[0];
            tdo_enable <= (state == SHIFT_IR) | (state == SHIFT_DR);
        end
    end

endmodule
