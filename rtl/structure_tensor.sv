// ============================================================================
// structure_tensor.sv : luma gradients and their summed products
// ============================================================================

module structure_tensor (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [149:0]       luma,
  input  logic               load_first,
  input  logic               load_second,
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_q  <= '0;
      cross_x_q <= '0;
      cross_y_q <= '0;
    end else if (load_first) begin
      square_q  <= gradient_x;
      cross_x_q <= gradient_x[4:0];
      cross_y_q <= gradient_y[4:0];
    end else if (load_second) begin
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

  booth_multiplier #(
    .MULTIPLICAND_WIDTH (11),
    .MULTIPLIER_WIDTH   (11),
    .TERMS              (9),
    .RESULT_WIDTH       (24)
  ) u_sum_squares (
    .clk          (clk),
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
    .clk          (clk),
    .rst_n        (rst_n),
    .multiplicand (cross_x_q),
    .multiplier   (cross_y_q),
    .addend       ('0),
    .result       (cross_sum)
  );

  always_ff @(posedge clk or negedge rst_n) begin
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
