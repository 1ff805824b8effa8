// ============================================================================
// sram_1024x64.sv : single-port 1024x64 SRAM with input and output registers
// ============================================================================

module sram_1024x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        scan_en,
  input  logic        request,
  input  logic        write,
  input  logic [9:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        enable_q;
  logic        write_q;
  logic        read_q;
  logic        read_done;
  logic        access_clk;
  logic [9:0]  address_q;
  logic [63:0] write_data_q;
  logic        macro_enable;
  logic [63:0] macro_data;
  logic        read_register_clk;
  logic [63:0] read_register;

  // Input registers
  // Every macro input comes straight from a flop placed at the macro, because
  // the macro's setup on A_MEN and A_WEN is up to 1 ns.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q  <= 1'b0;
      write_q   <= 1'b0;
      read_q    <= 1'b0;
      read_done <= 1'b0;
    end else begin
      enable_q  <= request;
      write_q   <= write;
      read_q    <= ~write;
      read_done <= enable_q & read_q;
    end
  end

  // Address and data need no reset, since the macro ignores them while
  // A_MEN is low. For the same reason they are clocked only with a request.
  clock_gate u_gate_access (
    .clk         (clk),
    .enable      (request),
    .test_enable (test_enable),
    .gclk        (access_clk)
  );

  always_ff @(posedge access_clk) begin
    address_q    <= address;
    write_data_q <= write_data;
  end

  // Macro
  // The enable flop is a scan flop and shifts scan data with the others, so
  // scan_en gates its output rather than its input to keep the array idle in
  // shift. scan_en is constant in the functional mode.
  assign macro_enable = enable_q & ~scan_en;

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_enable),
    .A_WEN       (write_q),
    .A_REN       (read_q),
    .A_ADDR      (address_q),
    .A_DIN       (write_data_q),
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
  // The macro holds A_DOUT from one read to the next, and a write leaves it
  // unchanged because A_REN is low. The register is therefore clocked only
  // on the edge after each read, through a clock gate rather than a load
  // enable, so that no logic sits between A_DOUT and its D pin.
  clock_gate u_gate_read_register (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (test_enable),
    .gclk        (read_register_clk)
  );

  always_ff @(posedge read_register_clk) begin
    read_register <= macro_data;
  end

  assign read_data = read_register;

endmodule
