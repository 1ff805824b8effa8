// ============================================================================
// lane_filter.sv : sixteen-tap sum of one window
// ============================================================================

module lane_filter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic [21:18]     stage_valid,   // valid[21:18] of the lane
  input  logic [7:0][12:0] coefficient,
  input  logic [7:0][10:0] luma_pairs,
  input  logic [9:0]       luma_tap5,
  input  logic [7:0][10:0] chroma_pairs,
  input  logic [9:0]       chroma_tap5,
  output logic [9:0]       filtered
);

  // ==========================================================================
  // Window operands
  // ==========================================================================

  // Tap 5 takes the remainder 4096 - sum(n). With qx5 <= 255 and W <= 524288,
  // n5 is at least 16, and sum(n) stays below 4096 * 257 / 256, so the floor
  // at zero never acts and the remainder folds into the sum:
  //   acc = 4096 * P5 + sum over pairs of n * (pair - 2 * P5)
  logic             luma_phase;
  logic [7:0][10:0] pairs;
  logic [9:0]       tap5;
  logic [7:0][11:0] offset_q;
  logic [9:0]       tap5_q;
  logic             offset_enable;
  logic             offset_clk;

  assign luma_phase = stage_valid[18];
  assign pairs      = luma_phase ? luma_pairs : chroma_pairs;
  assign tap5       = luma_phase ? luma_tap5 : chroma_tap5;

  assign offset_enable = stage_valid[18] | stage_valid[19];

  clock_gate u_gate_offset (
    .clk         (clk),
    .enable      (offset_enable),
    .test_enable (test_enable),
    .gclk        (offset_clk)
  );

  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_q <= '0;
      tap5_q   <= '0;
    end else begin
      for (int pair = 0; pair < 8; pair++) begin
        offset_q[pair] <= {1'b0, pairs[pair]} - {1'b0, tap5, 1'b0};
      end
      tap5_q <= tap5;
    end
  end

  // ==========================================================================
  // Sum of products
  // ==========================================================================

  logic [7:0][13:0] coefficient_signed;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [26:0]      accumulator;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [14:0]      rounded;
  logic             partial_enable;
  logic             partial_clk;
  logic             result_enable;
  logic             result_clk;

  for (genvar tap = 0; tap < 8; tap++) begin : g_tap
    assign coefficient_signed[tap] = {1'b0, coefficient[tap]};
  end

  assign partial_enable = stage_valid[19] | stage_valid[20];
  assign result_enable  = stage_valid[20] | stage_valid[21];

  clock_gate u_gate_partial (
    .clk         (clk),
    .enable      (partial_enable),
    .test_enable (test_enable),
    .gclk        (partial_clk)
  );

  clock_gate u_gate_result (
    .clk         (clk),
    .enable      (result_enable),
    .test_enable (test_enable),
    .gclk        (result_clk)
  );

  booth_multiplier #(
    .MULTIPLICAND_WIDTH (14),
    .MULTIPLIER_WIDTH   (12),
    .TERMS              (8),
    .RESULT_WIDTH       (27)
  ) u_taps (
    .partial_clk  (partial_clk),
    .result_clk   (result_clk),
    .rst_n        (rst_n),
    .multiplicand (coefficient_signed),
    .multiplier   (offset_q),
    .addend       ({5'd0, tap5_q, 12'd2048}),
    .result       (accumulator)
  );

  assign rounded  = accumulator[26:12];
  assign filtered = (rounded > 15'd1023) ? 10'd1023 : rounded[9:0];

endmodule
