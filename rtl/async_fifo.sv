// ============================================================================
// async_fifo.sv : dual-clock FIFO with flush handshake
// ============================================================================

module async_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 32
) (
  // Write side
  input  logic                   wr_clk,
  input  logic                   wr_rst_n,
  input  logic                   test_enable,
  input  logic                   wr_en,
  input  logic [WIDTH-1:0]       wr_data,
  input  logic                   wr_publish,
  input  logic                   wr_discard,
  output logic [$clog2(DEPTH):0] wr_free,
  output logic                   wr_active,
  output logic                   wr_flush,
  input  logic                   wr_busy,

  // Read side
  input  logic                   rd_clk,
  input  logic                   rd_rst_n,
  input  logic                   rd_en,
  output logic [WIDTH-1:0]       rd_data,
  output logic [$clog2(DEPTH):0] rd_count,
  output logic                   rd_active,
  output logic                   rd_flush,
  input  logic                   rd_busy
);

  localparam int ADDRESS_WIDTH = $clog2(DEPTH);
  localparam int POINTER_WIDTH = ADDRESS_WIDTH + 1;

  typedef logic [POINTER_WIDTH-1:0] pointer_t;

  function automatic pointer_t to_gray(pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t from_gray(pointer_t value);
    pointer_t result;
    result[POINTER_WIDTH-1] = value[POINTER_WIDTH-1];
    for (int i = POINTER_WIDTH - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // Write side state
  logic             wr_request;
  logic             wr_acknowledge;
  logic             wr_seen_rd_request;
  logic             wr_seen_rd_acknowledge;
  pointer_t         wr_pointer;
  pointer_t         wr_committed;
  pointer_t         wr_sent;
  pointer_t         wr_sent_gray;
  pointer_t         wr_seen_rd_gray;
  pointer_t         wr_seen_rd_pointer;
  pointer_t         wr_used;
  logic             wr_accept;
  pointer_t         wr_pointer_written;
  pointer_t         wr_pointer_next;
  pointer_t         wr_committed_next;
  pointer_t         wr_sent_next;
  logic             wr_clear;
  logic [DEPTH-1:0] storage_enable;
  logic [DEPTH-1:0] storage_clk;

  // Every entry has its own gated clock, which lint reports as multiple
  // drivers. The entries are a packed array, so that they stay flops for
  // tools that cannot map a memory written on several clocks.
  /* verilator lint_off MULTIDRIVEN */
  logic [DEPTH-1:0][WIDTH-1:0] storage;
  /* verilator lint_on MULTIDRIVEN */

  // Read side state
  logic             rd_request;
  logic             rd_acknowledge;
  logic             rd_seen_wr_request;
  logic             rd_seen_wr_acknowledge;
  pointer_t         rd_pointer;
  pointer_t         rd_pointer_gray;
  pointer_t         rd_pointer_next;
  pointer_t         rd_seen_wr_gray;
  pointer_t         rd_seen_wr_pointer;
  logic             rd_accept;
  logic             rd_clear;
  logic [DEPTH-1:0] rd_select;

  // ==========================================================================
  // Write side
  // ==========================================================================

  // Handshake
  sync_2ff #(
    .WIDTH       (2),
    .RESET_VALUE (2'b00)
  ) u_wr_sync_handshake (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     ({rd_request, rd_acknowledge}),
    .q     ({wr_seen_rd_request, wr_seen_rd_acknowledge})
  );

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_request     <= 1'b1;
      wr_acknowledge <= 1'b0;
    end else begin
      wr_request     <= wr_request & ~wr_seen_rd_acknowledge;
      wr_acknowledge <= wr_seen_rd_request & (wr_acknowledge | ~wr_busy);
    end
  end

  assign wr_active = ~wr_request & ~wr_acknowledge & ~wr_seen_rd_request & ~wr_seen_rd_acknowledge;
  assign wr_flush  = wr_seen_rd_request;

  // Free entries
  sync_2ff #(
    .WIDTH       (POINTER_WIDTH),
    .RESET_VALUE ('0)
  ) u_wr_sync_pointer (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_pointer_gray),
    .q     (wr_seen_rd_gray)
  );

  assign wr_seen_rd_pointer = from_gray(wr_seen_rd_gray);
  assign wr_used            = wr_pointer - wr_seen_rd_pointer;
  assign wr_free            = wr_active ? (POINTER_WIDTH'(DEPTH) - wr_used) : '0;

  // Pointer update
  // Discard wins over a write or publish in the same cycle. The pointer sent
  // to the read side advances by one per cycle toward the committed pointer,
  // so a publish of several words never changes more than one Gray bit at a
  // time.
  assign wr_accept          = wr_en & (wr_free != '0);
  assign wr_pointer_written = wr_pointer + POINTER_WIDTH'(wr_accept);

  always_comb begin
    if (wr_discard) begin
      wr_pointer_next   = wr_committed;
      wr_committed_next = wr_committed;
    end else if (wr_publish) begin
      wr_pointer_next   = wr_pointer_written;
      wr_committed_next = wr_pointer_written;
    end else begin
      wr_pointer_next   = wr_pointer_written;
      wr_committed_next = wr_committed;
    end
  end

  assign wr_sent_next = wr_sent + POINTER_WIDTH'(wr_sent != wr_committed_next);

  // Pointer clear
  // Each side clears its pointers while it acknowledges the other side's
  // request, and once more when its own request is acknowledged.
  assign wr_clear = wr_acknowledge | (wr_request & wr_seen_rd_acknowledge);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_pointer   <= '0;
      wr_committed <= '0;
      wr_sent      <= '0;
    end else if (wr_clear) begin
      wr_pointer   <= '0;
      wr_committed <= '0;
      wr_sent      <= '0;
    end else if (wr_active) begin
      wr_pointer   <= wr_pointer_next;
      wr_committed <= wr_committed_next;
      wr_sent      <= wr_sent_next;
    end
  end

  // Crossing pointer and storage
  // These flops have no reset. A reset of this side must not change what the
  // read side sees before that side has stopped on the flush request, or it
  // could take a torn pointer or cleared words as published data. The
  // handshake clears the pointer instead.
  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_sent_gray <= '0;
    end else if (wr_active) begin
      wr_sent_gray <= to_gray(wr_sent_next);
    end
  end

  // Each entry is clocked only in the cycle that writes it. The write
  // condition stays on D too, because test mode opens every gate while the
  // domains keep running, and the entries must then hold as before.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_storage
    assign storage_enable[entry] = wr_accept & (wr_pointer[ADDRESS_WIDTH-1:0] == ADDRESS_WIDTH'(entry));

    clock_gate u_gate_storage (
      .clk         (wr_clk),
      .enable      (storage_enable[entry]),
      .test_enable (test_enable),
      .gclk        (storage_clk[entry])
    );

    always_ff @(posedge storage_clk[entry]) begin
      if (storage_enable[entry]) begin
        storage[entry] <= wr_data;
      end
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  // Handshake
  sync_2ff #(
    .WIDTH       (2),
    .RESET_VALUE (2'b00)
  ) u_rd_sync_handshake (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     ({wr_request, wr_acknowledge}),
    .q     ({rd_seen_wr_request, rd_seen_wr_acknowledge})
  );

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_request     <= 1'b1;
      rd_acknowledge <= 1'b0;
    end else begin
      rd_request     <= rd_request & ~rd_seen_wr_acknowledge;
      rd_acknowledge <= rd_seen_wr_request & (rd_acknowledge | ~rd_busy);
    end
  end

  assign rd_active = ~rd_request & ~rd_acknowledge & ~rd_seen_wr_request & ~rd_seen_wr_acknowledge;
  assign rd_flush  = rd_seen_wr_request;

  // Published words
  sync_2ff #(
    .WIDTH       (POINTER_WIDTH),
    .RESET_VALUE ('0)
  ) u_rd_sync_pointer (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_sent_gray),
    .q     (rd_seen_wr_gray)
  );

  assign rd_seen_wr_pointer = from_gray(rd_seen_wr_gray);
  assign rd_count           = rd_active ? (rd_seen_wr_pointer - rd_pointer) : '0;

  // Pointer update
  assign rd_accept       = rd_en & (rd_count != '0);
  assign rd_pointer_next = rd_pointer + POINTER_WIDTH'(rd_accept);

  assign rd_clear = rd_acknowledge | (rd_request & rd_seen_wr_acknowledge);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_pointer <= '0;
    end else if (rd_clear) begin
      rd_pointer <= '0;
    end else if (rd_active) begin
      rd_pointer <= rd_pointer_next;
    end
  end

  // Crossing pointer
  // No reset, for the same reason as the write side's pointer.
  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_pointer_gray <= '0;
    end else if (rd_active) begin
      rd_pointer_gray <= to_gray(rd_pointer_next);
    end
  end

  // Read data
  // Storage is clocked by wr_clk. A word is read only after its pointer has
  // crossed through the synchronizer, so it has been stable for two read
  // clocks. The entry is chosen by a one-hot register that follows
  // rd_pointer, so no pointer decode sits in front of the wide read mux.
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_select <= DEPTH'(1);
    end else if (rd_clear) begin
      rd_select <= DEPTH'(1);
    end else if (rd_active && rd_accept) begin
      rd_select <= {rd_select[DEPTH-2:0], rd_select[DEPTH-1]};
    end
  end

  always_comb begin
    rd_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      rd_data = rd_data | (storage[entry] & {WIDTH{rd_select[entry]}});
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The checks sample the resets, which lint would otherwise report as a
  // reset used both ways.
  /* verilator lint_off SYNCASYNCNET */

  sent_pointer_steps_by_one : assert property (
    @(posedge wr_clk) disable iff (!wr_rst_n)
    !$past(wr_active) || ($countones(wr_sent_gray ^ $past(wr_sent_gray)) <= 1)
  );

  written_words_fit : assert property (
    @(posedge wr_clk) disable iff (!wr_rst_n)
    !wr_active || (wr_used <= POINTER_WIDTH'(DEPTH))
  );

  read_select_follows_pointer : assert property (
    @(posedge rd_clk) disable iff (!rd_rst_n)
    rd_select == DEPTH'(1) << rd_pointer[ADDRESS_WIDTH-1:0]
  );

  published_words_fit : assert property (
    @(posedge rd_clk) disable iff (!rd_rst_n)
    !rd_active || (rd_count <= POINTER_WIDTH'(DEPTH))
  );

  /* verilator lint_on SYNCASYNCNET */

endmodule
