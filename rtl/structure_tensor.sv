// ============================================================================
// structure_tensor.sv : luma gradients and their summed products
// ============================================================================

module structure_tensor (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic [149:0]       luma,
  input  logic [4:1]         stage_valid,   // valid[4:1] of the lane
  output logic [23:0]        tensor_xx,
  output logic [23:0]        tensor_yy,
  output logic signed [24:0] tensor_xy
);

  // ==========================================================================
  // Gradients at the nine inner points
  // ==========================================================================

  logic [8:0][10:0] gradient_x;
  logic [8:0][10:0] gradient_y;

  for (genvar row = 0; row < 3; row++) begin : g_row
    for (genvar column = 0; column < 3; column++) begin : g_column
      localparam int POINT = 3 * row + column;
      localparam int HERE  = 10 * (4 * row + column);
      localparam int RIGHT = 10 * (4 * row + column + 1);
      localparam int BELOW = 10 * (4 * row + column + 4);

      assign gradient_x[POINT] = {1'b0, luma[RIGHT +: 10]} - {1'b0, luma[HERE +: 10]};
      assign gradient_y[POINT] = {1'b0, luma[BELOW +: 10]} - {1'b0, luma[HERE +: 10]};
    end
  end

  // ==========================================================================
  // Operands for the two cycles of a pixel
  // ==========================================================================

  // The square unit makes Jxx and then Jyy, and the cross unit takes points
  // 0 to 4 and then 5 to 8. The window stays in place over both cycles.
  logic [8:0][10:0] square_q;
  logic [4:0][10:0] cross_x_q;
  logic [4:0][10:0] cross_y_q;
  logic             operand_enable;
  logic             operand_clk;

  assign operand_enable = stage_valid[1] | stage_valid[2];

  clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (operand_enable),
    .test_enable (test_enable),
    .gclk        (operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_q  <= '0;
      cross_x_q <= '0;
      cross_y_q <= '0;
    end else if (stage_valid[1]) begin
      square_q  <= gradient_x;
      cross_x_q <= gradient_x[4:0];
      cross_y_q <= gradient_y[4:0];
    end else if (stage_valid[2]) begin
      square_q  <= gradient_y;
      cross_x_q <= {11'd0, gradient_x[8:5]};
      cross_y_q <= {11'd0, gradient_y[8:5]};
    end
  end

  // ==========================================================================
  // Sums of products
  // ==========================================================================

  logic [23:0]        squares;
  logic [23:0]        squares_d1;
  logic signed [24:0] cross_sum;
  logic signed [24:0] cross_sum_d1;
  logic               partial_enable;
  logic               partial_clk;
  logic               result_enable;
  logic               result_clk;
  logic               delay_clk;

  assign partial_enable = stage_valid[2] | stage_valid[3];
  assign result_enable  = stage_valid[3] | stage_valid[4];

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
    .MULTIPLICAND_WIDTH (11),
    .MULTIPLIER_WIDTH   (11),
    .TERMS              (9),
    .RESULT_WIDTH       (24)
  ) u_sum_squares (
    .partial_clk  (partial_clk),
    .result_clk   (result_clk),
    .rst_n        (rst_n),
    .multiplicand (square_q),
    .multiplier   (square_q),
    .addend       ('0),
    .result       (squares)
  );

  booth_multiplier #(
    .MULTIPLICAND_WIDTH (11),
    .MULTIPLIER_WIDTH   (11),
    .TERMS              (5),
    .RESULT_WIDTH       (25)
  ) u_sum_cross (
    .partial_clk  (partial_clk),
    .result_clk   (result_clk),
    .rst_n        (rst_n),
    .multiplicand (cross_x_q),
    .multiplier   (cross_y_q),
    .addend       ('0),
    .result       (cross_sum)
  );

  clock_gate u_gate_delay (
    .clk         (clk),
    .enable      (stage_valid[4]),
    .test_enable (test_enable),
    .gclk        (delay_clk)
  );

  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      squares_d1   <= '0;
      cross_sum_d1 <= '0;
    end else begin
      squares_d1   <= squares;
      cross_sum_d1 <= cross_sum;
    end
  end

  assign tensor_xx = squares_d1;
  assign tensor_yy = squares;
  assign tensor_xy = cross_sum_d1 + cross_sum;

endmodule
