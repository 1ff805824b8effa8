// ============================================================================
// chroma_halfband.sv : half-band chroma decimation of one input row
// ============================================================================

module chroma_halfband (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // drop every word already taken
  input  logic         flush,

  // accepted input words
  input  logic         in_valid,
  input  logic [159:0] in_data,
  input  logic         in_row_start,
  input  logic         in_frame_start,
  input  logic         in_row_last,

  // row-store words
  output logic         out_valid,
  output logic [119:0] out_word,
  output logic         out_row_start,
  output logic         out_frame_start
);

  // ==========================================================================
  // Input samples
  // ==========================================================================

  logic [3:0][9:0] in_cb;
  logic [3:0][9:0] in_cr;

  for (genvar i = 0; i < 4; i++) begin : g_input
    assign in_cb[i] = in_data[40*i+19 -: 10];
    assign in_cr[i] = in_data[40*i+39 -: 10];
  end

  // ==========================================================================
  // Pending word
  // ==========================================================================

  // A word waits here until the next word of its row brings s[4w+5], or for
  // one cycle when it is the last word of the row.
  logic            pending_valid;
  logic            pending_last;
  logic            pending_row_start;
  logic            pending_frame_start;
  logic [7:0][9:0] pending_luma;
  logic [3:0][9:0] pending_cb;
  logic [3:0][9:0] pending_cr;
  logic [1:0][9:0] pending_left_cb;
  logic [1:0][9:0] pending_left_cr;
  logic            pending_clk;

  logic            complete;
  logic            right_clamp;
  logic [9:0]      right_cb;
  logic [9:0]      right_cr;

  assign complete    = pending_valid & (pending_last | in_valid);
  assign right_clamp = pending_last | in_row_start;
  assign right_cb    = right_clamp ? pending_cb[3] : in_cb[1];
  assign right_cr    = right_clamp ? pending_cr[3] : in_cr[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (in_valid) begin
      pending_valid <= 1'b1;
    end else if (complete | flush) begin
      pending_valid <= 1'b0;
    end
  end

  // The registers of this filter are clocked only when they load. Each load
  // condition stays on D as well, because test mode opens the gates while
  // the domain keeps running.
  clock_gate u_gate_pending (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gclk        (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_last        <= 1'b0;
      pending_row_start   <= 1'b0;
      pending_frame_start <= 1'b0;
      pending_luma        <= '0;
      pending_cb          <= '0;
      pending_cr          <= '0;
      pending_left_cb     <= '0;
      pending_left_cr     <= '0;
    end else begin
      if (in_valid) begin
        pending_last        <= in_row_last;
        pending_row_start   <= in_row_start;
        pending_frame_start <= in_frame_start;
        pending_luma[0]     <= in_data[9:0];
        pending_luma[1]     <= in_data[29:20];
        pending_luma[2]     <= in_data[49:40];
        pending_luma[3]     <= in_data[69:60];
        pending_luma[4]     <= in_data[89:80];
        pending_luma[5]     <= in_data[109:100];
        pending_luma[6]     <= in_data[129:120];
        pending_luma[7]     <= in_data[149:140];
        pending_cb          <= in_cb;
        pending_cr          <= in_cr;
      end

      // left neighbours s[4w-3] and s[4w-1], clamped to s[0] at the row start
      if (in_valid & in_row_start) begin
        pending_left_cb <= {in_cb[0], in_cb[0]};
        pending_left_cr <= {in_cr[0], in_cr[0]};
      end else if (in_valid) begin
        pending_left_cb <= {pending_cb[3], pending_cb[1]};
        pending_left_cr <= {pending_cr[3], pending_cr[1]};
      end
    end
  end

  // ==========================================================================
  // Filter sums
  // ==========================================================================

  // (-s[2m-3] + 9 s[2m-1] + 16 s[2m] + 9 s[2m+1] - s[2m+3] + 16) >> 5 in
  // 12-bit two's complement
  function automatic logic [11:0] halfband_sum(
    input logic [9:0] outer_left,
    input logic [9:0] inner_left,
    input logic [9:0] centre,
    input logic [9:0] inner_right,
    input logic [9:0] outer_right
  );
    logic [10:0] inner;
    logic [10:0] outer;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [16:0] total;
    /* verilator lint_on UNUSEDSIGNAL */
    inner = {1'b0, inner_left} + {1'b0, inner_right};
    outer = {1'b0, outer_left} + {1'b0, outer_right};
    total = {3'b000, centre, 4'b0000} + {3'b000, inner, 3'b000} + {6'b000000, inner} + 17'd16 - {6'b000000, outer};
    return total[16:5];
  endfunction

  logic            sum_valid;
  logic            sum_row_start;
  logic            sum_frame_start;
  logic [7:0][9:0] sum_luma;
  logic [11:0]     sum_cb_even;
  logic [11:0]     sum_cb_odd;
  logic [11:0]     sum_cr_even;
  logic [11:0]     sum_cr_odd;
  logic            sum_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= complete & ~flush;
    end
  end

  clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (complete),
    .test_enable (test_enable),
    .gclk        (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_row_start   <= 1'b0;
      sum_frame_start <= 1'b0;
      sum_luma        <= '0;
      sum_cb_even     <= '0;
      sum_cb_odd      <= '0;
      sum_cr_even     <= '0;
      sum_cr_odd      <= '0;
    end else if (complete) begin
      sum_row_start   <= pending_row_start;
      sum_frame_start <= pending_frame_start;
      sum_luma        <= pending_luma;
      sum_cb_even     <= halfband_sum(pending_left_cb[0], pending_left_cb[1], pending_cb[0], pending_cb[1], pending_cb[3]);
      sum_cb_odd      <= halfband_sum(pending_left_cb[1], pending_cb[1], pending_cb[2], pending_cb[3], right_cb);
      sum_cr_even     <= halfband_sum(pending_left_cr[0], pending_left_cr[1], pending_cr[0], pending_cr[1], pending_cr[3]);
      sum_cr_odd      <= halfband_sum(pending_left_cr[1], pending_cr[1], pending_cr[2], pending_cr[3], right_cr);
    end
  end

  // ==========================================================================
  // Shift, clip and output word
  // ==========================================================================

  // -64 .. 1087 to 0 .. 1023
  function automatic logic [9:0] clip(input logic [11:0] scaled);
    if (scaled[11]) begin
      return 10'd0;
    end
    if (scaled[10]) begin
      return 10'd1023;
    end
    return scaled[9:0];
  endfunction

  logic out_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= sum_valid & ~flush;
    end
  end

  clock_gate u_gate_out (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (test_enable),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_word        <= '0;
      out_row_start   <= 1'b0;
      out_frame_start <= 1'b0;
    end else if (sum_valid) begin
      out_word        <= {clip(sum_cr_odd), clip(sum_cr_even), clip(sum_cb_odd), clip(sum_cb_even), sum_luma};
      out_row_start   <= sum_row_start;
      out_frame_start <= sum_frame_start;
    end
  end

endmodule
