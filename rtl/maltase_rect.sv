// ============================================================================
// maltase_rect.sv    Stereo rectifier, top level
// ============================================================================

module maltase_rect (
    // Clocks and resets
    input  logic        clk,
    input  logic        rst_n,
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        tck,
    input  logic        trst_n,

    // Left sensor
    input  logic [7:0]  sensor_left_pixel,
    input  logic        sensor_left_valid,
    input  logic        sensor_left_sof,
    input  logic        sensor_left_eol,

    // Right sensor
    input  logic [7:0]  sensor_right_pixel,
    input  logic        sensor_right_valid,
    input  logic        sensor_right_sof,
    input  logic        sensor_right_eol,

    // Matcher link
    output logic [15:0] match_pixel,
    output logic        match_sof,
    output logic        match_eol,
    output logic        match_valid,
    input  logic        match_ready,

    // Register ring
    input  logic [7:0]  ring_in_data,
    input  logic        ring_in_frame,
    output logic [7:0]  ring_out_data,
    output logic        ring_out_frame,

    // JTAG
    input  logic        tms,
    input  logic        tdi,
    output logic        tdo,
    output logic        tdo_enable,

    // Scan
    input  logic        test_mode,
    input  logic        scan_enable,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    localparam int WB = rect_pkg::WEIGHT_BITS;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    logic clk_core;
    logic ring_clk_core;
    logic tck_core;
    logic rst_n_core;
    logic ring_rst_n_core;
    logic trst_n_core;

    clock_reset u_clocks (
        .clk             (clk),
        .ring_clk        (ring_clk),
        .tck             (tck),
        .rst_n           (rst_n),
        .ring_rst_n      (ring_rst_n),
        .trst_n          (trst_n),
        .test_mode       (test_mode),
        .clk_core        (clk_core),
        .ring_clk_core   (ring_clk_core),
        .tck_core        (tck_core),
        .rst_n_core      (rst_n_core),
        .ring_rst_n_core (ring_rst_n_core),
        .trst_n_core     (trst_n_core)
    );

    // The scan step stitches the chains and drives these through gates on
    // test_mode, so the ports stay constant in functional mode.
    assign scan_out = 8'b0;

    // ------------------------------------------------------------------------
    // Shared control
    // ------------------------------------------------------------------------

    logic [9:0]  frame_height;
    logic        frames_allowed;
    logic        ready_q;
    logic        frame_start;
    logic [9:0]  input_height;
    logic        protect_valid;
    logic        protect_all;
    logic        protect_range;
    logic        protect_own;
    logic        pass_start;
    logic [9:0]  pass_row;
    logic        spline_flush;
    logic        issue_valid;
    logic [10:0] issue_x;
    logic        issue_sof;
    logic        issue_eol;
    logic [2:0]  issue_row_low;
    logic [2:0]  issue_row_high;
    logic        ev_unpaired_left;
    logic        ev_unpaired_right;
    logic        ev_overrun;
    logic        ev_short_frame;
    logic        ev_frame_done;
    logic        frame_active;

    // Ring to grid stores
    logic        grid_req_left;
    logic        grid_req_right;
    logic        grid_we;
    logic [8:0]  grid_addr;
    logic [31:0] grid_wdata;
    logic [31:0] grid_rdata_left;
    logic        grid_rvalid_left;
    logic [31:0] grid_rdata_right;
    logic        grid_rvalid_right;

    // Memory BIST
    logic        bist_request;
    logic        bist_acknowledge;
    logic        bist_ready;
    logic        bist_busy;
    logic [9:0]  bist_macro_done;
    logic [9:0]  bist_macro_fail;
    logic        bist_done;
    logic        bist_fail;
    logic        ev_bist_start;
    logic        bist_active;
    logic        bist_hold;
    logic        bist_en;
    logic        bist_a_men;
    logic        bist_a_wen;
    logic        bist_a_ren;
    logic [9:0]  bist_a_addr;
    logic [31:0] bist_a_din;
    logic        bist_b_men;
    logic        bist_b_wen;
    logic        bist_b_ren;
    logic [9:0]  bist_b_addr;
    logic [31:0] bist_b_din;
    logic        bist_grid_men;

    // Left eye
    logic             left_sof;
    logic             left_window_close;
    logic             left_in_frame;
    logic [3:0]       left_sof_slot;
    logic [9:0]       left_rows_done;
    logic             left_overrun;
    logic             left_write;
    logic [3:0]       left_write_slot;
    logic             left_write_enable;
    logic [3:0]       left_protect_slot;
    logic [3:0]       left_protect_span;
    logic             ev_format_left;
    logic             left_wr_en;
    logic [1:0]       left_wr_bank;
    logic [9:0]       left_wr_addr;
    logic [31:0]      left_wr_data;
    logic             left_pass_idle;
    logic             left_row_ready;
    logic [3:0]       left_issue_slot;
    logic             left_grid_read_request;
    logic [8:0]       left_grid_read_address;
    logic             left_grid_read_grant;
    logic             left_grid_read_valid;
    logic [31:0]      left_grid_read_data;
    logic             left_src_valid;
    logic [10+WB:0]   left_src_x;
    logic [WB-1:0]    left_src_fy;
    logic [3:0]       left_src_slot0;
    logic             left_src_y_last;
    logic             left_src_sof;
    logic             left_src_eol;
    logic             ev_row_clamp_left;
    logic [3:0][31:0] left_read_data;
    logic             left_read_y0_odd;
    logic             left_read_y1_odd;
    logic             left_read_x0_odd_word;
    logic             left_read_x1_odd_word;
    logic [1:0]       left_read_x0_lane;
    logic [1:0]       left_read_x1_lane;
    logic [2*WB:0]    left_read_weight_00;
    logic [2*WB-1:0]  left_read_weight_01;
    logic [2*WB-1:0]  left_read_weight_10;
    logic [2*WB-1:0]  left_read_weight_11;
    logic             left_read_valid;
    logic             left_read_sof;
    logic             left_read_eol;
    logic [7:0]       left_pixel;
    logic             left_pixel_valid;
    logic             left_pixel_sof;
    logic             left_pixel_eol;
    logic [3:0][31:0] left_bist_a_dout;
    logic [3:0][31:0] left_bist_b_dout;
    logic [31:0]      left_grid_bist_dout;

    // Right eye
    logic             right_sof;
    logic             right_window_close;
    logic             right_in_frame;
    logic [3:0]       right_sof_slot;
    logic [9:0]       right_rows_done;
    logic             right_overrun;
    logic             right_write;
    logic [3:0]       right_write_slot;
    logic             right_write_enable;
    logic [3:0]       right_protect_slot;
    logic [3:0]       right_protect_span;
    logic             ev_format_right;
    logic             right_wr_en;
    logic [1:0]       right_wr_bank;
    logic [9:0]       right_wr_addr;
    logic [31:0]      right_wr_data;
    logic             right_pass_idle;
    logic             right_row_ready;
    logic [3:0]       right_issue_slot;
    logic             right_grid_read_request;
    logic [8:0]       right_grid_read_address;
    logic             right_grid_read_grant;
    logic             right_grid_read_valid;
    logic [31:0]      right_grid_read_data;
    logic             right_src_valid;
    logic [10+WB:0]   right_src_x;
    logic [WB-1:0]    right_src_fy;
    logic [3:0]       right_src_slot0;
    logic             right_src_y_last;
    logic             right_src_sof;
    logic             right_src_eol;
    logic             ev_row_clamp_right;
    logic [3:0][31:0] right_read_data;
    logic             right_read_y0_odd;
    logic             right_read_y1_odd;
    logic             right_read_x0_odd_word;
    logic             right_read_x1_odd_word;
    logic [1:0]       right_read_x0_lane;
    logic [1:0]       right_read_x1_lane;
    logic [2*WB:0]    right_read_weight_00;
    logic [2*WB-1:0]  right_read_weight_01;
    logic [2*WB-1:0]  right_read_weight_10;
    logic [2*WB-1:0]  right_read_weight_11;
    logic             right_read_valid;
    logic             right_read_sof;
    logic             right_read_eol;
    logic [7:0]       right_pixel;
    logic             right_pixel_valid;
    logic             right_pixel_sof;
    logic             right_pixel_eol;
    logic [3:0][31:0] right_bist_a_dout;
    logic [3:0][31:0] right_bist_b_dout;
    logic [31:0]      right_grid_bist_dout;

    // ------------------------------------------------------------------------
    // Left sensor input
    // ------------------------------------------------------------------------

    sensor_input u_input_left (
        .clk           (clk_core),
        .rst_n         (rst_n_core),
        .pixel         (sensor_left_pixel),
        .valid         (sensor_left_valid),
        .sof           (sensor_left_sof),
        .eol           (sensor_left_eol),
        .stop          (bist_active),
        .frame_start   (frame_start),
        .window_close  (left_window_close),
        .in_frame      (left_in_frame),
        .write_enable  (left_write_enable),
        .frame_height  (frame_height),
        .input_height  (input_height),
        .protect_valid (protect_valid),
        .protect_all   (protect_all),
        .protect_range (protect_range),
        .protect_own   (protect_own),
        .protect_slot  (left_protect_slot),
        .protect_span  (left_protect_span),
        .frame_sof     (left_sof),
        .sof_slot      (left_sof_slot),
        .rows_done     (left_rows_done),
        .overrun       (left_overrun),
        .write         (left_write),
        .write_slot    (left_write_slot),
        .ev_format     (ev_format_left),
        .wr_en         (left_wr_en),
        .wr_bank       (left_wr_bank),
        .wr_addr       (left_wr_addr),
        .wr_data       (left_wr_data)
    );

    // ------------------------------------------------------------------------
    // Right sensor input
    // ------------------------------------------------------------------------

    sensor_input u_input_right (
        .clk           (clk_core),
        .rst_n         (rst_n_core),
        .pixel         (sensor_right_pixel),
        .valid         (sensor_right_valid),
        .sof           (sensor_right_sof),
        .eol           (sensor_right_eol),
        .stop          (bist_active),
        .frame_start   (frame_start),
        .window_close  (right_window_close),
        .in_frame      (right_in_frame),
        .write_enable  (right_write_enable),
        .frame_height  (frame_height),
        .input_height  (input_height),
        .protect_valid (protect_valid),
        .protect_all   (protect_all),
        .protect_range (protect_range),
        .protect_own   (protect_own),
        .protect_slot  (right_protect_slot),
        .protect_span  (right_protect_span),
        .frame_sof     (right_sof),
        .sof_slot      (right_sof_slot),
        .rows_done     (right_rows_done),
        .overrun       (right_overrun),
        .write         (right_write),
        .write_slot    (right_write_slot),
        .ev_format     (ev_format_right),
        .wr_en         (right_wr_en),
        .wr_bank       (right_wr_bank),
        .wr_addr       (right_wr_addr),
        .wr_data       (right_wr_data)
    );

    // ------------------------------------------------------------------------
    // Issue control
    // ------------------------------------------------------------------------

    issue_control u_issue (
        .clk                (clk_core),
        .rst_n              (rst_n_core),
        .advance            (ready_q),
        .frame_height       (frame_height),
        .frames_allowed     (frames_allowed),
        .bist_active        (bist_active),
        .left_sof           (left_sof),
        .left_sof_slot      (left_sof_slot),
        .left_rows_done     (left_rows_done),
        .left_overrun       (left_overrun),
        .left_write         (left_write),
        .left_write_slot    (left_write_slot),
        .right_sof          (right_sof),
        .right_sof_slot     (right_sof_slot),
        .right_rows_done    (right_rows_done),
        .right_overrun      (right_overrun),
        .right_write        (right_write),
        .right_write_slot   (right_write_slot),
        .frame_start        (frame_start),
        .left_window_close  (left_window_close),
        .right_window_close (right_window_close),
        .left_in_frame      (left_in_frame),
        .right_in_frame     (right_in_frame),
        .left_write_enable  (left_write_enable),
        .right_write_enable (right_write_enable),
        .input_height       (input_height),
        .protect_valid      (protect_valid),
        .protect_all        (protect_all),
        .protect_range      (protect_range),
        .protect_own        (protect_own),
        .left_protect_slot  (left_protect_slot),
        .right_protect_slot (right_protect_slot),
        .left_protect_span  (left_protect_span),
        .right_protect_span (right_protect_span),
        .pass_start         (pass_start),
        .pass_row           (pass_row),
        .left_pass_idle     (left_pass_idle),
        .right_pass_idle    (right_pass_idle),
        .left_row_ready     (left_row_ready),
        .right_row_ready    (right_row_ready),
        .spline_flush       (spline_flush),
        .issue_valid        (issue_valid),
        .issue_x            (issue_x),
        .issue_sof          (issue_sof),
        .issue_eol          (issue_eol),
        .issue_row_low      (issue_row_low),
        .issue_row_high     (issue_row_high),
        .issue_left_slot    (left_issue_slot),
        .issue_right_slot   (right_issue_slot),
        .ev_unpaired_left   (ev_unpaired_left),
        .ev_unpaired_right  (ev_unpaired_right),
        .ev_overrun         (ev_overrun),
        .ev_short_frame     (ev_short_frame),
        .ev_frame_done      (ev_frame_done),
        .frame_active       (frame_active)
    );

    // ------------------------------------------------------------------------
    // Left grid store and spline unit
    // ------------------------------------------------------------------------

    grid_store u_grid_left (
        .clk          (clk_core),
        .rst_n        (rst_n_core),
        .scan_enable  (scan_enable),
        .ring_request (grid_req_left),
        .ring_write   (grid_we),
        .ring_address (grid_addr),
        .ring_wdata   (grid_wdata),
        .ring_rdata   (grid_rdata_left),
        .ring_rvalid  (grid_rvalid_left),
        .read_request (left_grid_read_request),
        .read_address (left_grid_read_address),
        .read_grant   (left_grid_read_grant),
        .read_valid   (left_grid_read_valid),
        .read_data    (left_grid_read_data),
        .bist_hold    (bist_hold),
        .bist_en      (bist_en),
        .bist_men     (bist_grid_men),
        .bist_wen     (bist_a_wen),
        .bist_ren     (bist_a_ren),
        .bist_addr    (bist_a_addr[8:0]),
        .bist_din     (bist_a_din),
        .bist_dout    (left_grid_bist_dout)
    );

    spline_unit u_spline_left (
        .clk               (clk_core),
        .rst_n             (rst_n_core),
        .scan_enable       (scan_enable),
        .advance           (ready_q),
        .flush             (spline_flush),
        .stop              (bist_active),
        .pass_start        (pass_start),
        .pass_row          (pass_row),
        .pass_idle         (left_pass_idle),
        .row_ready         (left_row_ready),
        .issue_valid       (issue_valid),
        .issue_x           (issue_x),
        .issue_sof         (issue_sof),
        .issue_eol         (issue_eol),
        .issue_row_low     (issue_row_low),
        .issue_row_high    (issue_row_high),
        .issue_slot        (left_issue_slot),
        .grid_read_request (left_grid_read_request),
        .grid_read_address (left_grid_read_address),
        .grid_read_grant   (left_grid_read_grant),
        .grid_read_valid   (left_grid_read_valid),
        .grid_read_data    (left_grid_read_data),
        .src_valid         (left_src_valid),
        .src_x             (left_src_x),
        .src_fy            (left_src_fy),
        .src_slot0         (left_src_slot0),
        .src_y_last        (left_src_y_last),
        .src_sof           (left_src_sof),
        .src_eol           (left_src_eol),
        .ev_row_clamp      (ev_row_clamp_left)
    );

    // ------------------------------------------------------------------------
    // Left line buffer and filter
    // ------------------------------------------------------------------------

    line_buffer u_line_left (
        .clk              (clk_core),
        .rst_n            (rst_n_core),
        .scan_enable      (scan_enable),
        .wr_en            (left_wr_en),
        .wr_bank          (left_wr_bank),
        .wr_addr          (left_wr_addr),
        .wr_data          (left_wr_data),
        .src_valid        (left_src_valid),
        .src_x            (left_src_x),
        .src_fy           (left_src_fy),
        .src_slot0        (left_src_slot0),
        .src_y_last       (left_src_y_last),
        .src_sof          (left_src_sof),
        .src_eol          (left_src_eol),
        .read_data        (left_read_data),
        .read_y0_odd      (left_read_y0_odd),
        .read_y1_odd      (left_read_y1_odd),
        .read_x0_odd_word (left_read_x0_odd_word),
        .read_x1_odd_word (left_read_x1_odd_word),
        .read_x0_lane     (left_read_x0_lane),
        .read_x1_lane     (left_read_x1_lane),
        .read_weight_00   (left_read_weight_00),
        .read_weight_01   (left_read_weight_01),
        .read_weight_10   (left_read_weight_10),
        .read_weight_11   (left_read_weight_11),
        .read_valid       (left_read_valid),
        .read_sof         (left_read_sof),
        .read_eol         (left_read_eol),
        .bist_hold        (bist_hold),
        .bist_en          (bist_en),
        .bist_a_men       (bist_a_men),
        .bist_a_wen       (bist_a_wen),
        .bist_a_ren       (bist_a_ren),
        .bist_a_addr      (bist_a_addr),
        .bist_a_din       (bist_a_din),
        .bist_b_men       (bist_b_men),
        .bist_b_wen       (bist_b_wen),
        .bist_b_ren       (bist_b_ren),
        .bist_b_addr      (bist_b_addr),
        .bist_b_din       (bist_b_din),
        .bist_a_dout      (left_bist_a_dout),
        .bist_b_dout      (left_bist_b_dout)
    );

    tap_filter u_filter_left (
        .clk              (clk_core),
        .rst_n            (rst_n_core),
        .read_data        (left_read_data),
        .read_y0_odd      (left_read_y0_odd),
        .read_y1_odd      (left_read_y1_odd),
        .read_x0_odd_word (left_read_x0_odd_word),
        .read_x1_odd_word (left_read_x1_odd_word),
        .read_x0_lane     (left_read_x0_lane),
        .read_x1_lane     (left_read_x1_lane),
        .read_weight_00   (left_read_weight_00),
        .read_weight_01   (left_read_weight_01),
        .read_weight_10   (left_read_weight_10),
        .read_weight_11   (left_read_weight_11),
        .read_valid       (left_read_valid),
        .read_sof         (left_read_sof),
        .read_eol         (left_read_eol),
        .pixel            (left_pixel),
        .pixel_valid      (left_pixel_valid),
        .pixel_sof        (left_pixel_sof),
        .pixel_eol        (left_pixel_eol)
    );

    // ------------------------------------------------------------------------
    // Right grid store and spline unit
    // ------------------------------------------------------------------------

    grid_store u_grid_right (
        .clk          (clk_core),
        .rst_n        (rst_n_core),
        .scan_enable  (scan_enable),
        .ring_request (grid_req_right),
        .ring_write   (grid_we),
        .ring_address (grid_addr),
        .ring_wdata   (grid_wdata),
        .ring_rdata   (grid_rdata_right),
        .ring_rvalid  (grid_rvalid_right),
        .read_request (right_grid_read_request),
        .read_address (right_grid_read_address),
        .read_grant   (right_grid_read_grant),
        .read_valid   (right_grid_read_valid),
        .read_data    (right_grid_read_data),
        .bist_hold    (bist_hold),
        .bist_en      (bist_en),
        .bist_men     (bist_grid_men),
        .bist_wen     (bist_a_wen),
        .bist_ren     (bist_a_ren),
        .bist_addr    (bist_a_addr[8:0]),
        .bist_din     (bist_a_din),
        .bist_dout    (right_grid_bist_dout)
    );

    spline_unit u_spline_right (
        .clk               (clk_core),
        .rst_n             (rst_n_core),
        .scan_enable       (scan_enable),
        .advance           (ready_q),
        .flush             (spline_flush),
        .stop              (bist_active),
        .pass_start        (pass_start),
        .pass_row          (pass_row),
        .pass_idle         (right_pass_idle),
        .row_ready         (right_row_ready),
        .issue_valid       (issue_valid),
        .issue_x           (issue_x),
        .issue_sof         (issue_sof),
        .issue_eol         (issue_eol),
        .issue_row_low     (issue_row_low),
        .issue_row_high    (issue_row_high),
        .issue_slot        (right_issue_slot),
        .grid_read_request (right_grid_read_request),
        .grid_read_address (right_grid_read_address),
        .grid_read_grant   (right_grid_read_grant),
        .grid_read_valid   (right_grid_read_valid),
        .grid_read_data    (right_grid_read_data),
        .src_valid         (right_src_valid),
        .src_x             (right_src_x),
        .src_fy            (right_src_fy),
        .src_slot0         (right_src_slot0),
        .src_y_last        (right_src_y_last),
        .src_sof           (right_src_sof),
        .src_eol           (right_src_eol),
        .ev_row_clamp      (ev_row_clamp_right)
    );

    // ------------------------------------------------------------------------
    // Right line buffer and filter
    // ------------------------------------------------------------------------

    line_buffer u_line_right (
        .clk              (clk_core),
        .rst_n            (rst_n_core),
        .scan_enable      (scan_enable),
        .wr_en            (right_wr_en),
        .wr_bank          (right_wr_bank),
        .wr_addr          (right_wr_addr),
        .wr_data          (right_wr_data),
        .src_valid        (right_src_valid),
        .src_x            (right_src_x),
        .src_fy           (right_src_fy),
        .src_slot0        (right_src_slot0),
        .src_y_last       (right_src_y_last),
        .src_sof          (right_src_sof),
        .src_eol          (right_src_eol),
        .read_data        (right_read_data),
        .read_y0_odd      (right_read_y0_odd),
        .read_y1_odd      (right_read_y1_odd),
        .read_x0_odd_word (right_read_x0_odd_word),
        .read_x1_odd_word (right_read_x1_odd_word),
        .read_x0_lane     (right_read_x0_lane),
        .read_x1_lane     (right_read_x1_lane),
        .read_weight_00   (right_read_weight_00),
        .read_weight_01   (right_read_weight_01),
        .read_weight_10   (right_read_weight_10),
        .read_weight_11   (right_read_weight_11),
        .read_valid       (right_read_valid),
        .read_sof         (right_read_sof),
        .read_eol         (right_read_eol),
        .bist_hold        (bist_hold),
        .bist_en          (bist_en),
        .bist_a_men       (bist_a_men),
        .bist_a_wen       (bist_a_wen),
        .bist_a_ren       (bist_a_ren),
        .bist_a_addr      (bist_a_addr),
        .bist_a_din       (bist_a_din),
        .bist_b_men       (bist_b_men),
        .bist_b_wen       (bist_b_wen),
        .bist_b_ren       (bist_b_ren),
        .bist_b_addr      (bist_b_addr),
        .bist_b_din       (bist_b_din),
        .bist_a_dout      (right_bist_a_dout),
        .bist_b_dout      (right_bist_b_dout)
    );

    tap_filter u_filter_right (
        .clk              (clk_core),
        .rst_n            (rst_n_core),
        .read_data        (right_read_data),
        .read_y0_odd      (right_read_y0_odd),
        .read_y1_odd      (right_read_y1_odd),
        .read_x0_odd_word (right_read_x0_odd_word),
        .read_x1_odd_word (right_read_x1_odd_word),
        .read_x0_lane     (right_read_x0_lane),
        .read_x1_lane     (right_read_x1_lane),
        .read_weight_00   (right_read_weight_00),
        .read_weight_01   (right_read_weight_01),
        .read_weight_10   (right_read_weight_10),
        .read_weight_11   (right_read_weight_11),
        .read_valid       (right_read_valid),
        .read_sof         (right_read_sof),
        .read_eol         (right_read_eol),
        .pixel            (right_pixel),
        .pixel_valid      (right_pixel_valid),
        .pixel_sof        (right_pixel_sof),
        .pixel_eol        (right_pixel_eol)
    );

    // ------------------------------------------------------------------------
    // Output aligner
    // ------------------------------------------------------------------------

    output_aligner u_output (
        .clk         (clk_core),
        .rst_n       (rst_n_core),
        .left_pixel  (left_pixel),
        .left_valid  (left_pixel_valid),
        .left_sof    (left_pixel_sof),
        .left_eol    (left_pixel_eol),
        .right_pixel (right_pixel),
        .match_pixel (match_pixel),
        .match_valid (match_valid),
        .match_sof   (match_sof),
        .match_eol   (match_eol),
        .match_ready (match_ready),
        .ready_q     (ready_q)
    );

    // ------------------------------------------------------------------------
    // Register ring
    // ------------------------------------------------------------------------

    ring_node u_ring (
        .ring_clk           (ring_clk_core),
        .ring_rst_n         (ring_rst_n_core),
        .ring_in_data       (ring_in_data),
        .ring_in_frame      (ring_in_frame),
        .ring_out_data      (ring_out_data),
        .ring_out_frame     (ring_out_frame),
        .clk                (clk_core),
        .clk_rst_n          (rst_n_core),
        .grid_req_left      (grid_req_left),
        .grid_req_right     (grid_req_right),
        .grid_we            (grid_we),
        .grid_addr          (grid_addr),
        .grid_wdata         (grid_wdata),
        .grid_rdata_left    (grid_rdata_left),
        .grid_rvalid_left   (grid_rvalid_left),
        .grid_rdata_right   (grid_rdata_right),
        .grid_rvalid_right  (grid_rvalid_right),
        .frame_height       (frame_height),
        .frames_allowed     (frames_allowed),
        .ev_unpaired_left   (ev_unpaired_left),
        .ev_unpaired_right  (ev_unpaired_right),
        .ev_overrun         (ev_overrun),
        .ev_short_frame     (ev_short_frame),
        .ev_format_left     (ev_format_left),
        .ev_format_right    (ev_format_right),
        .ev_row_clamp_left  (ev_row_clamp_left),
        .ev_row_clamp_right (ev_row_clamp_right),
        .ev_frame_done      (ev_frame_done),
        .ev_bist_start      (ev_bist_start),
        .frame_active       (frame_active),
        .bist_done          (bist_done),
        .bist_fail          (bist_fail)
    );

    // ------------------------------------------------------------------------
    // Memory BIST and test access port
    // ------------------------------------------------------------------------

    mbist u_mbist (
        .clk                  (clk_core),
        .rst_n                (rst_n_core),
        .bist_request         (bist_request),
        .bist_acknowledge     (bist_acknowledge),
        .bist_ready           (bist_ready),
        .bist_busy            (bist_busy),
        .bist_macro_done      (bist_macro_done),
        .bist_macro_fail      (bist_macro_fail),
        .bist_done            (bist_done),
        .bist_fail            (bist_fail),
        .ev_bist_start        (ev_bist_start),
        .bist_active          (bist_active),
        .bist_hold            (bist_hold),
        .bist_en              (bist_en),
        .bist_a_men           (bist_a_men),
        .bist_a_wen           (bist_a_wen),
        .bist_a_ren           (bist_a_ren),
        .bist_a_addr          (bist_a_addr),
        .bist_a_din           (bist_a_din),
        .bist_b_men           (bist_b_men),
        .bist_b_wen           (bist_b_wen),
        .bist_b_ren           (bist_b_ren),
        .bist_b_addr          (bist_b_addr),
        .bist_b_din           (bist_b_din),
        .bist_grid_men        (bist_grid_men),
        .bist_a_dout_left     (left_bist_a_dout),
        .bist_b_dout_left     (left_bist_b_dout),
        .bist_a_dout_right    (right_bist_a_dout),
        .bist_b_dout_right    (right_bist_b_dout),
        .bist_grid_dout_left  (left_grid_bist_dout),
        .bist_grid_dout_right (right_grid_bist_dout)
    );

    jtag_tap u_tap (
        .tck              (tck_core),
        .trst_n           (trst_n_core),
        .tms              (tms),
        .tdi              (tdi),
        .tdo              (tdo),
        .tdo_enable       (tdo_enable),
        .bist_request     (bist_request),
        .bist_acknowledge (bist_acknowledge),
        .bist_busy        (bist_busy),
        .bist_ready       (bist_ready),
        .bist_macro_done  (bist_macro_done),
        .bist_macro_fail  (bist_macro_fail)
    );

endmodule
