// ============================================================================
// output_buffer.sv : three-line output buffer memories
// ============================================================================

module output_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        scan_en,

  // even words
  input  logic        even_request,
  input  logic        even_write,
  input  logic [9:0]  even_address,
  input  logic [63:0] even_write_data,
  output logic [63:0] even_read_data,

  // odd words
  input  logic        odd_request,
  input  logic        odd_write,
  input  logic [9:0]  odd_address,
  input  logic [63:0] odd_write_data,
  output logic [63:0] odd_read_data
);

  sram_1024x64 u_ram_even (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .scan_en     (scan_en),
    .request     (even_request),
    .write       (even_write),
    .address     (even_address),
    .write_data  (even_write_data),
    .read_data   (even_read_data)
  );

  sram_1024x64 u_ram_odd (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .scan_en     (scan_en),
    .request     (odd_request),
    .write       (odd_write),
    .address     (odd_address),
    .write_data  (odd_write_data),
    .read_data   (odd_read_data)
  );

endmodule
