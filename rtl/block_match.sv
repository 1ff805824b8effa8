// ============================================================================
// block_match.sv : eight-pixel offset search of the temporal stage
// ============================================================================

module block_match (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             clear,

  // one pixel pair x0 = 2m, x0 + 1
  input  logic             step,
  input  logic             step_first,
  input  logic             step_last,
  input  logic             step_blend,
  input  logic             step_bank,
  input  logic [9:0]       luma_even,
  input  logic [9:0]       luma_odd,
  input  logic [17:0][9:0] prev_luma,          // PY at x0 - 8 .. x0 + 9

  // result of a block, valid for one cycle
  output logic             result_valid,
  output logic             result_bank,
  output logic [4:0]       result_weight,
  output logic [4:0]       result_luma_index,  // 8 + o*
  output logic [4:0]       result_chroma_index // 8 + oc
);

  // ==========================================================================
  // Candidate order
  // ==========================================================================

  // Candidate i is offset 0 for i = 0, -(i + 1) / 2 for odd i and i / 2 for
  // even i, so ties go to the lower candidate.
  function automatic int candidate_slot(input int i);
    if (i == 0) begin
      return 8;
    end else if (i % 2 == 1) begin
      return 8 - (i + 1) / 2;
    end else begin
      return 8 + i / 2;
    end
  endfunction

  // ==========================================================================
  // Absolute differences
  // ==========================================================================

  logic [16:0][10:0] pair_sad;
  logic              valid_1;
  logic              first_1;
  logic              last_1;
  logic              blend_1;
  logic              bank_1;
  logic              pair_sad_clk;

  function automatic logic [9:0] absolute_difference(input logic [9:0] left, input logic [9:0] right);
    absolute_difference = (left >= right) ? left - right : right - left;
  endfunction

  // Gated blocks keep their load conditions, because test mode opens every
  // gate while a line may still be in progress.
  clock_gate u_gate_pair_sad (
    .clk         (clk),
    .enable      (step),
    .test_enable (test_enable),
    .gclk        (pair_sad_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= step & ~clear;
    end
  end

  always_ff @(posedge pair_sad_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_sad <= '0;
      first_1  <= 1'b0;
      last_1   <= 1'b0;
      blend_1  <= 1'b0;
      bank_1   <= 1'b0;
    end else if (step) begin
      for (int o = 0; o < 17; o++) begin
        pair_sad[o] <= 11'(absolute_difference(luma_even, prev_luma[o])) + 11'(absolute_difference(luma_odd, prev_luma[o+1]));
      end
      first_1 <= step_first;
      last_1  <= step_last;
      blend_1 <= step_blend;
      bank_1  <= step_bank;
    end
  end

  // ==========================================================================
  // Block sums
  // ==========================================================================

  // A sum of 512 or more gives a = 0, so the candidates are limited to 512
  // before the search. Below 512 the order is exact, and at 512 the chosen
  // offset no longer changes the output.
  logic [16:0][12:0] block_sad;
  logic [16:0][12:0] total;
  logic [16:0][9:0]  score;
  logic              valid_2;
  logic              blend_2;
  logic              bank_2;
  logic              score_enable;
  logic              block_sad_clk;
  logic              score_clk;

  always_comb begin
    for (int o = 0; o < 17; o++) begin
      total[o] = (first_1 ? 13'd0 : block_sad[o]) + 13'(pair_sad[o]);
    end
  end

  assign score_enable = valid_1 & last_1;

  clock_gate u_gate_block_sad (
    .clk         (clk),
    .enable      (valid_1),
    .test_enable (test_enable),
    .gclk        (block_sad_clk)
  );

  clock_gate u_gate_score (
    .clk         (clk),
    .enable      (score_enable),
    .test_enable (test_enable),
    .gclk        (score_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1 & last_1 & ~clear;
    end
  end

  always_ff @(posedge block_sad_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_sad <= '0;
    end else if (valid_1) begin
      block_sad <= total;
    end
  end

  always_ff @(posedge score_clk or negedge rst_n) begin
    if (!rst_n) begin
      score   <= '0;
      blend_2 <= 1'b0;
      bank_2  <= 1'b0;
    end else if (score_enable) begin
      for (int o = 0; o < 17; o++) begin
        score[o] <= (total[o] >= 13'd512) ? 10'd512 : total[o][9:0];
      end
      blend_2 <= blend_1;
      bank_2  <= bank_1;
    end
  end

  // ==========================================================================
  // Least sum, two levels a stage
  // ==========================================================================

  logic [16:0][9:0] level_0_score;
  logic [16:0][4:0] level_0_index;
  logic [8:0][9:0]  level_1_score;
  logic [8:0][4:0]  level_1_index;
  logic [4:0][9:0]  level_2_score;
  logic [4:0][4:0]  level_2_index;
  logic [4:0][9:0]  stage_3_score;
  logic [4:0][4:0]  stage_3_index;
  logic [2:0][9:0]  level_3_score;
  logic [2:0][4:0]  level_3_index;
  logic [1:0][9:0]  level_4_score;
  logic [1:0][4:0]  level_4_index;
  logic [1:0][9:0]  stage_4_score;
  logic [1:0][4:0]  stage_4_index;
  logic [9:0]       best_score;
  logic [4:0]       best_index;
  logic             valid_3;
  logic             blend_3;
  logic             bank_3;
  logic             valid_4;
  logic             blend_4;
  logic             bank_4;
  logic             stage_3_clk;
  logic             stage_4_clk;

  always_comb begin
    for (int i = 0; i < 17; i++) begin
      level_0_score[i] = score[candidate_slot(i)];
      level_0_index[i] = 5'(i);
    end

    for (int i = 0; i < 8; i++) begin
      if (level_0_score[2*i+1] < level_0_score[2*i]) begin
        level_1_score[i] = level_0_score[2*i+1];
        level_1_index[i] = level_0_index[2*i+1];
      end else begin
        level_1_score[i] = level_0_score[2*i];
        level_1_index[i] = level_0_index[2*i];
      end
    end
    level_1_score[8] = level_0_score[16];
    level_1_index[8] = level_0_index[16];

    for (int i = 0; i < 4; i++) begin
      if (level_1_score[2*i+1] < level_1_score[2*i]) begin
        level_2_score[i] = level_1_score[2*i+1];
        level_2_index[i] = level_1_index[2*i+1];
      end else begin
        level_2_score[i] = level_1_score[2*i];
        level_2_index[i] = level_1_index[2*i];
      end
    end
    level_2_score[4] = level_1_score[8];
    level_2_index[4] = level_1_index[8];
  end

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      if (stage_3_score[2*i+1] < stage_3_score[2*i]) begin
        level_3_score[i] = stage_3_score[2*i+1];
        level_3_index[i] = stage_3_index[2*i+1];
      end else begin
        level_3_score[i] = stage_3_score[2*i];
        level_3_index[i] = stage_3_index[2*i];
      end
    end
    level_3_score[2] = stage_3_score[4];
    level_3_index[2] = stage_3_index[4];

    if (level_3_score[1] < level_3_score[0]) begin
      level_4_score[0] = level_3_score[1];
      level_4_index[0] = level_3_index[1];
    end else begin
      level_4_score[0] = level_3_score[0];
      level_4_index[0] = level_3_index[0];
    end
    level_4_score[1] = level_3_score[2];
    level_4_index[1] = level_3_index[2];
  end

  always_comb begin
    if (stage_4_score[1] < stage_4_score[0]) begin
      best_score = stage_4_score[1];
      best_index = stage_4_index[1];
    end else begin
      best_score = stage_4_score[0];
      best_index = stage_4_index[0];
    end
  end

  clock_gate u_gate_stage_3 (
    .clk         (clk),
    .enable      (valid_2),
    .test_enable (test_enable),
    .gclk        (stage_3_clk)
  );

  clock_gate u_gate_stage_4 (
    .clk         (clk),
    .enable      (valid_3),
    .test_enable (test_enable),
    .gclk        (stage_4_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
    end else begin
      valid_3 <= valid_2 & ~clear;
      valid_4 <= valid_3 & ~clear;
    end
  end

  always_ff @(posedge stage_3_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_3_score <= '0;
      stage_3_index <= '0;
      blend_3       <= 1'b0;
      bank_3        <= 1'b0;
    end else if (valid_2) begin
      stage_3_score <= level_2_score;
      stage_3_index <= level_2_index;
      blend_3       <= blend_2;
      bank_3        <= bank_2;
    end
  end

  always_ff @(posedge stage_4_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_4_score <= '0;
      stage_4_index <= '0;
      blend_4       <= 1'b0;
      bank_4        <= 1'b0;
    end else if (valid_3) begin
      stage_4_score <= level_4_score;
      stage_4_index <= level_4_index;
      blend_4       <= blend_3;
      bank_4        <= bank_3;
    end
  end

  // ==========================================================================
  // Offsets and blend factor
  // ==========================================================================

  // The chroma offset is o* with its magnitude rounded down to even, so that
  // Cb stays on Cb and Cr on Cr.
  logic [3:0] magnitude;
  logic [3:0] chroma_magnitude;
  logic       negative;

  assign magnitude        = 4'((6'(best_index) + 6'd1) >> 1);
  assign chroma_magnitude = {magnitude[3:1], 1'b0};
  assign negative         = best_index[0];

  // The result is decoded from the last stage's registers, and the temporal
  // stage stores it by block parity.
  assign result_valid        = valid_4 & ~clear;
  assign result_bank         = bank_4;
  assign result_weight       = blend_4 ? 5'd16 - 5'(best_score >> 5) : 5'd0;
  assign result_luma_index   = negative ? 5'd8 - 5'(magnitude) : 5'd8 + 5'(magnitude);
  assign result_chroma_index = negative ? 5'd8 - 5'(chroma_magnitude) : 5'd8 + 5'(chroma_magnitude);

endmodule
