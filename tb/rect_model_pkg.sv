// ============================================================================
// rect_model_pkg.sv    Reference model of the rectifier datapath
// ============================================================================

package rect_model_pkg;

  localparam int IMAGE_WIDTH  = 1280;
  localparam int GRID_COLUMNS = 23;
  localparam int GRID_WORDS   = 512;
  // The tallest frame that a bench may drive, checked where frames are made
  localparam int MAX_ROWS     = 70;

  // --------------------------------------------------------------------------
  // Catmull-Rom weights, scaled by 2^19
  // --------------------------------------------------------------------------

  function automatic longint cubic_weight(int k, int f);
    longint t;
    t = longint'(f);
    case (k)
      0:       return -t * t * t + 128 * t * t - 4096 * t;
      1:       return 3 * t * t * t - 320 * t * t + 524288;
      2:       return -3 * t * t * t + 256 * t * t + 4096 * t;
      default: return t * t * t - 64 * t * t;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // One frame pair: input images, grid snapshot and expected output
  // --------------------------------------------------------------------------

  class frame_model;

    int          weight_bits;
    int          height;
    int          rows_out;
    int          value_rows;
    bit          abandon_ok;
    int          number;
    realtime     sof_time;
    realtime     first_pair_time;
    realtime     last_pair_time;
    realtime     last_beat_time;

    logic [31:0]  grid     [2][GRID_WORDS];
    byte unsigned pixel    [2][MAX_ROWS][IMAGE_WIDTH];
    byte unsigned expected [2][MAX_ROWS][IMAGE_WIDTH];
    longint       column   [2][2][GRID_COLUMNS];
    int           row_beats [2][MAX_ROWS];
    bit           unknown   [2][MAX_ROWS][IMAGE_WIDTH];

    int          row_clamps    [2];
    int          column_clamps [2];
    int          unsafe_columns[2];
    longint      full_reads;
    longint      pixels;

    function new(int weight_bits, int height);
      this.weight_bits = weight_bits;
      this.height      = height;
      this.rows_out    = height;
      this.value_rows  = height;
      this.abandon_ok  = 1'b0;
      this.number      = 0;
      this.sof_time        = 0;
      this.first_pair_time = 0;
      this.last_pair_time  = 0;
      this.last_beat_time  = 0;
      this.full_reads      = 0;
      this.pixels          = 0;
      for (int eye = 0; eye < 2; eye++) begin
        row_clamps[eye]     = 0;
        column_clamps[eye]  = 0;
        unsafe_columns[eye] = 0;
        for (int y = 0; y < MAX_ROWS; y++)
          row_beats[eye][y] = IMAGE_WIDTH;
      end
    endfunction

    // Component 0 is x (word[15:0]), component 1 is y (word[31:16])
    function longint grid_offset(int eye, int component, int i, int j);
      logic [31:0] word;
      word = grid[eye][23 * j + i];
      if (component == 0)
        return longint'($signed(word[15:0]));
      return longint'($signed(word[31:16]));
    endfunction

    // Vertical pass, once per output row
    function void prepare_row(int r);
      int     ky;
      int     fy;
      longint sum;
      ky = r >> 6;
      fy = r & 63;
      for (int eye = 0; eye < 2; eye++)
        for (int component = 0; component < 2; component++)
          for (int i = 0; i < GRID_COLUMNS; i++) begin
            sum = 0;
            for (int k = 0; k < 4; k++)
              sum += cubic_weight(k, fy) * grid_offset(eye, component, i, ky + k);
            column[eye][component][i] = (sum + (longint'(1) << (24 - weight_bits)))
                                        >>> (25 - weight_bits);
          end
    endfunction

    // Horizontal pass, per pixel
    function longint spline(int eye, int component, int x);
      int     kx;
      int     fx;
      longint sum;
      kx  = x >> 6;
      fx  = x & 63;
      sum = 0;
      for (int k = 0; k < 4; k++)
        sum += cubic_weight(k, fx) * column[eye][component][kx + k];
      return (sum + (longint'(1) << 18)) >>> 19;
    endfunction

    // Source position before clamping, in units of 2^-WB pixel
    function void source(int eye, int x, int r, output longint sx, output longint sy);
      sx = (longint'(x) << weight_bits) + spline(eye, 0, x);
      sy = (longint'(r) << weight_bits) + spline(eye, 1, x);
    endfunction

    // Clamps, taps and bilinear filter for one pixel of one eye
    function int filter(int eye, int x, int r);
      longint sx;
      longint sy;
      longint one;
      longint ylo;
      longint yhi;
      longint x0;
      longint x1;
      longint y0;
      longint y1;
      longint ax;
      longint ay;
      longint sum;

      one = longint'(1) << weight_bits;
      source(eye, x, r, sx, sy);

      if (sy < (longint'(r) - 4) * one || sy > (longint'(r) + 5) * one)
        row_clamps[eye]++;
      if (sx < 0 || sx > (IMAGE_WIDTH - 1) * one)
        column_clamps[eye]++;
      if (sx < 0 || sx > 1275 * one + one - 1)
        unsafe_columns[eye]++;

      ylo = (r - 4 > 0) ? r - 4 : 0;
      yhi = (r + 5 < height - 1) ? r + 5 : height - 1;
      if (sx < 0)
        sx = 0;
      if (sx > (IMAGE_WIDTH - 1) * one)
        sx = (IMAGE_WIDTH - 1) * one;
      if (sy < ylo * one)
        sy = ylo * one;
      if (sy > yhi * one)
        sy = yhi * one;

      x0 = sx >>> weight_bits;
      ax = sx & (one - 1);
      y0 = sy >>> weight_bits;
      ay = sy & (one - 1);
      x1 = (x0 == IMAGE_WIDTH - 1) ? x0 : x0 + 1;
      y1 = (y0 == yhi) ? y0 : y0 + 1;

      pixels++;
      if (x0 < IMAGE_WIDTH - 1 && y0 < yhi)
        full_reads++;

      // A tap of nonzero weight past the end of a row cut short by its eol
      // makes the output pixel undefined
      unknown[eye][r][x] = x0 >= row_beats[eye][y0]
                        || (ax != 0 && x1 >= row_beats[eye][y0])
                        || (ay != 0 && x0 >= row_beats[eye][y1])
                        || (ax != 0 && ay != 0 && x1 >= row_beats[eye][y1]);

      sum = longint'(pixel[eye][y0][x0]) * (one - ax) * (one - ay)
          + longint'(pixel[eye][y0][x1]) * ax * (one - ay)
          + longint'(pixel[eye][y1][x0]) * (one - ax) * ay
          + longint'(pixel[eye][y1][x1]) * ax * ay
          + (longint'(1) << (2 * weight_bits - 1));
      return int'(sum >>> (2 * weight_bits));
    endfunction

    function void compute();
      full_reads = 0;
      pixels     = 0;
      for (int eye = 0; eye < 2; eye++) begin
        row_clamps[eye]     = 0;
        column_clamps[eye]  = 0;
        unsafe_columns[eye] = 0;
      end
      for (int r = 0; r < height; r++) begin
        prepare_row(r);
        for (int eye = 0; eye < 2; eye++)
          for (int x = 0; x < IMAGE_WIDTH; x++)
            expected[eye][r][x] = byte'(filter(eye, x, r));
      end
    endfunction

  endclass

endpackage
