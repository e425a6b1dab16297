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
    logic [3:0]  step;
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
            step           <= 4'd0;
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
                            step  <= 4'd0;
                        end
                    end
                    COMPUTE: begin
                        step <= step + 4'd1;
                        if (step == 4'd9) begin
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
    // Grid words of one column
    // ------------------------------------------------------------------------

    logic [3:0][31:0] word;

    always_ff @(posedge clk) begin
        if ((state == READ) & read_valid) begin
            word[return_count[1:0]] <= read_data;
        end
    end

    // ------------------------------------------------------------------------
    // Cubic coefficients
    // ------------------------------------------------------------------------

    // The column sum is evaluated in Horner form on the row fraction, so the
    // only multiplier is 36 by 6 bits. All sums are kept modulo 2^36, which
    // is exact because the final sum is below 1.25 * 2^34 in magnitude.
    logic                       component;
    logic [1:0]                 term;
    logic signed [15:0]         g0;
    logic signed [15:0]         g1;
    logic signed [15:0]         g2;
    logic signed [15:0]         g3;
    logic signed [SUM_BITS-1:0] w0;
    logic signed [SUM_BITS-1:0] w1;
    logic signed [SUM_BITS-1:0] w2;
    logic signed [SUM_BITS-1:0] w3;
    logic signed [SUM_BITS-1:0] cubic;
    logic signed [SUM_BITS-1:0] quadratic;
    logic signed [SUM_BITS-1:0] linear;
    logic signed [SUM_BITS-1:0] constant;
    logic [SUM_BITS-1:0]        coefficient_next;

    assign component = step[2];
    assign term      = step[1:0];
    assign g0        = component ? word[0][31:16] : word[0][15:0];
    assign g1        = component ? word[1][31:16] : word[1][15:0];
    assign g2        = component ? word[2][31:16] : word[2][15:0];
    assign g3        = component ? word[3][31:16] : word[3][15:0];
    assign w0        = SUM_BITS'(g0);
    assign w1        = SUM_BITS'(g1);
    assign w2        = SUM_BITS'(g2);
    assign w3        = SUM_BITS'(g3);

    // Rounding of the column value rides on the constant term.
    assign cubic     = w3 - w0 + 3 * (w1 - w2);
    assign quadratic = (2 * w0 - 5 * w1 + 4 * w2 - w3) <<< 6;
    assign linear    = (w2 - w0) <<< 12;
    assign constant  = (w1 <<< 19) + (SUM_BITS'(1) <<< (24 - WEIGHT_BITS));

    always_comb begin
        case (term)
            2'd0:    coefficient_next = cubic;
            2'd1:    coefficient_next = quadratic;
            2'd2:    coefficient_next = linear;
            default: coefficient_next = constant;
        endcase
    end

    // ------------------------------------------------------------------------
    // Horner accumulator
    // ------------------------------------------------------------------------

    logic [SUM_BITS-1:0]    coefficient;
    logic                   first_term;
    logic [SUM_BITS-1:0]    accumulator;
    logic [SUM_BITS-1:0]    product;
    logic [COLUMN_BITS-1:0] column_x;

    assign product = accumulator * SUM_BITS'(row_fraction);

    always_ff @(posedge clk) begin
        if (state == COMPUTE) begin
            coefficient <= coefficient_next;
            first_term  <= term == 2'd0;
            if (step != 4'd0) begin
                accumulator <= (first_term ? '0 : product) + coefficient;
            end
            if (step == 4'd5) begin
                column_x <= accumulator[SUM_BITS-1:ROUND_SHIFT];
            end
        end
    end

    assign column_write = (state == COMPUTE) & (step == 4'd9) & ~flush;
    assign column_value = {accumulator[SUM_BITS-1:ROUND_SHIFT], column_x};

endmodule
