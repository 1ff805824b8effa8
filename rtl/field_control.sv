// ============================================================================
// field_control.sv : frame, field and line sequencing of the core
// ============================================================================

module field_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        free_clk,
  input  logic        free_rst_n,

  // core configuration
  input  logic        cfg_enable,
  input  logic        cfg_blend_en,
  input  logic [11:0] cfg_frame_rows,
  input  logic [15:0] cfg_steer_y,
  input  logic [15:0] cfg_steer_c,
  output logic [15:0] steer_y,
  output logic [15:0] steer_c,

  // row store write side
  input  logic        frame_begin,
  input  logic        row_begin,
  input  logic        frame_whole,
  input  logic        input_lost,
  input  logic [11:0] write_row,
  input  logic [2:0]  write_slot,
  output logic [11:0] frame_rows,

  // window feed
  output logic        line_go,
  output logic [1:0]  line_pair_base,
  output logic        line_clamped,
  output logic        line_abort,
  output logic        last_row_done,
  input  logic        line_done,

  // line and field descriptors
  output logic        line_start,
  output logic [9:0]  line_number,
  output logic        line_parity,
  output logic        line_blend,
  output logic [2:0]  line_buffer,
  output logic        line_last,
  output logic [9:0]  line_count,
  output logic        field_start,
  output logic        field_parity,
  output logic        field_blend,
  output logic [2:0]  field_prev_buffer,
  output logic [9:0]  field_lines,
  output logic        field_cut,
  output logic [9:0]  next_line_number,

  // temporal stage and field writer
  input  logic        prev_ready,
  input  logic        writer_idle,

  // field record and done notice, on free_clk
  input  logic        record_update,
  input  logic [15:0] record,
  input  logic        done_update,
  input  logic        done_complete,
  input  logic [2:0]  done_buffer,
  input  logic        done_parity,

  // mem flush seen by the write FIFOs, and both write FIFOs active
  input  logic        wdata_flush,
  input  logic        wcmd_flush,
  input  logic        write_active,

  output logic        field_dropped_pulse
);

  // ==========================================================================
  // Frame being written
  // ==========================================================================

  logic       frame_toggle;
  logic       wframe_open;
  logic       wframe_whole;
  logic       wframe_enable;
  logic [15:0] wframe_steer_y;
  logic [15:0] wframe_steer_c;
  logic [15:0] field_steer_y;
  logic [15:0] field_steer_c;
  logic       wframe_blend_en;
  logic       wframe_parity;
  logic       frame_pending;
  logic       early_end;

  // A frame start before the last word of the frame before it ends that
  // frame early.
  assign early_end = frame_begin & wframe_open & ~wframe_whole;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_toggle    <= 1'b0;
      wframe_open     <= 1'b0;
      wframe_whole    <= 1'b0;
      wframe_enable   <= 1'b0;
      wframe_steer_y  <= 16'h3040;
      wframe_steer_c  <= 16'h2060;
      wframe_blend_en <= 1'b0;
      wframe_parity   <= 1'b0;
      frame_rows      <= 12'd2160;
    end else begin
      if (input_lost) begin
        wframe_open <= 1'b0;
      end else if (frame_begin) begin
        wframe_open <= 1'b1;
      end

      if (frame_begin) begin
        wframe_whole <= 1'b0;
      end else if (frame_whole) begin
        wframe_whole <= 1'b1;
      end

      // parity and configuration of the new frame, frame 0 after reset being
      // a top field
      if (frame_begin) begin
        frame_toggle    <= ~frame_toggle;
        wframe_parity   <= frame_toggle;
        wframe_enable   <= cfg_enable;
        wframe_steer_y  <= cfg_steer_y;
        wframe_steer_c  <= cfg_steer_c;
        wframe_blend_en <= cfg_blend_en;
        frame_rows      <= cfg_frame_rows;
      end
    end
  end

  // ==========================================================================
  // Slot contents
  // ==========================================================================

  // Each slot remembers its row and whether that row belongs to the frame
  // being written or to the one before it, for the overrun check.
  logic [5:0]       slot_current;
  logic [5:0]       slot_previous;
  logic [5:0][11:0] slot_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_current  <= '0;
      slot_previous <= '0;
      slot_row      <= '0;
    end else begin
      for (int s = 0; s < 6; s++) begin
        if (row_begin & (write_slot == 3'(s))) begin
          slot_current[s]  <= 1'b1;
          slot_previous[s] <= 1'b0;
          slot_row[s]      <= write_row;
        end else if (frame_begin) begin
          slot_current[s]  <= 1'b0;
          slot_previous[s] <= slot_current[s];
        end
      end
    end
  end

  // ==========================================================================
  // Field record and buffer choice
  // ==========================================================================

  logic [4:0]  record_wait;
  logic        record_seen;
  logic [5:0]  waiting;
  logic [5:0]  completing;
  logic [5:0]  flushed;
  logic [1:0]  flush_records;
  logic [5:0]  ended_mask;
  logic [5:0]  done_mask;
  logic [5:0]  recorded_mask;
  logic        mem_flush;
  logic        field_end;
  logic        notice_seen;
  logic [2:0]  newest;
  logic        newest_valid;
  logic [2:0]  shown;
  logic        shown_valid;
  logic [2:0]  free_buffer;
  logic        free_found;

  logic        prev_valid;
  logic [2:0]  prev_buffer;
  logic        prev_parity;
  logic [2:0]  buffer;

  // Record, waiting fields and the previous field's notice are kept on the
  // ungated clock, so that nothing that arrives during a root gate stop is
  // lost. The gated logic they follow holds still while the gate is closed.
  assign mem_flush  = wdata_flush | wcmd_flush;
  assign ended_mask = field_end ? 6'(1) << buffer : '0;
  assign done_mask  = done_update ? 6'(1) << done_buffer : '0;

  // newest complete buffers as the record shows them
  assign recorded_mask = (record[3] ? 6'(1) << record[2:0] : '0) | (record[7] ? 6'(1) << record[6:4] : '0);

  // A core reset loses the waiting and completing fields and a done notice
  // that is crossing. Frames are therefore taken only from the first record
  // load that arrives 31 cycles or more after both write FIFOs have ended
  // their flush handshake. The mem side completes no field of before the
  // reset once it has seen the flush request. Such a load left the output
  // side at least 25 cycles after that, and a complete notice reaches the
  // record within six vout_clk cycles, so the load shows every complete
  // field of before the reset.
  always_ff @(posedge free_clk or negedge free_rst_n) begin
    if (!free_rst_n) begin
      record_wait <= '1;
      record_seen <= 1'b0;
    end else begin
      if ((record_wait != '0) & (write_active | (record_wait != '1))) begin
        record_wait <= record_wait - 5'd1;
      end
      if ((record_wait == '0) & record_update) begin
        record_seen <= 1'b1;
      end
    end
  end

  // A field that has ended waits until the mem side reports that all of its
  // responses are in. A complete one then stays barred until the record
  // shows it as newest complete, because the record can arrive after the
  // done notice, or until the next done notice, by which time the output
  // side has either taken it or lost it. A mem flush abandons these fields,
  // but the output side may still have taken the complete notice of one of
  // them, so their buffers stay barred until two record loads made after the
  // flush have arrived.
  always_ff @(posedge free_clk or negedge free_rst_n) begin
    if (!free_rst_n) begin
      waiting       <= '0;
      completing    <= '0;
      flushed       <= '0;
      flush_records <= 2'd2;
    end else if (mem_flush) begin
      waiting       <= '0;
      completing    <= '0;
      flushed       <= flushed | waiting | completing;
      flush_records <= 2'd0;
    end else begin
      waiting <= (waiting | ended_mask) & ~done_mask;
      if (done_update) begin
        completing <= done_complete ? done_mask : '0;
      end else begin
        completing <= completing & ~recorded_mask;
      end
      if (flush_records == 2'd2) begin
        flushed <= '0;
      end else if (record_update) begin
        flush_records <= flush_records + 2'd1;
      end
    end
  end

  always_ff @(posedge free_clk or negedge free_rst_n) begin
    if (!free_rst_n) begin
      notice_seen <= 1'b0;
    end else if (field_end) begin
      notice_seen <= 1'b0;
    end else if (done_update & done_complete & (done_buffer == prev_buffer) & (done_parity == prev_parity)) begin
      notice_seen <= 1'b1;
    end
  end

  assign newest       = wframe_parity ? record[6:4]   : record[2:0];
  assign newest_valid = wframe_parity ? record[7]     : record[3];
  assign shown        = wframe_parity ? record[14:12] : record[10:8];
  assign shown_valid  = wframe_parity ? record[15]    : record[11];

  // lowest buffer of the parity that is neither newest complete, shown,
  // waiting nor completing
  always_comb begin
    logic [2:0] candidate;
    free_buffer = wframe_parity ? 3'd5 : 3'd2;
    free_found  = 1'b0;
    for (int i = 2; i >= 0; i--) begin
      candidate = (wframe_parity ? 3'd3 : 3'd0) + 3'(i);
      if (~(newest_valid & (newest == candidate)) & ~(shown_valid & (shown == candidate))
          & ~waiting[candidate] & ~completing[candidate] & ~flushed[candidate]) begin
        free_buffer = candidate;
        free_found  = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Field state
  // ==========================================================================

  logic        active;
  logic        started;
  logic        parity;
  logic [9:0]  lines;
  logic        blend_en;
  logic        blend;
  logic        current;
  logic        whole;

  logic [9:0]  line_next;
  logic [11:0] first_row_next;
  logic [1:0]  pair_base_next;
  logic        line_busy;
  logic [11:0] first_row_busy;
  logic [11:0] last_row_busy;
  logic [1:0]  settle;

  logic        flush_break;
  logic        accepted;
  logic        stale;
  logic [11:0] need_row;
  logic        slot_needed;
  logic        overrun;
  logic        cut;
  logic        activate;
  logic        clamped_next;
  logic [11:0] last_row_next;
  logic        last_row_begun;
  logic        blend_possible;
  logic        start_blended;
  logic        start_plain;
  logic        start_field;
  logic        start_line;

  assign flush_break = input_lost | mem_flush;

  // A field still running when the second frame after its own starts has
  // lost its rows to that frame.
  assign stale = frame_begin & active & ~current;

  // Overrun: the new row lands in a slot that holds a row of the field's
  // frame at or after the first window row of its oldest unfinished line.
  assign need_row    = line_busy ? first_row_busy : first_row_next;
  assign slot_needed = (current | frame_begin) ? slot_current[write_slot] : slot_previous[write_slot];
  assign overrun     = row_begin & active & slot_needed & (slot_row[write_slot] >= need_row);

  // A flush of the input FIFO drops a pending frame also in the cycle in
  // which it would be activated.
  assign cut      = active & (flush_break | stale | overrun | (early_end & current));
  assign activate = ~active & frame_pending & ~frame_begin & ~input_lost;

  // A frame is skipped while it is disabled, after a core reset until the
  // record is known to be whole, and when every buffer of its parity is
  // barred.
  assign accepted = wframe_enable & record_seen & free_found;

  // Window rows of the next line. Only the last line of a bottom field is
  // clamped, to rows FRAME_ROWS - 2 and three copies of FRAME_ROWS - 1.
  assign clamped_next   = parity & (line_next == lines - 10'd1);
  assign last_row_next  = clamped_next ? {lines, 2'b00} - 12'd1 : first_row_next + 12'd3;
  assign last_row_begun = ~current | whole | (write_row >= last_row_next);
  assign last_row_done  = ~current | whole | (write_row > last_row_busy);

  // Blend decision. With the complete notice of the previous field already
  // seen, the field starts blended at once, so the previous-field lines can
  // be fetched early. Without it, the field waits for the notice until its
  // first line could start, and then starts unblended.
  assign blend_possible = blend_en & prev_valid;
  assign start_blended  = blend_possible & notice_seen;
  assign start_plain    = ~blend_possible | last_row_begun;
  assign start_field    = active & ~started & ~cut & writer_idle & (start_blended | start_plain);

  // prev_ready is taken only from the third cycle after the field_start
  // pulse or a change of next_line_number, so that the temporal stage has
  // answered them.
  assign start_line = active & started & ~cut & ~line_busy & (line_next != lines) & last_row_begun & prev_ready & (settle == 2'd0);
  assign field_end  = active & ~cut & line_done & (line_next == lines);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_pending  <= 1'b0;
      active         <= 1'b0;
      started        <= 1'b0;
      parity         <= 1'b0;
      lines          <= '0;
      blend_en       <= 1'b0;
      blend          <= 1'b0;
      steer_y        <= 16'h3040;
      steer_c        <= 16'h2060;
      field_steer_y  <= 16'h3040;
      field_steer_c  <= 16'h2060;
      buffer         <= '0;
      current        <= 1'b0;
      whole          <= 1'b0;
      line_next      <= '0;
      first_row_next <= '0;
      pair_base_next <= '0;
      line_busy      <= 1'b0;
      first_row_busy <= '0;
      last_row_busy  <= '0;
      settle         <= '0;
      prev_valid     <= 1'b0;
      prev_buffer    <= '0;
      prev_parity    <= 1'b0;
    end else begin
      if (input_lost) begin
        frame_pending <= 1'b0;
      end else if (frame_begin) begin
        frame_pending <= 1'b1;
      end else if (activate) begin
        frame_pending <= 1'b0;
      end

      if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end

      if (frame_begin & active) begin
        current <= 1'b0;
      end

      if (frame_whole & current) begin
        whole <= 1'b1;
      end

      if (cut) begin
        active    <= 1'b0;
        started   <= 1'b0;
        line_busy <= 1'b0;
      end else if (activate & accepted) begin
        active         <= 1'b1;
        started        <= 1'b0;
        parity         <= wframe_parity;
        lines          <= frame_rows[11:2];
        blend_en       <= wframe_blend_en;
        field_steer_y  <= wframe_steer_y;
        field_steer_c  <= wframe_steer_c;
        buffer         <= free_buffer;
        current        <= 1'b1;
        whole          <= wframe_whole | frame_whole;
        line_next      <= '0;
        first_row_next <= {10'd0, wframe_parity, 1'b0};
        pair_base_next <= {1'b0, wframe_parity};
      end else if (start_field) begin
        started <= 1'b1;
        blend   <= start_blended;
        settle  <= 2'd3;
        steer_y <= field_steer_y;
        steer_c <= field_steer_c;
      end else if (start_line) begin
        line_busy      <= 1'b1;
        first_row_busy <= first_row_next;
        last_row_busy  <= last_row_next;
        line_next      <= line_next + 10'd1;
        first_row_next <= first_row_next + 12'd4;
        pair_base_next <= (pair_base_next == 2'd0) ? 2'd2 : pair_base_next - 2'd1;
        settle         <= 2'd3;
      end else if (field_end) begin
        active    <= 1'b0;
        started   <= 1'b0;
        line_busy <= 1'b0;
      end else if (line_done) begin
        line_busy <= 1'b0;
      end

      // predecessor of the next field
      if (cut | flush_break | early_end | (activate & ~accepted)) begin
        prev_valid <= 1'b0;
      end else if (field_end) begin
        prev_valid  <= 1'b1;
        prev_buffer <= buffer;
        prev_parity <= parity;
      end
    end
  end

  // ==========================================================================
  // Descriptors
  // ==========================================================================

  assign line_go = line_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_pair_base      <= '0;
      line_clamped        <= 1'b0;
      line_abort          <= 1'b0;
      line_start          <= 1'b0;
      line_number         <= '0;
      line_parity         <= 1'b0;
      line_blend          <= 1'b0;
      line_buffer         <= '0;
      line_last           <= 1'b0;
      line_count          <= '0;
      field_start         <= 1'b0;
      field_parity        <= 1'b0;
      field_blend         <= 1'b0;
      field_prev_buffer   <= '0;
      field_lines         <= '0;
      field_cut           <= 1'b0;
      next_line_number    <= '0;
      field_dropped_pulse <= 1'b0;
    end else begin
      line_start          <= start_line;
      line_abort          <= cut;
      field_start         <= start_field;
      field_cut           <= cut & started;
      field_dropped_pulse <= overrun & ~(early_end & current);

      if (start_line) begin
        line_pair_base   <= pair_base_next;
        line_clamped     <= clamped_next;
        line_number      <= line_next;
        line_parity      <= parity;
        line_blend       <= blend;
        line_buffer      <= buffer;
        line_last        <= line_next == lines - 10'd1;
        line_count       <= lines;
        next_line_number <= line_next + 10'd1;
      end

      if (start_field) begin
        field_parity      <= parity;
        field_blend       <= start_blended;
        field_prev_buffer <= prev_buffer;
        field_lines       <= lines;
        next_line_number  <= '0;
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // A flush of the input FIFO drops a frame that waits to start, so no
  // frame is activated in a cycle of input_lost and none is pending after it.
  flush_no_activation : assert property (@(posedge clk) disable iff (!rst_n) input_lost |-> !activate)
    else $error("field_control: frame activated in a cycle of input_lost");

  flush_no_pending : assert property (@(posedge clk) disable iff (!rst_n) input_lost |=> !frame_pending)
    else $error("field_control: frame still pending after a cycle of input_lost");

endmodule
