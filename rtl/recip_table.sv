// ============================================================================
// recip_table.sv : reciprocal of a normalized 9-bit mantissa
// ============================================================================

module recip_table (
  input  logic [7:0] index,
  output logic [9:0] value
);

  function automatic logic [255:0][9:0] reciprocals();
    logic [255:0][9:0] table_values;
    for (int entry = 0; entry < 256; entry++) begin
      table_values[entry] = 10'(131072 / (256 + entry));
    end
    return table_values;
  endfunction

  localparam logic [255:0][9:0] RECIPROCALS = reciprocals();

  assign value = RECIPROCALS[index];

endmodule
