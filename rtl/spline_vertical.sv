// ============================================================================
// spline_vertical.sv    Vertical Catmull-Rom pass over the grid columns
// ============================================================================

module spline_vertical #(
    parameter int WEIGHT_BITS = rect_pkg::WEIGHT_BITS
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       flush,

    // Pass command
    input  logic                       pass_start,
    input  logic [9:0]                 pass_row,
    output logic                       pass_idle,
    output logic                       pass_done,

    // Grid reads
    output logic                       read_request,
    output logic [8:0]                 read_address,
    input  logic                       read_grant,
    input  logic                       read_valid,
    input  logic [31:0]                read_data,

    // Column values, {y, x}
    output logic                       column_write,
    output logic [2*(11+WEIGHT_BITS)-1:0] column_value
);

    localparam int COLUMN_BITS = 11 + WEIGHT_BITS;
    localparam int SUM_BITS    = 36;
    localparam int ROUND_SHIFT = 25 - WEIGHT_BITS;
    localparam int HALF_BITS   = SUM_BITS / 2;

    typedef enum logic [1:0] {
        IDLE,
        READ,
        COMPUTE
    } state_t;

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    state_t      state;
    logic [5:0]  row_fraction;
    logic [8:0]  column_address;
    logic [4:0]  column;
    logic [2:0]  request_count;
    logic [2:0]  return_count;
    logic [5:0]  step;
    logic [1:0]  in_flight;
    logic        last_column;
    logic [8:0]  first_row_address;

    assign last_column       = column == 5'd22;
    assign first_row_address = 9'(pass_row[9:6]) * 9'd23;
    assign read_request      = (state == READ) & ~request_count[2];
    assign pass_idle         = (state == IDLE) & ~(|in_flight);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= IDLE;
            row_fraction   <= 6'd0;
            column_address <= 9'd0;
            column         <= 5'd0;
            request_count  <= 3'd0;
            return_count   <= 3'd0;
            step           <= 6'd0;
            in_flight      <= 2'b00;
            read_address   <= 9'd0;
            pass_done      <= 1'b0;
        end else begin
            in_flight <= {in_flight[0], read_request & read_grant};
            pass_done <= 1'b0;
            if (flush) begin
                state <= IDLE;
            end else begin
                case (state)
                    IDLE: begin
                        if (pass_start) begin
                            state          <= READ;
                            row_fraction   <= pass_row[5:0];
                            column_address <= first_row_address;
                            column         <= 5'd0;
                            request_count  <= 3'd0;
                            return_count   <= 3'd0;
                            read_address   <= first_row_address;
                        end
                    end
                    READ: begin
                        if (read_request & read_grant) begin
                            request_count <= request_count + 3'd1;
                            read_address  <= read_address + 9'd23;
                        end
                        if (read_valid) begin
                            return_count <= return_count + 3'd1;
                        end
                        if (return_count == 3'd4) begin
                            state <= COMPUTE;
                            step  <= 6'd0;
                        end
                    end
                    COMPUTE: begin
                        if (step[1:0] == 2'd2) begin
                            step <= {step[5:2] + 4'd1, 2'd0};
                        end else begin
                            step <= step + 6'd1;
                        end
                        if (step[5]) begin
                            if (last_column) begin
                                state     <= IDLE;
                                pass_done <= 1'b1;
                            end else begin
                                state          <= READ;
                                column         <= column + 5'd1;
                                column_address <= column_address + 9'd1;
                                read_address   <= column_address + 9'd1;
                                request_count  <= 3'd0;
                                return_count   <= 3'd0;
                            end
                        end
                    end
                    default: begin
                        state <= IDLE;
                    end
                endcase
            end
        end
    end

    // ------------------------------------------------------------------------
    // Compute steps
    // ------------------------------------------------------------------------

    // The step counter holds the component (step[4]), the Horner term
    // (step[3:2]) and a phase (step[1:0]). Phase 0 reduces the product and
    // the coefficient to carry-save form, and phases 1 and 2 resolve the low
    // and high halves of the sum. Step 32 writes the column.
    logic       compute;
    logic [1:0] term;
    logic       multiply;
    logic       resolve_low;
    logic       resolve_high;
    logic       words_ready;
    logic       swap_component;

    assign compute        = (state == COMPUTE) & ~step[5];
    assign term           = step[3:2];
    assign multiply       = compute & (step[1:0] == 2'd0);
    assign resolve_low    = compute & (step[1:0] == 2'd1);
    assign resolve_high   = compute & (step[1:0] == 2'd2);
    assign words_ready    = (state == READ) & (return_count == 3'd4);
    assign swap_component = (state == COMPUTE) & (step == 6'b001100);

    // ------------------------------------------------------------------------
    // Grid words of one column
    // ------------------------------------------------------------------------

    // The y offsets move into the low halves once the last x term is loaded,
    // so the term adders need no component select.
    logic [3:0][31:0] word;

    always_ff @(posedge clk) begin
        if ((state == READ) & read_valid) begin
            word[return_count[1:0]] <= read_data;
        end else if (swap_component) begin
            word[0][15:0] <= word[0][31:16];
            word[1][15:0] <= word[1][31:16];
            word[2][15:0] <= word[2][31:16];
            word[3][15:0] <= word[3][31:16];
        end
    end

    // ------------------------------------------------------------------------
    // Cubic coefficients
    // ------------------------------------------------------------------------

    // The column sum is evaluated in Horner form on the row fraction. All
    // sums are kept modulo 2^36, which is exact because the final sum is
    // below 1.25 * 2^34 in magnitude. Each coefficient is held narrow and
    // takes its scale as it enters the sum.
    logic signed [15:0] g0;
    logic signed [15:0] g1;
    logic signed [15:0] g2;
    logic signed [15:0] g3;
    logic signed [19:0] cubic;
    logic signed [19:0] quadratic;
    logic signed [19:0] linear;
    logic signed [19:0] constant;
    logic [1:0]         next_term;
    logic signed [19:0] term_value;
    logic [SUM_BITS-1:0] coefficient;

    assign g0        = word[0][15:0];
    assign g1        = word[1][15:0];
    assign g2        = word[2][15:0];
    assign g3        = word[3][15:0];
    assign cubic     = 20'(g3) - 20'(g0) + 3 * (20'(g1) - 20'(g2));
    assign quadratic = 2 * 20'(g0) - 5 * 20'(g1) + 4 * 20'(g2) - 20'(g3);
    assign linear    = 20'(g2) - 20'(g0);

    // The constant term is g1 * 2^19 plus the rounding of the column value,
    // 2^(24-WEIGHT_BITS), written here without its low zeros.
    assign constant  = (20'(g1) <<< (WEIGHT_BITS - 5)) + 20'sd1;

    // Loaded one term ahead of its multiply step
    assign next_term = words_ready ? 2'd0 : term + 2'd1;

    always_ff @(posedge clk) begin
        if (words_ready | resolve_high) begin
            case (next_term)
                2'd0:    term_value <= cubic;
                2'd1:    term_value <= quadratic;
                2'd2:    term_value <= linear;
                default: term_value <= constant;
            endcase
        end
    end

    always_comb begin
        case (term)
            2'd0:    coefficient = SUM_BITS'(term_value);
            2'd1:    coefficient = SUM_BITS'(term_value) <<< 6;
            2'd2:    coefficient = SUM_BITS'(term_value) <<< 12;
            default: coefficient = SUM_BITS'(term_value) <<< (24 - WEIGHT_BITS);
        endcase
    end

    // ------------------------------------------------------------------------
    // Horner step, carry-save product
    // ------------------------------------------------------------------------

    // The first term of each component multiplies zero, which leaves the
    // cubic coefficient alone in the accumulator.
    logic [SUM_BITS-1:0]      accumulator;
    logic [SUM_BITS-1:0]      multiplicand;
    logic [5:0][SUM_BITS-1:0] partial;
    logic [SUM_BITS-1:0]      level1_sum_low;
    logic [SUM_BITS-1:0]      level1_carry_low;
    logic [SUM_BITS-1:0]      level1_sum_high;
    logic [SUM_BITS-1:0]      level1_carry_high;
    logic [SUM_BITS-1:0]      level2_sum;
    logic [SUM_BITS-1:0]      level2_carry;
    logic [SUM_BITS-1:0]      level3_sum;
    logic [SUM_BITS-1:0]      level3_carry;
    logic [SUM_BITS-1:0]      level4_sum;
    logic [SUM_BITS-1:0]      level4_carry;
    logic [SUM_BITS-1:0]      save_sum;
    logic [SUM_BITS-1:0]      save_carry;
    logic [HALF_BITS:0]       low_half;
    logic [COLUMN_BITS-1:0]   column_x;

    function automatic logic [SUM_BITS-1:0] carries(
        input logic [SUM_BITS-1:0] a,
        input logic [SUM_BITS-1:0] b,
        input logic [SUM_BITS-1:0] c
    );
        return ((a & b) | (a & c) | (b & c)) << 1;
    endfunction

    assign multiplicand = (term == 2'd0) ? '0 : accumulator;

    for (genvar i = 0; i < 6; i++) begin : g_partial
        assign partial[i] = row_fraction[i] ? multiplicand << i : '0;
    end

    // Compressor tree
    assign level1_sum_low    = partial[0] ^ partial[1] ^ partial[2];
    assign level1_carry_low  = carries(partial[0], partial[1], partial[2]);
    assign level1_sum_high   = partial[3] ^ partial[4] ^ partial[5];
    assign level1_carry_high = carries(partial[3], partial[4], partial[5]);
    assign level2_sum        = level1_sum_low ^ level1_carry_low ^ level1_sum_high;
    assign level2_carry      = carries(level1_sum_low, level1_carry_low, level1_sum_high);
    assign level3_sum        = level2_sum ^ level2_carry ^ level1_carry_high;
    assign level3_carry      = carries(level2_sum, level2_carry, level1_carry_high);
    assign level4_sum        = level3_sum ^ level3_carry ^ coefficient;
    assign level4_carry      = carries(level3_sum, level3_carry, coefficient);

    // Sum in two halves, the low carry passing through low_half
    always_ff @(posedge clk) begin
        if (multiply) begin
            save_sum   <= level4_sum;
            save_carry <= level4_carry;
        end
        if (resolve_low) begin
            low_half <= (HALF_BITS+1)'(save_sum[HALF_BITS-1:0]) + (HALF_BITS+1)'(save_carry[HALF_BITS-1:0]);
        end
        if (resolve_high) begin
            accumulator[HALF_BITS-1:0]        <= low_half[HALF_BITS-1:0];
            accumulator[SUM_BITS-1:HALF_BITS] <= save_sum[SUM_BITS-1:HALF_BITS] + save_carry[SUM_BITS-1:HALF_BITS] + HALF_BITS'(low_half[HALF_BITS]);
        end
        if ((state == COMPUTE) & (step == 6'b010000)) begin
            column_x <= accumulator[SUM_BITS-1:ROUND_SHIFT];
        end
    end

    assign column_write = (state == COMPUTE) & step[5] & ~flush;
    assign column_value = {accumulator[SUM_BITS-1:ROUND_SHIFT], column_x};

endmodule
