// ============================================================================
// steer_lane.sv : one steered-filter lane
// ============================================================================

module steer_lane #(
  parameter  int TAG_WIDTH = 16,
  localparam int LATENCY   = 23
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic [7:0]           s0_y,
  input  logic [7:0]           s1_y,
  input  logic [7:0]           s0_c,
  input  logic [7:0]           s1_c,
  input  logic                 in_valid,
  input  logic [159:0]         in_luma,
  input  logic [159:0]         in_chroma,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [9:0]           out_y,
  output logic [9:0]           out_c,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // ==========================================================================
  // Stage numbers, counted in cycles after in_valid
  // ==========================================================================

  localparam int LUMA_PAIRS    = 18;
  localparam int LUMA_RESULT   = 21;
  localparam int CHROMA_RESULT = 22;
  localparam int PAIR_HOLDS    = LUMA_PAIRS / 2;
  localparam int TAG_HOLDS     = (LATENCY - 1) / 2;

  // ==========================================================================
  // Valid pipeline
  // ==========================================================================

  logic [LATENCY:1] valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[LATENCY-1:1], in_valid};
    end
  end

  // ==========================================================================
  // Input window
  // ==========================================================================

  logic [159:0]         luma_q;
  logic [159:0]         chroma_q;
  logic [TAG_WIDTH-1:0] tag_q;
  logic                 input_clk;

  clock_gate u_gate_input (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gclk        (input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      luma_q   <= '0;
      chroma_q <= '0;
      tag_q    <= '0;
    end else if (in_valid) begin
      luma_q   <= in_luma;
      chroma_q <= in_chroma;
      tag_q    <= in_tag;
    end
  end

  // ==========================================================================
  // Pair sums, tap 5 samples and tag, carried at pixel rate
  // ==========================================================================

  // A pixel comes at most every second cycle, so each hold register keeps
  // its pixel for two cycles and the chains need half the stage count.
  logic [7:0][10:0] luma_pairs;
  logic [7:0][10:0] chroma_pairs;

  for (genvar tap = 0; tap < 8; tap++) begin : g_pair
    localparam int NEAR = 10 * tap;
    localparam int FAR  = 10 * (15 - tap);

    assign luma_pairs[tap]   = {1'b0, luma_q[NEAR +: 10]} + {1'b0, luma_q[FAR +: 10]};
    assign chroma_pairs[tap] = {1'b0, chroma_q[NEAR +: 10]} + {1'b0, chroma_q[FAR +: 10]};
  end

  logic [PAIR_HOLDS:1][7:0][10:0]    luma_pair_hold;
  logic [PAIR_HOLDS:1][7:0][10:0]    chroma_pair_hold;
  logic [PAIR_HOLDS:1][9:0]          luma_tap5_hold;
  logic [PAIR_HOLDS:1][9:0]          chroma_tap5_hold;
  logic [TAG_HOLDS:1][TAG_WIDTH-1:0] tag_hold;
  logic [TAG_HOLDS:1]                hold_clk;

  // One gate for each hold register, open in the cycle that moves its pixel
  // on. The valid condition stays in the register too, because test_mode
  // opens every gate.
  for (genvar hold = 1; hold <= TAG_HOLDS; hold++) begin : g_hold
    clock_gate u_gate_hold (
      .clk         (clk),
      .enable      (valid[2*hold-1]),
      .test_enable (test_enable),
      .gclk        (hold_clk[hold])
    );

    if (hold == 1) begin : g_first
      always_ff @(posedge hold_clk[hold] or negedge rst_n) begin
        if (!rst_n) begin
          luma_pair_hold[hold]   <= '0;
          chroma_pair_hold[hold] <= '0;
          luma_tap5_hold[hold]   <= '0;
          chroma_tap5_hold[hold] <= '0;
          tag_hold[hold]         <= '0;
        end else if (valid[2*hold-1]) begin
          luma_pair_hold[hold]   <= luma_pairs;
          chroma_pair_hold[hold] <= chroma_pairs;
          luma_tap5_hold[hold]   <= luma_q[10*5 +: 10];
          chroma_tap5_hold[hold] <= chroma_q[10*5 +: 10];
          tag_hold[hold]         <= tag_q;
        end
      end
    end else if (hold <= PAIR_HOLDS) begin : g_pair
      always_ff @(posedge hold_clk[hold] or negedge rst_n) begin
        if (!rst_n) begin
          luma_pair_hold[hold]   <= '0;
          chroma_pair_hold[hold] <= '0;
          luma_tap5_hold[hold]   <= '0;
          chroma_tap5_hold[hold] <= '0;
          tag_hold[hold]         <= '0;
        end else if (valid[2*hold-1]) begin
          luma_pair_hold[hold]   <= luma_pair_hold[hold-1];
          chroma_pair_hold[hold] <= chroma_pair_hold[hold-1];
          luma_tap5_hold[hold]   <= luma_tap5_hold[hold-1];
          chroma_tap5_hold[hold] <= chroma_tap5_hold[hold-1];
          tag_hold[hold]         <= tag_hold[hold-1];
        end
      end
    end else begin : g_tag
      always_ff @(posedge hold_clk[hold] or negedge rst_n) begin
        if (!rst_n) begin
          tag_hold[hold] <= '0;
        end else if (valid[2*hold-1]) begin
          tag_hold[hold] <= tag_hold[hold-1];
        end
      end
    end
  end

  // ==========================================================================
  // Tensor and steering, once a pixel
  // ==========================================================================

  logic [23:0]        tensor_xx;
  logic [23:0]        tensor_yy;
  logic signed [24:0] tensor_xy;
  logic signed [9:0]  steer_u;
  logic signed [9:0]  steer_v;

  structure_tensor u_tensor (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .luma        (luma_q[149:0]),
    .stage_valid (valid[4:1]),
    .tensor_xx   (tensor_xx),
    .tensor_yy   (tensor_yy),
    .tensor_xy   (tensor_xy)
  );

  steering_vector u_steering (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .stage_valid (valid[9:5]),
    .tensor_xx   (tensor_xx),
    .tensor_yy   (tensor_yy),
    .tensor_xy   (tensor_xy),
    .steer_u     (steer_u),
    .steer_v     (steer_v)
  );

  // ==========================================================================
  // Tap derivation, luma then chroma
  // ==========================================================================

  logic [7:0][15:0] weight;
  logic [7:0][12:0] coefficient;
  logic [9:0]       filtered;

  tap_weights u_weights (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .steer_u     (steer_u),
    .steer_v     (steer_v),
    .stage_valid (valid[14:10]),
    .s0_y        (s0_y),
    .s1_y        (s1_y),
    .s0_c        (s0_c),
    .s1_c        (s1_c),
    .weight      (weight)
  );

  tap_normalize u_normalize (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .stage_valid (valid[19:14]),
    .weight      (weight),
    .coefficient (coefficient)
  );

  lane_filter u_filter (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .stage_valid  (valid[21:18]),
    .coefficient  (coefficient),
    .luma_pairs   (luma_pair_hold[PAIR_HOLDS]),
    .luma_tap5    (luma_tap5_hold[PAIR_HOLDS]),
    .chroma_pairs (chroma_pair_hold[PAIR_HOLDS]),
    .chroma_tap5  (chroma_tap5_hold[PAIR_HOLDS]),
    .filtered     (filtered)
  );

  // ==========================================================================
  // Output
  // ==========================================================================

  logic output_enable;
  logic output_clk;

  assign output_enable = valid[LUMA_RESULT] | valid[CHROMA_RESULT];

  clock_gate u_gate_output (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (test_enable),
    .gclk        (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_y <= '0;
      out_c <= '0;
    end else begin
      if (valid[LUMA_RESULT]) begin
        out_y <= filtered;
      end
      if (valid[CHROMA_RESULT]) begin
        out_c <= filtered;
      end
    end
  end

  assign out_valid = valid[LATENCY];
  assign out_tag   = tag_hold[TAG_HOLDS];

endmodule
