// ============================================================================
// line_buffer.sv    Line buffer banks, tap address and read registers
// ============================================================================

module line_buffer #(
    parameter int WB = rect_pkg::WEIGHT_BITS
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_enable,

    // Write port from sensor input
    input  logic                wr_en,
    input  logic [1:0]          wr_bank,
    input  logic [9:0]          wr_addr,
    input  logic [31:0]         wr_data,

    // Source position, edge 0
    input  logic                src_valid,
    input  logic [10+WB:0]      src_x,
    input  logic [WB-1:0]       src_fy,
    input  logic [3:0]          src_slot0,
    input  logic                src_y_last,
    input  logic                src_sof,
    input  logic                src_eol,

    // Read words, tap selects and weights, edge 3
    output logic [3:0][31:0]    read_data,
    output logic                read_y0_odd,
    output logic                read_y1_odd,
    output logic                read_x0_odd_word,
    output logic                read_x1_odd_word,
    output logic [1:0]          read_x0_lane,
    output logic [1:0]          read_x1_lane,
    output logic [2*WB:0]       read_weight_00,
    output logic [2*WB-1:0]     read_weight_01,
    output logic [2*WB-1:0]     read_weight_10,
    output logic [2*WB-1:0]     read_weight_11,
    output logic                read_valid,
    output logic                read_sof,
    output logic                read_eol,

    // BIST
    input  logic                bist_hold,
    input  logic                bist_en,
    input  logic                bist_a_men,
    input  logic                bist_a_wen,
    input  logic                bist_a_ren,
    input  logic [9:0]          bist_a_addr,
    input  logic [31:0]         bist_a_din,
    input  logic                bist_b_men,
    input  logic                bist_b_wen,
    input  logic                bist_b_ren,
    input  logic [9:0]          bist_b_addr,
    input  logic [31:0]         bist_b_din,
    output logic [3:0][31:0]    bist_a_dout,
    output logic [3:0][31:0]    bist_b_dout
);

    // ------------------------------------------------------------------------
    // Tap address, edge 1
    // ------------------------------------------------------------------------

    logic [3:0]      bank_enable;
    logic [3:0][9:0] bank_address;
    logic            tap_y0_odd;
    logic            tap_y1_odd;
    logic            tap_x0_odd_word;
    logic            tap_x1_odd_word;
    logic [1:0]      tap_x0_lane;
    logic [1:0]      tap_x1_lane;
    logic [2*WB:0]   weight_00;
    logic [2*WB-1:0] weight_01;
    logic [2*WB-1:0] weight_10;
    logic [2*WB-1:0] weight_11;
    logic            tap_valid;
    logic            tap_sof;
    logic            tap_eol;

    tap_address #(
        .WB (WB)
    ) u_tap_address (
        .clk             (clk),
        .rst_n           (rst_n),
        .src_valid       (src_valid),
        .src_x           (src_x),
        .src_fy          (src_fy),
        .src_slot0       (src_slot0),
        .src_y_last      (src_y_last),
        .src_sof         (src_sof),
        .src_eol         (src_eol),
        .bank_enable     (bank_enable),
        .bank_address    (bank_address),
        .tap_y0_odd      (tap_y0_odd),
        .tap_y1_odd      (tap_y1_odd),
        .tap_x0_odd_word (tap_x0_odd_word),
        .tap_x1_odd_word (tap_x1_odd_word),
        .tap_x0_lane     (tap_x0_lane),
        .tap_x1_lane     (tap_x1_lane),
        .weight_00       (weight_00),
        .weight_01       (weight_01),
        .weight_10       (weight_10),
        .weight_11       (weight_11),
        .tap_valid       (tap_valid),
        .tap_sof         (tap_sof),
        .tap_eol         (tap_eol)
    );

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------

    logic [3:0]       write_enable;
    logic [3:0][31:0] a_dout;
    logic [3:0][31:0] b_dout;

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        assign write_enable[bank] = wr_en & (wr_bank == 2'(bank));

        sram_2p_1024x32 u_sram (
            .clk         (clk),
            .scan_enable (scan_enable),
            .bist_hold   (bist_hold),
            .a_men       (write_enable[bank]),
            .a_addr      (wr_addr),
            .a_din       (wr_data),
            .a_dout      (a_dout[bank]),
            .b_men       (bank_enable[bank]),
            .b_addr      (bank_address[bank]),
            .b_dout      (b_dout[bank]),
            .bist_en     (bist_en),
            .bist_a_men  (bist_a_men),
            .bist_a_wen  (bist_a_wen),
            .bist_a_ren  (bist_a_ren),
            .bist_a_addr (bist_a_addr),
            .bist_a_din  (bist_a_din),
            .bist_b_men  (bist_b_men),
            .bist_b_wen  (bist_b_wen),
            .bist_b_ren  (bist_b_ren),
            .bist_b_addr (bist_b_addr),
            .bist_b_din  (bist_b_din)
        );
    end

    // ------------------------------------------------------------------------
    // Edge 2, selects and weights wait for the array
    // ------------------------------------------------------------------------

    logic            stage2_y0_odd;
    logic            stage2_y1_odd;
    logic            stage2_x0_odd_word;
    logic            stage2_x1_odd_word;
    logic [1:0]      stage2_x0_lane;
    logic [1:0]      stage2_x1_lane;
    logic [2*WB:0]   stage2_weight_00;
    logic [2*WB-1:0] stage2_weight_01;
    logic [2*WB-1:0] stage2_weight_10;
    logic [2*WB-1:0] stage2_weight_11;
    logic            stage2_valid;
    logic            stage2_sof;
    logic            stage2_eol;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_valid <= 1'b0;
            stage2_sof   <= 1'b0;
            stage2_eol   <= 1'b0;
        end else begin
            stage2_valid <= tap_valid;
            stage2_sof   <= tap_sof;
            stage2_eol   <= tap_eol;

            // The macro has no conflict logic, so port B must never read the
            // word that port A writes in the same cycle. The read window of
            // the issue control keeps them apart, and this check watches it.
            for (int bank = 0; bank < 4; bank++) begin
                assert (!(write_enable[bank] && bank_enable[bank] && wr_addr == bank_address[bank]));
            end
        end
    end

    always_ff @(posedge clk) begin
        stage2_y0_odd      <= tap_y0_odd;
        stage2_y1_odd      <= tap_y1_odd;
        stage2_x0_odd_word <= tap_x0_odd_word;
        stage2_x1_odd_word <= tap_x1_odd_word;
        stage2_x0_lane     <= tap_x0_lane;
        stage2_x1_lane     <= tap_x1_lane;
        stage2_weight_00   <= weight_00;
        stage2_weight_01   <= weight_01;
        stage2_weight_10   <= weight_10;
        stage2_weight_11   <= weight_11;
    end

    // ------------------------------------------------------------------------
    // Edge 3, read registers
    // ------------------------------------------------------------------------

    // The array access takes 7.47 ns at the slow corner, so the read
    // registers take the macro outputs with no logic in front and sit at
    // the pins. The port A registers serve BIST only.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            read_sof   <= 1'b0;
            read_eol   <= 1'b0;
        end else begin
            read_valid <= stage2_valid;
            read_sof   <= stage2_sof;
            read_eol   <= stage2_eol;
        end
    end

    always_ff @(posedge clk) begin
        read_data        <= b_dout;
        bist_a_dout      <= a_dout;
        read_y0_odd      <= stage2_y0_odd;
        read_y1_odd      <= stage2_y1_odd;
        read_x0_odd_word <= stage2_x0_odd_word;
        read_x1_odd_word <= stage2_x1_odd_word;
        read_x0_lane     <= stage2_x0_lane;
        read_x1_lane     <= stage2_x1_lane;
        read_weight_00   <= stage2_weight_00;
        read_weight_01   <= stage2_weight_01;
        read_weight_10   <= stage2_weight_10;
        read_weight_11   <= stage2_weight_11;
    end

    assign bist_b_dout = read_data;

endmodule
