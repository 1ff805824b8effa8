// ============================================================================
// sram_1024x64.sv : single-port 1024x64 SRAM with output register
// ============================================================================

module sram_1024x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        request,
  input  logic        write,
  input  logic [9:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        macro_enable;
  logic [63:0] macro_data;
  logic        read_pending;
  logic [63:0] read_register;

  // Macro
  // The macro is disabled during shift so that scan patterns never touch the
  // array.
  assign macro_enable = request & ~scan_en;

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // Output register
  // These flops have no reset because the port list carries none. read_data
  // is undefined until the first read completes.
  always_ff @(posedge clk) begin
    read_pending <= macro_enable & ~write;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_register <= macro_data;
    end
  end

  assign read_data = read_register;

endmodule
