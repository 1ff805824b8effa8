// ============================================================================
// vin_capture.sv : video input registers, row marks and overflow drop
// ============================================================================

module vin_capture (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // video in
  input  logic [159:0] vin_data,
  input  logic         vin_valid,
  input  logic         vin_sof,
  input  logic         vin_sol,

  // input FIFO write side
  output logic         fifo_write,
  output logic [121:0] fifo_data,
  input  logic [3:0]   fifo_free,
  input  logic         fifo_active,
  input  logic         fifo_flush,
  output logic         fifo_busy,

  output logic         overflow_pulse
);

  localparam int ROW_WORDS = 480;

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic [159:0] data_q;
  logic         valid_q;
  logic         sof_q;
  logic         sol_q;

  // data_q has no clock gate. Its only qualifier is vin_valid at the pin,
  // and a gate enable straight from an input port would leave the gate's
  // setup to the source's output timing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q  <= '0;
      valid_q <= 1'b0;
      sof_q   <= 1'b0;
      sol_q   <= 1'b0;
    end else begin
      data_q  <= vin_data;
      valid_q <= vin_valid;
      sof_q   <= vin_sof;
      sol_q   <= vin_sol;
    end
  end

  // ==========================================================================
  // Word acceptance
  // ==========================================================================

  logic       synced;
  logic [8:0] word_next;
  logic [8:0] word_index;
  logic       row_start;
  logic       in_row;
  logic       open;
  logic       accept;
  logic       overflow;
  logic       restart;

  logic         out_valid;
  logic [119:0] out_word;
  logic         out_row_start;
  logic         out_frame_start;

  // The FIFO is open only while its write side is active. A flush from the
  // core side drops the frame in progress like an overflow, without the
  // status pulse.
  assign open       = fifo_active & ~fifo_flush;
  assign overflow   = out_valid & open & (fifo_free == 4'd0);
  assign restart    = ~open | overflow;
  assign row_start  = sol_q | sof_q;
  assign word_index = row_start ? 9'd0 : word_next;
  assign in_row     = word_index < 9'(ROW_WORDS);
  assign accept     = valid_q & open & (sof_q | (synced & ~overflow & in_row));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced    <= 1'b0;
      word_next <= '0;
    end else begin
      if (accept & sof_q) begin
        synced <= 1'b1;
      end else if (restart) begin
        synced <= 1'b0;
      end

      if (accept) begin
        word_next <= word_index + 9'd1;
      end
    end
  end

  // ==========================================================================
  // Half-band filter
  // ==========================================================================

  chroma_halfband u_halfband (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .flush           (restart),
    .in_valid        (accept),
    .in_data         (data_q),
    .in_row_start    (row_start),
    .in_frame_start  (sof_q),
    .in_row_last     (word_index == 9'(ROW_WORDS - 1)),
    .out_valid       (out_valid),
    .out_word        (out_word),
    .out_row_start   (out_row_start),
    .out_frame_start (out_frame_start)
  );

  // ==========================================================================
  // FIFO write
  // ==========================================================================

  // A word that finds the FIFO full is dropped, and so is every word after
  // it up to the next vin_sof.
  assign fifo_write = out_valid & open & (fifo_free != 4'd0);
  assign fifo_data  = {out_row_start, out_frame_start, out_word};
  assign fifo_busy  = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_pulse <= 1'b0;
    end else begin
      overflow_pulse <= overflow;
    end
  end

endmodule
