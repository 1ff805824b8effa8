// ============================================================================
// tap_weights.sv : exponent and weight of the eight tap pairs
// ============================================================================

module tap_weights (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic signed [9:0]    steer_u,
  input  logic signed [9:0]    steer_v,
  input  logic [14:10]         stage_valid,   // valid[14:10] of the lane
  input  logic [7:0]           s0_y,
  input  logic [7:0]           s1_y,
  input  logic [7:0]           s0_c,
  input  logic [7:0]           s1_c,
  output logic [7:0][15:0]     weight
);

  logic [7:0] s0_selected;
  logic [7:0] s1_selected;
  logic       select_enable;
  logic       select_clk;
  logic       shape_clk;
  logic       partial_enable;
  logic       partial_clk;
  logic       result_enable;
  logic       result_clk;
  logic       weight_enable;
  logic       weight_clk;

  // Register selection
  // The luma derivation runs in the cycle after valid[10] and the chroma
  // derivation in the one after that, so the registers are chosen a cycle
  // ahead and the phase select stays off the multiplier inputs.
  assign select_enable = stage_valid[10] | stage_valid[11];

  clock_gate u_gate_select (
    .clk         (clk),
    .enable      (select_enable),
    .test_enable (test_enable),
    .gclk        (select_clk)
  );

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_selected <= '0;
      s1_selected <= '0;
    end else if (stage_valid[10]) begin
      s0_selected <= s0_y;
      s1_selected <= s1_y;
    end else begin
      s0_selected <= s0_c;
      s1_selected <= s1_c;
    end
  end

  // Tap clocks
  clock_gate u_gate_shape (
    .clk         (clk),
    .enable      (stage_valid[10]),
    .test_enable (test_enable),
    .gclk        (shape_clk)
  );

  assign partial_enable = stage_valid[11] | stage_valid[12];
  assign result_enable  = stage_valid[12] | stage_valid[13];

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

  assign weight_enable = stage_valid[13] | stage_valid[14];

  clock_gate u_gate_weight (
    .clk         (clk),
    .enable      (weight_enable),
    .test_enable (test_enable),
    .gclk        (weight_clk)
  );

  // Tap t and tap 15 - t sit at opposite offsets and have the same weight,
  // so only taps 0 to 7 are derived.
  for (genvar tap = 0; tap < 8; tap++) begin : g_tap
    localparam int DX = 2 * (tap % 4) - 3;
    localparam int DY = 2 * (tap / 4) - 3;
    localparam int D  = DX * DX + DY * DY;
    localparam int E  = DX * DX - DY * DY;
    localparam int F  = 2 * DX * DY;

    // Orientation term, held for the luma and chroma derivations
    logic signed [13:0] shape;
    logic signed [13:0] shape_q;

    assign shape = 14'(steer_u) * 14'(E) + 14'(steer_v) * 14'(F);

    always_ff @(posedge shape_clk or negedge rst_n) begin
      if (!rst_n) begin
        shape_q <= '0;
      end else if (stage_valid[10]) begin
        shape_q <= shape;
      end
    end

    // Exponent qr = s0 * d * 256 + s1 * p
    logic [22:0] spread;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [22:0] exponent;
    /* verilator lint_on UNUSEDSIGNAL */

    assign spread = 23'(s0_selected) * 23'(D * 256);

    booth_multiplier #(
      .MULTIPLICAND_WIDTH (14),
      .MULTIPLIER_WIDTH   (9)
    ) u_exponent (
      .partial_clk  (partial_clk),
      .result_clk   (result_clk),
      .rst_n        (rst_n),
      .multiplicand (shape_q),
      .multiplier   ({1'b0, s1_selected}),
      .addend       (spread),
      .result       (exponent)
    );

    // qr stays below 2^22 for every register value, so qx needs no upper clamp
    logic [11:0] exponent_clamped;
    logic [15:0] mantissa;

    assign exponent_clamped = exponent[22] ? 12'd0 : exponent[21:10];

    exp_table u_exp (
      .fraction (exponent_clamped[5:0]),
      .mantissa (mantissa)
    );

    logic [15:0] weight_q;

    always_ff @(posedge weight_clk or negedge rst_n) begin
      if (!rst_n) begin
        weight_q <= '0;
      end else if (exponent_clamped[11:10] != 2'd0) begin
        weight_q <= '0;
      end else begin
        weight_q <= mantissa >> exponent_clamped[9:6];
      end
    end

    assign weight[tap] = weight_q;
  end

endmodule
