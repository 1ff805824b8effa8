// ============================================================================
// event_sync.sv : single-pulse crossing by toggle
// ============================================================================

module event_sync #(
  parameter int SPACING = 16
) (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst_n,
  output logic dst_pulse
);

  localparam int GAP_WIDTH = $clog2(SPACING + 1);

  logic                 src_toggle;
  logic                 src_ready;
  logic                 src_pending;
  logic [GAP_WIDTH-1:0] src_gap;
  logic                 src_waiting;
  logic                 src_flip;
  logic                 dst_seen_toggle;
  logic                 dst_seen_ready;
  logic                 dst_ready_late;
  logic                 dst_source_down;
  logic                 dst_toggle_delayed;
  logic                 dst_toggle_previous;
  logic [1:0]           dst_settle_count;
  logic                 dst_settled;

  // Source toggle
  // Toggles are kept SPACING source cycles apart, and pulses in between are
  // merged into the next toggle. Two toggles inside one destination period
  // would otherwise cancel, and the event would be lost.
  assign src_waiting = src_pulse | src_pending;
  assign src_flip    = src_waiting & (src_gap == '0);

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      src_toggle  <= 1'b0;
      src_ready   <= 1'b0;
      src_pending <= 1'b0;
      src_gap     <= '0;
    end else begin
      src_ready <= 1'b1;
      if (src_flip) begin
        src_toggle  <= ~src_toggle;
        src_pending <= 1'b0;
        src_gap     <= GAP_WIDTH'(SPACING - 1);
      end else begin
        src_pending <= src_waiting;
        if (src_gap != '0) begin
          src_gap <= src_gap - 1'b1;
        end
      end
    end
  end

  // Toggle synchronizer
  sync_2ff u_sync_toggle (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (src_toggle),
    .q     (dst_seen_toggle)
  );

  // Source reset seen at the destination
  // The source reset clears these two stages at once, however short it is,
  // and they release two destination edges after the source is out of reset.
  sync_2ff u_sync_ready (
    .clk   (dst_clk),
    .rst_n (src_rst_n),
    .d     (src_ready),
    .q     (dst_seen_ready)
  );

  // One more cycle, so that a toggle cleared by the source reset has passed
  // the toggle synchronizer before the edge detector runs again.
  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      dst_ready_late <= 1'b1;
    end else begin
      dst_ready_late <= dst_seen_ready;
    end
  end

  assign dst_source_down = ~(dst_seen_ready & dst_ready_late);

  // Settling after destination reset
  // Until the synchronizer has passed the current toggle through, the edge
  // detector copies it, so a toggle left at 1 is not taken as an event.
  assign dst_settled = &dst_settle_count;

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      dst_settle_count <= 2'd0;
    end else if (!dst_settled) begin
      dst_settle_count <= dst_settle_count + 2'd1;
    end
  end

  // Edge detect
  // A source reset leaves the toggle at 0, so while it lasts the detector
  // holds 0 and a toggle made after the release is still taken.
  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      dst_toggle_delayed  <= 1'b0;
      dst_toggle_previous <= 1'b0;
    end else if (dst_source_down) begin
      dst_toggle_delayed  <= 1'b0;
      dst_toggle_previous <= 1'b0;
    end else if (!dst_settled) begin
      dst_toggle_delayed  <= dst_seen_toggle;
      dst_toggle_previous <= dst_seen_toggle;
    end else begin
      dst_toggle_delayed  <= dst_seen_toggle;
      dst_toggle_previous <= dst_toggle_delayed;
    end
  end

  assign dst_pulse = dst_settled & ~dst_source_down & (dst_toggle_delayed ^ dst_toggle_previous);

endmodule
