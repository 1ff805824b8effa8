// ============================================================================
// leading_one.sv : index of the highest set bit
// ============================================================================

module leading_one #(
  parameter  int WIDTH       = 32,
  localparam int INDEX_WIDTH = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]       value,
  output logic [INDEX_WIDTH-1:0] index
);

  always_comb begin
    index = '0;
    for (int position = 0; position < WIDTH; position++) begin
      if (value[position]) begin
        index = INDEX_WIDTH'(position);
      end
    end
  end

endmodule
