// ============================================================================
// tap_weights.sv : exponent and weight of the eight tap pairs
// ============================================================================

module tap_weights (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic signed [9:0]    steer_u,
  input  logic signed [9:0]    steer_v,
  input  logic                 load,
  input  logic                 luma_phase,
  input  logic [7:0]           s0_y,
  input  logic [7:0]           s1_y,
  input  logic [7:0]           s0_c,
  input  logic [7:0]           s1_c,
  output logic [7:0][15:0]     weight
);

  logic [7:0] s0_selected;
  logic [7:0] s1_selected;

  assign s0_selected = luma_phase ? s0_y : s0_c;
  assign s1_selected = luma_phase ? s1_y : s1_c;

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

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        shape_q <= '0;
      end else if (load) begin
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
      .clk          (clk),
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

    always_ff @(posedge clk or negedge rst_n) begin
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
