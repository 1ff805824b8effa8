// ============================================================================
// exp_table.sv : interpolated 2^(-x/64) mantissa for one octave
// ============================================================================

module exp_table (
  input  logic [5:0]  fraction,
  output logic [15:0] mantissa
);

  // round(32768 * 2^(-k/16)), k = 0 .. 16
  localparam int POINTS [17] = '{
    32768, 31379, 30048, 28774, 27554, 26386, 25268, 24196,
    23170, 22188, 21247, 20347, 19484, 18658, 17867, 17109,
    16384
  };

  function automatic logic [63:0][15:0] mantissas();
    logic [63:0][15:0] table_values;
    int                segment;
    int                step;
    for (int entry = 0; entry < 64; entry++) begin
      segment             = entry / 4;
      step                = entry % 4;
      table_values[entry] = 16'(POINTS[segment] - (((POINTS[segment] - POINTS[segment+1]) * step) >> 2));
    end
    return table_values;
  endfunction

  localparam logic [63:0][15:0] MANTISSAS = mantissas();

  assign mantissa = MANTISSAS[fraction];

endmodule
