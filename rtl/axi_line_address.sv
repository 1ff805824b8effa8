// ============================================================================
// axi_line_address.sv : DRAM line address from buffer and line
// ============================================================================

module axi_line_address (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [18:0] fb_base,
  input  logic [18:0] fb_stride,
  input  logic [2:0]  buffer,
  input  logic [9:0]  line,
  output logic [18:0] line_address
);

  // Bits 31 .. 13 of FB_BASE + buffer * FB_STRIDE + line * 8192. The inputs
  // are sampled every cycle, so a new configuration or line shows up two
  // cycles later.
  logic [18:0] buffer_offset;
  logic [18:0] base_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_offset <= '0;
      base_line     <= '0;
      line_address  <= '0;
    end else begin
      buffer_offset <= fb_stride * {16'd0, buffer};
      base_line     <= fb_base + {9'd0, line};
      line_address  <= buffer_offset + base_line;
    end
  end

endmodule
