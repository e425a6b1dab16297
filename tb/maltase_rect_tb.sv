// ============================================================================
// maltase_rect_tb.sv    Self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module maltase_rect_tb;

  import rect_model_pkg::*;

  localparam int WEIGHT_BITS = rect_pkg::WEIGHT_BITS;

  // --------------------------------------------------------------------------
  // Register map and protocol constants
  // --------------------------------------------------------------------------

  localparam logic [15:0] ADDRESS_ID         = 16'h0000;
  localparam logic [15:0] ADDRESS_HEIGHT     = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS     = 16'h0008;
  localparam logic [15:0] ADDRESS_COUNT      = 16'h000C;
  localparam logic [15:0] ADDRESS_GRID_LEFT  = 16'h1000;
  localparam logic [15:0] ADDRESS_GRID_RIGHT = 16'h2000;

  localparam logic [31:0] ID_VALUE     = 32'h4D520100;
  localparam logic [31:0] IDCODE_VALUE = 32'h1B5EC0C3;

  localparam int GRID_LOST      = 0;
  localparam int UNPAIRED_LEFT  = 1;
  localparam int UNPAIRED_RIGHT = 2;
  localparam int OVERRUN        = 3;
  localparam int SHORT_FRAME    = 4;
  localparam int FORMAT_LEFT    = 5;
  localparam int FORMAT_RIGHT   = 6;
  localparam int CLAMP_LEFT     = 7;
  localparam int CLAMP_RIGHT    = 8;
  localparam int BIST_DONE      = 9;
  localparam int BIST_FAIL      = 10;

  localparam logic [31:0] STICKY_BITS = 32'h000001FF;
  localparam logic [31:0] STATUS_BITS = 32'h000007FF;
  localparam logic [31:0] FORMAT_BITS = 32'h00000060;
  localparam logic [31:0] ALL_BITS    = 32'h00000FFF;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST  = 4'b1000;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  localparam int GRID_USED = 92;

  // --------------------------------------------------------------------------
  // Clocks, resets and TAP pins
  // --------------------------------------------------------------------------

  wire clk;
  wire ring_clk;
  wire tck;
  wire rst_n;
  wire ring_rst_n;
  wire trst_n;
  wire tms;
  wire tdi;
  wire tdo;
  wire tdo_enable;

  // Resets start high and fall just after time 0, so that every
  // asynchronous reset sees an edge before the first clock
  tb_drivers drivers (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .tck        (tck),
    .rst_n      (rst_n),
    .ring_rst_n (ring_rst_n),
    .trst_n     (trst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .tdo_enable (tdo_enable)
  );

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic [7:0]  sensor_pixel [2];
  logic        sensor_valid [2];
  logic        sensor_sof   [2];
  logic        sensor_eol   [2];

  wire  [15:0] match_pixel;
  wire         match_sof;
  wire         match_eol;
  wire         match_valid;
  logic        match_ready   = 1'b1;

  logic [7:0]  ring_in_data  = 8'h00;
  logic        ring_in_frame = 1'b0;
  wire  [7:0]  ring_out_data;
  wire         ring_out_frame;

  logic        test_mode     = 1'b0;
  logic        scan_enable   = 1'b0;
  logic [7:0]  scan_in       = 8'h00;
  wire  [7:0]  scan_out;

  maltase_rect dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .tck                (tck),
    .trst_n             (trst_n),
    .sensor_left_pixel  (sensor_pixel[0]),
    .sensor_left_valid  (sensor_valid[0]),
    .sensor_left_sof    (sensor_sof[0]),
    .sensor_left_eol    (sensor_eol[0]),
    .sensor_right_pixel (sensor_pixel[1]),
    .sensor_right_valid (sensor_valid[1]),
    .sensor_right_sof   (sensor_sof[1]),
    .sensor_right_eol   (sensor_eol[1]),
    .match_pixel        (match_pixel),
    .match_sof          (match_sof),
    .match_eol          (match_eol),
    .match_valid        (match_valid),
    .match_ready        (match_ready),
    .ring_in_data       (ring_in_data),
    .ring_in_frame      (ring_in_frame),
    .ring_out_data      (ring_out_data),
    .ring_out_frame     (ring_out_frame),
    .tms                (tms),
    .tdi                (tdi),
    .tdo                (tdo),
    .tdo_enable         (tdo_enable),
    .test_mode          (test_mode),
    .scan_enable        (scan_enable),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // --------------------------------------------------------------------------
  // Run control, errors and random numbers
  // --------------------------------------------------------------------------

  string           test_name   = "workload";
  int              seed        = 1;
  int              errors      = 0;
  longint unsigned data_state  = 64'h9E3779B97F4A7C15;
  longint unsigned ready_state = 64'hD1B54A32D192ED03;

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL %s: %s (at %0t ps)", test_name, message, $time);
    if (errors >= 25) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endtask

  function automatic int unsigned next_random(ref longint unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[31:0] ^ state[63:32];
  endfunction

  function automatic int unsigned rand_data();
    return next_random(data_state);
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand_data() % (high - low + 1));
  endfunction

  // --------------------------------------------------------------------------
  // Sensor streams
  // --------------------------------------------------------------------------

  frame_model eye_frame [2];
  int         eye_row   [2];

  task automatic eye_idle(int eye, int cycles);
    repeat (cycles) begin
      @(negedge clk);
      sensor_valid[eye] = 1'b0;
      sensor_sof[eye]   = 1'b0;
      sensor_eol[eye]   = 1'b0;
      sensor_pixel[eye] = 8'(rand_data());
    end
  endtask

  // One process per eye drives the stream. The last beat stays on the port
  // when frame_gap is 0, so that the next command continues the stream
  // without a gap.
  frame_model eye_command_frame [2];
  int         eye_command_rows  [2];
  bit         eye_command_sof   [2];
  int         eye_command_gap   [2];
  int         eye_command_end   [2];
  int         eye_long_row      [2] = '{-1, -1};
  bit         eye_busy          [2] = '{1'b0, 1'b0};

  task automatic run_eye(int eye);
    frame_model frame;
    frame = eye_command_frame[eye];
    eye_frame[eye] = frame;
    for (int y = 0; y < eye_command_rows[eye]; y++) begin
      int beats;
      eye_row[eye] = y;
      beats = (y == eye_long_row[eye]) ? IMAGE_WIDTH + 1 : IMAGE_WIDTH;
      for (int x = 0; x < beats; x++) begin
        @(negedge clk);
        sensor_valid[eye] = 1'b1;
        sensor_pixel[eye] = (x < IMAGE_WIDTH) ? frame.pixel[eye][y][x] : 8'(rand_data());
        sensor_sof[eye]   = eye_command_sof[eye] && y == 0 && x == 0;
        sensor_eol[eye]   = (x == beats - 1);
        if (sensor_sof[eye] && frame.sof_time == 0)
          frame.sof_time = $realtime;
      end
      if (y < eye_command_rows[eye] - 1 && eye_command_gap[eye] > 0)
        eye_idle(eye, eye_command_gap[eye]);
    end
    if (frame.last_beat_time < $realtime)
      frame.last_beat_time = $realtime;
    eye_row[eye] = eye_command_rows[eye];
    if (eye_command_end[eye] > 0)
      eye_idle(eye, eye_command_end[eye]);
  endtask

  initial begin : left_stream
    forever begin
      wait (eye_busy[0]);
      run_eye(0);
      eye_busy[0] = 1'b0;
    end
  end

  initial begin : right_stream
    forever begin
      wait (eye_busy[1]);
      run_eye(1);
      eye_busy[1] = 1'b0;
    end
  end

  task automatic drive_eye(int eye, frame_model frame, int rows, bit with_sof,
                           int row_gap, int frame_gap);
    wait (!eye_busy[eye]);
    eye_command_frame[eye] = frame;
    eye_command_rows[eye]  = rows;
    eye_command_sof[eye]   = with_sof;
    eye_command_gap[eye]   = row_gap;
    eye_command_end[eye]   = frame_gap;
    eye_busy[eye]          = 1'b1;
    wait (!eye_busy[eye]);
  endtask

  task automatic drive_frames(int eye, frame_model frames [$], int start_delay, int row_gap);
    if (start_delay > 0)
      eye_idle(eye, start_delay);
    foreach (frames[n])
      drive_eye(eye, frames[n], frames[n].height, 1'b1, row_gap,
                (n == frames.size() - 1) ? 1 : row_gap);
  endtask

  task automatic drive_pair(frame_model frame, int right_delay, int row_gap);
    frame_model frames [$];
    frames.push_back(frame);
    fork
      drive_frames(0, frames, 0, row_gap);
      drive_frames(1, frames, right_delay, row_gap);
    join
  endtask

  // --------------------------------------------------------------------------
  // Grid shadow and frames
  // --------------------------------------------------------------------------

  logic [31:0] grid_shadow [2][GRID_WORDS];
  int          frame_counter = 0;

  function automatic frame_model new_frame(int height, bit with_model = 1'b1);
    frame_model frame;
    if (height > MAX_ROWS) begin
      $display("BENCH FAIL %s: a frame of %0d rows is taller than the model holds (%0d)",
               test_name, height, MAX_ROWS);
      $fatal(1, "frame taller than the model");
    end
    frame = new(WEIGHT_BITS, height);
    frame_counter++;
    frame.number = frame_counter;
    for (int eye = 0; eye < 2; eye++)
      for (int y = 0; y < height; y++)
        for (int x = 0; x < IMAGE_WIDTH; x++)
          frame.pixel[eye][y][x] = 8'(rand_data());
    frame.grid = grid_shadow;
    if (with_model)
      frame.compute();
    return frame;
  endfunction

  function automatic logic [31:0] grid_word(int x_offset, int y_offset);
    logic [15:0] x_part;
    logic [15:0] y_part;
    x_part = 16'(x_offset);
    y_part = 16'(y_offset);
    return {y_part, x_part};
  endfunction

  function automatic void grid_random(int x_amplitude, int y_amplitude);
    for (int eye = 0; eye < 2; eye++)
      for (int k = 0; k < GRID_WORDS; k++)
        grid_shadow[eye][k] = grid_word(rand_range(-x_amplitude, x_amplitude),
                                        rand_range(-y_amplitude, y_amplitude));
  endfunction

  function automatic void grid_constant(int eye, int x_offset, int y_offset);
    for (int k = 0; k < GRID_WORDS; k++)
      grid_shadow[eye][k] = grid_word(x_offset, y_offset);
  endfunction

  // Rows just beyond the window (-4 and +5 rows, plus one step) and columns
  // 300 pixels beyond either image edge, alternating point by point
  function automatic void grid_clamp();
    for (int eye = 0; eye < 2; eye++)
      for (int j = 0; j < 16; j++)
        for (int i = 0; i < GRID_COLUMNS; i++) begin
          bit even;
          even = ((i + j + eye) % 2) == 0;
          grid_shadow[eye][23 * j + i] = grid_word(even ? 19200 : -19200,
                                                   even ? -257 : 321);
        end
  endfunction

  // Power virus grid. Vertical offsets alternate between +2.5 and -2.5 rows.
  // Horizontal offsets alternate between the largest values that keep every
  // source column inside 0..1275, found by shrinking the points around any
  // pixel that leaves that range until the model finds none.
  task automatic grid_virus(int height);
    frame_model probe;
    bit         shrink [2][GRID_WORDS];
    longint     limit;
    longint     sx;
    longint     sy;
    int         bad;
    int         rounds;

    for (int eye = 0; eye < 2; eye++)
      for (int j = 0; j < 16; j++)
        for (int i = 0; i < GRID_COLUMNS; i++) begin
          int position;
          int x_offset;
          bit positive;
          positive = ((i + j + eye) % 2) == 0;
          position = 64 * i - 64;
          if (positive)
            x_offset = (1275 - position) * 64;
          else
            x_offset = -position * 64;
          if (x_offset > 32767)
            x_offset = 32767;
          if (x_offset < -32768)
            x_offset = -32768;
          grid_shadow[eye][23 * j + i] = grid_word(x_offset, positive ? 160 : -160);
        end

    limit  = 1275 * (longint'(1) << WEIGHT_BITS) + (longint'(1) << WEIGHT_BITS) - 1;
    rounds = 0;
    do begin
      probe = new(WEIGHT_BITS, height);
      probe.grid = grid_shadow;
      bad = 0;
      for (int eye = 0; eye < 2; eye++)
        for (int k = 0; k < GRID_WORDS; k++)
          shrink[eye][k] = 1'b0;
      for (int r = 0; r < height; r++) begin
        probe.prepare_row(r);
        for (int eye = 0; eye < 2; eye++)
          for (int x = 0; x < IMAGE_WIDTH; x++) begin
            probe.source(eye, x, r, sx, sy);
            if (sx < 0 || sx > limit) begin
              bad++;
              for (int j = 0; j < 4; j++)
                for (int i = x >> 6; i < (x >> 6) + 4; i++)
                  shrink[eye][23 * (j + (r >> 6)) + i] = 1'b1;
            end
          end
      end
      for (int eye = 0; eye < 2; eye++)
        for (int k = 0; k < GRID_WORDS; k++)
          if (shrink[eye][k]) begin
            int x_offset;
            x_offset = int'($signed(grid_shadow[eye][k][15:0]));
            x_offset = (x_offset * 7) / 8;
            grid_shadow[eye][k][15:0] = 16'(x_offset);
          end
      rounds++;
    end while (bad > 0 && rounds < 100);

    if (bad > 0)
      fail($sformatf("virus grid still moves %0d source columns out of 0..1275", bad));
  endtask

  // --------------------------------------------------------------------------
  // Matcher link monitor and ready driver
  // --------------------------------------------------------------------------

  frame_model expected_q [$];
  frame_model done_q     [$];
  frame_model current        = null;
  int         out_row        = 0;
  int         out_col        = 0;
  realtime    row_end_time   = 0;
  int         frames_done    = 0;
  int         value_errors   = 0;
  int         eol_errors     = 0;
  bit         stray_reported = 1'b0;

  int         clk_edges      = 0;
  bit         clk_in_reset   = 1'b1;
  bit         link_checks    = 1'b0;

  int         ready_stall    = 0;
  bit         ready_random   = 1'b0;
  bit         ready_level    = 1'b1;
  int         ready_run      = 0;
  int         low_pairs      = 0;
  int         max_low_pairs  = 0;
  int         ready_falls    = 0;

  always @(posedge clk) begin
    if (!rst_n)
      clk_edges = 0;
    else if (clk_edges < 1000000)
      clk_edges++;
    clk_in_reset = !rst_n || clk_edges <= 2;
    if (!rst_n)
      link_checks = 1'b1;
  end

  always @(negedge clk)
    link_step();

  task automatic link_step();
    bit next_ready;

    // Ready for the coming edge; the pair now on the port meets it there
    if (ready_stall > 0) begin
      next_ready = 1'b0;
      ready_stall--;
    end else if (ready_random) begin
      if (ready_run == 0) begin
        ready_level = !ready_level;
        ready_run   = ready_level ? 1 + int'(next_random(ready_state) % 48)
                                  : 1 + int'(next_random(ready_state) % 24);
      end
      ready_run--;
      next_ready = ready_level;
    end else begin
      next_ready = 1'b1;
    end
    if (match_ready && !next_ready)
      ready_falls++;
    match_ready = next_ready;

    if (!link_checks)
      return;

    if (!rst_n || clk_in_reset) begin
      if (match_valid !== 1'b0 || match_sof !== 1'b0 || match_eol !== 1'b0)
        fail("matcher link not idle during clk reset");
      if (current != null)
        if (!current.abandon_ok)
          fail($sformatf("frame %0d cut by a reset that was not expected", current.number));
      current   = null;
      low_pairs = 0;
      return;
    end

    if ($isunknown({match_valid, match_sof, match_eol})) begin
      fail("unknown value on match_valid, match_sof or match_eol");
      return;
    end

    if (!next_ready) begin
      if (match_valid)
        low_pairs++;
      if (low_pairs > max_low_pairs)
        max_low_pairs = low_pairs;
      if (low_pairs == 9)
        fail("more than 8 valid pairs after match_ready fell");
    end else begin
      low_pairs = 0;
    end

    if (match_valid)
      take_pair();
  endtask

  task automatic take_pair();
    int  left;
    int  right;
    bit  eol_wanted;

    if (match_sof) begin
      if (current != null) begin
        if (!current.abandon_ok)
          fail($sformatf("frame %0d: start of frame at row %0d pixel %0d",
                         current.number, out_row, out_col));
        current = null;
      end
      if (expected_q.size() == 0) begin
        if (!stray_reported)
          fail("frame on the link that was not expected");
        stray_reported = 1'b1;
        return;
      end
      current = expected_q.pop_front();
      current.first_pair_time = $realtime;
      out_row        = 0;
      out_col        = 0;
      value_errors   = 0;
      eol_errors     = 0;
      stray_reported = 1'b0;
    end else if (current == null) begin
      if (!stray_reported)
        fail("valid pair outside a frame");
      stray_reported = 1'b1;
      return;
    end

    eol_wanted = (out_col == IMAGE_WIDTH - 1);
    if (match_eol !== eol_wanted && eol_errors < 3) begin
      eol_errors++;
      fail($sformatf("frame %0d row %0d pixel %0d: match_eol %b", current.number,
                     out_row, out_col, match_eol));
    end

    if ($isunknown(match_pixel)) begin
      if (value_errors < 3)
        fail($sformatf("frame %0d row %0d pixel %0d: unknown bits on match_pixel",
                       current.number, out_row, out_col));
      value_errors++;
    end else if (out_row < current.value_rows) begin
      left  = current.expected[0][out_row][out_col];
      right = current.expected[1][out_row][out_col];
      if (current.unknown[0][out_row][out_col])
        left = match_pixel[7:0];
      if (current.unknown[1][out_row][out_col])
        right = match_pixel[15:8];
      if (match_pixel[7:0] != 8'(left) || match_pixel[15:8] != 8'(right)) begin
        if (value_errors < 3)
          fail($sformatf("frame %0d row %0d pixel %0d: left %0d right %0d, model %0d %0d",
                         current.number, out_row, out_col, match_pixel[7:0],
                         match_pixel[15:8], left, right));
        value_errors++;
      end
    end

    out_col++;
    if (out_col == IMAGE_WIDTH) begin
      out_col      = 0;
      out_row++;
      row_end_time = $realtime;
      if (out_row == current.rows_out)
        close_frame();
    end
  endtask

  task automatic close_frame();
    current.last_pair_time = row_end_time;
    if (value_errors > 3)
      fail($sformatf("frame %0d: %0d pixels differ from the model", current.number,
                     value_errors));
    frames_done++;
    done_q.push_back(current);
    current = null;
  endtask

  // The frame on the link was ended by the short-frame rule after the rows
  // that it has shown so far
  task automatic end_output_early();
    current.rows_out = out_row;
    close_frame();
  endtask

  function automatic void expect_frame(frame_model frame);
    expected_q.push_back(frame);
  endfunction

  // A frame on the link may stop at any pair from now on, and frames that
  // have not started will never appear
  function automatic void abandon_output();
    if (current != null)
      current.abandon_ok = 1'b1;
    expected_q.delete();
  endfunction

  task automatic wait_clk(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_frames(int limit_cycles = 200000);
    int waited;
    waited = 0;
    while ((expected_q.size() != 0 || current != null) && waited < limit_cycles) begin
      @(negedge clk);
      waited++;
      if (current != null)
        if (current.abandon_ok && expected_q.size() == 0 && waited > 2000)
          current = null;
    end
    if (expected_q.size() != 0 || current != null)
      fail($sformatf("expected frames missing on the link (%0d queued, row %0d of the current)",
                     expected_q.size(), out_row));
    wait_clk(20);
  endtask

  task automatic wait_output_row(frame_model frame, int row, int col = 0);
    int waited;
    waited = 0;
    while (!(current == frame && (out_row > row || (out_row == row && out_col >= col)))
           && waited < 200000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 200000)
      fail($sformatf("frame %0d never reached output row %0d", frame.number, row));
  endtask

  task automatic wait_input_row(int eye, frame_model frame, int row);
    int waited;
    waited = 0;
    while (!(eye_frame[eye] == frame && eye_row[eye] >= row) && waited < 400000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 400000)
      fail($sformatf("frame %0d never reached input row %0d", frame.number, row));
  endtask

  // --------------------------------------------------------------------------
  // Register ring host and pass-through monitor
  // --------------------------------------------------------------------------

  // After ring_rst_n the node forwards nothing until it has seen an idle
  // byte, which may be the one at the second edge. A packet under way at the
  // third edge is dropped whole.
  int   ring_edges         = 0;
  bit   ring_forward       = 1'b0;
  bit   ring_synced        = 1'b0;
  bit   ring_checks        = 1'b0;
  logic ring_frame_sampled = 1'b0;

  always @(posedge ring_clk) begin
    if (!ring_rst_n)
      ring_edges = 0;
    else if (ring_edges < 1000000)
      ring_edges++;
    ring_forward = ring_rst_n && ring_edges >= 3 && ring_synced;
    if (!ring_rst_n)
      ring_synced = 1'b0;
    else if (ring_edges >= 2 && !ring_in_frame)
      ring_synced = 1'b1;
    ring_frame_sampled = ring_in_frame;
    if (!ring_rst_n)
      ring_checks = 1'b1;
  end

  always @(negedge ring_clk) begin
    if (ring_checks) begin
      if (!ring_rst_n || !ring_forward) begin
        if (ring_out_frame !== 1'b0)
          fail($sformatf("ring_out_frame high for a byte that the node must not forward (ring edge %0d after ring_rst_n)",
                         ring_edges));
      end else if (ring_out_frame !== ring_frame_sampled) begin
        fail($sformatf("ring_out_frame %b, one ring clock after ring_in_frame %b",
                       ring_out_frame, ring_frame_sampled));
      end
    end
  end

  task automatic ring_wait(int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // One host process owns the ring pins, builds each packet and checks what
  // returns, so that the many register accesses of a run stay small in the
  // compiled model. A read of 16 bytes or more returns its data; other
  // lengths test cut-short and over-long packets.
  bit          ring_busy         = 1'b0;
  bit          request_write     = 1'b0;
  logic [15:0] request_address   = 16'h0;
  logic [31:0] request_data      = 32'h0;
  int          request_hop       = 0;
  int          request_length    = -1;
  bit          request_compare   = 1'b0;
  logic [31:0] request_wanted    = 32'h0;
  logic [31:0] request_mask      = 32'h0;
  string       request_what      = "";
  logic [31:0] reply_data        = 32'h0;

  initial begin : ring_host
    byte unsigned tx [$];
    byte unsigned rx [$];
    byte unsigned wanted;
    int           count;
    bit           returns;
    forever begin
      wait (ring_busy);
      tx = '{8'(request_hop), request_write ? 8'h01 : 8'h00, request_address[15:8],
             request_address[7:0]};
      if (request_write)
        tx = {tx, request_data[31:24], request_data[23:16], request_data[15:8],
              request_data[7:0]};
      count = (request_length < 0) ? (request_write ? 8 : 16) : request_length;
      while (tx.size() < count)
        tx.push_back(8'(rand_data()));
      while (tx.size() > count)
        void'(tx.pop_back());

      rx = {};
      foreach (tx[k]) begin
        @(negedge ring_clk);
        if (k > 0)
          rx.push_back(ring_out_data);
        ring_in_data  = tx[k];
        ring_in_frame = 1'b1;
      end
      @(negedge ring_clk);
      rx.push_back(ring_out_data);
      ring_in_frame = 1'b0;
      ring_in_data  = 8'(rand_data());

      returns = !request_write && request_hop == 0 && count >= 16;
      foreach (tx[k]) begin
        if (k == 0)
          wanted = (request_hop == 0) ? 8'hFF : 8'(request_hop - 1);
        else if (k == 1 && request_hop == 0)
          wanted = tx[1] | 8'h80;
        else
          wanted = tx[k];
        if (!(returns && k >= 12 && k <= 15) && rx[k] !== wanted)
          fail($sformatf("ring packet to %h, byte %0d returned %h, expected %h",
                         request_address, k, rx[k], wanted));
      end
      reply_data = returns ? {rx[12], rx[13], rx[14], rx[15]} : 32'h0;
      if (request_compare && (reply_data & request_mask) !== (request_wanted & request_mask))
        fail($sformatf("%s: register %h reads %h, expected %h under mask %h", request_what,
                       request_address, reply_data, request_wanted, request_mask));
      ring_busy = 1'b0;
    end
  end

  task automatic ring_access(input bit write, input logic [15:0] address,
                             input logic [31:0] write_data, output logic [31:0] read_data,
                             input int hop = 0, input int length = -1);
    wait (!ring_busy);
    request_write   = write;
    request_address = address;
    request_data    = write_data;
    request_hop     = hop;
    request_length  = length;
    request_compare = 1'b0;
    ring_busy       = 1'b1;
    wait (!ring_busy);
    read_data = reply_data;
  endtask

  task automatic ring_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    ring_access(1'b1, address, data, unused);
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [31:0] data);
    ring_access(1'b0, address, 32'h0, data);
  endtask

  task automatic ring_expect(logic [15:0] address, logic [31:0] wanted, string what,
                             logic [31:0] mask = 32'hFFFFFFFF);
    wait (!ring_busy);
    request_write   = 1'b0;
    request_address = address;
    request_hop     = 0;
    request_length  = -1;
    request_compare = 1'b1;
    request_wanted  = wanted;
    request_mask    = mask;
    request_what    = what;
    ring_busy       = 1'b1;
    wait (!ring_busy);
  endtask

  // Sticky bits settle within 8 ring clocks of their event
  task automatic status_expect(logic [31:0] wanted, logic [31:0] mask, string what);
    ring_wait(10);
    ring_expect(ADDRESS_STATUS, wanted, what, mask);
  endtask

  function automatic logic [15:0] grid_address(int eye, int k);
    return (eye == 0 ? ADDRESS_GRID_LEFT : ADDRESS_GRID_RIGHT) + 16'(4 * k);
  endfunction

  task automatic write_grids(int words = GRID_USED);
    for (int eye = 0; eye < 2; eye++)
      for (int k = 0; k < words; k++)
        ring_write(grid_address(eye, k), grid_shadow[eye][k]);
  endtask

  task automatic bring_up(int height);
    ring_write(ADDRESS_HEIGHT, 32'(height));
    write_grids();
    ring_write(ADDRESS_STATUS, STICKY_BITS);
    status_expect(32'h0, STATUS_BITS, "status after bring-up");
  endtask

  // --------------------------------------------------------------------------
  // TAP host and state model
  // --------------------------------------------------------------------------

  typedef enum logic [3:0] {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR,
    TAP_PAUSE_DR, TAP_EXIT2_DR, TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR,
    TAP_SHIFT_IR, TAP_EXIT1_IR, TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state  = TAP_RESET;
  int         tap_edges  = 0;
  bit         tap_checks = 1'b0;

  function automatic tap_state_t tap_next(tap_state_t state, logic mode);
    case (state)
      TAP_RESET:      return mode ? TAP_RESET     : TAP_IDLE;
      TAP_IDLE:       return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR:  return mode ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return mode ? TAP_EXIT1_DR  : TAP_SHIFT_DR;
      TAP_SHIFT_DR:   return mode ? TAP_EXIT1_DR  : TAP_SHIFT_DR;
      TAP_EXIT1_DR:   return mode ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:   return mode ? TAP_EXIT2_DR  : TAP_PAUSE_DR;
      TAP_EXIT2_DR:   return mode ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:  return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR:  return mode ? TAP_RESET     : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return mode ? TAP_EXIT1_IR  : TAP_SHIFT_IR;
      TAP_SHIFT_IR:   return mode ? TAP_EXIT1_IR  : TAP_SHIFT_IR;
      TAP_EXIT1_IR:   return mode ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:   return mode ? TAP_EXIT2_IR  : TAP_PAUSE_IR;
      TAP_EXIT2_IR:   return mode ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default:        return mode ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  // tdo_enable follows the state from the falling edge, so at each rising
  // edge it shows the state entered at the previous one
  always @(posedge tck) begin
    if (!trst_n) begin
      if (tap_checks && tdo_enable !== 1'b0)
        fail("tdo_enable high during TAP reset");
      tap_edges  = 0;
      tap_state  = TAP_RESET;
      tap_checks = 1'b1;
    end else begin
      if (tap_checks && tdo_enable !== (tap_state == TAP_SHIFT_DR || tap_state == TAP_SHIFT_IR))
        fail($sformatf("tdo_enable %b in TAP state %s", tdo_enable, tap_state.name()));
      if (tap_edges < 1000000)
        tap_edges++;
      if (tap_edges >= 3)
        tap_state = tap_next(tap_state, tms);
    end
  end

  // From Run-Test/Idle through a scan and back to Run-Test/Idle, in one
  // process for the same reason as the ring host
  bit          tap_busy     = 1'b0;
  bit          scan_ir      = 1'b0;
  int          scan_length  = 0;
  logic [31:0] scan_in_bits = 32'h0;
  logic [31:0] scan_result  = 32'h0;

  initial begin : tap_host
    logic enabled;
    forever begin
      wait (tap_busy);
      drivers.tap_scan(scan_ir, scan_length, scan_in_bits, scan_result, enabled);
      tap_busy = 1'b0;
    end
  end

  task automatic tap_shift(input bit instruction, input int length, input logic [31:0] data_in,
                           output logic [31:0] data_out);
    scan_ir      = instruction;
    scan_length  = length;
    scan_in_bits = data_in;
    tap_busy     = 1'b1;
    wait (!tap_busy);
    data_out = scan_result;
  endtask

  task automatic tap_instruction(logic [3:0] code);
    logic [31:0] captured;
    tap_shift(1'b1, 4, 32'(code), captured);
    if (captured[3:0] !== 4'b0101)
      fail($sformatf("instruction register captured %b, expected 0101", captured[3:0]));
  endtask

  task automatic tap_idcode(string what);
    logic [31:0] captured;
    tap_shift(1'b0, 32, 32'h0, captured);
    if (captured !== IDCODE_VALUE)
      fail($sformatf("%s: IDCODE %h, expected %h", what, captured, IDCODE_VALUE));
  endtask

  task automatic tap_bypass(string what);
    logic [31:0] captured;
    logic [7:0]  pattern;
    pattern = 8'b1011_0011;
    tap_shift(1'b0, 9, 32'(pattern), captured);
    if (captured[8:0] !== {pattern, 1'b0})
      fail($sformatf("%s: bypass returned %b for %b", what, captured[8:0], pattern));
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Each reset is held for its minimum and released just after a falling
  // edge of its clock. Assertion waits a fraction of a nanosecond to stay
  // clear of the edge on which the caller returned, where the monitors
  // sample.
  task automatic pulse_clk_reset();
    #0.37;
    drivers.drive_rst_n(1'b0);
    #(16.0 * drivers.clk_period);
    drivers.release_clk_reset(1);
  endtask

  task automatic pulse_ring_reset();
    #0.37;
    drivers.drive_ring_rst_n(1'b0);
    #320.0;
    drivers.release_ring_reset(1);
  endtask

  task automatic pulse_tap_reset();
    #0.37;
    drivers.drive_trst_n(1'b0);
    #200.0;
    drivers.release_tap_reset(1);
  endtask

  task automatic power_on();
    for (int eye = 0; eye < 2; eye++) begin
      sensor_valid[eye] = 1'b0;
      sensor_sof[eye]   = 1'b0;
      sensor_eol[eye]   = 1'b0;
      sensor_pixel[eye] = 8'h00;
      eye_row[eye]      = 0;
      eye_frame[eye]    = null;
    end
    #0.2;
    drivers.drive_resets(1'b0);
    fork
      drivers.release_clk_reset(20);
      drivers.release_ring_reset(20);
      drivers.release_tap_reset(6);
    join
    ring_wait(4);
  endtask

  // --------------------------------------------------------------------------
  // Run 1: power virus and throughput
  // --------------------------------------------------------------------------

  // Port B captures a pixel's bank addresses at pipeline edge 2, four clk
  // edges before the output register launches its pair
  localparam int READ_TO_PORT = 4;

  // Bank reads of one output pixel of one eye. The word beyond the row's end
  // and the row below the window's last are not read.
  function automatic int bank_reads(frame_model probe, int eye, int x, int r);
    longint one;
    longint sx;
    longint sy;
    longint ylo;
    longint yhi;
    int     words;
    int     rows;

    one = longint'(1) << WEIGHT_BITS;
    probe.source(eye, x, r, sx, sy);
    ylo = (r - 4 > 0) ? r - 4 : 0;
    yhi = (r + 5 < probe.height - 1) ? r + 5 : probe.height - 1;
    if (sx < 0)
      sx = 0;
    if (sx > (IMAGE_WIDTH - 1) * one)
      sx = (IMAGE_WIDTH - 1) * one;
    if (sy < ylo * one)
      sy = ylo * one;
    if (sy > yhi * one)
      sy = yhi * one;

    words = ((sx >>> WEIGHT_BITS) / 4 < 319) ? 2 : 1;
    rows  = ((sy >>> WEIGHT_BITS) < yhi) ? 2 : 1;
    return words * rows;
  endfunction

  // Times at which the first pair of first_row and the last pair of last_row
  // of the next frame are on the link
  task automatic watch_rows(input int first_row, input int last_row,
                            output realtime first_time, output realtime last_time);
    int pairs;
    int last_pair;

    pairs      = -1;
    last_pair  = (last_row + 1) * IMAGE_WIDTH - 1;
    first_time = 0;
    last_time  = 0;
    while (pairs < last_pair) begin
      @(negedge clk);
      if (match_valid === 1'b1) begin
        if (match_sof === 1'b1)
          pairs = 0;
        else if (pairs >= 0)
          pairs++;
        if (pairs == first_row * IMAGE_WIDTH)
          first_time = $realtime;
        if (pairs == last_pair)
          last_time = $realtime;
      end
    end
  endtask

  // Two frames back to back. The power window holds the bank reads of the
  // first frame's interior rows, whose row window (r - 4 to r + 5) lies
  // inside the frame, so that every bank of both eyes is read in every cycle
  // while both sensor streams are written.
  task automatic test_workload();
    localparam int HEIGHT    = 20;
    localparam int FIRST_ROW = 4;
    localparam int LAST_ROW  = HEIGHT - 6;
    frame_model frames [$];
    frame_model probe;
    real        cycles;
    real        worst;
    realtime    first_time;
    realtime    last_time;
    realtime    window_start;
    realtime    window_end;
    real        window_cycles;
    longint     reads;

    power_on();
    grid_virus(HEIGHT);
    bring_up(HEIGHT);

    for (int n = 0; n < 2; n++) begin
      frames.push_back(new_frame(HEIGHT));
      if (frames[n].unsafe_columns[0] != 0 || frames[n].unsafe_columns[1] != 0)
        fail("virus grid moves a source column outside 0..1275");
      if (frames[n].row_clamps[0] != 0 || frames[n].row_clamps[1] != 0)
        fail("virus grid leaves the row window");
      expect_frame(frames[n]);
    end

    fork
      drive_frames(0, frames, 0, 0);
      drive_frames(1, frames, 5, 0);
      watch_rows(FIRST_ROW, LAST_ROW, first_time, last_time);
    join
    wait_frames();
    status_expect(32'h0, ALL_BITS, "status after the virus frames");
    ring_expect(ADDRESS_COUNT, 32'd2, "FRAME_COUNT after the virus frames");

    worst = 0;
    foreach (frames[n]) begin
      cycles = (frames[n].last_pair_time - frames[n].sof_time) / drivers.clk_period;
      if (cycles > worst)
        worst = cycles;
    end

    // Window from half a cycle before the first read edge to half a cycle
    // after the last, so that rounding to whole ns keeps the same edges
    window_start  = first_time - (READ_TO_PORT + 1.0) * drivers.clk_period;
    window_end    = last_time - READ_TO_PORT * drivers.clk_period;
    window_cycles = (window_end - window_start) / drivers.clk_period;
    if (window_start < frames[0].sof_time || window_end > frames[1].last_beat_time)
      fail("power window runs outside the sensor streams");

    // Bank reads of the measured rows, out of eight banks in every cycle
    probe = new(WEIGHT_BITS, HEIGHT);
    probe.grid = frames[0].grid;
    reads = 0;
    for (int r = FIRST_ROW; r <= LAST_ROW; r++) begin
      probe.prepare_row(r);
      for (int eye = 0; eye < 2; eye++)
        for (int x = 0; x < IMAGE_WIDTH; x++)
          reads += bank_reads(probe, eye, x, r);
    end

    $display("FIGURE frame_cycles %0d", longint'(worst + 0.5));
    $display("FIGURE frame_rows %0d", HEIGHT);
    $display("FIGURE virus_start_ns %0d", longint'(window_start));
    $display("FIGURE virus_end_ns %0d", longint'(window_end));
    $display("FIGURE bank_read_pct %0.2f", 100.0 * real'(reads) / (8.0 * window_cycles));
    if (worst - 1280.0 * HEIGHT > 12800.0)
      fail($sformatf("frame pair took %0.0f cycles, fill beyond 12800", worst));
  endtask

  // --------------------------------------------------------------------------
  // Run 2: random match_ready stalls
  // --------------------------------------------------------------------------

  task automatic test_stalls();
    localparam int HEIGHT = 6;
    frame_model frames [$];

    power_on();
    grid_random(8 * 64, 96);
    bring_up(HEIGHT);

    for (int n = 0; n < 2; n++) begin
      frames.push_back(new_frame(HEIGHT));
      expect_frame(frames[n]);
    end
    ready_random = 1'b1;
    fork
      drive_frames(0, frames, 0, 800);
      drive_frames(1, frames, 40, 800);
    join
    wait_frames();
    ready_random = 1'b0;
    status_expect(32'h0, ALL_BITS, "status after stalled frames");
    ring_expect(ADDRESS_COUNT, 32'd2, "FRAME_COUNT after stalled frames");
    $display("FIGURE ready_falls %0d", ready_falls);
    $display("FIGURE max_pairs_after_fall %0d", max_low_pairs);

    stall_with_skew();
  endtask

  // --------------------------------------------------------------------------
  // Run 3: row window and image clamps
  // --------------------------------------------------------------------------

  task automatic test_clamp();
    localparam int HEIGHT = 6;
    frame_model legal;
    frame_model beyond;

    power_on();
    format_before_pair();
    for (int eye = 0; eye < 2; eye++)
      for (int j = 0; j < 16; j++)
        for (int i = 0; i < GRID_COLUMNS; i++)
          grid_shadow[eye][23 * j + i] = grid_word(rand_range(-256, 256),
                                                   ((i + j) % 2 == 0) ? 160 : -160);
    bring_up(HEIGHT);

    legal = new_frame(HEIGHT);
    if (legal.row_clamps[0] != 0 || legal.row_clamps[1] != 0)
      fail("legal grid leaves the row window in the model");
    expect_frame(legal);
    drive_pair(legal, 17, 0);
    wait_frames();
    status_expect(32'h0, STATUS_BITS, "row_clamp bits after a legal grid");

    grid_clamp();
    write_grids();
    beyond = new_frame(HEIGHT);
    if (beyond.row_clamps[0] == 0 || beyond.row_clamps[1] == 0 ||
        beyond.column_clamps[0] == 0 || beyond.column_clamps[1] == 0)
      fail("clamp grid does not clamp in the model");
    expect_frame(beyond);
    drive_pair(beyond, 17, 0);
    wait_frames();
    status_expect((32'h1 << CLAMP_LEFT) | (32'h1 << CLAMP_RIGHT), STATUS_BITS,
                  "row_clamp bits after the clamp grid");
    ring_write(ADDRESS_STATUS, STICKY_BITS);
    status_expect(32'h0, ALL_BITS, "row_clamp bits cleared");
    ring_expect(ADDRESS_COUNT, 32'd2, "FRAME_COUNT after the clamp frames");
    format_in_ignored_frame();
  endtask

  // --------------------------------------------------------------------------
  // Rows of any length, beats outside a frame
  // --------------------------------------------------------------------------

  // Beats straight onto the pins of an idle eye, noise when frame is null
  task automatic drive_row(int eye, frame_model frame, int y, int beats, bit with_sof,
                           bit with_eol);
    for (int x = 0; x < beats; x++) begin
      @(negedge clk);
      sensor_valid[eye] = 1'b1;
      if (frame != null && x < IMAGE_WIDTH)
        sensor_pixel[eye] = frame.pixel[eye][y][x];
      else
        sensor_pixel[eye] = 8'(rand_data());
      sensor_sof[eye] = with_sof && x == 0;
      sensor_eol[eye] = with_eol && x == beats - 1;
    end
  endtask

  // Rows before any start-of-frame pair, after power-up and after rst_n
  task automatic format_before_pair();
    fork
      begin
        drive_row(0, null, 0, 700, 1'b0, 1'b1);
        drive_row(0, null, 0, 1400, 1'b0, 1'b1);
        eye_idle(0, 1);
      end
      begin
        eye_idle(1, 61);
        drive_row(1, null, 0, 700, 1'b0, 1'b1);
        drive_row(1, null, 0, 1400, 1'b0, 1'b1);
        eye_idle(1, 1);
      end
    join
    status_expect(32'h1, STATUS_BITS, "STATUS after malformed rows before the first pair");

    // rst_n inside a row. The rest of the row ends early on the left and
    // runs long on the right.
    fork
      begin
        drive_row(0, null, 0, 300, 1'b0, 1'b0);
        drive_row(0, null, 0, 980, 1'b0, 1'b1);
        eye_idle(0, 1);
      end
      begin
        drive_row(1, null, 0, 300, 1'b0, 1'b0);
        drive_row(1, null, 0, 1500, 1'b0, 1'b1);
        eye_idle(1, 1);
      end
      begin
        wait_clk(200);
        pulse_clk_reset();
      end
    join
    status_expect(32'h1, STATUS_BITS, "STATUS after the rest of a row cut by rst_n");
    ring_write(ADDRESS_STATUS, STICKY_BITS);
  endtask

  // A frame of 16 rows whose pair is ignored in the run-out of an overrun
  // frame of 14 rows
  task automatic format_in_ignored_frame();
    frame_model stalled;
    frame_model ignored;

    grid_random(6 * 64, 96);
    write_grids();
    ring_write(ADDRESS_HEIGHT, 32'd14);
    ring_write(ADDRESS_STATUS, STICKY_BITS);
    status_expect(32'h0, STATUS_BITS, "status before the overrun frame");

    stalled = new_frame(14);
    stalled.value_rows = 5;
    ignored = new_frame(16, 1'b0);
    expect_frame(stalled);
    fork
      begin
        drive_eye(0, stalled, 14, 1'b1, 0, 1);
        drive_eye(0, ignored, 16, 1'b1, 0, 1);
      end
      begin
        eye_idle(1, 100);
        drive_eye(1, stalled, 14, 1'b1, 0, 1);
        drive_eye(1, ignored, 16, 1'b1, 0, 1);
      end
      begin
        wait_output_row(stalled, 4, 100);
        ready_stall = 1300;
        wait_input_row(0, stalled, 10);
        ring_write(ADDRESS_HEIGHT, 32'd16);
      end
    join
    wait_frames();
    status_expect(32'h1 << OVERRUN, FORMAT_BITS | (32'h1 << OVERRUN),
                  "format bits after a well-formed frame ignored in an overrun run-out");
    ring_expect(ADDRESS_COUNT, 32'd3, "FRAME_COUNT after the overrun frame");
  endtask

  // --------------------------------------------------------------------------
  // Run 4: last column and last row
  // --------------------------------------------------------------------------

  task automatic test_edges();
    localparam int HEIGHT = 7;
    frame_model identity;
    frame_model shifted;

    power_on();
    grid_constant(0, 0, 0);
    grid_constant(1, 0, 0);
    bring_up(HEIGHT);

    identity = new_frame(HEIGHT);
    for (int eye = 0; eye < 2; eye++)
      for (int y = 0; y < HEIGHT; y++)
        for (int x = 0; x < IMAGE_WIDTH; x++)
          if (identity.expected[eye][y][x] != identity.pixel[eye][y][x])
            fail("identity grid does not reproduce the input in the model");
    expect_frame(identity);
    fork
      drive_pair(identity, 3, 0);
      begin
        wait_output_row(identity, 2, 0);
        ring_expect(ADDRESS_STATUS, 32'h1 << 11, "frame_active during a frame", 32'h1 << 11);
      end
    join
    wait_frames();

    // Left eye beyond the right and bottom edges, right eye beyond the others
    grid_constant(0, 37, 21);
    grid_constant(1, -75, -29);
    write_grids();
    shifted = new_frame(HEIGHT);
    expect_frame(shifted);
    drive_pair(shifted, 0, 0);
    wait_frames();
    status_expect(32'h0, ALL_BITS, "status after the edge frames");
    ring_expect(ADDRESS_COUNT, 32'd2, "FRAME_COUNT after the edge frames");
    short_row_words();
  endtask

  // --------------------------------------------------------------------------
  // Rows ended early inside a word
  // --------------------------------------------------------------------------

  // Row 2 of each eye ends 1, 2 or 3 pixels into its last word. Under the
  // identity grid every delivered pixel must come out as it went in.
  task automatic short_row_words();
    localparam int HEIGHT    = 7;
    localparam int SHORT_ROW = 2;
    localparam int BEATS [6] = '{401, 1002, 1279, 29, 646, 7};
    frame_model frame;

    grid_constant(0, 0, 0);
    grid_constant(1, 0, 0);
    write_grids();
    ring_write(ADDRESS_STATUS, STICKY_BITS);

    for (int n = 0; n < 3; n++) begin
      frame = new_frame(HEIGHT, 1'b0);
      for (int eye = 0; eye < 2; eye++)
        frame.row_beats[eye][SHORT_ROW] = BEATS[2 * n + eye];
      frame.compute();
      expect_frame(frame);
      fork
        begin
          for (int y = 0; y < HEIGHT; y++)
            drive_row(0, frame, y, frame.row_beats[0][y], y == 0, 1'b1);
          eye_idle(0, 1);
        end
        begin
          eye_idle(1, 9);
          for (int y = 0; y < HEIGHT; y++)
            drive_row(1, frame, y, frame.row_beats[1][y], y == 0, 1'b1);
          eye_idle(1, 1);
        end
      join
      wait_frames();
      if (value_errors != 0)
        fail($sformatf("rows of %0d and %0d beats: %0d delivered pixels differ from the input",
                       BEATS[2 * n], BEATS[2 * n + 1], value_errors));
      status_expect(FORMAT_BITS, ALL_BITS, $sformatf("STATUS after rows of %0d and %0d beats",
                                                     BEATS[2 * n], BEATS[2 * n + 1]));
      ring_write(ADDRESS_STATUS, STICKY_BITS);
    end
    ring_expect(ADDRESS_COUNT, 32'd5, "FRAME_COUNT after the short-row frames");
  endtask

  // --------------------------------------------------------------------------
  // Run 5: register ring protocol
  // --------------------------------------------------------------------------

  task automatic test_ring();
    localparam int HEIGHT = 6;
    frame_model  frame;
    frame_model  lone;
    logic [31:0] data;
    logic [31:0] spare [2][GRID_WORDS];
    int          spare_words [$];

    power_on();

    // Reset values and read-only registers
    ring_expect(ADDRESS_ID, ID_VALUE, "ID");
    ring_expect(ADDRESS_HEIGHT, 32'd800, "FRAME_HEIGHT reset value");
    ring_expect(ADDRESS_STATUS, 32'h1, "STATUS reset value", STATUS_BITS);
    ring_expect(ADDRESS_COUNT, 32'h0, "FRAME_COUNT reset value");
    ring_write(ADDRESS_ID, 32'h0);
    ring_write(ADDRESS_COUNT, 32'hFFFF);
    ring_expect(ADDRESS_ID, ID_VALUE, "ID after a write");
    ring_expect(ADDRESS_COUNT, 32'h0, "FRAME_COUNT after a write");
    ring_expect(ADDRESS_ID | 16'h3, ID_VALUE, "ID with address bits 1:0 set");

    // FRAME_HEIGHT range
    ring_write(ADDRESS_HEIGHT, 32'd0);
    ring_expect(ADDRESS_HEIGHT, 32'd800, "FRAME_HEIGHT after a write of 0");
    ring_write(ADDRESS_HEIGHT, 32'd801);
    ring_expect(ADDRESS_HEIGHT, 32'd800, "FRAME_HEIGHT after a write of 801");
    ring_write(ADDRESS_HEIGHT, 32'(HEIGHT));
    ring_expect(ADDRESS_HEIGHT, 32'(HEIGHT), "FRAME_HEIGHT after a legal write");
    ring_write(ADDRESS_HEIGHT, 32'd1023);
    ring_expect(ADDRESS_HEIGHT, 32'(HEIGHT), "FRAME_HEIGHT after a write of 1023");

    // Unmapped addresses
    ring_write(16'h0010, 32'hFFFFFFFF);
    ring_write(16'h1800, 32'hFFFFFFFF);
    ring_expect(16'h0010, 32'h0, "unmapped register 0x0010");
    ring_expect(16'h3000, 32'h0, "unmapped register 0x3000");
    ring_expect(16'h1800, 32'h0, "address past GRID_LEFT");
    ring_expect(ADDRESS_HEIGHT, 32'(HEIGHT), "FRAME_HEIGHT after unmapped writes");

    // Packets for other nodes pass with the hop count decremented
    ring_access(1'b1, ADDRESS_HEIGHT, 32'd9, data, 3);
    ring_access(1'b1, ADDRESS_HEIGHT, 32'd10, data, 255);
    ring_access(1'b0, ADDRESS_ID, 32'h0, data, 1);
    ring_expect(ADDRESS_HEIGHT, 32'(HEIGHT), "FRAME_HEIGHT after packets for other nodes");

    // Cut-short and over-long packets
    ring_access(1'b1, ADDRESS_HEIGHT, 32'd11, data, 0, 7);
    ring_access(1'b1, ADDRESS_HEIGHT, 32'd12, data, 0, 4);
    ring_access(1'b1, ADDRESS_HEIGHT, 32'd13, data, 0, 2);
    ring_access(1'b0, ADDRESS_ID, 32'h0, data, 0, 12);
    ring_access(1'b0, ADDRESS_ID, 32'h0, data, 0, 8);
    ring_expect(ADDRESS_HEIGHT, 32'(HEIGHT), "FRAME_HEIGHT after cut-short writes");
    ring_access(1'b1, ADDRESS_HEIGHT, 32'd14, data, 0, 11);
    ring_expect(ADDRESS_HEIGHT, 32'd14, "FRAME_HEIGHT after an over-long write");
    ring_access(1'b0, ADDRESS_HEIGHT, 32'h0, data, 0, 21);
    if (data !== 32'd14)
      fail($sformatf("over-long read returned %h", data));
    ring_write(ADDRESS_HEIGHT, 32'(HEIGHT));

    // Grid, then the same words again back to back during a frame together
    // with spare words above the rows in use, all read back
    grid_random(6 * 64, 80);
    bring_up(HEIGHT);
    for (int k = GRID_USED; k < GRID_WORDS; k += 9)
      spare_words.push_back(k);
    for (int eye = 0; eye < 2; eye++)
      foreach (spare_words[n])
        spare[eye][spare_words[n]] = rand_data();

    frame = new_frame(HEIGHT);
    expect_frame(frame);
    fork
      drive_pair(frame, 211, 0);
      begin
        wait_input_row(0, frame, 2);
        for (int k = 0; k < GRID_USED; k++) begin
          ring_write(grid_address(0, k), grid_shadow[0][k]);
          ring_write(grid_address(1, k), grid_shadow[1][k]);
          if (k < spare_words.size()) begin
            ring_write(grid_address(0, spare_words[k]), spare[0][spare_words[k]]);
            ring_write(grid_address(1, spare_words[k]), spare[1][spare_words[k]]);
          end
        end
        for (int k = 0; k < GRID_USED; k++) begin
          ring_expect(grid_address(0, k), grid_shadow[0][k], "GRID_LEFT read back in a frame");
          ring_expect(grid_address(1, k), grid_shadow[1][k], "GRID_RIGHT read back in a frame");
        end
      end
    join
    wait_frames();
    foreach (spare_words[n]) begin
      ring_expect(grid_address(0, spare_words[n]), spare[0][spare_words[n]], "spare GRID_LEFT word");
      ring_expect(grid_address(1, spare_words[n]), spare[1][spare_words[n]], "spare GRID_RIGHT word");
    end
    ring_expect(ADDRESS_COUNT, 32'h1, "FRAME_COUNT after one frame");
    status_expect(32'h0, STATUS_BITS, "status after the ring frame");

    // STATUS is write-1-to-clear, bit by bit
    lone = new_frame(1, 1'b0);
    drive_eye(0, lone, 1, 1'b1, 0, 1400);
    drive_eye(1, lone, 1, 1'b1, 0, 1400);
    status_expect((32'h1 << UNPAIRED_LEFT) | (32'h1 << UNPAIRED_RIGHT), STATUS_BITS,
                  "unpaired bits after lone start-of-frame markers");
    ring_write(ADDRESS_STATUS, 32'h1 << UNPAIRED_LEFT);
    status_expect(32'h1 << UNPAIRED_RIGHT, STATUS_BITS, "STATUS after clearing unpaired_left");
    ring_write(ADDRESS_STATUS, 32'h1 << UNPAIRED_RIGHT);
    status_expect(32'h0, ALL_BITS, "STATUS after clearing unpaired_right");

    // A row beyond H on the left and a row of 1281 beats on the right are
    // dropped without harm to the frame
    frame = new_frame(HEIGHT);
    expect_frame(frame);
    eye_long_row[1] = 3;
    fork
      drive_eye(0, frame, HEIGHT + 1, 1'b1, 0, 1);
      begin
        eye_idle(1, 150);
        drive_eye(1, frame, HEIGHT, 1'b1, 0, 1);
      end
    join
    eye_long_row[1] = -1;
    wait_frames();
    status_expect((32'h1 << FORMAT_LEFT) | (32'h1 << FORMAT_RIGHT), ALL_BITS,
                  "format bits after malformed rows");
    ring_expect(ADDRESS_COUNT, 32'd2, "FRAME_COUNT after two frames");
    unpaired_superseded();
    grid_read_after_cut();
  endtask

  // --------------------------------------------------------------------------
  // Superseded start-of-frame, reads after cut reads
  // --------------------------------------------------------------------------

  // One eye sends a start-of-frame and part of a row, then its frame. The
  // other eye's start-of-frame meets the second one in the same cycle.
  task automatic unpaired_superseded();
    localparam int HEIGHT   = 6;
    localparam int LEAD [2] = '{347, 881};
    string         side [2] = '{"left", "right"};
    frame_model    frame;

    for (int eye = 0; eye < 2; eye++) begin
      ring_write(ADDRESS_STATUS, STICKY_BITS);
      status_expect(32'h0, ALL_BITS, "STATUS before a superseded start-of-frame");
      frame = new_frame(HEIGHT);
      expect_frame(frame);
      fork
        begin
          drive_row(eye, null, 0, LEAD[eye], 1'b1, 1'b1);
          drive_eye(eye, frame, HEIGHT, 1'b1, 0, 1);
        end
        begin
          eye_idle(1 - eye, LEAD[eye]);
          drive_eye(1 - eye, frame, HEIGHT, 1'b1, 0, 1);
        end
      join
      wait_frames();
      status_expect(32'h1 << (UNPAIRED_LEFT + eye),
                    (32'h1 << UNPAIRED_LEFT) | (32'h1 << UNPAIRED_RIGHT),
                    $sformatf("unpaired bits after a %s start-of-frame superseded %0d cycles later",
                              side[eye], LEAD[eye]));
    end
    ring_expect(ADDRESS_COUNT, 32'd4, "FRAME_COUNT after the superseded start-of-frame");
  endtask

  // A grid read cut after 4 to 7 bytes, then a whole read of another word
  task automatic grid_read_after_cut();
    localparam int CUT  [6] = '{4, 5, 6, 7, 4, 5};
    localparam int IDLE [6] = '{1, 1, 1, 1, 3, 3};
    logic [31:0] data;

    for (int n = 0; n < 6; n++) begin
      ring_access(1'b0, grid_address(n % 2, 3 * n), 32'h0, data, 0, CUT[n]);
      if (IDLE[n] > 1)
        ring_wait(IDLE[n] - 1);
      ring_expect(grid_address(1 - n % 2, 40 + n), grid_shadow[1 - n % 2][40 + n],
                  $sformatf("grid read after a read cut at %0d bytes and %0d idle bytes",
                            CUT[n], IDLE[n]));
    end
  endtask

  // --------------------------------------------------------------------------
  // Run 6: TAP and memory BIST started in mid-frame
  // --------------------------------------------------------------------------

  bit junk_stop = 1'b0;

  task automatic stream_junk(int height);
    frame_model junk;
    while (!junk_stop) begin
      junk = new_frame(height, 1'b0);
      fork
        drive_eye(0, junk, height, 1'b1, 0, 0);
        drive_eye(1, junk, height, 1'b1, 0, 0);
      join
    end
    fork
      eye_idle(0, 1);
      eye_idle(1, 1);
    join
  endtask

  task automatic test_bist();
    localparam int HEIGHT = 6;
    localparam int BIST_GRID_WORDS [8] = '{0, 1, 2, 91, 92, 367, 510, 511};
    frame_model  interrupted;
    frame_model  restarted;
    logic [31:0] captured;
    int          polls;

    power_on();

    // TAP registers
    drivers.tap_reset(5);
    tap_idcode("IDCODE after reset");
    tap_instruction(IR_BYPASS);
    tap_bypass("BYPASS");
    tap_instruction(4'b0010);
    tap_bypass("unused instruction");
    tap_instruction(IR_IDCODE);
    tap_idcode("IDCODE instruction");
    tap_instruction(IR_MBIST);
    tap_shift(1'b0, 24, 32'h0, captured);
    if (captured[0] !== 1'b0)
      fail("MBIST busy before a run");

    grid_random(6 * 64, 80);
    bring_up(HEIGHT);
    interrupted = new_frame(HEIGHT);
    expect_frame(interrupted);
    junk_stop = 1'b0;
    fork
      begin
        drive_pair(interrupted, 9, 0);
        stream_junk(HEIGHT);
      end
      begin
        wait_output_row(interrupted, 2, 300);
        abandon_output();
        tap_shift(1'b0, 24, 32'h1, captured);
        status_expect(32'h1 << GRID_LOST, (32'h1 << GRID_LOST) | (32'h1 << BIST_DONE),
                      "STATUS while BIST runs");

        polls = 0;
        do begin
          #20000.0;
          tap_shift(1'b0, 24, 32'h0, captured);
          polls++;
          if (polls == 1 && captured[0] !== 1'b1)
            fail("MBIST not busy 20 us after the start");
        end while (captured[0] !== 1'b0 && polls < 150);
        if (captured[0] !== 1'b0)
          fail("BIST still busy after 3 ms");
        if (captured[23:14] !== 10'h3FF || captured[13:4] !== 10'h000 || captured[3:1] !== 3'b001)
          fail($sformatf("BIST result done %b fail %b flags %b", captured[23:14],
                         captured[13:4], captured[3:1]));
        $display("FIGURE bist_end_us %0d", longint'($realtime / 1000.0));
        status_expect((32'h1 << GRID_LOST) | (32'h1 << BIST_DONE),
                      (32'h1 << GRID_LOST) | (32'h1 << BIST_DONE) | (32'h1 << BIST_FAIL),
                      "STATUS after BIST");
        junk_stop = 1'b1;
      end
    join

    // A second scan must not start another run
    tap_shift(1'b0, 24, 32'h0, captured);
    if (captured[0] !== 1'b0 || captured[1] !== 1'b1)
      fail("MBIST flags changed after the run");

    // The grid stores join only the port A passes, the last of which is the
    // checkerboard pass ending in up(r0), so every grid word is left holding
    // the checkerboard 0 (55555555 at even and AAAAAAAA at odd addresses).
    foreach (BIST_GRID_WORDS[n])
      for (int eye = 0; eye < 2; eye++)
        ring_expect(grid_address(eye, BIST_GRID_WORDS[n]),
                    BIST_GRID_WORDS[n] % 2 == 0 ? 32'h55555555 : 32'hAAAAAAAA,
                    "grid word left by the BIST run");

    grid_random(6 * 64, 80);
    write_grids();
    ring_write(ADDRESS_STATUS, STICKY_BITS);
    status_expect(32'h1 << BIST_DONE, STATUS_BITS, "STATUS after grid rewrite");
    restarted = new_frame(HEIGHT);
    expect_frame(restarted);
    drive_pair(restarted, 9, 0);
    wait_frames();
    status_expect(32'h1 << BIST_DONE, ALL_BITS, "status after the frame following BIST");
    ring_expect(ADDRESS_COUNT, 32'd1, "FRAME_COUNT without the frame stopped by BIST");
    beats_during_bist();
    bist_start_in_reset();
    bist_request_through_reset();
  endtask

  // --------------------------------------------------------------------------
  // Sensor rows during a run, a start requested in clk reset
  // --------------------------------------------------------------------------

  task automatic bist_wait_done(string what);
    logic [31:0] captured;
    int          polls;
    polls = 0;
    do begin
      #20000.0;
      tap_shift(1'b0, 24, 32'h0, captured);
      polls++;
    end while (captured[0] !== 1'b0 && polls < 150);
    if (captured[0] !== 1'b0)
      fail($sformatf("%s: BIST still busy after 3 ms", what));
  endtask

  // Rows of 500 and 1,300 beats on each eye while a run is active
  task automatic beats_during_bist();
    logic [31:0] captured;

    ring_write(ADDRESS_STATUS, STICKY_BITS);
    tap_instruction(IR_MBIST);
    tap_shift(1'b0, 24, 32'h1, captured);
    wait_clk(300);
    fork
      begin
        drive_row(0, null, 0, 500, 1'b0, 1'b1);
        drive_row(0, null, 0, 1300, 1'b0, 1'b1);
        eye_idle(0, 1);
      end
      begin
        drive_row(1, null, 0, 1300, 1'b0, 1'b1);
        drive_row(1, null, 0, 500, 1'b0, 1'b1);
        eye_idle(1, 1);
      end
    join
    tap_shift(1'b0, 24, 32'h0, captured);
    if (captured[0] !== 1'b1)
      fail("MBIST not busy after the rows sent during the run");
    bist_wait_done("rows during a run");
    status_expect((32'h1 << GRID_LOST) | (32'h1 << BIST_DONE), STATUS_BITS,
                  "STATUS after rows of 500 and 1300 beats during a BIST run");
  endtask

  // MBIST start by Update-DR 100 cycles into rst_n, which is held for 2,000
  // cycles more. The start is discarded, so nothing may run after the
  // release and grid words written then must hold.
  task automatic bist_start_in_reset();
    logic [31:0] captured;
    logic [31:0] value [2];

    #0.37;
    drivers.drive_rst_n(1'b0);
    wait_clk(100);
    tap_instruction(IR_MBIST);
    tap_shift(1'b0, 24, 32'h1, captured);
    fork
      wait_clk(2000);
      begin
        tap_shift(1'b0, 24, 32'h0, captured);
        if (captured[0] !== 1'b0)
          fail($sformatf("MBIST register %h in rst_n after a start request, busy must be 0",
                         captured[23:0]));
      end
    join
    drivers.release_clk_reset(1);

    wait_clk(300);
    tap_shift(1'b0, 24, 32'h0, captured);
    if (captured[23:0] !== 24'h0)
      fail($sformatf("MBIST register %h after rst_n, expected 000000 with no run", captured[23:0]));
    for (int eye = 0; eye < 2; eye++) begin
      value[eye] = rand_data();
      ring_write(grid_address(eye, 7), value[eye]);
    end
    ring_write(ADDRESS_STATUS, STICKY_BITS);

    wait_clk(45000);
    tap_shift(1'b0, 24, 32'h0, captured);
    if (captured[23:0] !== 24'h0)
      fail($sformatf("MBIST register %h 45,000 cycles after rst_n, expected 000000 with no run",
                     captured[23:0]));
    status_expect(32'h0, (32'h1 << GRID_LOST) | (32'h1 << BIST_DONE) | (32'h1 << BIST_FAIL),
                  "grid_lost and bist_done after a BIST start requested in rst_n");
    for (int eye = 0; eye < 2; eye++)
      ring_expect(grid_address(eye, 7), value[eye],
                  "grid word written after a BIST start requested in rst_n");
  endtask

  // rst_n falls so that the Update-DR edge of a start is the first or the
  // second tck edge after it, before the TAP can see the clk domain in reset,
  // and the request is raised. tck stops right after that edge and restarts
  // 32 cycles after a 16-cycle rst_n, so the request is still high when the
  // domain leaves reset. It was made during the reset and must start no run.
  task automatic bist_request_through_reset();
    logic [31:0] captured;
    logic [31:0] value [1:2][2];

    tap_instruction(IR_MBIST);
    for (int lead = 1; lead <= 2; lead++) begin
      fork
        begin
          tap_shift(1'b0, 24, 32'h1, captured);
          drivers.stop_tck();
        end
        begin
          wait (tap_state == (lead == 1 ? TAP_UPDATE_DR : TAP_EXIT1_DR));
          @(negedge tck);
          drivers.drive_rst_n(1'b0);
          #(16.0 * drivers.clk_period);
          drivers.release_clk_reset(1);
        end
      join
      wait_clk(32);
      drivers.start_tck();

      wait_clk(300);
      tap_shift(1'b0, 24, 32'h0, captured);
      if (captured[23:0] !== 24'h0)
        fail($sformatf("MBIST register %h after a start held through rst_n (lead %0d tck), expected 000000 with no run",
                       captured[23:0], lead));
      for (int eye = 0; eye < 2; eye++) begin
        value[lead][eye] = rand_data();
        ring_write(grid_address(eye, 9 + lead), value[lead][eye]);
      end
      ring_write(ADDRESS_STATUS, STICKY_BITS);
      status_expect(32'h0, (32'h1 << GRID_LOST) | (32'h1 << BIST_DONE) | (32'h1 << BIST_FAIL),
                    $sformatf("STATUS after a BIST start held through rst_n (lead %0d tck)", lead));
    end

    // Long enough for a run started at the release to end
    wait_clk(42000);
    tap_shift(1'b0, 24, 32'h0, captured);
    if (captured[23:0] !== 24'h0)
      fail($sformatf("MBIST register %h 42,000 cycles after a start held through rst_n, expected 000000",
                     captured[23:0]));
    status_expect(32'h0, (32'h1 << GRID_LOST) | (32'h1 << BIST_DONE) | (32'h1 << BIST_FAIL),
                  "STATUS 42,000 cycles after a BIST start held through rst_n");
    for (int lead = 1; lead <= 2; lead++)
      for (int eye = 0; eye < 2; eye++)
        ring_expect(grid_address(eye, 9 + lead), value[lead][eye],
                    $sformatf("grid word written after a BIST start held through rst_n (lead %0d tck)", lead));
  endtask

  // --------------------------------------------------------------------------
  // Run 7: frame height changes, ring reset in mid-frame, one-row frames
  // --------------------------------------------------------------------------

  // One frame of the given height on a new random grid, of which the given
  // number of words is written, with the status checked before and after
  task automatic frame_on_new_grid(int height, int words, int right_delay,
                                   string first_check, string last_check);
    frame_model frame;
    ring_write(ADDRESS_HEIGHT, 32'(height));
    grid_random(6 * 64, 80);
    write_grids(words);
    ring_write(ADDRESS_STATUS, STICKY_BITS);
    status_expect(32'h0, STATUS_BITS, first_check);
    frame = new_frame(height);
    expect_frame(frame);
    drive_pair(frame, right_delay, 0);
    wait_frames();
    status_expect(32'h0, ALL_BITS, last_check);
  endtask

  task automatic test_height();
    localparam int SINGLE_FRAMES = 24;
    frame_model first;
    frame_model second;
    frame_model third;
    frame_model blocked;
    frame_model frames [$];
    frame_model singles [$];
    real        cycles;
    real        worst;

    power_on();
    grid_random(6 * 64, 80);
    bring_up(8);

    first   = new_frame(8);
    second  = new_frame(6);
    third   = new_frame(6);
    blocked = new_frame(6, 1'b0);
    frames  = '{first, second, third, blocked};
    expect_frame(first);
    expect_frame(second);
    expect_frame(third);

    fork
      drive_frames(0, frames, 0, 0);
      drive_frames(1, frames, 300, 0);
      begin
        wait_input_row(0, first, 3);
        ring_write(ADDRESS_HEIGHT, 32'd6);
        wait_input_row(0, third, 2);
        wait_clk(rand_range(0, 1000));
        pulse_ring_reset();
        ring_wait(4);
        ring_expect(ADDRESS_HEIGHT, 32'd800, "FRAME_HEIGHT after ring reset");
        status_expect(32'h1, STATUS_BITS & ~(32'h1 << BIST_DONE), "STATUS after ring reset");
      end
    join
    wait_frames();

    frame_on_new_grid(7, GRID_USED, 50, "status before the last frame",
                      "status after the height frames");
    // The ring reset clears the count while the second and third frames are
    // still on the link, so those two and the last one count
    ring_expect(ADDRESS_COUNT, 32'd3, "FRAME_COUNT after the ring reset");

    // One-row frames back to back. Each pair forms while the frame before it
    // is still issued, so every frame waits in the queue and must follow the
    // one before it without losing time, or the queue overruns. The height
    // is written twice in a row, and only the second value may be taken.
    ring_write(ADDRESS_HEIGHT, 32'd5);
    ring_write(ADDRESS_HEIGHT, 32'd1);
    ring_wait(12);
    for (int n = 0; n < SINGLE_FRAMES; n++) begin
      singles.push_back(new_frame(1));
      expect_frame(singles[n]);
    end
    fork
      drive_frames(0, singles, 0, 0);
      drive_frames(1, singles, 37, 0);
    join
    wait_frames();
    worst = 0;
    foreach (singles[n]) begin
      cycles = (singles[n].last_pair_time - singles[n].sof_time) / drivers.clk_period;
      if (cycles > worst)
        worst = cycles;
    end
    $display("FIGURE single_row_frame_cycles %0d", longint'(worst + 0.5));
    if (worst - 1280.0 > 12800.0)
      fail($sformatf("one-row frame took %0.0f cycles, fill beyond 12800", worst));
    status_expect(32'h0, ALL_BITS, "status after the one-row frames");
    ring_expect(ADDRESS_COUNT, 32'(3 + SINGLE_FRAMES), "FRAME_COUNT after the one-row frames");

    // A frame of 70 rows, whose rows take every row fraction of the first
    // row of grid cells and go on into the second, which reads the fifth
    // row of grid points
    frame_on_new_grid(70, 5 * GRID_COLUMNS, 90, "status before the 70-row frame",
                      "status after the 70-row frame");
    ring_expect(ADDRESS_COUNT, 32'(4 + SINGLE_FRAMES), "FRAME_COUNT after the 70-row frame");
  endtask

  // --------------------------------------------------------------------------
  // Run 8: start-of-frame pairing and short frames
  // --------------------------------------------------------------------------

  task automatic drive_list(int eye, frame_model frames [$], int rows [$], bit sofs [$],
                            int gaps [$], int start_delay);
    if (start_delay > 0)
      eye_idle(eye, start_delay);
    foreach (frames[n])
      drive_eye(eye, frames[n], rows[n], sofs[n], 0, gaps[n]);
  endtask

  task automatic test_pairing();
    frame_model cut;
    frame_model paired;
    frame_model dropped;
    frame_model recovered;
    frame_model short_left;
    frame_model short_right;
    frame_model closing;

    power_on();
    grid_random(6 * 64, 80);
    bring_up(6);

    // clk reset released between the two markers of one pair
    cut       = new_frame(6, 1'b0);
    paired    = new_frame(6);
    dropped   = new_frame(6, 1'b0);
    recovered = new_frame(6);
    expect_frame(paired);
    expect_frame(recovered);

    #0.37;
    drivers.drive_rst_n(1'b0);
    wait_clk(20);
    fork
      drive_list(0, '{cut, paired, dropped, recovered}, '{6, 6, 6, 6}, '{1, 1, 0, 1},
                 '{0, 0, 0, 0}, 0);
      drive_list(1, '{cut, paired, dropped, recovered}, '{6, 6, 6, 6}, '{1, 1, 1, 1},
                 '{0, 0, 0, 0}, 400);
      begin
        wait_clk(50);
        drivers.release_clk_reset(1);
        status_expect(32'h1, 32'h1, "grid_lost after clk reset");
        write_grids();
        ring_write(ADDRESS_STATUS, STICKY_BITS);
        status_expect(32'h0, 32'h1, "grid_lost cleared");
        wait_input_row(0, recovered, 3);
        ring_write(ADDRESS_HEIGHT, 32'd8);
      end
    join
    wait_frames();
    status_expect(32'h1 << UNPAIRED_RIGHT,
                  (32'h1 << UNPAIRED_LEFT) | (32'h1 << UNPAIRED_RIGHT) | (32'h1 << OVERRUN)
                  | (32'h1 << SHORT_FRAME) | (32'h1 << GRID_LOST),
                  "STATUS after a dropped marker");
    ring_write(ADDRESS_STATUS, STICKY_BITS);

    // Short frame on each eye in turn; rows issue while rows r+5 exist
    short_left  = new_frame(8);
    short_right = new_frame(8);
    closing     = new_frame(8);
    short_left.rows_out  = 2;
    short_right.rows_out = 2;
    expect_frame(short_left);
    expect_frame(short_right);
    expect_frame(closing);
    fork
      drive_list(0, '{short_left, short_right, closing}, '{7, 8, 8}, '{1, 1, 1},
                 '{1280 + 2600, 2600, 1}, 0);
      drive_list(1, '{short_left, short_right, closing}, '{8, 7, 8}, '{1, 1, 1},
                 '{2600, 1280 + 2600, 1}, 0);
    join
    wait_frames();
    status_expect(32'h1 << SHORT_FRAME,
                  (32'h1 << UNPAIRED_LEFT) | (32'h1 << UNPAIRED_RIGHT) | (32'h1 << OVERRUN)
                  | (32'h1 << SHORT_FRAME) | (32'h1 << GRID_LOST),
                  "STATUS after short frames");
    ring_expect(ADDRESS_COUNT, 32'd5, "FRAME_COUNT after short frames");

    pair_after_grid_clear();
    pair_after_overrun_end();
    pair_after_short_end();
    short_frame_at_row_end();
  endtask

  // --------------------------------------------------------------------------
  // Run 9: overrun after a long stall
  // --------------------------------------------------------------------------

  task automatic test_overrun();
    localparam int HEIGHT = 13;
    frame_model stalled;
    frame_model ignored;
    frame_model next;
    frame_model frames [$];

    power_on();
    grid_random(6 * 64, 96);
    bring_up(HEIGHT);

    // Rows that start after the drop have undefined pixels
    stalled = new_frame(HEIGHT);
    stalled.value_rows = 5;
    ignored = new_frame(HEIGHT, 1'b0);
    next    = new_frame(HEIGHT);
    frames  = '{stalled, ignored, next};
    expect_frame(stalled);
    expect_frame(next);

    fork
      drive_frames(0, frames, 0, 0);
      drive_frames(1, frames, 100, 0);
      begin
        wait_output_row(stalled, 4, 100);
        ready_stall = 1300;
      end
    join
    wait_frames();
    status_expect(32'h1 << OVERRUN,
                  (32'h1 << UNPAIRED_LEFT) | (32'h1 << UNPAIRED_RIGHT) | (32'h1 << OVERRUN)
                  | (32'h1 << SHORT_FRAME) | (32'h1 << GRID_LOST) | (32'h1 << CLAMP_LEFT)
                  | (32'h1 << CLAMP_RIGHT),
                  "STATUS after the long stall");
    ring_expect(ADDRESS_COUNT, 32'd2, "FRAME_COUNT after the overrun");

    overrun_on_first_row(6, 3);
    overrun_on_first_row(3, 5);
    overrun_ended_while_issued();
    overrun_ended_while_waiting();
    overrun_ended_on_read_slot();
  endtask

  // --------------------------------------------------------------------------
  // Run 10: each reset alone, all together, and across the grid crossing
  // --------------------------------------------------------------------------

  // A write whose first byte meets the first, second or third ring edge
  // after ring_rst_n rises
  task automatic ring_access_after_reset(int idle_bytes, logic [31:0] height);
    byte unsigned tx [$];
    tx = '{8'h00, 8'h01, 8'h00, 8'h04, height[31:24], height[23:16], height[15:8], height[7:0]};
    #0.37;
    drivers.drive_ring_rst_n(1'b0);
    #320.0;
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    if (idle_bytes == 0) begin
      ring_in_data  = tx.pop_front();
      ring_in_frame = 1'b1;
    end
    drivers.release_ring_reset(0);
    for (int n = 1; n < idle_bytes; n++)
      @(negedge ring_clk);
    while (tx.size() > 0) begin
      @(negedge ring_clk);
      ring_in_data  = tx.pop_front();
      ring_in_frame = 1'b1;
    end
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_wait(3);
  endtask

  // Bytes on the ring with no check of what returns; the host stops as soon
  // as the ring reset is seen
  task automatic ring_send_raw(byte unsigned tx [$]);
    foreach (tx[k]) begin
      @(negedge ring_clk);
      if (ring_rst_n !== 1'b1)
        break;
      ring_in_data  = tx[k];
      ring_in_frame = 1'b1;
    end
    ring_in_frame = 1'b0;
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
  endtask

  function automatic void packet_bytes(ref byte unsigned tx [$], input bit write,
                                       input logic [15:0] address, input logic [31:0] data);
    tx = '{8'h00, write ? 8'h01 : 8'h00, address[15:8], address[7:0]};
    if (write) begin
      tx.push_back(data[31:24]);
      tx.push_back(data[23:16]);
      tx.push_back(data[15:8]);
      tx.push_back(data[7:0]);
    end else begin
      repeat (12) tx.push_back(8'h00);
    end
  endfunction

  // A lone start-of-frame marker on the left eye whose beat meets the given
  // rising edge after rst_n rises
  task automatic sensor_access_after_reset(int edge_number, frame_model lone);
    #0.37;
    drivers.drive_rst_n(1'b0);
    #(16.0 * drivers.clk_period);
    fork
      drivers.release_clk_reset(1);
      begin
        if (edge_number > 1)
          eye_idle(0, edge_number - 1);
        drive_eye(0, lone, 1, 1'b1, 0, 1500);
      end
    join
  endtask

  task automatic tap_sequence(logic [7:0] modes, int length);
    logic unused;
    for (int b = 0; b < length; b++)
      drivers.tap_cycle(modes[b], 1'b0, unused);
  endtask

  task automatic tap_access_after_reset(logic [7:0] modes, int length);
    #0.37;
    drivers.drive_trst_n(1'b0);
    #200.0;
    drivers.tap_drive(modes[0], 1'b0);
    drivers.release_tap_reset(0);
    @(posedge tck);
    tap_sequence(modes >> 1, length - 1);
  endtask

  task automatic test_resets();
    localparam int HEIGHT = 6;
    frame_model  first;
    frame_model  second;
    frame_model  third;
    frame_model  last;
    frame_model  lone;
    logic [31:0] data;
    logic        unused;

    power_on();
    grid_random(6 * 64, 80);
    bring_up(HEIGHT);
    drivers.tap_reset(5);

    // TAP reset alone, inside an IDCODE scan, while a frame runs
    first = new_frame(HEIGHT);
    expect_frame(first);
    fork
      drive_pair(first, 77, 0);
      begin
        wait_input_row(0, first, 2);
        drivers.tap_cycle(1'b1, 1'b0, unused);
        drivers.tap_cycle(1'b0, 1'b0, unused);
        drivers.tap_cycle(1'b0, 1'b0, unused);
        repeat (rand_range(1, 20)) drivers.tap_cycle(1'b0, 1'b0, unused);
        #(real'(rand_range(0, 49)) + 0.3);
        pulse_tap_reset();
        drivers.tap_reset(5);
        tap_idcode("IDCODE after trst_n in a scan");

        // Beats on the first two edges are ignored, the third is taken
        tap_access_after_reset(8'b0000_0101, 5);
        tap_idcode("IDCODE after mode bits on edges 1 and 2");
        tap_access_after_reset(8'b0000_1011, 6);
        for (int b = 0; b < 32; b++) begin
          drivers.tap_cycle(b == 31, 1'b0, unused);
          data[b] = unused;
        end
        if (data !== IDCODE_VALUE)
          fail($sformatf("IDCODE %h when the scan began on edge 3", data));
        drivers.tap_cycle(1'b1, 1'b0, unused);
        drivers.tap_cycle(1'b0, 1'b0, unused);

        // Ring reset alone, inside a packet
        fork
          begin
            byte unsigned tx [$];
            packet_bytes(tx, 1'b1, ADDRESS_HEIGHT, 32'd9);
            ring_send_raw(tx);
          end
          begin
            ring_wait(rand_range(1, 6));
            #(real'(rand_range(1, 19)) + 0.3);
            pulse_ring_reset();
          end
        join
        ring_wait(4);
        ring_expect(ADDRESS_HEIGHT, 32'd800, "FRAME_HEIGHT after ring reset in a packet");
        status_expect(32'h1, STATUS_BITS, "STATUS after ring reset");
        ring_access_after_reset(0, 32'd7);
        ring_expect(ADDRESS_HEIGHT, 32'd800, "write on ring edge 1 after reset");
        ring_access_after_reset(1, 32'd7);
        ring_expect(ADDRESS_HEIGHT, 32'd800, "write on ring edge 2 after reset");
        ring_access_after_reset(2, 32'd7);
        ring_expect(ADDRESS_HEIGHT, 32'd7, "write on ring edge 3 after reset");
        ring_write(ADDRESS_HEIGHT, 32'(HEIGHT));
      end
    join
    wait_frames();

    // clk reset alone while a frame is on the link
    write_grids();
    ring_write(ADDRESS_STATUS, STICKY_BITS);
    second = new_frame(HEIGHT);
    expect_frame(second);
    fork
      drive_pair(second, 23, 0);
      begin
        wait_output_row(second, 1, rand_range(0, 1279));
        #(real'(rand_range(0, 8)) + 0.3);
        abandon_output();
        pulse_clk_reset();
        status_expect(32'h1, 32'h1, "grid_lost after clk reset");
        ring_expect(ADDRESS_HEIGHT, 32'(HEIGHT), "FRAME_HEIGHT kept over clk reset");
        ring_expect(ADDRESS_COUNT, 32'h0, "FRAME_COUNT cleared by clk reset");
      end
    join
    wait_clk(200);

    lone = new_frame(1, 1'b0);
    ring_write(ADDRESS_STATUS, STICKY_BITS & ~32'h1);
    sensor_access_after_reset(1, lone);
    status_expect(32'h1, STATUS_BITS & ~FORMAT_BITS, "sof on clk edge 1 after reset");
    sensor_access_after_reset(2, lone);
    status_expect(32'h1, STATUS_BITS & ~FORMAT_BITS, "sof on clk edge 2 after reset");
    sensor_access_after_reset(3, lone);
    status_expect(32'h1 | (32'h1 << UNPAIRED_LEFT), STATUS_BITS & ~FORMAT_BITS,
                  "sof on clk edge 3 after reset");

    // All three resets at once, in a frame
    write_grids();
    ring_write(ADDRESS_STATUS, STICKY_BITS);
    third = new_frame(HEIGHT);
    expect_frame(third);
    fork
      drive_pair(third, 5, 0);
      begin
        wait_input_row(1, third, rand_range(1, 5));
        wait_clk(rand_range(0, 1279));
        #(real'(rand_range(0, 8)) + 0.3);
        abandon_output();
        fork
          pulse_clk_reset();
          pulse_ring_reset();
          pulse_tap_reset();
        join
      end
    join
    wait_clk(200);
    ring_expect(ADDRESS_ID, ID_VALUE, "ID after all resets");
    ring_expect(ADDRESS_HEIGHT, 32'd800, "FRAME_HEIGHT after all resets");
    status_expect(32'h1, STATUS_BITS & ~FORMAT_BITS, "STATUS after all resets");
    drivers.tap_reset(5);
    tap_idcode("IDCODE after all resets");

    // A reset in each ring clock of a grid write and a grid read crossing
    for (int k = 0; k < 10; k++)
      for (int which = 0; which < 2; which++) begin
        logic [31:0] value;
        value = rand_data();
        fork
          begin
            byte unsigned tx [$];
            packet_bytes(tx, 1'b1, grid_address(0, 100), value);
            if (which == 0)
              ring_send_raw(tx);
            else
              ring_write(grid_address(0, 100), value);
          end
          begin
            ring_wait(7 + k);
            #(real'(rand_range(1, 18)) + 0.2);
            if (which == 0)
              pulse_ring_reset();
            else
              pulse_clk_reset();
          end
        join
        ring_wait(4);
        value = rand_data();
        ring_write(grid_address(0, 100), value);
        ring_expect(grid_address(0, 100), value,
                    $sformatf("grid word after a %s reset %0d ring clocks into a write",
                              which == 0 ? "ring" : "clk", k));
      end
    for (int k = 0; k < 13; k++)
      for (int which = 0; which < 2; which++) begin
        logic [31:0] value;
        value = rand_data();
        ring_write(grid_address(1, 101), value);
        fork
          begin
            byte unsigned tx [$];
            packet_bytes(tx, 1'b0, grid_address(1, 101), 32'h0);
            if (which == 0)
              ring_send_raw(tx);
            else
              ring_read(grid_address(1, 101), data);
          end
          begin
            ring_wait(3 + k);
            #(real'(rand_range(1, 18)) + 0.2);
            if (which == 0)
              pulse_ring_reset();
            else
              pulse_clk_reset();
          end
        join
        ring_wait(4);
        ring_write(grid_address(1, 101), value);
        ring_expect(grid_address(1, 101), value,
                    $sformatf("grid word after a %s reset %0d ring clocks into a read",
                              which == 0 ? "ring" : "clk", k));
      end

    // Back to work
    ring_write(ADDRESS_HEIGHT, 32'(HEIGHT));
    write_grids();
    ring_write(ADDRESS_STATUS, STICKY_BITS);
    status_expect(32'h0, STATUS_BITS, "status before the last frame");
    last = new_frame(HEIGHT);
    expect_frame(last);
    drive_pair(last, 31, 0);
    wait_frames();
    status_expect(32'h0, ALL_BITS, "status after the last frame");
    ring_expect(ADDRESS_COUNT, 32'd1, "FRAME_COUNT after the last frame");
    ring_access_in_clk_reset();
    grid_write_on_sixth_edge();
  endtask

  // --------------------------------------------------------------------------
  // Ring accesses that execute while rst_n is asserted
  // --------------------------------------------------------------------------

  // rst_n falls lead ring cycles before the edge that samples the given byte
  // of the next packet, and is released 30 clk cycles after the packet
  task automatic ring_access_with_clk_reset(bit write, logic [15:0] address, logic [31:0] data,
                                            int trigger_byte, int lead);
    logic [31:0] unused;
    fork
      ring_access(write, address, data, unused);
      begin
        ring_wait(trigger_byte + 1 - lead);
        #1.0;
        drivers.drive_rst_n(1'b0);
      end
    join
    wait_clk(30);
    drivers.release_clk_reset(1);
    wait_clk(20);
  endtask

  task automatic ring_access_in_clk_reset();
    localparam int LEADS [3] = '{0, 1, 4};
    logic [31:0] older;
    logic [31:0] newer;
    logic [31:0] data;
    frame_model  frame;

    // Grid writes
    foreach (LEADS[n]) begin
      older = rand_data();
      newer = ~older;
      ring_write(grid_address(0, 200 + n), older);
      ring_access_with_clk_reset(1'b1, grid_address(0, 200 + n), newer, 7, LEADS[n]);
      ring_read(grid_address(0, 200 + n), data);
      if (data === newer)
        fail($sformatf("grid write whose byte 7 came %0d ring cycles into rst_n was performed",
                       LEADS[n]));
    end

    // Grid reads, then a write and a read of another word
    for (int lead = 0; lead < 2; lead++) begin
      ring_access_with_clk_reset(1'b0, grid_address(1, 210), 32'h0, 3, lead);
      newer = rand_data();
      ring_write(grid_address(1, 211 + lead), newer);
      ring_expect(grid_address(1, 211 + lead), newer,
                  $sformatf("grid word after a read whose byte 3 came %0d ring cycles into rst_n",
                            lead));
    end

    // FRAME_HEIGHT, taken by the next pair
    ring_access_with_clk_reset(1'b1, ADDRESS_HEIGHT, 32'd5, 7, 0);
    ring_expect(ADDRESS_HEIGHT, 32'd5, "FRAME_HEIGHT written while rst_n is asserted");
    write_grids();
    ring_write(ADDRESS_STATUS, STICKY_BITS);
    frame = new_frame(5);
    expect_frame(frame);
    drive_pair(frame, 19, 0);
    wait_frames();
    status_expect(32'h0, ALL_BITS, "status after the frame of the height written in rst_n");
    ring_expect(ADDRESS_COUNT, 32'd1,
                "FRAME_COUNT after the frame of the height written in rst_n");
  endtask

  // --------------------------------------------------------------------------
  // Grid write at the sixth ring_clk edge after rst_n rises
  // --------------------------------------------------------------------------

  // A grid write whose byte 7 comes at the sixth ring_clk edge after rst_n
  // rises is performed (interface, section 8.1). Here it follows a write
  // whose byte 7 was sampled just after rst_n fell, which the clk side
  // acknowledges only once it is out of reset, so the later write must pass
  // the clk crossing while the earlier one still holds its place there. The
  // word is read back, which needs the read to pass after both writes.
  task automatic grid_write_on_sixth_edge();
    logic [31:0] value;

    for (int eye = 0; eye < 2; eye++) begin
      value = rand_data() | 32'h1;
      wait (!ring_busy);
      @(negedge ring_clk);
      // Counting ring_clk edges from this falling edge: the first write's
      // byte 7 is driven at falling edge 8 and sampled at rising edge 9,
      // rst_n falls 1 ns after falling edge 8 and rises between rising
      // edges 17 and 18, and the second write's byte 7 is sampled at rising
      // edge 23, the sixth after rst_n rises.
      fork
        begin
          ring_write(grid_address(eye, 230), ~value);
          ring_wait(5);
          ring_write(grid_address(eye, 231), value);
        end
        begin
          ring_wait(8);
          #1.0;
          drivers.drive_rst_n(1'b0);
          repeat (9) @(posedge ring_clk);
          #1.0;
          drivers.release_clk_reset(1);
          repeat (6) @(posedge ring_clk);
          if (ring_in_frame !== 1'b1 || ring_in_data !== value[7:0])
            fail("bench timing: the write's byte 7 is not at the sixth ring_clk edge after rst_n rises");
          @(posedge ring_clk);
          if (ring_in_frame !== 1'b0)
            fail("bench timing: the write runs past byte 7");
        end
      join
      ring_expect(grid_address(eye, 231), value,
                  $sformatf("%s grid word written at the sixth ring_clk edge after rst_n rises",
                            eye == 0 ? "left" : "right"));
      ring_write(grid_address(eye, 232), ~value);
      ring_expect(grid_address(eye, 232), ~value,
                  $sformatf("%s grid word written after the one at the sixth ring_clk edge",
                            eye == 0 ? "left" : "right"));
    end
  endtask

  // --------------------------------------------------------------------------
  // Run 11: grid rewritten between frames
  // --------------------------------------------------------------------------

  task automatic test_grid_update();
    localparam int HEIGHT = 6;
    frame_model older;
    frame_model newer;

    power_on();
    grid_random(8 * 64, 96);
    bring_up(HEIGHT);

    older = new_frame(HEIGHT);
    expect_frame(older);
    fork
      drive_pair(older, 13, 0);
      begin
        wait_output_row(older, HEIGHT - 1, 0);
        grid_random(8 * 64, 96);
        write_grids();
      end
    join
    ring_wait(10);

    newer = new_frame(HEIGHT);
    expect_frame(newer);
    drive_pair(newer, 13, 0);
    wait_frames();
    status_expect(32'h0, ALL_BITS, "status after the grid update");
    ring_expect(ADDRESS_COUNT, 32'd2, "FRAME_COUNT after the grid update");
    one_row_after_short_frame();
  endtask

  // --------------------------------------------------------------------------
  // One-row frame pairing as a short frame is abandoned
  // --------------------------------------------------------------------------

  // Pattern 1 lowers match_ready one cycle in eight, pattern 2 six cycles in
  // 61 and pattern 3 one cycle in eight at random. Each low phase is handed
  // to the ready driver 1 ns after a falling edge, so it begins at the next.
  int              stall_pattern = 0;
  bit              stall_stop    = 1'b0;
  longint unsigned stall_state   = 64'hA0761D6478BD642F;

  task automatic stall_driver();
    int phase;
    phase = 0;
    while (!stall_stop) begin
      @(negedge clk);
      #1.0;
      phase++;
      case (stall_pattern)
        1:       if (phase % 8 == 0) ready_stall = 1;
        2:       if (phase % 61 == 0) ready_stall = 6;
        default: if (next_random(stall_state) % 8 == 0) ready_stall = 1;
      endcase
    end
  endtask

  // Frame A has height 12 and sends 6 rows, so row 0 is its only output
  // row. Frame B has height 1 and sends 3 rows, and its start-of-frame
  // beats come while row 0 of A is issued, which ends A after that row.
  task automatic one_row_after_short_frame();
    localparam int DELAY [2] = '{3, 50};
    string         pattern_name [4] = '{"", "ready low 1 in 8, one-row frame",
                                        "ready low 6 in 61, one-row frame",
                                        "ready low 1 in 8 at random, one-row frame"};
    frame_model    ended;
    frame_model    single;
    int            cases;

    cases = 0;
    for (int pattern = 1; pattern <= 3; pattern++)
      foreach (DELAY[n]) begin
        ring_write(ADDRESS_HEIGHT, 32'd12);
        ring_wait(12);
        ended  = new_frame(12);
        single = new_frame(1);
        ended.rows_out = 1;
        expect_frame(ended);
        expect_frame(single);
        stall_pattern = pattern;
        stall_stop    = 1'b0;
        fork
          stall_driver();
          begin
            fork
              drive_eye(0, ended, 6, 1'b1, 0, 1);
              begin
                eye_idle(1, 40);
                drive_eye(1, ended, 6, 1'b1, 0, 1);
              end
              begin
                wait_input_row(0, ended, 1);
                ring_write(ADDRESS_HEIGHT, 32'd1);
              end
            join
            wait_output_row(ended, 0, 0);
            wait_clk(DELAY[n]);
            fork
              drive_eye(n, single, 3, 1'b1, 0, 1);
              begin
                eye_idle(1 - n, 25);
                drive_eye(1 - n, single, 3, 1'b1, 0, 1);
              end
            join
            wait_frames();
            if (value_errors != 0)
              fail($sformatf("%s %0d cycles after the short frame's first pair: %0d pixels differ",
                             pattern_name[pattern], DELAY[n], value_errors));
            stall_stop = 1'b1;
          end
        join
        cases++;
      end
    status_expect(32'h1 << SHORT_FRAME, (32'h1 << SHORT_FRAME) | (32'h1 << OVERRUN),
                  "STATUS after the short frames");
    ring_expect(ADDRESS_COUNT, 32'(2 + 2 * cases), "FRAME_COUNT after the short frames");
  endtask

  // --------------------------------------------------------------------------
  // Frame rule cases: streams, waits and checks
  // --------------------------------------------------------------------------

  int cycle_count   = 0;
  int sof_cycle [2] = '{0, 0};

  always @(posedge clk) begin
    cycle_count++;
    for (int eye = 0; eye < 2; eye++)
      if (sensor_valid[eye] === 1'b1 && sensor_sof[eye] === 1'b1)
        sof_cycle[eye] = cycle_count;
  end

  // Every case starts from power-on, so that a miss in one case does not
  // carry into the next
  task automatic case_start(string what);
    $display("CASE %s (at %0t ps)", what, $time);
    current        = null;
    stray_reported = 1'b0;
    ready_random   = 1'b0;
    ready_stall    = 0;
    expected_q.delete();
    power_on();
  endtask

  // One row driven straight on the pins. The eye's own stream process must
  // be idle, and the last beat stays on the pins for the next row.
  task automatic send_row(int eye, frame_model frame, int y, int beats, bit with_sof);
    eye_frame[eye] = frame;
    eye_row[eye]   = y;
    if (with_sof && frame.sof_time == 0)
      fork
        begin
          @(negedge clk);
          frame.sof_time = $realtime;
        end
      join_none
    drive_row(eye, frame, y, beats, with_sof, 1'b1);
    eye_row[eye] = y + 1;
    if (frame.last_beat_time < $realtime)
      frame.last_beat_time = $realtime;
  endtask

  task automatic send_rows(int eye, frame_model frame, int first, int count, bit with_sof,
                           int idle_after);
    for (int y = first; y < first + count; y++)
      send_row(eye, frame, y, IMAGE_WIDTH, with_sof && y == first);
    if (idle_after > 0)
      eye_idle(eye, idle_after);
  endtask

  task automatic wait_frame_end(frame_model frame, int limit_cycles);
    int waited;
    waited = 0;
    while (frame.last_pair_time == 0 && waited < limit_cycles) begin
      @(negedge clk);
      waited++;
    end
  endtask

  // A frame that has not reached the link by the deadline is reported and
  // taken out of the expected order, so that the frames after it are still
  // checked against their own model
  task automatic await_start(frame_model frame, int limit_cycles, string what);
    int waited;
    waited = 0;
    while (frame.first_pair_time == 0 && waited < limit_cycles) begin
      @(negedge clk);
      waited++;
    end
    if (frame.first_pair_time == 0) begin
      fail($sformatf("%s: frame %0d not on the link within %0d cycles",
                     what, frame.number, limit_cycles));
      foreach (expected_q[n])
        if (expected_q[n] == frame) begin
          expected_q.delete(n);
          break;
        end
    end
  endtask

  // Waits for the expected frames, then lets a stray frame show
  task automatic finish_frames(string what, int limit_cycles);
    int    waited;
    string missing;
    waited = 0;
    while ((expected_q.size() != 0 || current != null) && waited < limit_cycles) begin
      @(negedge clk);
      waited++;
    end
    if (expected_q.size() != 0 || current != null) begin
      missing = "";
      if (current != null)
        missing = $sformatf(" %0d (stopped at row %0d)", current.number, out_row);
      foreach (expected_q[n])
        missing = {missing, $sformatf(" %0d", expected_q[n].number)};
      fail($sformatf("%s: frames missing on the link:%s", what, missing));
      current = null;
      expected_q.delete();
    end
    wait_clk(1000);
  endtask

  task automatic check_registers(string what, logic [31:0] status, int frames);
    status_expect(status, ALL_BITS, {what, ": STATUS"});
    ring_expect(ADDRESS_COUNT, 32'(frames), {what, ": FRAME_COUNT"});
  endtask

  task automatic check_skew(string what, int wanted);
    if (sof_cycle[1] - sof_cycle[0] != wanted)
      fail($sformatf("%s: start-of-frame skew %0d cycles, the case needs %0d", what,
                     sof_cycle[1] - sof_cycle[0], wanted));
  endtask

  // --------------------------------------------------------------------------
  // Run 2, added case: matcher stall together with skew
  // --------------------------------------------------------------------------

  // The left eye is 1000 cycles late and match_ready is low for 279 cycles,
  // together just under the one row of stall and skew that is tolerated at
  // full rate
  task automatic stall_with_skew();
    localparam int HEIGHT = 14;
    localparam int SKEW   = 1000;
    localparam int STALL  = 279;
    string      what;
    frame_model frame;

    what = $sformatf("stall of %0d cycles with %0d cycles of skew", STALL, SKEW);
    case_start(what);
    grid_random(6 * 64, 80);
    bring_up(HEIGHT);

    frame = new_frame(HEIGHT);
    expect_frame(frame);
    fork
      send_rows(1, frame, 0, HEIGHT, 1'b1, 1);
      begin
        eye_idle(0, SKEW);
        send_rows(0, frame, 0, HEIGHT, 1'b1, 1);
      end
      begin
        wait_output_row(frame, 2, 100);
        ready_stall = STALL;
      end
    join
    check_skew(what, -SKEW);
    finish_frames(what, 12000);
    check_registers(what, 32'h0, 1);
  endtask

  // --------------------------------------------------------------------------
  // Run 8, added cases: a frame starts on the conditions at its pair
  // --------------------------------------------------------------------------

  // The right start-of-frame comes while grid_lost is set, and the left one
  // after it has been cleared
  task automatic pair_after_grid_clear();
    localparam int HEIGHT = 3;
    localparam int SKEW   = 574;
    string      what;
    frame_model frame;
    int         start;

    what = "pair after grid_lost clear";
    case_start(what);
    grid_constant(0, 0, 0);
    grid_constant(1, 0, 0);
    ring_write(ADDRESS_HEIGHT, 32'(HEIGHT));
    write_grids();
    status_expect(32'h1, STATUS_BITS, {what, ": STATUS before the frame"});

    frame = new_frame(HEIGHT);
    expect_frame(frame);
    fork
      send_rows(1, frame, 0, HEIGHT, 1'b1, 1);
      begin
        eye_idle(0, SKEW);
        send_rows(0, frame, 0, HEIGHT, 1'b1, 1);
      end
      begin
        start = cycle_count;
        wait_clk(5);
        ring_write(ADDRESS_STATUS, 32'h1 << GRID_LOST);
        status_expect(32'h0, 32'h1 << GRID_LOST, {what, ": grid_lost before the left start-of-frame"});
        if (cycle_count - start >= SKEW)
          fail($sformatf("%s: grid_lost read back clear only after the left start-of-frame", what));
      end
    join
    check_skew(what, -SKEW);
    finish_frames(what, 12000);
    check_registers(what, 32'h0, 1);
  endtask

  // The first frame overruns under a long stall and runs out. The next pair
  // forms 300 cycles after its last pair, with the left start-of-frame 600
  // pairs before it.
  task automatic pair_after_overrun_end();
    localparam int HEIGHT = 20;
    string      what;
    frame_model stalled;
    frame_model next;

    what = "pair after an overrun frame ends";
    case_start(what);
    grid_random(6 * 64, 80);
    bring_up(HEIGHT);

    // Input row 12 is the first dropped, and output rows from 7 on can read it
    stalled = new_frame(HEIGHT);
    stalled.value_rows = 7;
    next = new_frame(HEIGHT);
    if (stalled.row_clamps[0] + stalled.row_clamps[1] + next.row_clamps[0] + next.row_clamps[1] != 0)
      fail($sformatf("%s: grid leaves the row window in the model", what));
    expect_frame(stalled);
    expect_frame(next);
    fork
      begin
        send_rows(0, stalled, 0, HEIGHT, 1'b1, 1);
        wait_output_row(stalled, HEIGHT - 1, IMAGE_WIDTH - 600);
        send_rows(0, next, 0, HEIGHT, 1'b1, 1);
      end
      begin
        eye_idle(1, 100);
        send_rows(1, stalled, 0, HEIGHT, 1'b1, 1);
        wait_frame_end(stalled, 100000);
        eye_idle(1, 300);
        send_rows(1, next, 0, HEIGHT, 1'b1, 1);
      end
      begin
        wait_output_row(stalled, 2, 100);
        ready_stall = 6000;
      end
    join
    if (sof_cycle[1] - sof_cycle[0] > 1279)
      fail($sformatf("%s: second pair %0d cycles apart", what, sof_cycle[1] - sof_cycle[0]));
    finish_frames(what, 12000);
    check_registers(what, 32'h1 << OVERRUN, 2);
  endtask

  // The left eye delivers 15 rows, the last two of which overrun, and the
  // right eye 11. The right start-of-frame of the next frame ends the first
  // one short, and the left one follows 700 cycles later. The frame after
  // the next one is checked too.
  task automatic pair_after_short_end();
    localparam int HEIGHT      = 17;
    localparam int RIGHT_DELAY = 50;
    localparam int LEFT_ROWS   = 15;
    localparam int RIGHT_ROWS  = 11;
    localparam int LEFT_GAP    = 850;
    localparam int LEFT_LATE   = 700;
    string      what;
    frame_model cut;
    frame_model next;
    frame_model after;

    what = "pair after a short frame ends";
    case_start(what);
    grid_random(6 * 64, 80);
    bring_up(HEIGHT);

    cut   = new_frame(HEIGHT);
    next  = new_frame(HEIGHT);
    after = new_frame(HEIGHT);
    cut.rows_out = 6;
    expect_frame(cut);
    expect_frame(next);
    expect_frame(after);
    fork
      begin
        send_rows(0, cut, 0, LEFT_ROWS, 1'b1, LEFT_GAP + LEFT_LATE);
        send_rows(0, next, 0, HEIGHT, 1'b1, 0);
        send_rows(0, after, 0, HEIGHT, 1'b1, 1);
      end
      begin
        eye_idle(1, RIGHT_DELAY);
        send_rows(1, cut, 0, RIGHT_ROWS, 1'b1,
                  IMAGE_WIDTH * (LEFT_ROWS - RIGHT_ROWS) + LEFT_GAP - RIGHT_DELAY);
        send_rows(1, next, 0, HEIGHT, 1'b1, 0);
        send_rows(1, after, 0, HEIGHT, 1'b1, 1);
      end

      // The overrun of the first frame is cleared before the next frame, so
      // that STATUS shows whether the next one overruns
      begin
        wait_input_row(0, cut, LEFT_ROWS - 1);
        status_expect(32'h1 << OVERRUN, STICKY_BITS, {what, ": STATUS after the left eye overran"});
        ring_write(ADDRESS_STATUS, STICKY_BITS);
        status_expect(32'h0, STICKY_BITS, {what, ": STATUS cleared before the next frame"});
        if (eye_frame[1] == next)
          fail($sformatf("%s: STATUS cleared only after the next start-of-frame", what));
        await_start(next, 8 * IMAGE_WIDTH + LEFT_LATE + 2000, what);
      end
    join
    check_skew(what, -LEFT_LATE);
    finish_frames(what, 12000);
    check_registers(what, 32'h1 << SHORT_FRAME, 3);
  endtask

  // --------------------------------------------------------------------------
  // Run 8, added case: a short frame ended at the end of its row 0
  // --------------------------------------------------------------------------

  // Frames of height 8 deliver seven rows, so output row 1 can follow row 0
  // and row 2 never can. A stall early in row 0 lets row 1 follow it without
  // a gap. The next pair's start-of-frame beats, on both eyes in one cycle,
  // end each frame near the end of row 0. The issue stage's lead on the port
  // is not specified, so the beats move by one cycle a frame until a delay
  // that ends the frame after row 0 and the next one, which lets row 1
  // through, have both been seen. At the first of the two the frame ends in
  // the cycle in which row 0's last pixel leaves the issue stage. Every
  // frame has issued a row and counts. The search starts at this design's
  // boundary, so two frames normally find it.
  task automatic short_frame_at_row_end();
    localparam int HEIGHT = 8;
    localparam int ROWS   = 7;
    localparam int STALL  = 40;
    localparam int FIRST  = 1309;
    localparam int TRIALS = 6;
    string      what;
    frame_model frame;
    frame_model previous;
    frame_model last;
    int         delay;
    int         delays [$];
    int         rows   [$];
    int         found;
    int         idle;
    int         n;

    what = "start-of-frame at the end of a short frame's row 0";
    case_start(what);
    grid_random(6 * 64, 80);
    bring_up(HEIGHT);

    delay    = FIRST;
    found    = -1;
    previous = null;
    forever begin
      frame = new_frame(HEIGHT);
      frame.rows_out = 2;
      fork
        send_rows(0, frame, 0, 1, 1'b1, 0);
        send_rows(1, frame, 0, 1, 1'b1, 0);
      join

      // Rows of the frame before, which has left row 0 or is in row 1
      if (previous != null) begin
        if (current == previous && out_row == 1 && out_col == 0) begin
          end_output_early();
          rows.push_back(1);
        end else if ((current == previous && out_row == 1)
                     || (current == null && previous.last_pair_time != 0)) begin
          rows.push_back(2);
        end else begin
          fail($sformatf("%s: frame %0d at row %0d pixel %0d on the link, 1 or 2 rows expected",
                         what, previous.number, out_row, out_col));
          break;
        end
        delays.push_back(delay);
        n = rows.size();
        $display("CASE %s: start-of-frame %0d cycles after the first pair, %0d rows", what,
                 delay, rows[n - 1]);
        if (n >= 2 && rows[n - 1] != rows[n - 2]) begin
          found = (delays[n - 1] < delays[n - 2]) ? delays[n - 1] : delays[n - 2];
          break;
        end
        if (n == TRIALS) begin
          fail($sformatf("%s: no change between 1 and 2 rows within %0d frames", what, TRIALS));
          break;
        end
        delay = delay + ((rows[n - 1] == 1) ? 1 : -1);
      end

      expect_frame(frame);
      fork
        send_rows(0, frame, 1, ROWS - 1, 1'b0, 0);
        send_rows(1, frame, 1, ROWS - 1, 1'b0, 0);
        begin
          wait_output_row(frame, 0, 100);
          ready_stall = STALL;
        end
      join
      idle = int'((frame.first_pair_time - $realtime) / drivers.clk_period) + delay - 1;
      if (idle < 0) begin
        fail($sformatf("%s: a start-of-frame %0d cycles after the first pair falls in the last input row",
                       what, delay));
        break;
      end
      fork
        eye_idle(0, idle);
        eye_idle(1, idle);
      join
      previous = frame;
    end
    if (found >= 0)
      $display("CASE %s: row 0 ends the frame up to %0d cycles after its first pair", what, found);
    fork
      eye_idle(0, 1);
      eye_idle(1, 1);
    join

    // The last frame is ended before it issues a row, by a frame of one row
    ring_write(ADDRESS_HEIGHT, 32'd1);
    ring_wait(12);
    last = new_frame(1);
    expect_frame(last);
    fork
      send_rows(0, last, 0, 1, 1'b1, 1);
      send_rows(1, last, 0, 1, 1'b1, 1);
    join
    finish_frames(what, 12000);
    check_registers(what, 32'h1 << SHORT_FRAME, rows.size() + 1);
  endtask

  // --------------------------------------------------------------------------
  // Run 9, added cases: an overrun on a new pair's first row
  // --------------------------------------------------------------------------

  // Frames back to back with match_ready low from the first output pair
  // until all input is in. The row 0 of the frame that wraps onto the first
  // frame's row 0 slot is dropped, and every frame before it is complete.
  task automatic overrun_on_first_row(int height, int count);
    string      what;
    frame_model frames [$];
    bit         optional;

    what = $sformatf("overrun on row 0 of frame %0d of height %0d", count, height);
    case_start(what);
    grid_random(6 * 64, 80);
    bring_up(height);

    for (int n = 0; n < count; n++) begin
      frames.push_back(new_frame(height));
      expect_frame(frames[n]);
    end

    // The last frame writes no row and runs out
    frames[count - 1].value_rows = 0;

    // Three frames leave two waiting behind the one on the link. With five
    // the fifth pair finds four frames, and whether the frame on the link
    // counts among the four waiting is not stated, so the fifth frame may
    // run out or be ignored.
    optional = count > 3;

    fork
      begin
        foreach (frames[n])
          send_rows(0, frames[n], 0, height, 1'b1, n == count - 1);
      end
      begin
        foreach (frames[n])
          send_rows(1, frames[n], 0, height, 1'b1, n == count - 1);
      end
      begin
        wait_output_row(frames[0], 0, 1);
        ready_stall = 1000000;
      end
    join
    ready_stall = 0;

    if (optional) begin
      wait_frame_end(frames[count - 2], count * height * IMAGE_WIDTH + 4000);
      wait_clk(2000);
      if (frames[count - 1].first_pair_time == 0)
        foreach (expected_q[n])
          if (expected_q[n] == frames[count - 1]) begin
            $display("CASE %s: frame %0d ignored as a fifth waiting frame", what,
                     frames[count - 1].number);
            expected_q.delete(n);
            break;
          end
    end
    finish_frames(what, count * height * IMAGE_WIDTH + 4000);
    check_registers(what, 32'h1 << OVERRUN,
                    (optional && frames[count - 1].first_pair_time == 0) ? count - 1 : count);
  endtask

  // --------------------------------------------------------------------------
  // Run 9, added cases: an overrun frame ended short
  // --------------------------------------------------------------------------

  // A frame that overran under a stall is ended by the next left
  // start-of-frame while its row 9 is issued. The next pair forms after its
  // last pair, so that frame and the two behind it must come out whole.
  task automatic overrun_ended_while_issued();
    localparam int HEIGHT = 20;
    localparam int ROWS   = 16;
    localparam int SKEW   = 600;
    string      what;
    frame_model stalled;
    frame_model first;
    frame_model second;
    frame_model third;

    what = "overrun frame ended while it is issued";
    case_start(what);
    grid_constant(0, 0, 0);
    grid_constant(1, 0, 0);
    bring_up(HEIGHT);

    // Input row 12 is dropped, and output rows from 7 on can read it
    stalled = new_frame(HEIGHT);
    stalled.value_rows = 7;
    stalled.rows_out   = 10;
    first  = new_frame(HEIGHT);
    second = new_frame(HEIGHT);
    third  = new_frame(HEIGHT);
    expect_frame(stalled);
    expect_frame(first);
    expect_frame(second);
    expect_frame(third);
    fork
      begin
        fork
          send_rows(0, stalled, 0, ROWS, 1'b1, 1);
          send_rows(1, stalled, 0, ROWS, 1'b1, 1);
        join
        wait_output_row(stalled, 9, 900);
        fork
          begin
            send_rows(0, first, 0, HEIGHT, 1'b1, 0);
            send_rows(0, second, 0, HEIGHT, 1'b1, 0);
            send_rows(0, third, 0, HEIGHT, 1'b1, 1);
          end
          begin
            eye_idle(1, SKEW);
            if (stalled.last_pair_time == 0)
              fail($sformatf("%s: frame %0d still on the link at the next pair", what,
                             stalled.number));
            send_rows(1, first, 0, HEIGHT, 1'b1, 0);
            send_rows(1, second, 0, HEIGHT, 1'b1, 0);
            send_rows(1, third, 0, HEIGHT, 1'b1, 1);
          end
        join
      end

      begin
        wait_output_row(stalled, 2, 100);
        ready_stall = 2600;
      end

      // Overrun cleared before the next frame
      begin
        wait_input_row(0, stalled, 13);
        status_expect(32'h1 << OVERRUN, STICKY_BITS, {what, ": STATUS after the overrun"});
        ring_write(ADDRESS_STATUS, STICKY_BITS);
        status_expect(32'h0, STICKY_BITS, {what, ": STATUS cleared before the next frame"});
        if (eye_frame[0] == first)
          fail($sformatf("%s: STATUS cleared only after the next start-of-frame", what));
        wait_input_row(1, first, 0);
        await_start(first, 6 * IMAGE_WIDTH + 2000, what);
        await_start(second, HEIGHT * IMAGE_WIDTH + 2000, what);
      end
    join
    check_skew(what, SKEW);
    finish_frames(what, 12000);
    check_registers(what, 32'h1 << SHORT_FRAME, 4);
  endtask

  // The frame behind a stalled one drops its row 4, whose slot the stalled
  // frame's row 0 still holds, and the next left start-of-frame ends it
  // before it issues a row. The next pair forms after the stalled frame's
  // last pair, so that frame and the one behind it must come out whole.
  task automatic overrun_ended_while_waiting();
    localparam int HEIGHT = 8;
    localparam int ROWS   = 6;
    localparam int SKEW   = 600;
    localparam int RESUME = 3000;
    string      what;
    frame_model held;
    frame_model waiting;
    frame_model first;
    frame_model second;

    what = "overrun frame ended while it waits";
    case_start(what);
    grid_constant(0, 0, 0);
    grid_constant(1, 0, 0);
    bring_up(HEIGHT);

    // No output frame for the waiting one
    held    = new_frame(HEIGHT);
    waiting = new_frame(HEIGHT, 1'b0);
    first   = new_frame(HEIGHT);
    second  = new_frame(HEIGHT);
    expect_frame(held);
    expect_frame(first);
    expect_frame(second);
    fork
      begin
        fork
          begin
            send_rows(0, held, 0, HEIGHT, 1'b1, 0);
            send_rows(0, waiting, 0, ROWS, 1'b1, 1);
          end
          begin
            send_rows(1, held, 0, HEIGHT, 1'b1, 0);
            send_rows(1, waiting, 0, ROWS, 1'b1, 1);
          end
        join
        wait_clk(RESUME);
        ready_stall = 0;
        wait_output_row(held, HEIGHT - 1, IMAGE_WIDTH - 300);
        fork
          begin
            send_rows(0, first, 0, HEIGHT, 1'b1, 0);
            send_rows(0, second, 0, HEIGHT, 1'b1, 1);
          end
          begin
            eye_idle(1, SKEW);
            if (held.last_pair_time == 0)
              fail($sformatf("%s: frame %0d still on the link at the next pair", what,
                             held.number));
            send_rows(1, first, 0, HEIGHT, 1'b1, 0);
            send_rows(1, second, 0, HEIGHT, 1'b1, 1);
          end
        join
      end

      begin
        wait_output_row(held, 0, 4);
        ready_stall = 1000000;
      end

      // Overrun cleared before the next frame
      begin
        wait_input_row(0, waiting, 5);
        status_expect(32'h1 << OVERRUN, STICKY_BITS, {what, ": STATUS after the overrun"});
        ring_write(ADDRESS_STATUS, STICKY_BITS);
        status_expect(32'h0, STICKY_BITS, {what, ": STATUS cleared before the next frame"});
        if (eye_frame[0] == first)
          fail($sformatf("%s: STATUS cleared only after the next start-of-frame", what));
        wait_input_row(1, first, 0);
        await_start(first, 6 * IMAGE_WIDTH + 2000, what);
      end
    join
    check_skew(what, SKEW);
    finish_frames(what, 12000);
    check_registers(what, 32'h1 << SHORT_FRAME, 3);
  endtask

  // The next left start-of-frame ends a frame that overran under a stall
  // while its row 7 is issued, and its row 0 falls on slot 4, which row 7
  // still reads one slot past the oldest. That row is dropped, so the frame
  // runs out with undefined pixels, the pair after it is ignored and the one
  // after that comes out whole.
  task automatic overrun_ended_on_read_slot();
    localparam int HEIGHT       = 20;
    localparam int LATER_HEIGHT = 8;
    localparam int ROWS         = 16;
    localparam int SKEW         = 600;
    string      what;
    frame_model stalled;
    frame_model dropped;
    frame_model ignored;
    frame_model next;

    what = "overrun frame ended on a slot still read";
    case_start(what);
    grid_constant(0, 0, 0);
    grid_constant(1, 0, 0);
    bring_up(HEIGHT);

    // Input row 12 is dropped, and output rows from 7 on can read it
    stalled = new_frame(HEIGHT);
    stalled.value_rows = 7;
    stalled.rows_out   = 8;

    // Row 0 dropped, no values
    dropped = new_frame(HEIGHT);
    dropped.value_rows = 0;

    ignored = new_frame(LATER_HEIGHT, 1'b0);
    next    = new_frame(LATER_HEIGHT);
    expect_frame(stalled);
    expect_frame(dropped);
    expect_frame(next);
    fork
      begin
        fork
          send_rows(0, stalled, 0, ROWS, 1'b1, 1);
          send_rows(1, stalled, 0, ROWS, 1'b1, 1);
        join
        wait_output_row(stalled, 7, 900);
        fork
          begin
            send_rows(0, dropped, 0, HEIGHT, 1'b1, 0);
            send_rows(0, ignored, 0, LATER_HEIGHT, 1'b1, 0);
            send_rows(0, next, 0, LATER_HEIGHT, 1'b1, 1);
          end
          begin
            eye_idle(1, SKEW);
            if (stalled.last_pair_time == 0)
              fail($sformatf("%s: frame %0d still on the link at the next pair", what,
                             stalled.number));
            send_rows(1, dropped, 0, HEIGHT, 1'b1, 0);
            if (dropped.last_pair_time != 0)
              fail($sformatf("%s: frame %0d off the link before the pair to be ignored", what,
                             dropped.number));
            send_rows(1, ignored, 0, LATER_HEIGHT, 1'b1, 0);
            if (dropped.last_pair_time == 0)
              fail($sformatf("%s: frame %0d still on the link at the last pair", what,
                             dropped.number));
            send_rows(1, next, 0, LATER_HEIGHT, 1'b1, 1);
          end
        join
      end

      begin
        wait_output_row(stalled, 2, 100);
        ready_stall = 2600;
      end

      // Overrun cleared before the next frame
      begin
        wait_input_row(0, stalled, 13);
        status_expect(32'h1 << OVERRUN, STICKY_BITS, {what, ": STATUS after the overrun"});
        ring_write(ADDRESS_STATUS, STICKY_BITS);
        status_expect(32'h0, STICKY_BITS, {what, ": STATUS cleared before the next frame"});
        if (eye_frame[0] == dropped)
          fail($sformatf("%s: STATUS cleared only after the next start-of-frame", what));

        // The frames after the dropped one are shorter, to keep the run
        // inside its watchdog. The dropped one keeps the height of its pair.
        wait_input_row(1, dropped, 1);
        ring_write(ADDRESS_HEIGHT, 32'(LATER_HEIGHT));
        await_start(dropped, 6 * IMAGE_WIDTH + 2000, what);
        await_start(next, (HEIGHT + LATER_HEIGHT) * IMAGE_WIDTH + 2000, what);
      end
    join
    check_skew(what, SKEW);
    finish_frames(what, 12000);
    check_registers(what, (32'h1 << OVERRUN) | (32'h1 << SHORT_FRAME), 3);
  endtask

  // --------------------------------------------------------------------------
  // Run 12: rows before the pair, frames back to back, largest skew
  // --------------------------------------------------------------------------

  // Row 0 of the eye that starts first ends early at 400 beats, and its row 1
  // starts before the other eye's start-of-frame forms the pair
  task automatic row_before_pair(int eye);
    localparam int HEIGHT = 12;
    localparam int SKEW   = 900;
    string      what;
    frame_model frame;

    if (eye == 0)
      what = "row between the left start-of-frame and the pair";
    else
      what = "row between the right start-of-frame and the pair";
    case_start(what);
    grid_constant(0, 0, 0);
    grid_constant(1, 0, 0);
    bring_up(HEIGHT);

    frame = new_frame(HEIGHT, 1'b0);
    frame.row_beats[eye][0] = 400;
    frame.compute();
    expect_frame(frame);
    fork
      begin
        send_row(eye, frame, 0, 400, 1'b1);
        send_rows(eye, frame, 1, HEIGHT - 1, 1'b0, 1);
      end
      begin
        eye_idle(1 - eye, SKEW);
        send_rows(1 - eye, frame, 0, HEIGHT, 1'b1, 1);
      end
    join
    check_skew(what, eye == 0 ? SKEW : -SKEW);
    finish_frames(what, 12000);
    check_registers(what, 32'h1 << (eye == 0 ? FORMAT_LEFT : FORMAT_RIGHT), 1);
  endtask

  // After the first frame the left eye sends a start-of-frame with a row of
  // 300 beats. Its real start-of-frame follows 500 cycles after that one, and
  // the right 20 cycles later. The first frame's output lags by a 500-cycle
  // stall, which is within one row.
  task automatic superseded_sof();
    localparam int HEIGHT = 11;
    localparam int SKEW   = 30;
    string      what;
    frame_model first;
    frame_model second;
    frame_model superseded;

    what = "superseded start-of-frame before a pair";
    case_start(what);
    grid_random(6 * 64, 80);
    bring_up(HEIGHT);

    first      = new_frame(HEIGHT);
    second     = new_frame(HEIGHT);
    superseded = new_frame(1, 1'b0);
    expect_frame(first);
    expect_frame(second);
    fork
      begin
        send_rows(0, first, 0, HEIGHT, 1'b1, 0);
        send_row(0, superseded, 0, 300, 1'b1);
        eye_idle(0, 200);
        send_rows(0, second, 0, HEIGHT, 1'b1, 1);
      end
      begin
        eye_idle(1, SKEW);
        send_rows(1, first, 0, HEIGHT, 1'b1, 500 + 20 - SKEW);
        send_rows(1, second, 0, HEIGHT, 1'b1, 1);
      end
      begin
        wait_output_row(first, 3, 100);
        ready_stall = 500;
      end
    join
    check_skew(what, 20);
    finish_frames(what, 12000);
    // The superseded start-of-frame goes unpaired, so its short row lies
    // outside a started frame and sets no format flag
    check_registers(what, 32'h1 << UNPAIRED_LEFT, 2);
  endtask

  // Both eyes without blanking and the right start-of-frame 1279 cycles
  // after the left, the largest skew that pairs
  task automatic largest_skew();
    localparam int HEIGHT = 20;
    localparam int SKEW   = 1279;
    string      what;
    frame_model frame;

    what = $sformatf("skew of %0d cycles at full rate", SKEW);
    case_start(what);
    grid_random(6 * 64, 80);
    bring_up(HEIGHT);

    frame = new_frame(HEIGHT);
    expect_frame(frame);
    fork
      send_rows(0, frame, 0, HEIGHT, 1'b1, 1);
      begin
        eye_idle(1, SKEW);
        send_rows(1, frame, 0, HEIGHT, 1'b1, 1);
      end
    join
    check_skew(what, SKEW);
    finish_frames(what, 12000);
    check_registers(what, 32'h0, 1);
  endtask

  // Frames of six rows back to back with the right eye 1276 cycles late.
  // Each frame's rows are all in when the one before has left, so the
  // output has no slack, and a lag of a few cycles a frame uses up the last
  // cycles of the row of skew within a few frames.
  task automatic back_to_back_pace();
    localparam int HEIGHT = 6;
    localparam int COUNT  = 6;
    localparam int SKEW   = 1276;
    string      what;
    frame_model frames [$];
    real        cycles;
    real        first_fill;

    what = $sformatf("%0d frames back to back with %0d cycles of skew", COUNT, SKEW);
    case_start(what);
    grid_random(6 * 64, 80);
    bring_up(HEIGHT);

    for (int n = 0; n < COUNT; n++) begin
      frames.push_back(new_frame(HEIGHT));
      expect_frame(frames[n]);
    end
    fork
      begin
        foreach (frames[n])
          send_rows(0, frames[n], 0, HEIGHT, 1'b1, n == COUNT - 1);
      end
      begin
        eye_idle(1, SKEW);
        foreach (frames[n])
          send_rows(1, frames[n], 0, HEIGHT, 1'b1, n == COUNT - 1);
      end
    join
    check_skew(what, SKEW);
    finish_frames(what, 12000);
    foreach (frames[n])
      if (frames[n].last_pair_time != 0) begin
        cycles = (frames[n].last_pair_time - frames[n].sof_time) / drivers.clk_period;
        $display("CASE %s: frame %0d fill %0.0f cycles", what, frames[n].number,
                 cycles - 1280.0 * HEIGHT);
        if (cycles - 1280.0 * HEIGHT >= 7680.0 + 50.0 + SKEW)
          fail($sformatf("%s: frame %0d fill %0.0f cycles, not under 7680 + 50 + %0d",
                         what, frames[n].number, cycles - 1280.0 * HEIGHT, SKEW));

        // The input frames start exactly HEIGHT rows apart, so an output
        // that keeps pace gives every frame the first frame's fill
        if (n == 0)
          first_fill = cycles;
        else if (cycles > first_fill + 1.0)
          fail($sformatf("%s: frame %0d fill %0.0f cycles above the first frame's, the output falls behind",
                         what, frames[n].number, cycles - first_fill));
      end
    check_registers(what, 32'h0, COUNT);
  endtask

  task automatic test_frames();
    row_before_pair(0);
    row_before_pair(1);
    superseded_sof();
    largest_skew();
    back_to_back_pace();
    overrun_ended_right_window();
    overrun_ended_pixel_held();
  endtask

  // --------------------------------------------------------------------------
  // Run 12, added cases: windows opened after an overrun frame ended short
  // --------------------------------------------------------------------------

  // match_ready falls in the cycle in which pixel col of the row is on the
  // link, so that pixel col + 7 is the last to pass edge 0 and pixel col + 8
  // waits in front of it
  task automatic stall_at_pixel(frame_model frame, int row, int col, int cycles);
    wait_output_row(frame, row, col - 4);
    while (current == frame && out_row == row && out_col < col) begin
      @(negedge clk);
      #1.0;
    end
    if (current != frame || out_row != row || out_col != col)
      fail($sformatf("frame %0d: stall meant for row %0d pixel %0d, link at row %0d pixel %0d",
                     frame.number, row, col, out_row, out_col));
    ready_stall = cycles;
  endtask

  // A lone left start-of-frame ends the frame that overran behind one stalled
  // on its row 0, and the right window opens later on slot 9, one past the
  // stalled frame's last row. That slot is no longer kept and the pair forms
  // after the stalled frame's last pair, so both frames come out whole.
  task automatic overrun_ended_right_window();
    localparam int HEIGHT    = 8;
    localparam int LEFT_ROWS = 6;
    localparam int COLUMN    = 400;
    localparam int SKEW      = 1100;
    string      what;
    frame_model held;
    frame_model waiting;
    frame_model lone;
    frame_model next;

    what = "right window after an overrun frame ended while it waits";
    case_start(what);
    grid_random(6 * 64, 80);
    bring_up(HEIGHT);

    // No output frame for the waiting one or the lone row
    held    = new_frame(HEIGHT);
    waiting = new_frame(HEIGHT, 1'b0);
    lone    = new_frame(1, 1'b0);
    next    = new_frame(HEIGHT);
    expect_frame(held);
    expect_frame(next);
    fork
      begin
        fork
          begin
            send_rows(0, held, 0, HEIGHT, 1'b1, 0);
            send_rows(0, waiting, 0, LEFT_ROWS, 1'b1, 1);
          end
          begin
            send_rows(1, held, 0, HEIGHT, 1'b1, 0);
            send_rows(1, waiting, 0, 1, 1'b1, 1);
          end
        join
        ready_stall = 0;

        // Waiting frame ended
        wait_output_row(held, 5, 0);
        send_rows(0, lone, 0, 1, 1'b1, 1);

        // Right window opened
        wait_output_row(held, HEIGHT - 1, COLUMN);
        fork
          send_rows(1, next, 0, HEIGHT, 1'b1, 1);
          begin
            eye_idle(0, SKEW);
            if (held.last_pair_time == 0)
              fail($sformatf("%s: frame %0d still on the link at the left start-of-frame", what,
                             held.number));
            send_rows(0, next, 0, HEIGHT, 1'b1, 1);
          end
        join
      end

      begin
        wait_output_row(held, 0, 4);
        ready_stall = 1000000;
      end

      // Overrun cleared before the lone row
      begin
        wait_input_row(0, waiting, LEFT_ROWS - 1);
        status_expect(32'h1 << OVERRUN, STICKY_BITS, {what, ": STATUS after the overrun"});
        ring_write(ADDRESS_STATUS, STICKY_BITS);
        status_expect(32'h0, STICKY_BITS, {what, ": STATUS cleared before the lone row"});
        if (eye_frame[0] == lone)
          fail($sformatf("%s: STATUS cleared only after the lone start-of-frame", what));
      end
    join
    check_skew(what, -SKEW);
    finish_frames(what, 12000);
    check_registers(what, (32'h1 << UNPAIRED_LEFT) | (32'h1 << SHORT_FRAME), 2);
  endtask

  // A lone left start-of-frame ends after row 0 a frame that overran at right
  // row 12, and the right start-of-frame comes while a stall holds that row's
  // last pixel in front of edge 0. Its row falls on slot 3, which the held
  // row still reads, so it is dropped and the frame it starts runs out.
  task automatic overrun_ended_pixel_held();
    localparam int HEIGHT       = 16;
    localparam int LATER_HEIGHT = 6;
    localparam int LEFT_ROWS    = 8;
    localparam int RIGHT_ROWS   = 15;
    localparam int RELEASE      = 1300;
    localparam int HOLD         = 600;
    localparam int RIGHT_DELAY  = 200;
    localparam int SKEW         = 900;
    string      what;
    frame_model stalled;
    frame_model lone;
    frame_model next;

    what = "right row while an overrun frame's last pixel is held";
    case_start(what);
    grid_random(6 * 64, 80);
    bring_up(HEIGHT);

    stalled = new_frame(HEIGHT);
    stalled.rows_out = 1;
    lone = new_frame(1, 1'b0);

    // Right row 0 dropped, no values
    next = new_frame(LATER_HEIGHT);
    next.value_rows = 0;
    expect_frame(stalled);
    expect_frame(next);
    fork
      send_rows(0, stalled, 0, LEFT_ROWS, 1'b1, 1);
      send_rows(1, stalled, 0, RIGHT_ROWS, 1'b1, 1);
      begin
        wait_output_row(stalled, 0, 100);
        ready_stall = 1000000;
      end

      // Overrun cleared, later frames shorter
      begin
        wait_input_row(1, stalled, 13);
        status_expect(32'h1 << OVERRUN, STICKY_BITS, {what, ": STATUS after the overrun"});
        ring_write(ADDRESS_STATUS, STICKY_BITS);
        status_expect(32'h0, STICKY_BITS, {what, ": STATUS cleared before the lone row"});
        ring_write(ADDRESS_HEIGHT, 32'(LATER_HEIGHT));
      end
    join
    if (current != stalled || out_row != 0)
      fail($sformatf("%s: frame %0d not stalled in row 0 after its input rows", what,
                     stalled.number));

    // Frame ended after row 0
    fork
      send_rows(0, lone, 0, 1, 1'b1, 1);
      begin
        wait_clk(RELEASE);
        ready_stall = 0;
      end
    join

    // Row 0's last pixel held
    stall_at_pixel(stalled, 0, IMAGE_WIDTH - 9, HOLD);
    wait_clk(RIGHT_DELAY);
    if (current != stalled || out_row != 0 || out_col != IMAGE_WIDTH - 1)
      fail($sformatf("%s: link at row %0d pixel %0d during the stall, pixel 1279 of row 0 expected next",
                     what, out_row, out_col));
    fork
      send_rows(1, next, 0, LATER_HEIGHT, 1'b1, 1);
      begin
        eye_idle(0, SKEW);
        if (stalled.last_pair_time == 0)
          fail($sformatf("%s: frame %0d still on the link at the left start-of-frame", what,
                         stalled.number));
        send_rows(0, next, 0, LATER_HEIGHT, 1'b1, 1);
      end
    join
    check_skew(what, -SKEW);
    finish_frames(what, 12000);
    check_registers(what, (32'h1 << UNPAIRED_LEFT) | (32'h1 << OVERRUN) | (32'h1 << SHORT_FRAME), 2);
  endtask

  // --------------------------------------------------------------------------
  // Run selection and watchdog
  // --------------------------------------------------------------------------

  initial begin
    #4000000.0;
    fail("watchdog: run did not finish in 4 ms");
    $display("BENCH FAIL %s: watchdog", test_name);
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    data_state  = data_state ^ (64'(seed) * 64'h2545F4914F6CDD1D);
    ready_state = ready_state ^ (64'(seed) * 64'h9E3779B97F4A7C15);
    $display("maltase_rect_tb: test %s, seed %0d, clk %0.3f ns, WEIGHT_BITS %0d",
             test_name, seed, drivers.clk_period, WEIGHT_BITS);

    case (test_name)
      "workload":    test_workload();
      "stalls":      test_stalls();
      "clamp":       test_clamp();
      "edges":       test_edges();
      "ring":        test_ring();
      "bist":        test_bist();
      "height":      test_height();
      "pairing":     test_pairing();
      "overrun":     test_overrun();
      "resets":      test_resets();
      "grid_update": test_grid_update();
      "frames":      test_frames();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    $display("FIGURE frames_checked %0d", frames_done);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
