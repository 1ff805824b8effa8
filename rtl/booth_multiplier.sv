// ============================================================================
// booth_multiplier.sv : signed radix-4 Booth sum of products
// ============================================================================

module booth_multiplier #(
  parameter int MULTIPLICAND_WIDTH = 16,
  parameter int MULTIPLIER_WIDTH   = 16,
  parameter int TERMS              = 1,
  parameter int RESULT_WIDTH       = MULTIPLICAND_WIDTH + MULTIPLIER_WIDTH + $clog2(TERMS)
) (
  input  logic                                    partial_clk,
  input  logic                                    result_clk,
  input  logic                                    rst_n,
  input  logic [TERMS-1:0][MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic [TERMS-1:0][MULTIPLIER_WIDTH-1:0]   multiplier,
  input  logic [RESULT_WIDTH-1:0]                  addend,
  output logic [RESULT_WIDTH-1:0]                  result
);

  // ==========================================================================
  // Tree geometry
  // ==========================================================================

  localparam int DIGITS       = (MULTIPLIER_WIDTH + 1) / 2;
  localparam int ROW_WIDTH    = MULTIPLICAND_WIDTH + 1;
  localparam int TERM_ROWS    = DIGITS + 1;
  localparam int INPUT_ROWS   = TERMS * TERM_ROWS + 2;
  localparam int LEVELS       = tree_levels();
  localparam int TOTAL_ROWS   = row_offset(LEVELS) + 2;
  localparam int CONSTANT_ROW = TERMS * TERM_ROWS;
  localparam int ADDEND_ROW   = TERMS * TERM_ROWS + 1;

  function automatic int rows_at(int level);
    int count;
    count = INPUT_ROWS;
    for (int step = 0; step < level; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int tree_levels();
    int count;
    int level;
    count = INPUT_ROWS;
    level = 0;
    while (count > 2) begin
      count = count - count / 3;
      level = level + 1;
    end
    return level;
  endfunction

  function automatic int row_offset(int level);
    int offset;
    offset = 0;
    for (int step = 0; step < level; step++) begin
      offset = offset + rows_at(step);
    end
    return offset;
  endfunction

  // Each partial product has its sign bit inverted, and this row subtracts
  // the weight of every such bit, so no row needs sign extension.
  function automatic logic [RESULT_WIDTH-1:0] sign_correction();
    logic [RESULT_WIDTH-1:0] total;
    total = '0;
    for (int term = 0; term < TERMS; term++) begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        total = total - (RESULT_WIDTH'(1) << (MULTIPLICAND_WIDTH + 2 * digit));
      end
    end
    return total;
  endfunction

  // ==========================================================================
  // Stage 1: recoding, partial products, carry-save tree
  // ==========================================================================

  logic [TOTAL_ROWS*RESULT_WIDTH-1:0] rows;

  for (genvar term = 0; term < TERMS; term++) begin : g_term
    logic [2*DIGITS:0]    recoded_source;
    logic [ROW_WIDTH-1:0] single_multiple;
    logic [ROW_WIDTH-1:0] double_multiple;
    logic [DIGITS-1:0]    negative;

    assign recoded_source  = {(2*DIGITS)'(signed'(multiplier[term])), 1'b0};
    assign single_multiple = {multiplicand[term][MULTIPLICAND_WIDTH-1], multiplicand[term]};
    assign double_multiple = {multiplicand[term], 1'b0};

    // radix-4 Booth recoding, as in Analysis of Booth's Multiplier Algorithm
    // vs Array Multiplier Algorithm and their FPGA Implementation, section 2.3.5
    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
      localparam int ROW = term * TERM_ROWS + digit;

      logic [2:0]              group;
      logic                    select_single;
      logic                    select_double;
      logic [ROW_WIDTH-1:0]    magnitude;
      logic [ROW_WIDTH-1:0]    partial;
      logic [RESULT_WIDTH-1:0] placed;

      assign group           = recoded_source[2*digit +: 3];
      assign select_single   = group[1] ^ group[0];
      assign select_double   = (group == 3'b100) || (group == 3'b011);
      assign negative[digit] = group[2];

      always_comb begin
        magnitude = '0;
        if (select_single) begin
          magnitude = single_multiple;
        end
        if (select_double) begin
          magnitude = double_multiple;
        end
      end

      assign partial = magnitude ^ {ROW_WIDTH{negative[digit]}};
      assign placed  = RESULT_WIDTH'({~partial[ROW_WIDTH-1], partial[ROW_WIDTH-2:0]}) << (2 * digit);

      // The previous digit's negation bit fills the gap below this row
      if (digit == 0) begin : g_first
        assign rows[ROW*RESULT_WIDTH +: RESULT_WIDTH] = placed;
      end else begin : g_next
        assign rows[ROW*RESULT_WIDTH +: RESULT_WIDTH] = placed | (RESULT_WIDTH'(negative[digit-1]) << (2 * digit - 2));
      end
    end

    assign rows[(term*TERM_ROWS+DIGITS)*RESULT_WIDTH +: RESULT_WIDTH] =
      RESULT_WIDTH'(negative[DIGITS-1]) << (2 * DIGITS - 2);
  end

  assign rows[CONSTANT_ROW*RESULT_WIDTH +: RESULT_WIDTH] = sign_correction();
  assign rows[ADDEND_ROW*RESULT_WIDTH   +: RESULT_WIDTH] = addend;

  // 3:2 compressor levels
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT  = rows_at(level);
    localparam int GROUPS = COUNT / 3;
    localparam int SOURCE = row_offset(level);
    localparam int TARGET = row_offset(level + 1);

    for (genvar group = 0; group < GROUPS; group++) begin : g_compress
      logic [RESULT_WIDTH-1:0] first;
      logic [RESULT_WIDTH-1:0] second;
      logic [RESULT_WIDTH-1:0] third;
      logic [RESULT_WIDTH-2:0] majority;

      assign first    = rows[(SOURCE+3*group)*RESULT_WIDTH   +: RESULT_WIDTH];
      assign second   = rows[(SOURCE+3*group+1)*RESULT_WIDTH +: RESULT_WIDTH];
      assign third    = rows[(SOURCE+3*group+2)*RESULT_WIDTH +: RESULT_WIDTH];
      assign majority = (RESULT_WIDTH-1)'((first & second) | (first & third) | (second & third));

      assign rows[(TARGET+2*group)*RESULT_WIDTH   +: RESULT_WIDTH] = first ^ second ^ third;
      assign rows[(TARGET+2*group+1)*RESULT_WIDTH +: RESULT_WIDTH] = {majority, 1'b0};
    end

    for (genvar rest = 0; rest < COUNT % 3; rest++) begin : g_pass
      assign rows[(TARGET+2*GROUPS+rest)*RESULT_WIDTH +: RESULT_WIDTH] =
        rows[(SOURCE+3*GROUPS+rest)*RESULT_WIDTH +: RESULT_WIDTH];
    end
  end

  // Each stage has a clock of its own, which the user gates to the cycles
  // in which the stage must load
  logic [RESULT_WIDTH-1:0] sum_q;
  logic [RESULT_WIDTH-1:0] carry_q;

  always_ff @(posedge partial_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_q   <= '0;
      carry_q <= '0;
    end else begin
      sum_q   <= rows[(TOTAL_ROWS-2)*RESULT_WIDTH +: RESULT_WIDTH];
      carry_q <= rows[(TOTAL_ROWS-1)*RESULT_WIDTH +: RESULT_WIDTH];
    end
  end

  // ==========================================================================
  // Stage 2: carry-propagate addition
  // ==========================================================================

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else begin
      result <= sum_q + carry_q;
    end
  end

endmodule
