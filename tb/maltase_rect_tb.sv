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
  // Clocks
  // --------------------------------------------------------------------------

  real  clk_period = 9.434;
  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic tck        = 1'b0;

  // The three start phases are chosen so that no edges of two clocks meet
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 9.434;
    #1.371;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #4.113;
    forever #10.0 ring_clk = ~ring_clk;
  end

  initial begin
    #13.577;
    forever #25.0 tck = ~tck;
  end

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  // Resets start high and fall just after time 0, so that every
  // asynchronous reset sees an edge before the first clock
  logic        rst_n      = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        trst_n     = 1'b1;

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

  logic        tms           = 1'b1;
  logic        tdi           = 1'b0;
  wire         tdo;
  wire         tdo_enable;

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
      out_col = 0;
      out_row++;
      if (out_row == current.rows_out) begin
        current.last_pair_time = $realtime;
        if (value_errors > 3)
          fail($sformatf("frame %0d: %0d pixels differ from the model", current.number,
                         value_errors));
        frames_done++;
        done_q.push_back(current);
        current = null;
      end
    end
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

  task automatic tap_cycle(input logic mode, input logic data_in, output logic data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic tap_reset();
    logic unused;
    repeat (5) tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle through a scan and back to Run-Test/Idle, in one
  // process for the same reason as the ring host
  bit          tap_busy     = 1'b0;
  bit          scan_ir      = 1'b0;
  int          scan_length  = 0;
  logic [31:0] scan_in_bits = 32'h0;
  logic [31:0] scan_result  = 32'h0;

  initial begin : tap_host
    logic bit_out;
    forever begin
      wait (tap_busy);
      scan_result = 32'h0;
      tap_cycle(1'b1, 1'b0, bit_out);
      if (scan_ir)
        tap_cycle(1'b1, 1'b0, bit_out);
      tap_cycle(1'b0, 1'b0, bit_out);
      tap_cycle(1'b0, 1'b0, bit_out);
      for (int b = 0; b < scan_length; b++) begin
        tap_cycle(b == scan_length - 1, scan_in_bits[b], bit_out);
        scan_result[b] = bit_out;
      end
      tap_cycle(1'b1, 1'b0, bit_out);
      tap_cycle(1'b0, 1'b0, bit_out);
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
  // edge of its clock, so that the next rising edge is the first after it.
  // Assertion waits a fraction of a nanosecond to stay clear of the edge on
  // which the caller returned, where the monitors sample.
  task automatic release_clk_reset();
    @(negedge clk);
    #0.5;
    rst_n = 1'b1;
  endtask

  task automatic pulse_clk_reset();
    #0.37;
    rst_n = 1'b0;
    #(16.0 * clk_period);
    release_clk_reset();
  endtask

  task automatic pulse_ring_reset();
    #0.37;
    ring_rst_n = 1'b0;
    #320.0;
    @(negedge ring_clk);
    #0.7;
    ring_rst_n = 1'b1;
  endtask

  task automatic pulse_tap_reset();
    #0.37;
    trst_n = 1'b0;
    #200.0;
    @(negedge tck);
    #1.1;
    trst_n = 1'b1;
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
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    trst_n     = 1'b0;
    fork
      begin
        repeat (20) @(negedge clk);
        #0.5;
        rst_n = 1'b1;
      end
      begin
        repeat (20) @(negedge ring_clk);
        #0.7;
        ring_rst_n = 1'b1;
      end
      begin
        repeat (6) @(negedge tck);
        #1.1;
        trst_n = 1'b1;
      end
    join
    ring_wait(4);
  endtask

  // --------------------------------------------------------------------------
  // Run 1: power virus and throughput
  // --------------------------------------------------------------------------

  task automatic test_workload();
    localparam int HEIGHT = 12;
    frame_model frames [$];
    real        cycles;
    real        worst;
    longint     reads;
    longint     pixels;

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
    join
    wait_frames();
    status_expect(32'h0, ALL_BITS, "status after the virus frames");
    ring_expect(ADDRESS_COUNT, 32'd2, "FRAME_COUNT after the virus frames");

    worst  = 0;
    reads  = 0;
    pixels = 0;
    foreach (frames[n]) begin
      cycles = (frames[n].last_pair_time - frames[n].sof_time) / clk_period;
      if (cycles > worst)
        worst = cycles;
      reads  += frames[n].full_reads;
      pixels += frames[n].pixels;
    end
    $display("FIGURE frame_cycles %0d", longint'(worst + 0.5));
    $display("FIGURE frame_rows %0d", HEIGHT);
    $display("FIGURE virus_start_ns %0d", longint'(frames[0].first_pair_time));
    $display("FIGURE virus_end_ns %0d", longint'(frames[1].last_beat_time));
    $display("FIGURE bank_read_pct %0.1f", 100.0 * real'(reads) / real'(pixels));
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
  endtask

  // --------------------------------------------------------------------------
  // Run 3: row window and image clamps
  // --------------------------------------------------------------------------

  task automatic test_clamp();
    localparam int HEIGHT = 6;
    frame_model legal;
    frame_model beyond;

    power_on();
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
    tap_reset();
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
  endtask

  // --------------------------------------------------------------------------
  // Run 7: frame height changes, ring reset in mid-frame, one-row frames
  // --------------------------------------------------------------------------

  task automatic test_height();
    localparam int SINGLE_FRAMES = 24;
    frame_model first;
    frame_model second;
    frame_model third;
    frame_model blocked;
    frame_model last;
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

    ring_write(ADDRESS_HEIGHT, 32'd7);
    grid_random(6 * 64, 80);
    write_grids();
    ring_write(ADDRESS_STATUS, STICKY_BITS);
    status_expect(32'h0, STATUS_BITS, "status before the last frame");
    last = new_frame(7);
    expect_frame(last);
    drive_pair(last, 50, 0);
    wait_frames();
    status_expect(32'h0, ALL_BITS, "status after the height frames");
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
      cycles = (singles[n].last_pair_time - singles[n].sof_time) / clk_period;
      if (cycles > worst)
        worst = cycles;
    end
    $display("FIGURE single_row_frame_cycles %0d", longint'(worst + 0.5));
    if (worst - 1280.0 > 12800.0)
      fail($sformatf("one-row frame took %0.0f cycles, fill beyond 12800", worst));
    status_expect(32'h0, ALL_BITS, "status after the one-row frames");
    ring_expect(ADDRESS_COUNT, 32'(3 + SINGLE_FRAMES), "FRAME_COUNT after the one-row frames");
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
    rst_n = 1'b0;
    wait_clk(20);
    fork
      drive_list(0, '{cut, paired, dropped, recovered}, '{6, 6, 6, 6}, '{1, 1, 0, 1},
                 '{0, 0, 0, 0}, 0);
      drive_list(1, '{cut, paired, dropped, recovered}, '{6, 6, 6, 6}, '{1, 1, 1, 1},
                 '{0, 0, 0, 0}, 400);
      begin
        wait_clk(50);
        release_clk_reset();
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
    ring_rst_n = 1'b0;
    #320.0;
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    if (idle_bytes == 0) begin
      ring_in_data  = tx.pop_front();
      ring_in_frame = 1'b1;
    end
    #0.7;
    ring_rst_n = 1'b1;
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
    rst_n = 1'b0;
    #(16.0 * clk_period);
    fork
      begin
        @(negedge clk);
        #0.5;
        rst_n = 1'b1;
      end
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
      tap_cycle(modes[b], 1'b0, unused);
  endtask

  task automatic tap_access_after_reset(logic [7:0] modes, int length);
    #0.37;
    trst_n = 1'b0;
    #200.0;
    @(negedge tck);
    tms = modes[0];
    #1.1;
    trst_n = 1'b1;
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
    tap_reset();

    // TAP reset alone, inside an IDCODE scan, while a frame runs
    first = new_frame(HEIGHT);
    expect_frame(first);
    fork
      drive_pair(first, 77, 0);
      begin
        wait_input_row(0, first, 2);
        tap_cycle(1'b1, 1'b0, unused);
        tap_cycle(1'b0, 1'b0, unused);
        tap_cycle(1'b0, 1'b0, unused);
        repeat (rand_range(1, 20)) tap_cycle(1'b0, 1'b0, unused);
        #(real'(rand_range(0, 49)) + 0.3);
        pulse_tap_reset();
        tap_reset();
        tap_idcode("IDCODE after trst_n in a scan");

        // Beats on the first two edges are ignored, the third is taken
        tap_access_after_reset(8'b0000_0101, 5);
        tap_idcode("IDCODE after mode bits on edges 1 and 2");
        tap_access_after_reset(8'b0000_1011, 6);
        for (int b = 0; b < 32; b++) begin
          tap_cycle(b == 31, 1'b0, unused);
          data[b] = unused;
        end
        if (data !== IDCODE_VALUE)
          fail($sformatf("IDCODE %h when the scan began on edge 3", data));
        tap_cycle(1'b1, 1'b0, unused);
        tap_cycle(1'b0, 1'b0, unused);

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
    tap_reset();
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
             test_name, seed, clk_period, WEIGHT_BITS);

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
