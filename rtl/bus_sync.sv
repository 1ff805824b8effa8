// ============================================================================
// bus_sync.sv : held-data crossing with update pulse
// ============================================================================

module bus_sync #(
  parameter int WIDTH = 8
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_load,
  input  logic [WIDTH-1:0] src_data,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic             dst_update,
  output logic [WIDTH-1:0] dst_data
);

  logic [WIDTH-1:0] src_held;
  logic             dst_capture;

  // Source hold register
  // It has no reset, so a source reset cannot change the word while the
  // destination takes it. dst_data stays at its reset value until the first
  // load has crossed.
  always_ff @(posedge src_clk) begin
    if (src_load) begin
      src_held <= src_data;
    end
  end

  // Load notice
  event_sync #(
    .SPACING (1)
  ) u_event (
    .src_clk   (src_clk),
    .src_rst_n (src_rst_n),
    .src_pulse (src_load),
    .dst_clk   (dst_clk),
    .dst_rst_n (dst_rst_n),
    .dst_pulse (dst_capture)
  );

  // Destination capture
  // src_held has been stable for at least two destination periods when the
  // notice arrives, so it is taken without further synchronization.
  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      dst_update <= 1'b0;
      dst_data   <= '0;
    end else begin
      dst_update <= dst_capture;
      if (dst_capture) begin
        dst_data <= src_held;
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // A load within eight source cycles of the previous one can change src_held
  // while the destination captures it.
  /* verilator lint_off SYNCASYNCNET */

  load_spacing : assert property (
    @(posedge src_clk) disable iff (!src_rst_n)
    !src_load || !($past(src_load, 1) || $past(src_load, 2) || $past(src_load, 3) || $past(src_load, 4)
                   || $past(src_load, 5) || $past(src_load, 6) || $past(src_load, 7))
  );

  /* verilator lint_on SYNCASYNCNET */

endmodule
