// ============================================================================
// steer_lane_tb.sv : random bit-exact check of one filter lane
// ============================================================================

module steer_lane_tb;

  localparam int LATENCY   = 23;
  localparam int TAG_WIDTH = 16;

  logic                 clk;
  logic                 rst_n;
  logic [7:0]           s0_y;
  logic [7:0]           s1_y;
  logic [7:0]           s0_c;
  logic [7:0]           s1_c;
  logic                 in_valid;
  logic [159:0]         in_luma;
  logic [159:0]         in_chroma;
  logic [TAG_WIDTH-1:0] in_tag;
  logic                 out_valid;
  logic [9:0]           out_y;
  logic [9:0]           out_c;
  logic [TAG_WIDTH-1:0] out_tag;

  steer_lane #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .s0_y        (s0_y),
    .s1_y        (s1_y),
    .s0_c        (s0_c),
    .s1_c        (s1_c),
    .in_valid    (in_valid),
    .in_luma     (in_luma),
    .in_chroma   (in_chroma),
    .in_tag      (in_tag),
    .out_valid   (out_valid),
    .out_y       (out_y),
    .out_c       (out_c),
    .out_tag     (out_tag)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  // ==========================================================================
  // Reference model
  // ==========================================================================

  localparam longint EXP_POINTS [17] = '{
    32768, 31379, 30048, 28774, 27554, 26386, 25268, 24196,
    23170, 22188, 21247, 20347, 19484, 18658, 17867, 17109,
    16384
  };

  longint cycle;
  longint checked;
  longint errors;
  longint model_min_sum;
  longint model_max_sum;
  int     model_flat;
  int     model_clamped;
  int     model_cut;
  int     model_tap5_floor;
  longint model_min_remainder;
  longint model_max_remainder;

  function automatic int msb(longint value);
    int index;
    index = -1;
    for (int position = 0; position < 62; position++) begin
      if (value[position]) begin
        index = position;
      end
    end
    return index;
  endfunction

  function automatic longint recip(longint index);
    if (index < 0 || index > 255) begin
      $fatal(1, "RECIP index %0d out of range", index);
    end
    return 131072 / (256 + index);
  endfunction

  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  function automatic longint sample(logic [159:0] window, int row, int column);
    return longint'(window[10*(4*row+column) +: 10]);
  endfunction

  function automatic void steer(input logic [159:0] luma, output longint u, output longint v);
    longint jxx;
    longint jyy;
    longint jxy;
    longint gx;
    longint gy;
    longint c;
    longint a;
    longint b;
    longint r;
    int     l;
    jxx = 0;
    jyy = 0;
    jxy = 0;
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        gx  = sample(luma, i, j + 1) - sample(luma, i, j);
        gy  = sample(luma, i + 1, j) - sample(luma, i, j);
        jxx = jxx + gx * gx;
        jyy = jyy + gy * gy;
        jxy = jxy + gx * gy;
      end
    end
    c = jxx + jyy;
    a = jxx - jyy;
    b = 2 * jxy;
    if (c < 256) begin
      u = 0;
      v = 0;
      model_flat = model_flat + 1;
    end else begin
      l = msb(c);
      r = recip((c >> (l - 8)) - 256);
      u = (a * r) >>> (l + 1);
      v = (b * r) >>> (l + 1);
      if (u < -256 || u > 256 || v < -256 || v > 256) begin
        model_clamped = model_clamped + 1;
      end
      u = clamp(u, -256, 256);
      v = clamp(v, -256, 256);
    end
  endfunction

  function automatic longint filter(logic [159:0] window, longint u, longint v, longint s0, longint s1);
    longint w [16];
    longint total;
    longint accumulator;
    int     dx;
    int     dy;
    longint d;
    longint e;
    longint f;
    longint p;
    longint qr;
    longint qx;
    longint qi;
    int     k;
    longint g;
    longint mantissa;
    longint rw;
    longint n [16];
    longint tap_sum;
    longint remainder;
    int     lw;
    total = 0;
    for (int t = 0; t < 16; t++) begin
      dx       = 2 * (t % 4) - 3;
      dy       = 2 * (t / 4) - 3;
      d        = longint'(dx * dx + dy * dy);
      e        = longint'(dx * dx - dy * dy);
      f        = longint'(2 * dx * dy);
      p        = u * e + v * f;
      qr       = s0 * d * 256 + s1 * p;
      qx       = clamp((qr > 0 ? qr : 0) >> 10, 0, 4095);
      qi       = qx >> 6;
      k        = int'((qx >> 2) & 15);
      g        = qx & 3;
      mantissa = EXP_POINTS[k] - (((EXP_POINTS[k] - EXP_POINTS[k+1]) * g) >> 2);
      w[t]     = (qi >= 16) ? 0 : mantissa >> qi;
      if (qi >= 16) begin
        model_cut = model_cut + 1;
      end
      total    = total + w[t];
    end
    if (total < 8192 || total > 524288) begin
      $fatal(1, "weight sum %0d outside 8192 .. 524288", total);
    end
    if (total < model_min_sum) begin
      model_min_sum = total;
    end
    if (total > model_max_sum) begin
      model_max_sum = total;
    end
    lw       = msb(total);
    rw       = recip((total >> (lw - 8)) - 256);
    tap_sum  = 0;
    for (int t = 0; t < 16; t++) begin
      n[t]    = (w[t] * rw) >> (lw - 3);
      tap_sum = tap_sum + n[t];
    end
    remainder = 4096 - tap_sum;
    if (remainder < model_min_remainder) begin
      model_min_remainder = remainder;
    end
    if (remainder > model_max_remainder) begin
      model_max_remainder = remainder;
    end
    if (n[5] + remainder < 0) begin
      model_tap5_floor = model_tap5_floor + 1;
    end
    n[5]        = clamp(n[5] + remainder, 0, 1 << 20);
    accumulator = 0;
    for (int t = 0; t < 16; t++) begin
      accumulator = accumulator + n[t] * sample(window, t / 4, t % 4);
    end
    return clamp((accumulator + 2048) >> 12, 0, 1023);
  endfunction

  // ==========================================================================
  // Tables, every entry
  // ==========================================================================

  logic [7:0]  recip_index;
  logic [9:0]  recip_value;
  logic [5:0]  exp_index;
  logic [15:0] exp_value;

  recip_table u_recip_table (
    .index (recip_index),
    .value (recip_value)
  );

  exp_table u_exp_table (
    .fraction (exp_index),
    .mantissa (exp_value)
  );

  task automatic check_tables();
    longint expected_value;
    int     segment;
    int     step;
    for (int entry = 0; entry < 256; entry++) begin
      recip_index = 8'(entry);
      #1;
      if (longint'(recip_value) != recip(longint'(entry))) begin
        $error("RECIP[%0d] = %0d, expected %0d", entry, recip_value, recip(longint'(entry)));
        errors = errors + 1;
      end
    end
    for (int entry = 0; entry < 64; entry++) begin
      exp_index      = 6'(entry);
      segment        = entry / 4;
      step           = entry % 4;
      expected_value = EXP_POINTS[segment] - (((EXP_POINTS[segment] - EXP_POINTS[segment+1]) * longint'(step)) >> 2);
      #1;
      if (longint'(exp_value) != expected_value) begin
        $error("mantissa %0d = %0d, expected %0d", entry, exp_value, expected_value);
        errors = errors + 1;
      end
    end
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  function automatic logic [9:0] limit(int value);
    return 10'(clamp(longint'(value), 0, 1023));
  endfunction

  function automatic logic [159:0] random_window();
    logic [159:0] window;
    int           kind;
    int           base;
    int           slope_x;
    int           slope_y;
    int           noise;
    int           low;
    int           high;
    int           threshold;
    kind    = $urandom_range(0, 10);
    base    = $urandom_range(0, 1023);
    slope_x = $urandom_range(0, 600) - 300;
    slope_y = $urandom_range(0, 600) - 300;
    noise   = $urandom_range(0, 8);
    low     = $urandom_range(0, 1023);
    high    = $urandom_range(0, 1023);
    threshold = $urandom_range(0, 12) - 6;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        case (kind)
          0: window[10*(4*i+j) +: 10] = 10'($urandom_range(0, 1023));
          1: window[10*(4*i+j) +: 10] = limit(base + $urandom_range(0, 2) - 1);
          2: window[10*(4*i+j) +: 10] = limit(base + slope_x * j + slope_y * i + $urandom_range(0, noise));
          3: window[10*(4*i+j) +: 10] = ((slope_x * (2 * j - 3) + slope_y * (2 * i - 3)) / 64 > threshold) ? 10'(high) : 10'(low);
          4: window[10*(4*i+j) +: 10] = ($urandom_range(0, 1) != 0) ? 10'd1023 : 10'd0;
          5: window[10*(4*i+j) +: 10] = (i == 1 && j == 2) ? 10'(high) : 10'(low);
          6: window[10*(4*i+j) +: 10] = limit(base + slope_y * i);
          7: window[10*(4*i+j) +: 10] = limit(base + slope_x * j);
          8: window[10*(4*i+j) +: 10] = limit(base + slope_x * (i + j));
          9: window[10*(4*i+j) +: 10] = limit(base + slope_x * (i - j));
          default: window[10*(4*i+j) +: 10] = limit(base + $urandom_range(0, 2 * noise + 40) - noise - 20);
        endcase
      end
    end
    return window;
  endfunction

  function automatic logic [7:0] random_register();
    case ($urandom_range(0, 9))
      0:       return 8'd0;
      1:       return 8'd255;
      2:       return 8'($urandom_range(0, 15));
      default: return 8'($urandom_range(0, 255));
    endcase
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  typedef struct {
    longint               due;
    logic [TAG_WIDTH-1:0] tag;
    logic [9:0]           y;
    logic [9:0]           c;
  } expected_t;

  expected_t expected [$];

  always @(posedge clk) begin
    expected_t entry;
    longint    u;
    longint    v;
    if (!rst_n) begin
      expected.delete();
    end else begin
      if (in_valid) begin
        steer(in_luma, u, v);
        entry.due = cycle + longint'(LATENCY);
        entry.tag = in_tag;
        entry.y   = 10'(filter(in_luma, u, v, longint'(s0_y), longint'(s1_y)));
        entry.c   = 10'(filter(in_chroma, u, v, longint'(s0_c), longint'(s1_c)));
        expected.push_back(entry);
      end
      if (out_valid) begin
        if (expected.size() == 0) begin
          $error("cycle %0d: out_valid with no pixel in flight", cycle);
          errors = errors + 1;
        end else begin
          entry = expected.pop_front();
          if (entry.due != cycle || entry.tag != out_tag || entry.y != out_y || entry.c != out_c) begin
            if (errors < 20) begin
              $error("cycle %0d (due %0d): tag %h y %0d c %0d, expected tag %h y %0d c %0d",
                     cycle, entry.due, out_tag, out_y, out_c, entry.tag, entry.y, entry.c);
            end
            errors = errors + 1;
          end
          checked = checked + 1;
        end
      end else if (expected.size() != 0 && expected[0].due <= cycle) begin
        $error("cycle %0d: pixel due at %0d did not come out", cycle, expected[0].due);
        errors = errors + 1;
        void'(expected.pop_front());
      end
    end
    cycle = cycle + 1;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Inputs change on the falling edge, away from the sampling edge
  task automatic send_line(int pixels);
    for (int pixel = 0; pixel < pixels; pixel++) begin
      @(negedge clk);
      in_valid  = 1'b1;
      in_luma   = random_window();
      in_chroma = random_window();
      in_tag    = TAG_WIDTH'($urandom());
      @(negedge clk);
      in_valid  = 1'b0;
      in_luma   = {160{1'bx}};
      in_chroma = {160{1'bx}};
      repeat ($urandom_range(0, 3) == 0 ? $urandom_range(1, 3) : 0) @(negedge clk);
    end
  endtask

  task automatic drain();
    repeat (LATENCY + 4) @(negedge clk);
  endtask

  int pixels;
  int seed;
  int sent;

  initial begin
    if (!$value$plusargs("pixels=%d", pixels)) begin
      pixels = 20000;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    model_min_sum       = 1 << 40;
    model_max_sum       = 0;
    model_flat          = 0;
    model_clamped       = 0;
    model_cut           = 0;
    model_tap5_floor    = 0;
    model_min_remainder = 4096;
    model_max_remainder = -4096;
    cycle               = 0;
    checked             = 0;
    errors              = 0;
    rst_n               = 1'b0;
    in_valid            = 1'b0;
    in_luma             = '0;
    in_chroma           = '0;
    in_tag              = '0;
    s0_y                = '0;
    s1_y                = '0;
    s0_c                = '0;
    s1_c                = '0;
    check_tables();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Lines with new register values between them
    sent = 0;
    while (sent < pixels) begin
      @(negedge clk);
      s0_y = random_register();
      s1_y = random_register();
      s0_c = random_register();
      s1_c = random_register();
      send_line(64);
      sent = sent + 64;
      drain();
    end

    // Reset with pixels in flight, then one more line
    send_line(8);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    if (out_valid !== 1'b0) begin
      $error("out_valid not low in reset");
      errors = errors + 1;
    end
    rst_n = 1'b1;
    repeat (LATENCY + 4) begin
      @(negedge clk);
      if (out_valid !== 1'b0) begin
        $error("out_valid after reset with no pixel sent");
        errors = errors + 1;
      end
    end
    send_line(64);
    drain();

    $display("steer_lane_tb: %0d pixels checked, %0d errors", checked, errors);
    $display("steer_lane_tb: %0d flat, %0d steering clamps, %0d zero weights, weight sum %0d .. %0d",
             model_flat, model_clamped, model_cut, model_min_sum, model_max_sum);
    $display("steer_lane_tb: remainder %0d .. %0d, tap 5 held at zero %0d times",
             model_min_remainder, model_max_remainder, model_tap5_floor);
    if (errors != 0 || expected.size() != 0 || checked < longint'(pixels)) begin
      $fatal(1, "steer_lane_tb: FAIL");
    end
    $display("steer_lane_tb: PASS");
    $finish;
  end

endmodule
