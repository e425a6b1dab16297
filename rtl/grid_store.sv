// ============================================================================
// grid_store.sv    Calibration grid SRAM with ring and spline access
// ============================================================================

module grid_store (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_enable,

    // Ring access, a request wins over a spline read
    input  logic        ring_request,
    input  logic        ring_write,
    input  logic [8:0]  ring_address,
    input  logic [31:0] ring_wdata,
    output logic [31:0] ring_rdata,
    output logic        ring_rvalid,

    // Spline reads
    input  logic        read_request,
    input  logic [8:0]  read_address,
    output logic        read_grant,
    output logic        read_valid,
    output logic [31:0] read_data,

    // BIST, port A set of the sequencer
    input  logic        bist_hold,
    input  logic        bist_en,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [8:0]  bist_addr,
    input  logic [31:0] bist_din,
    output logic [31:0] bist_dout
);

    // ------------------------------------------------------------------------
    // Access arbitration
    // ------------------------------------------------------------------------

    logic        memory_enable;
    logic        write_enable;
    logic [8:0]  address;
    logic [31:0] dout;

    assign read_grant    = read_request & ~ring_request & ~bist_hold;
    assign memory_enable = ring_request | read_grant;
    assign write_enable  = ring_request & ring_write;
    assign address       = ring_request ? ring_address : read_address;

    // ------------------------------------------------------------------------
    // Macro
    // ------------------------------------------------------------------------

    sram_1p_512x32 u_sram (
        .clk         (clk),
        .scan_enable (scan_enable),
        .bist_hold   (bist_hold),
        .men         (memory_enable),
        .wen         (write_enable),
        .addr        (address),
        .din         (ring_wdata),
        .dout        (dout),
        .bist_en     (bist_en),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_din    (bist_din)
    );

    // ------------------------------------------------------------------------
    // Reads in flight
    // ------------------------------------------------------------------------

    logic ring_read_pending;
    logic spline_read_pending;
    logic bist_read_pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_read_pending   <= 1'b0;
            spline_read_pending <= 1'b0;
            bist_read_pending   <= 1'b0;
            ring_rvalid         <= 1'b0;
            read_valid          <= 1'b0;
        end else begin
            ring_read_pending   <= ring_request & ~ring_write;
            spline_read_pending <= read_grant;
            bist_read_pending   <= bist_en & bist_men & bist_ren & ~bist_wen;
            ring_rvalid         <= ring_read_pending;
            read_valid          <= spline_read_pending;
        end
    end

    // ------------------------------------------------------------------------
    // Read data register
    // ------------------------------------------------------------------------

    // One register serves the ring, the spline and the BIST comparator. It
    // loads only after a read, so the macro's idle output never reaches it.
    logic [31:0] data_q;

    always_ff @(posedge clk) begin
        if (ring_read_pending | spline_read_pending | bist_read_pending) begin
            data_q <= dout;
        end
    end

    assign ring_rdata = data_q;
    assign read_data  = data_q;
    assign bist_dout  = data_q;

endmodule
