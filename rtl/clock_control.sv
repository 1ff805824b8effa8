// ============================================================================
// clock_control.sv : input clock monitor and core root gate
// ============================================================================

module clock_control (
  input  logic core_clk_root,
  input  logic core_root_rst_n,
  input  logic vin_clk_root,
  input  logic vin_toggle_rst_n,
  input  logic test_mode,
  input  logic core_run,
  output logic core_clk_gated,
  output logic vin_monitor_reset_n,
  output logic vin_lost_pulse,
  output logic core_running
);

  localparam logic [4:0] SILENT_LIMIT = 5'd31;

  logic       vin_toggle;
  logic       toggle_seen;
  logic       toggle_previous;
  logic       toggle_changed;
  logic [4:0] silent_cycles;
  logic       monitor_fire;

  // ==========================================================================
  // Input clock monitor
  // ==========================================================================

  // Toggle flop
  // Only the vin port reset clears it, never the monitor, so the monitor
  // can see the clock return while it holds the vin domain in reset.
  always_ff @(posedge vin_clk_root or negedge vin_toggle_rst_n) begin
    if (!vin_toggle_rst_n) begin
      vin_toggle <= 1'b0;
    end else begin
      vin_toggle <= ~vin_toggle;
    end
  end

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync_toggle (
    .clk   (core_clk_root),
    .rst_n (core_root_rst_n),
    .d     (vin_toggle),
    .q     (toggle_seen)
  );

  always_ff @(posedge core_clk_root or negedge core_root_rst_n) begin
    if (!core_root_rst_n) begin
      toggle_previous <= 1'b0;
    end else begin
      toggle_previous <= toggle_seen;
    end
  end

  assign toggle_changed = toggle_seen ^ toggle_previous;

  // Silence count
  // The monitor fires on the 32nd core_clk edge without a toggle change and
  // releases on the first change.
  assign monitor_fire = ~toggle_changed & (silent_cycles == SILENT_LIMIT) & vin_monitor_reset_n;

  always_ff @(posedge core_clk_root or negedge core_root_rst_n) begin
    if (!core_root_rst_n) begin
      silent_cycles       <= 5'd0;
      vin_monitor_reset_n <= 1'b1;
      vin_lost_pulse      <= 1'b0;
    end else begin
      vin_lost_pulse <= monitor_fire;
      if (toggle_changed) begin
        silent_cycles       <= 5'd0;
        vin_monitor_reset_n <= 1'b1;
      end else if (silent_cycles == SILENT_LIMIT) begin
        vin_monitor_reset_n <= 1'b0;
      end else begin
        silent_cycles <= silent_cycles + 5'd1;
      end
    end
  end

  // ==========================================================================
  // Core root gate
  // ==========================================================================

  // The enable resets open, matching the reset value of CTRL.CORE_RUN
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_sync_run (
    .clk   (core_clk_root),
    .rst_n (core_root_rst_n),
    .d     (core_run),
    .q     (core_running)
  );

  clock_gate u_core_root_gate (
    .clk         (core_clk_root),
    .enable      (core_running),
    .test_enable (test_mode),
    .gclk        (core_clk_gated)
  );

endmodule
