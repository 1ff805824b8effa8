// ============================================================================
// tap_weights_tb.sv : tap exponents and weights against the specification
// ============================================================================

// The second pass opens every leaf clock gate with test_enable, as capture
// does. A gated register that stands in for a hold must still hold there, so
// the weights must not change.

`timescale 1ns / 1ps

module tap_weights_tb;

  localparam int PIXELS    = 3000;   // each pass
  localparam int WATCHDOG  = 200000; // cycles

  logic              clk;
  logic              rst_n;
  logic              test_enable;
  logic signed [9:0] steer_u;
  logic signed [9:0] steer_v;
  logic [14:10]      stage_valid;
  logic [7:0]        s0_y;
  logic [7:0]        s1_y;
  logic [7:0]        s0_c;
  logic [7:0]        s1_c;
  logic [7:0][15:0]  weight;

  tap_weights u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .steer_u     (steer_u),
    .steer_v     (steer_v),
    .stage_valid (stage_valid),
    .s0_y        (s0_y),
    .s1_y        (s1_y),
    .s0_c        (s0_c),
    .s1_c        (s1_c),
    .weight      (weight)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  // ==========================================================================
  // Reference model, section 6.3
  // ==========================================================================

  // EXP[k] = round(32768 * 2^(-k/16)), computed here rather than copied
  int exp_points [17];

  function automatic void make_exp_points();
    for (int k = 0; k <= 16; k++) begin
      exp_points[k] = int'($floor(32768.0 * (2.0 ** (-real'(k) / 16.0)) + 0.5));
    end
  endfunction

  // Weight of tap t = 4i + j for the registers s0, s1 and the vector (u, v)
  function automatic int tap_weight(int t, int s0, int s1, int u, int v);
    int dx, dy, d, e, f, p, qr, qx, qi, k, g, mant;
    dx   = 2 * (t % 4) - 3;
    dy   = 2 * (t / 4) - 3;
    d    = dx * dx + dy * dy;
    e    = dx * dx - dy * dy;
    f    = 2 * dx * dy;
    p    = u * e + v * f;
    qr   = s0 * d * 256 + s1 * p;
    qx   = (qr < 0 ? 0 : qr) >>> 10;
    qx   = qx > 4095 ? 4095 : qx;
    qi   = qx >> 6;
    k    = (qx >> 2) & 15;
    g    = qx & 3;
    mant = exp_points[k] - (((exp_points[k] - exp_points[k + 1]) * g) >>> 2);
    return (qi >= 16) ? 0 : (mant >> qi);
  endfunction

  // ==========================================================================
  // Pixels in flight
  // ==========================================================================

  typedef struct {
    int u;
    int v;
    int s0_y;
    int s1_y;
    int s0_c;
    int s1_c;
  } pixel_t;

  pixel_t pipe [16];     // the pixel at each stage, valid or not
  logic   vpipe [16];    // valid[10 .. 15] as the lane would have them
  int     errors;
  int     checked;
  int     mismatches_luma [8];
  int     mismatches_chroma [8];
  string  pass_name;

  task automatic compare(string what, int index, pixel_t px, bit chroma);
    int expected;
    int s0, s1;
    s0 = chroma ? px.s0_c : px.s0_y;
    s1 = chroma ? px.s1_c : px.s1_y;
    for (int t = 0; t < 8; t++) begin
      expected = tap_weight(t, s0, s1, px.u, px.v);
      if (weight[t] !== 16'(expected)) begin
        if (chroma) mismatches_chroma[t]++; else mismatches_luma[t]++;
        if (errors < 20) begin
          $error("%s: pixel %0d, %s weight of tap %0d is %0d, expected %0d (u %0d, v %0d, s0 %0d, s1 %0d)",
                 pass_name, index, what, t, weight[t], expected, px.u, px.v, s0, s1);
        end
        errors++;
      end
    end
    checked++;
  endtask

  int pixel_number [16];

  // Outputs are compared just before each rising edge, in the cycle of the
  // pixel's valid[14] (luma) and valid[15] (chroma).
  always @(negedge clk) begin
    if (rst_n) begin
      if (vpipe[14]) compare("luma", pixel_number[14], pipe[14], 1'b0);
      if (vpipe[15]) compare("chroma", pixel_number[15], pipe[15], 1'b1);
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  pixel_t regs;
  int     next_number;

  function automatic int random_vector_part();
    int r;
    r = $urandom_range(0, 9);
    if (r == 0) return 256;
    if (r == 1) return -256;
    if (r == 2) return 0;
    return int'($urandom_range(0, 512)) - 256;
  endfunction

  function automatic int random_register();
    int r;
    r = $urandom_range(0, 7);
    if (r == 0) return 0;
    if (r == 1) return 255;
    return $urandom_range(0, 255);
  endfunction

  task automatic new_registers();
    regs.s0_y = random_register();
    regs.s1_y = random_register();
    regs.s0_c = random_register();
    regs.s1_c = random_register();
    // mostly the positive definite kernel (s1 < s0), sometimes not
    if ($urandom_range(0, 3) != 0) begin
      if (regs.s1_y >= regs.s0_y) regs.s1_y = regs.s0_y / 2;
      if (regs.s1_c >= regs.s0_c) regs.s1_c = regs.s0_c / 2;
    end
    s0_y = 8'(regs.s0_y);
    s1_y = 8'(regs.s1_y);
    s0_c = 8'(regs.s0_c);
    s1_c = 8'(regs.s1_c);
  endtask

  // One cycle: advance the bench's valid pipeline and drive valid[10] and
  // the vector of a new pixel, or random values on the vector inputs when no
  // pixel enters (the module must not use them then).
  task automatic step(bit enter);
    @(posedge clk);
    #1;
    for (int s = 15; s > 10; s--) begin
      vpipe[s]        = vpipe[s - 1];
      pipe[s]         = pipe[s - 1];
      pixel_number[s] = pixel_number[s - 1];
    end
    vpipe[10] = enter;
    if (enter) begin
      pipe[10].u    = random_vector_part();
      pipe[10].v    = random_vector_part();
      pipe[10].s0_y = regs.s0_y;
      pipe[10].s1_y = regs.s1_y;
      pipe[10].s0_c = regs.s0_c;
      pipe[10].s1_c = regs.s1_c;
      pixel_number[10] = next_number++;
      steer_u = 10'(pipe[10].u);
      steer_v = 10'(pipe[10].v);
    end else begin
      steer_u = 10'($urandom);
      steer_v = 10'($urandom);
    end
    stage_valid = {vpipe[14], vpipe[13], vpipe[12], vpipe[11], vpipe[10]};
  endtask

  task automatic run_pass(string name, bit test);
    int sent;
    pass_name   = name;
    test_enable = test;
    next_number = 0;
    sent        = 0;
    while (sent < PIXELS) begin
      // a burst of pixels with one register set
      new_registers();
      for (int b = $urandom_range(1, 40); b > 0 && sent < PIXELS; b--) begin
        step(1'b1);
        sent++;
        // at least one cycle between pixels, often more
        repeat ($urandom_range(0, 3) == 0 ? $urandom_range(2, 6) : 1) step(1'b0);
      end
      // drain, so that the registers change with no pixel in flight
      repeat (8) step(1'b0);
    end
  endtask

  initial begin
    errors      = 0;
    checked     = 0;
    rst_n       = 1'b0;
    test_enable = 1'b0;
    stage_valid = '0;
    steer_u     = '0;
    steer_v     = '0;
    for (int s = 10; s < 16; s++) vpipe[s] = 1'b0;
    make_exp_points();
    if (exp_points[0] != 32768 || exp_points[16] != 16384) begin
      $fatal(1, "tap_weights_tb: EXP table wrong");
    end
    new_registers();
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    run_pass("func", 1'b0);
    run_pass("gates open", 1'b1);

    for (int t = 0; t < 8; t++) begin
      if (mismatches_luma[t] + mismatches_chroma[t] != 0) begin
        $display("tap_weights_tb: tap %0d: %0d luma and %0d chroma mismatches", t, mismatches_luma[t],
                 mismatches_chroma[t]);
      end
    end
    $display("tap_weights_tb: %0d derivations checked, %0d errors", checked, errors);
    if (checked != 4 * PIXELS) begin
      $fatal(1, "tap_weights_tb: %0d derivations checked, expected %0d", checked, 4 * PIXELS);
    end
    if (errors != 0) begin
      $fatal(1, "tap_weights_tb: FAIL");
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    repeat (WATCHDOG) @(posedge clk);
    $fatal(1, "tap_weights_tb: watchdog");
  end

endmodule
