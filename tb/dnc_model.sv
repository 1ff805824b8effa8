// ============================================================================
// dnc_model.sv : bit-exact reference model of the downconverter
// ============================================================================

`ifndef DNC_MODEL_SV
`define DNC_MODEL_SV

class dnc_model;

  localparam int STORED_CB      = 3840;
  localparam int STORED_CR      = 4800;
  localparam int STORED_SAMPLES = 5760;

  int frame_rows = 2160;
  int s0_y       = 64;
  int s1_y       = 48;
  int s0_c       = 96;
  int s1_c       = 32;

  local int exp_table[17] = '{32768, 31379, 30048, 28774, 27554, 26386, 25268, 24196, 23170,
                              22188, 21247, 20347, 19484, 18658, 17867, 17109, 16384};

  // ==========================================================================
  // Arithmetic helpers
  // ==========================================================================

  local function automatic int clamp(input int value, input int low, input int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  local function automatic int msb(input int value);
    int index = 0;
    while (value > 1) begin
      value = value >> 1;
      index++;
    end
    return index;
  endfunction

  local function automatic int recip(input int index);
    return 131072 / (256 + index);
  endfunction

  // ==========================================================================
  // Chroma half-band filter
  // ==========================================================================

  // The right-hand clamp is at the last chroma sample received, so a row
  // that ends early filters its last word as if the row ended there.
  local function automatic int halfband_tap(const ref int sample[1920], input int m, input int last);
    int sum;
    sum = -sample[clamp(2 * m - 3, 0, last)]
        + 9 * sample[clamp(2 * m - 1, 0, last)]
        + 16 * sample[clamp(2 * m, 0, last)]
        + 9 * sample[clamp(2 * m + 1, 0, last)]
        - sample[clamp(2 * m + 3, 0, last)]
        + 16;
    return clamp(sum >>> 5, 0, 1023);
  endfunction

  function automatic void chroma_halfband(input bit [19:0] row[3840], input int words, output int cb[960],
                                          output int cr[960]);
    int cb_in[1920];
    int cr_in[1920];

    for (int i = 0; i < 1920; i++) begin
      cb_in[i] = int'(row[2 * i][19:10]);
      cr_in[i] = int'(row[2 * i + 1][19:10]);
    end

    for (int m = 0; m < 960; m++) begin
      cb[m] = halfband_tap(cb_in, m, 4 * words - 1);
      cr[m] = halfband_tap(cr_in, m, 4 * words - 1);
    end
  endfunction

  // Row-store content of an input row of which the first given number of
  // words arrived: luma at 0 .. 3839, then the filtered Cb and Cr samples at
  // STORED_CB + m and STORED_CR + m
  function automatic void halfband_row(input bit [19:0] row[3840], input int words,
                                       output bit [9:0] stored[STORED_SAMPLES]);
    int cb[960];
    int cr[960];

    chroma_halfband(row, words, cb, cr);
    for (int x = 0; x < 3840; x++)
      stored[x] = row[x][9:0];
    for (int m = 0; m < 960; m++) begin
      stored[STORED_CB + m] = 10'(cb[m]);
      stored[STORED_CR + m] = 10'(cr[m]);
    end
  endfunction

  // first sample of a row-store word w: luma 8w, Cb and Cr 2w
  static function int word_samples(int w, int part);
    case (part)
      0:       return 8 * w;
      1:       return STORED_CB + 2 * w;
      default: return STORED_CR + 2 * w;
    endcase
  endfunction

  // ==========================================================================
  // Steered filter lane
  // ==========================================================================

  function automatic void steering(input bit [9:0] luma[16], output int u, output int v);
    int jxx = 0;
    int jyy = 0;
    int jxy = 0;
    int a;
    int b;
    int c;
    int shift;
    int r;

    // gradients and tensor
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        int gx = int'(luma[4 * i + j + 1]) - int'(luma[4 * i + j]);
        int gy = int'(luma[4 * i + j + 4]) - int'(luma[4 * i + j]);
        jxx += gx * gx;
        jyy += gy * gy;
        jxy += gx * gy;
      end
    end

    // steering vector
    a = jxx - jyy;
    b = 2 * jxy;
    c = jxx + jyy;
    if (c < 256) begin
      u = 0;
      v = 0;
      return;
    end
    shift = msb(c);
    r     = recip((c >> (shift - 8)) - 256);
    u     = clamp(int'((longint'(a) * r) >>> (shift + 1)), -256, 256);
    v     = clamp(int'((longint'(b) * r) >>> (shift + 1)), -256, 256);
  endfunction

  function automatic void tap_weights(input int u, input int v, input int s0, input int s1,
                                      output int weight[16]);
    for (int t = 0; t < 16; t++) begin
      int dx = 2 * (t % 4) - 3;
      int dy = 2 * (t / 4) - 3;
      int d  = dx * dx + dy * dy;
      int e  = dx * dx - dy * dy;
      int f  = 2 * dx * dy;
      int p  = u * e + v * f;
      int qr = s0 * d * 256 + s1 * p;
      int qx = (qr < 0) ? 0 : qr >> 10;
      int qi;
      int k;
      int g;
      int mant;

      if (qx > 4095)
        qx = 4095;
      qi   = qx >> 6;
      k    = (qx >> 2) & 15;
      g    = qx & 3;
      mant = exp_table[k] - (((exp_table[k] - exp_table[k + 1]) * g) >> 2);
      weight[t] = (qi >= 16) ? 0 : mant >> qi;
    end
  endfunction

  local function automatic bit [9:0] filter(input int weight[16], input bit [9:0] sample[16]);
    int total = 0;
    int shift;
    int rw;
    int acc = 0;
    int result;
    int tap[16];
    int tap_sum = 0;

    // normalization
    foreach (weight[t])
      total += weight[t];
    shift = msb(total);
    rw    = recip((total >> (shift - 8)) - 256);
    foreach (weight[t]) begin
      tap[t] = (weight[t] * rw) >> (shift - 3);
      tap_sum += tap[t];
    end

    // remainder to tap 5
    tap[5] = tap[5] + 4096 - tap_sum;
    if (tap[5] < 0)
      tap[5] = 0;

    // filter
    foreach (weight[t])
      acc += tap[t] * int'(sample[t]);
    result = (acc + 2048) >> 12;
    return 10'((result > 1023) ? 1023 : result);
  endfunction

  function automatic bit [19:0] lane_pixel(input bit [9:0] luma[16], input bit [9:0] chroma[16]);
    int        u;
    int        v;
    int        weight[16];
    bit [19:0] pixel;

    steering(luma, u, v);

    tap_weights(u, v, int'(s0_y[7:0]), int'(s1_y[7:0]), weight);
    pixel[9:0] = filter(weight, luma);

    tap_weights(u, v, int'(s0_c[7:0]), int'(s1_c[7:0]), weight);
    pixel[19:10] = filter(weight, chroma);

    return pixel;
  endfunction

  // ==========================================================================
  // Unblended field line
  // ==========================================================================

  function automatic void steered_line(ref bit [9:0] frame[][STORED_SAMPLES], input int parity,
                                       input int n, output bit [19:0] line[1920]);
    int       window_row[4];
    bit [9:0] luma[16];
    bit [9:0] chroma[16];

    if (frame.size() < frame_rows)
      $fatal(1, "frame has %0d rows, %0d expected", frame.size(), frame_rows);

    // window rows
    for (int i = 0; i < 4; i++) begin
      int row = 4 * n + 2 * parity + i;
      window_row[i] = (row > frame_rows - 1) ? frame_rows - 1 : row;
    end

    // pixels
    for (int x = 0; x < 1920; x++) begin
      int m = x >> 1;
      for (int j = 0; j < 4; j++) begin
        int column = clamp(2 * x - 1 + j, 0, 3839);
        int sample = clamp(m - 1 + j, 0, 959);
        for (int i = 0; i < 4; i++) begin
          luma[4 * i + j]   = frame[window_row[i]][column];
          chroma[4 * i + j] = frame[window_row[i]][(x[0] ? STORED_CR : STORED_CB) + sample];
        end
      end
      line[x] = lane_pixel(luma, chroma);
    end
  endfunction

  // ==========================================================================
  // Temporal stage
  // ==========================================================================

  local function automatic int block_sad(const ref bit [19:0] cur[1920], const ref int prev_y[1920],
                                         input int block, input int offset);
    int sad = 0;
    for (int x = 8 * block; x < 8 * block + 8; x++) begin
      int difference = int'(cur[x][9:0]) - prev_y[clamp(x + offset, 0, 1919)];
      sad += (difference < 0) ? -difference : difference;
    end
    return sad;
  endfunction

  function automatic void temporal_line(input bit [19:0] cur[1920], input bit [19:0] prev_a[1920],
                                        input bit [19:0] prev_b[1920], input bit blend,
                                        output bit [19:0] out[1920]);
    int prev_y[1920];
    int prev_c[1920];

    if (!blend) begin
      out = cur;
      return;
    end

    // interpolated previous line
    for (int x = 0; x < 1920; x++) begin
      prev_y[x] = (int'(prev_a[x][9:0]) + int'(prev_b[x][9:0]) + 1) >> 1;
      prev_c[x] = (int'(prev_a[x][19:10]) + int'(prev_b[x][19:10]) + 1) >> 1;
    end

    for (int block = 0; block < 240; block++) begin
      int best_offset = 0;
      int best_sad    = block_sad(cur, prev_y, block, 0);
      int alpha;
      int chroma_offset;

      // search order 0, -1, +1, -2, +2, ...
      for (int step = 1; step <= 8; step++) begin
        for (int sign = -1; sign <= 1; sign += 2) begin
          int sad = block_sad(cur, prev_y, block, sign * step);
          if (sad < best_sad) begin
            best_sad    = sad;
            best_offset = sign * step;
          end
        end
      end

      // blend
      alpha         = 16 - (((best_sad >> 5) > 16) ? 16 : best_sad >> 5);
      chroma_offset = (best_offset / 2) * 2;
      for (int x = 8 * block; x < 8 * block + 8; x++) begin
        int luma_position   = clamp(x + best_offset, 0, 1919);
        int chroma_position = x + chroma_offset;
        int luma;
        int chroma;

        // keep Cb on Cb and Cr on Cr past the line ends
        if (chroma_position < 0)
          chroma_position = chroma_position & 1;
        else if (chroma_position > 1919)
          chroma_position = 1918 + (chroma_position & 1);

        luma   = (int'(cur[x][9:0]) * (32 - alpha) + prev_y[luma_position] * alpha + 16) >> 5;
        chroma = (int'(cur[x][19:10]) * (32 - alpha) + prev_c[chroma_position] * alpha + 16) >> 5;
        out[x] = {10'(chroma), 10'(luma)};
      end
    end
  endfunction

  // ==========================================================================
  // Whole field
  // ==========================================================================

  function automatic void field(ref bit [9:0] frame[][STORED_SAMPLES], input int parity,
                                input bit blend, const ref bit [19:0] prev_field[][1920],
                                output bit [19:0] out[][1920]);
    int        lines = frame_rows / 4;
    bit [19:0] steered[1920];

    if (blend && prev_field.size() < lines)
      $fatal(1, "previous field has %0d lines, %0d expected", prev_field.size(), lines);

    out = new[lines];
    for (int n = 0; n < lines; n++) begin
      int line_a;
      int line_b;

      steered_line(frame, parity, n, steered);
      if (!blend) begin
        out[n] = steered;
        continue;
      end

      // previous-field neighbours
      if (parity == 0) begin
        line_a = (n > 0) ? n - 1 : 0;
        line_b = n;
      end else begin
        line_a = n;
        line_b = (n < lines - 1) ? n + 1 : lines - 1;
      end
      temporal_line(steered, prev_field[line_a], prev_field[line_b], 1'b1, out[n]);
    end
  endfunction

  // ==========================================================================
  // DRAM words and addresses
  // ==========================================================================

  function automatic void pack_line(input bit [19:0] line[1920], output bit [63:0] words[640]);
    for (int j = 0; j < 640; j++)
      words[j] = {4'b0, line[3 * j + 2], line[3 * j + 1], line[3 * j]};
  endfunction

  // FB_BASE and FB_STRIDE hold bits 31 .. 13 only, so the low bits are masked as in the registers.
  function automatic bit [31:0] word_address(bit [31:0] fb_base, bit [31:0] fb_stride, int buffer,
                                             int line, int word);
    return (fb_base & 32'hFFFF_E000) + 32'(buffer) * (fb_stride & 32'hFFFF_E000)
         + 32'(line) * 32'd8192 + 32'(word) * 32'd8;
  endfunction

endclass

`endif
