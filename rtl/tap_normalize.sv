// ============================================================================
// tap_normalize.sv : scale the tap weights to a unit sum
// ============================================================================

module tap_normalize (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic [19:14]     stage_valid,   // valid[19:14] of the lane
  input  logic [7:0][15:0] weight,
  output logic [7:0][12:0] coefficient
);

  // ==========================================================================
  // Weight sum
  // ==========================================================================

  logic [18:0]      half_sum;
  logic [18:0]      half_sum_q;
  logic [7:0][15:0] weight_d1;
  logic             sum_enable;
  logic             sum_clk;

  always_comb begin
    half_sum = '0;
    for (int tap = 0; tap < 8; tap++) begin
      half_sum = half_sum + 19'(weight[tap]);
    end
  end

  assign sum_enable = stage_valid[14] | stage_valid[15];

  clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (sum_enable),
    .test_enable (test_enable),
    .gclk        (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      half_sum_q <= '0;
      weight_d1  <= '0;
    end else begin
      half_sum_q <= half_sum;
      weight_d1  <= weight;
    end
  end

  // ==========================================================================
  // Reciprocal of the sum
  // ==========================================================================

  logic [19:0] total;
  logic [4:0]  total_msb;
  logic [7:0]  total_fraction;
  logic [9:0]  reciprocal;

  assign total = {half_sum_q, 1'b0};

  leading_one #(
    .WIDTH (20)
  ) u_total_msb (
    .value (total),
    .index (total_msb)
  );

  assign total_fraction = 8'(total >> (total_msb - 5'd8));

  recip_table u_total_recip (
    .index (total_fraction),
    .value (reciprocal)
  );

  logic [9:0]       reciprocal_q;
  logic [7:0][15:0] weight_d2;
  logic [3:1][4:0]  scale_delay;
  logic             reciprocal_enable;
  logic             reciprocal_clk;

  assign reciprocal_enable = stage_valid[15] | stage_valid[16];

  clock_gate u_gate_reciprocal (
    .clk         (clk),
    .enable      (reciprocal_enable),
    .test_enable (test_enable),
    .gclk        (reciprocal_clk)
  );

  always_ff @(posedge reciprocal_clk or negedge rst_n) begin
    if (!rst_n) begin
      reciprocal_q <= '0;
      weight_d2    <= '0;
    end else begin
      reciprocal_q <= reciprocal;
      weight_d2    <= weight_d1;
    end
  end

  // Too few flops for a gate of their own
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_delay <= '0;
    end else begin
      scale_delay <= {scale_delay[2:1], total_msb - 5'd3};
    end
  end

  // ==========================================================================
  // Scaled taps
  // ==========================================================================

  logic partial_enable;
  logic partial_clk;
  logic result_enable;
  logic result_clk;
  logic coefficient_enable;
  logic coefficient_clk;

  assign partial_enable = stage_valid[16] | stage_valid[17];
  assign result_enable  = stage_valid[17] | stage_valid[18];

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

  assign coefficient_enable = stage_valid[18] | stage_valid[19];

  clock_gate u_gate_coefficient (
    .clk         (clk),
    .enable      (coefficient_enable),
    .test_enable (test_enable),
    .gclk        (coefficient_clk)
  );

  for (genvar tap = 0; tap < 8; tap++) begin : g_tap
    logic [27:0] scaled;
    logic [12:0] coefficient_q;

    booth_multiplier #(
      .MULTIPLICAND_WIDTH (17),
      .MULTIPLIER_WIDTH   (11)
    ) u_scale (
      .partial_clk  (partial_clk),
      .result_clk   (result_clk),
      .rst_n        (rst_n),
      .multiplicand ({1'b0, weight_d2[tap]}),
      .multiplier   ({1'b0, reciprocal_q}),
      .addend       ('0),
      .result       (scaled)
    );

    always_ff @(posedge coefficient_clk or negedge rst_n) begin
      if (!rst_n) begin
        coefficient_q <= '0;
      end else begin
        coefficient_q <= 13'(scaled >> scale_delay[3]);
      end
    end

    assign coefficient[tap] = coefficient_q;
  end

endmodule
