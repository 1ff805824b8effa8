// ============================================================================
// flush_hits.sv : count of input flushes that meet a held frame
// ============================================================================

module flush_hits (
  input logic clk,
  input logic rst_n,
  input logic input_lost,
  input logic active,
  input logic frame_pending,
  input logic frame_begin
);

  int at_activation  = 0;
  int at_frame_start = 0;

  always @(posedge clk) begin
    if (rst_n && input_lost) begin
      if (!active && frame_pending && !frame_begin) begin
        at_activation = at_activation + 1;
      end
      if (frame_begin) begin
        at_frame_start = at_frame_start + 1;
      end
    end
  end

  final begin
    $display("field_control: input flush at a held frame's activation %0d, at a frame start %0d",
             at_activation, at_frame_start);
  end

endmodule

bind field_control flush_hits u_flush_hits (
  .clk           (clk),
  .rst_n         (rst_n),
  .input_lost    (input_lost),
  .active        (active),
  .frame_pending (frame_pending),
  .frame_begin   (frame_begin)
);
