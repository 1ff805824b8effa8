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

  // ==========================================================================
  // Checks
  // ==========================================================================

`ifndef SYNTHESIS

  // Bounds of the requirement, in core_clk cycles. A check run may tighten
  // them with +define+ to show that the checks can fail.
`ifndef ROOT_GATE_BOUND
`define ROOT_GATE_BOUND 5
`endif
`ifndef VIN_RESET_BOUND
`define VIN_RESET_BOUND 216
`endif

  localparam int ROOT_GATE_BOUND = `ROOT_GATE_BOUND;
  localparam int VIN_RESET_BOUND = `VIN_RESET_BOUND;

  logic run_before     = 1'b1;
  int   root_wait      = 0;
  int   root_worst     = 0;
  int   root_events    = 0;
  int   vin_edges      = 0;
  int   vin_edges_seen = 0;
  int   silent_edges   = 0;
  int   silent_before  = 0;
  logic monitor_before = 1'b1;
  int   vin_worst      = 0;
  int   vin_events     = 0;

  // The checks sample the resets, which lint would otherwise report as
  // resets used both ways.
  /* verilator lint_off SYNCASYNCNET */

  // Root gate open after a write of CORE_RUN = 1
  // Edge 1 is the first core_clk edge that samples the new CORE_RUN. The gate
  // passes an edge when the enable it holds, core_running before that edge,
  // is high.
  always @(posedge core_clk_root) begin
    if (!core_root_rst_n || test_mode) begin
      root_wait = 0;
    end else begin
      if (core_run && !run_before) begin
        root_wait = 1;
      end else if (root_wait != 0) begin
        root_wait = root_wait + 1;
      end

      if (root_wait != 0 && core_running) begin
        root_events = root_events + 1;
        if (root_wait > root_worst) begin
          root_worst = root_wait;
        end
        root_wait = 0;
      end

      root_gate_in_time : assert (root_wait != ROOT_GATE_BOUND)
        else $error("clock_control: root gate still closed on core_clk edge %0d after CORE_RUN rose",
                    ROOT_GATE_BOUND);
    end
    run_before = core_run;
  end

  // vin reset after the last vin_clk edge
  // The silence counts the core_clk edges since the last vin_clk edge. The
  // monitor output of an edge is seen at the next edge, together with the
  // silence of the edge before.
  always @(posedge vin_clk_root) begin
    vin_edges = vin_edges + 1;
  end

  always @(posedge core_clk_root) begin
    if (vin_edges != vin_edges_seen) begin
      silent_edges = 1;
    end else begin
      silent_edges = silent_edges + 1;
    end
    vin_edges_seen = vin_edges;

    if (!core_root_rst_n || test_mode) begin
      silent_edges = 0;
    end else begin
      if (!vin_monitor_reset_n && monitor_before && vin_toggle_rst_n) begin
        vin_events = vin_events + 1;
        if (silent_before > vin_worst) begin
          vin_worst = silent_before;
        end
      end

      vin_reset_in_time : assert (silent_before != VIN_RESET_BOUND || !vin_monitor_reset_n || !vin_toggle_rst_n)
        else $error("clock_control: vin domain not in reset on core_clk edge %0d after the last vin_clk edge",
                    VIN_RESET_BOUND);
    end
    silent_before  = silent_edges;
    monitor_before = vin_monitor_reset_n;
  end

  /* verilator lint_on SYNCASYNCNET */

  // Worst counts
  final begin
    if (root_events != 0) begin
      $display("clock_control: worst root gate open %0d of %0d core_clk cycles", root_worst, ROOT_GATE_BOUND);
    end else begin
      $display("clock_control: no root gate open event");
    end
    if (vin_events != 0) begin
      $display("clock_control: worst vin reset entry %0d of %0d core_clk cycles", vin_worst, VIN_RESET_BOUND);
    end else begin
      $display("clock_control: no vin reset entry event");
    end
  end

`endif

endmodule
