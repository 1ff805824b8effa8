// ============================================================================
// steering_vector.sv : normalized orientation vector from the tensor
// ============================================================================

module steering_vector (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic [9:5]         stage_valid,   // valid[9:5] of the lane
  input  logic [23:0]        tensor_xx,
  input  logic [23:0]        tensor_yy,
  input  logic signed [24:0] tensor_xy,
  output logic signed [9:0]  steer_u,
  output logic signed [9:0]  steer_v
);

  // ==========================================================================
  // Trace and difference
  // ==========================================================================

  logic [24:0]        trace_q;
  logic signed [24:0] difference_q;
  logic signed [24:0] cross_q;
  logic               trace_clk;

  clock_gate u_gate_trace (
    .clk         (clk),
    .enable      (stage_valid[5]),
    .test_enable (test_enable),
    .gclk        (trace_clk)
  );

  always_ff @(posedge trace_clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_q      <= '0;
      difference_q <= '0;
      cross_q      <= '0;
    end else begin
      trace_q      <= {1'b0, tensor_xx} + {1'b0, tensor_yy};
      difference_q <= {1'b0, tensor_xx} - {1'b0, tensor_yy};
      cross_q      <= tensor_xy;
    end
  end

  // ==========================================================================
  // Reciprocal of the trace
  // ==========================================================================

  logic [4:0] trace_msb;
  logic [7:0] trace_fraction;
  logic [9:0] reciprocal;

  leading_one #(
    .WIDTH (25)
  ) u_trace_msb (
    .value (trace_q),
    .index (trace_msb)
  );

  assign trace_fraction = 8'(trace_q >> (trace_msb - 5'd8));

  recip_table u_trace_recip (
    .index (trace_fraction),
    .value (reciprocal)
  );

  logic [9:0]         reciprocal_q;
  logic signed [24:0] difference_d1;
  logic signed [24:0] cross_d1;
  logic [2:0][4:0]    scale_delay;
  logic [2:0]         flat_delay;
  logic               reciprocal_clk;
  logic               delay_enable;
  logic               delay_clk;

  clock_gate u_gate_reciprocal (
    .clk         (clk),
    .enable      (stage_valid[6]),
    .test_enable (test_enable),
    .gclk        (reciprocal_clk)
  );

  always_ff @(posedge reciprocal_clk or negedge rst_n) begin
    if (!rst_n) begin
      reciprocal_q  <= '0;
      difference_d1 <= '0;
      cross_d1      <= '0;
    end else begin
      reciprocal_q  <= reciprocal;
      difference_d1 <= difference_q;
      cross_d1      <= cross_q;
    end
  end

  // The delay lines shift in every cycle that a pixel spends in them, so
  // each pixel's entry still moves one place a cycle.
  assign delay_enable = stage_valid[6] | stage_valid[7] | stage_valid[8];

  clock_gate u_gate_delay (
    .clk         (clk),
    .enable      (delay_enable),
    .test_enable (test_enable),
    .gclk        (delay_clk)
  );

  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_delay <= '0;
      flat_delay  <= '0;
    end else begin
      scale_delay <= {scale_delay[1:0], trace_msb};
      flat_delay  <= {flat_delay[1:0], trace_q[24:8] == '0};
    end
  end

  // ==========================================================================
  // Scaled products
  // ==========================================================================

  logic signed [35:0] scaled_difference;
  logic signed [35:0] scaled_cross;
  logic               partial_clk;
  logic               result_clk;

  clock_gate u_gate_partial (
    .clk         (clk),
    .enable      (stage_valid[7]),
    .test_enable (test_enable),
    .gclk        (partial_clk)
  );

  clock_gate u_gate_result (
    .clk         (clk),
    .enable      (stage_valid[8]),
    .test_enable (test_enable),
    .gclk        (result_clk)
  );

  booth_multiplier #(
    .MULTIPLICAND_WIDTH (25),
    .MULTIPLIER_WIDTH   (11)
  ) u_scale_difference (
    .partial_clk  (partial_clk),
    .result_clk   (result_clk),
    .rst_n        (rst_n),
    .multiplicand (difference_d1),
    .multiplier   ({1'b0, reciprocal_q}),
    .addend       ('0),
    .result       (scaled_difference)
  );

  // b * r >> (L + 1) is taken as Jxy * r >> L, which is the same value
  booth_multiplier #(
    .MULTIPLICAND_WIDTH (25),
    .MULTIPLIER_WIDTH   (11)
  ) u_scale_cross (
    .partial_clk  (partial_clk),
    .result_clk   (result_clk),
    .rst_n        (rst_n),
    .multiplicand (cross_d1),
    .multiplier   ({1'b0, reciprocal_q}),
    .addend       ('0),
    .result       (scaled_cross)
  );

  // ==========================================================================
  // Shift and clamp
  // ==========================================================================

  function automatic logic signed [9:0] clamp_unit(logic signed [35:0] value);
    if (value > 36'sd256) begin
      return 10'sd256;
    end
    if (value < -36'sd256) begin
      return -10'sd256;
    end
    return value[9:0];
  endfunction

  logic [4:0]         scale;
  logic signed [35:0] shifted_difference;
  logic signed [35:0] shifted_cross;
  logic               steer_clk;

  assign scale              = scale_delay[2];
  assign shifted_difference = scaled_difference >>> (scale + 5'd1);
  assign shifted_cross      = scaled_cross >>> scale;

  clock_gate u_gate_steer (
    .clk         (clk),
    .enable      (stage_valid[9]),
    .test_enable (test_enable),
    .gclk        (steer_clk)
  );

  always_ff @(posedge steer_clk or negedge rst_n) begin
    if (!rst_n) begin
      steer_u <= '0;
      steer_v <= '0;
    end else if (flat_delay[2]) begin
      steer_u <= '0;
      steer_v <= '0;
    end else begin
      steer_u <= clamp_unit(shifted_difference);
      steer_v <= clamp_unit(shifted_cross);
    end
  end

endmodule
