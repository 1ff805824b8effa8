// ============================================================================
// axi_read_stream.sv : line reads as bursts into a reserved FIFO
// ============================================================================

module axi_read_stream (
  input  logic        clk,
  input  logic        rst_n,

  // configuration
  input  logic [18:0] fb_base,
  input  logic [18:0] fb_stride,

  // line command FIFO, read side
  output logic        cmd_rd_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] cmd_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]  cmd_rd_count,
  input  logic        cmd_rd_active,
  input  logic        cmd_rd_flush,
  output logic        cmd_rd_busy,

  // data FIFO, write side
  output logic        data_wr_en,
  output logic [63:0] data_wr_data,
  input  logic [5:0]  data_wr_free,
  input  logic        data_wr_active,
  input  logic        data_wr_flush,
  output logic        data_wr_busy,

  // burst to the AR channel
  output logic        burst_request,
  output logic [31:0] burst_address,
  input  logic        burst_grant,

  // R beats routed to this stream
  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic        beat_last
);

  localparam logic [5:0] LAST_BURST   = 6'd39;
  localparam logic [6:0] BURST_BEATS  = 7'd16;
  localparam logic [1:0] BURST_LIMIT  = 2'd2;
  localparam logic [1:0] SETTLE_LIMIT = 2'd2;

  logic        stream_ready;
  logic        line_valid;
  logic [2:0]  line_buffer;
  logic [9:0]  line_number;
  logic [5:0]  line_burst;
  logic [1:0]  line_settle;
  logic [18:0] line_address;
  logic [1:0]  bursts_outstanding;
  logic [6:0]  beats_reserved;
  logic        beat_expected;
  logic        room_available;
  logic [1:0]  bursts_next;
  logic [6:0]  reserved_next;

  // Stream state
  // A flush on either FIFO abandons the line. Bursts already granted keep
  // data_wr_busy high until their last beat, so the data FIFO is not
  // acknowledged while beats of the old line can still arrive.
  assign stream_ready = cmd_rd_active & data_wr_active & ~cmd_rd_flush & ~data_wr_flush;
  assign cmd_rd_busy  = 1'b0;
  assign data_wr_busy = bursts_outstanding != 2'd0;

  // Line command
  assign cmd_rd_en = stream_ready & ~line_valid & (cmd_rd_count != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid  <= 1'b0;
      line_buffer <= '0;
      line_number <= '0;
      line_burst  <= '0;
      line_settle <= '0;
    end else if (!stream_ready) begin
      line_valid <= 1'b0;
    end else if (cmd_rd_en) begin
      line_valid  <= 1'b1;
      line_buffer <= cmd_rd_data[12:10];
      line_number <= cmd_rd_data[9:0];
      line_burst  <= '0;
      line_settle <= '0;
    end else begin
      if (line_settle != SETTLE_LIMIT) begin
        line_settle <= line_settle + 2'd1;
      end
      if (burst_grant) begin
        line_burst <= line_burst + 6'd1;
        line_valid <= line_burst != LAST_BURST;
      end
    end
  end

  // Burst address
  axi_line_address u_line_address (
    .clk          (clk),
    .rst_n        (rst_n),
    .fb_base      (fb_base),
    .fb_stride    (fb_stride),
    .buffer       (line_buffer),
    .line         (line_number),
    .line_address (line_address)
  );

  assign burst_address = {line_address, line_burst, 7'd0};

  // Room reservation
  // Room for all sixteen beats is reserved at the grant, so every beat can be
  // written when it arrives and RREADY never has to fall.
  assign room_available = {1'b0, data_wr_free} >= beats_reserved + BURST_BEATS;
  assign burst_request  = stream_ready & line_valid & (line_settle == SETTLE_LIMIT)
                        & (bursts_outstanding != BURST_LIMIT) & room_available;

  // Beats
  assign beat_expected = beat_valid & (bursts_outstanding != 2'd0);
  assign data_wr_en    = beat_expected & data_wr_active & ~data_wr_flush;
  assign data_wr_data  = beat_data;

  always_comb begin
    bursts_next   = bursts_outstanding;
    reserved_next = beats_reserved;
    if (beat_expected) begin
      reserved_next = reserved_next - 7'd1;
      if (beat_last) begin
        bursts_next = bursts_next - 2'd1;
      end
    end
    if (burst_grant) begin
      reserved_next = reserved_next + BURST_BEATS;
      bursts_next   = bursts_next + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bursts_outstanding <= '0;
      beats_reserved     <= '0;
    end else begin
      bursts_outstanding <= bursts_next;
      beats_reserved     <= reserved_next;
    end
  end

  // Checks

  // The checks sample the reset, which lint would otherwise report as a
  // reset used both ways.
  /* verilator lint_off SYNCASYNCNET */

  grant_only_on_request : assert property (
    @(posedge clk) disable iff (!rst_n)
    burst_grant |-> burst_request
  );

  reserved_beats_fit : assert property (
    @(posedge clk) disable iff (!rst_n)
    beats_reserved <= 7'd32
  );

  written_beat_has_room : assert property (
    @(posedge clk) disable iff (!rst_n)
    data_wr_en |-> data_wr_free != 6'd0
  );

  /* verilator lint_on SYNCASYNCNET */

endmodule
