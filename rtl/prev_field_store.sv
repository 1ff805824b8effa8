// ============================================================================
// prev_field_store.sv : three-line ring of the previous field
// ============================================================================

module prev_field_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        scan_en,

  // field descriptor
  input  logic        field_start,
  input  logic        field_parity,
  input  logic        field_blend,
  input  logic [2:0]  field_prev_buffer,
  input  logic [9:0]  field_lines,
  input  logic        field_cut,
  input  logic [9:0]  next_line_number,
  output logic        prev_ready,

  // temporal stage
  input  logic        prev_read_request,
  input  logic [9:0]  prev_read_address,
  output logic [63:0] prev_read_even,
  output logic [63:0] prev_read_odd,
  input  logic        prev_line_released,

  // line request FIFO, write side
  output logic        prev_cmd_write,
  output logic [15:0] prev_cmd_data,
  input  logic [2:0]  prev_cmd_free,
  input  logic        prev_cmd_active,
  input  logic        prev_cmd_flush,
  output logic        prev_cmd_busy,

  // line data FIFO, read side
  output logic        prev_rd_en,
  input  logic [63:0] prev_rd_data,
  input  logic [5:0]  prev_rd_count,
  input  logic        prev_rd_active,
  input  logic        prev_rd_flush,
  output logic        prev_rd_busy
);

  localparam logic [9:0]  LAST_WORD  = 10'd639;
  localparam logic [11:0] LINE_WORDS = 12'd640;

  function automatic logic [9:0] next_base(input logic [9:0] base);
    case (base)
      10'd0:   next_base = 10'd320;
      10'd320: next_base = 10'd640;
      default: next_base = 10'd0;
    endcase
  endfunction

  // Nothing is committed on this side when the mem side flushes.
  assign prev_cmd_busy = 1'b0;
  assign prev_rd_busy  = 1'b0;

  // ==========================================================================
  // Field state
  // ==========================================================================

  logic       flush;
  logic       blend_active;
  logic       broken;
  logic       parity;
  logic [9:0] lines;
  logic [2:0] buffer;
  logic [9:0] request_line;
  logic [9:0] present_lines;
  logic [9:0] released_lines;
  logic [9:0] reuse_limit;
  logic       request;

  assign flush = prev_cmd_flush | prev_rd_flush;

  // Line r goes into the slot of line r - 3, which parity 0 last needs for
  // line r - 2 and parity 1 for line r - 3.
  assign reuse_limit = released_lines + 10'd1 + 10'(parity);
  assign request     = blend_active & ~field_cut & ~flush & (request_line != lines) &
                       prev_cmd_active & (prev_cmd_free != 3'd0) &
                       ((request_line < 10'd3) | (request_line <= reuse_limit));

  // ==========================================================================
  // Words owed by the mem side
  // ==========================================================================

  // Every requested line arrives in full, also after a cut. The words of a
  // cut field are counted in skip_words and dropped as they come.
  logic [11:0] owed_words;
  logic [11:0] owed_words_next;
  logic [11:0] skip_words;
  logic [11:0] skip_words_next;
  logic        owing;
  logic        skipping;
  logic        word_present;
  logic        discard_word;
  logic        accept_word;
  logic        write_pending;
  logic        write_now;
  logic        write_odd;
  logic        write_last;
  logic [9:0]  write_address;
  logic [63:0] write_data;
  logic [9:0]  fill_word;
  logic [9:0]  fill_base;

  assign word_present    = prev_rd_active & (prev_rd_count != 6'd0);
  assign write_now       = write_pending & ~prev_read_request;
  assign discard_word    = word_present & (skipping | ~owing);
  assign accept_word     = word_present & ~discard_word & (~write_pending | write_now);
  assign prev_rd_en      = discard_word | accept_word;
  assign owed_words_next = owed_words + (request ? LINE_WORDS : 12'd0) - 12'(prev_rd_en & owing);

  always_comb begin
    if (field_cut || field_start) begin
      skip_words_next = owed_words_next;
    end else if (discard_word && skipping) begin
      skip_words_next = skip_words - 12'd1;
    end else begin
      skip_words_next = skip_words;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed_words <= '0;
      skip_words <= '0;
      owing      <= 1'b0;
      skipping   <= 1'b0;
    end else if (flush) begin
      owed_words <= '0;
      skip_words <= '0;
      owing      <= 1'b0;
      skipping   <= 1'b0;
    end else begin
      owed_words <= owed_words_next;
      skip_words <= skip_words_next;
      owing      <= owed_words_next != 12'd0;
      skipping   <= skip_words_next != 12'd0;
    end
  end

  // ==========================================================================
  // Requests and arrivals
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blend_active   <= 1'b0;
      broken         <= 1'b0;
      parity         <= 1'b0;
      lines          <= '0;
      buffer         <= '0;
      request_line   <= '0;
      present_lines  <= '0;
      released_lines <= '0;
      fill_word      <= '0;
      fill_base      <= '0;
      prev_cmd_write <= 1'b0;
      prev_cmd_data  <= '0;
    end else begin
      prev_cmd_write <= request;
      if (request) begin
        prev_cmd_data <= {3'b000, buffer, request_line};
        request_line  <= request_line + 10'd1;
      end

      if (accept_word) begin
        fill_word <= (fill_word == LAST_WORD) ? 10'd0 : fill_word + 10'd1;
        if (fill_word == LAST_WORD) begin
          fill_base <= next_base(fill_base);
        end
      end

      if (write_now && write_last) begin
        present_lines <= present_lines + 10'd1;
      end

      if (prev_line_released) begin
        released_lines <= released_lines + 10'd1;
      end

      if (field_start) begin
        blend_active   <= field_blend;
        broken         <= 1'b0;
        parity         <= field_parity;
        lines          <= field_lines;
        buffer         <= field_prev_buffer;
        request_line   <= '0;
        present_lines  <= '0;
        released_lines <= '0;
        fill_word      <= '0;
        fill_base      <= '0;
      end else if (flush && blend_active) begin
        blend_active <= 1'b0;
        broken       <= 1'b1;
      end else if (field_cut) begin
        blend_active <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Ready for the next line
  // ==========================================================================

  // Lines arrive in order, so the lines that line n needs are present once
  // its line B has been written.
  logic [10:0] line_b_count;

  always_comb begin
    if (!parity) begin
      line_b_count = 11'(next_line_number) + 11'd1;
    end else if (11'(next_line_number) + 11'd2 > 11'(lines)) begin
      line_b_count = 11'(lines);
    end else begin
      line_b_count = 11'(next_line_number) + 11'd2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_ready <= 1'b1;
    end else if (field_start) begin
      prev_ready <= ~field_blend;
    end else if (broken) begin
      prev_ready <= 1'b0;
    end else if (!blend_active) begin
      prev_ready <= 1'b1;
    end else begin
      prev_ready <= 11'(present_lines) >= line_b_count;
    end
  end

  // ==========================================================================
  // Memories
  // ==========================================================================

  // Reads of the temporal stage use both memories and always win. A word
  // waits in the write register while they run. The data register loads only
  // with a word, because the FIFO storage it reads from is written on mem_clk
  // and is stable only once its word is counted.
  logic       write_data_load;
  logic       write_data_clk;
  logic       even_request;
  logic       even_write;
  logic       odd_request;
  logic       odd_write;
  logic [9:0] even_address;
  logic [9:0] odd_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_odd     <= 1'b0;
      write_last    <= 1'b0;
      write_address <= '0;
    end else if (flush || field_cut) begin
      write_pending <= 1'b0;
    end else begin
      if (accept_word) begin
        write_pending <= 1'b1;
      end else if (write_now) begin
        write_pending <= 1'b0;
      end
      if (!write_pending || write_now) begin
        write_odd     <= fill_word[0];
        write_last    <= fill_word == LAST_WORD;
        write_address <= fill_base + 10'(fill_word[9:1]);
      end
    end
  end

  // Data register
  // The load condition stays on D as well, because test mode opens the gate
  // while the domain keeps running.
  assign write_data_load = accept_word & ~flush & ~field_cut;

  clock_gate u_gate_write_data (
    .clk         (clk),
    .enable      (write_data_load),
    .test_enable (test_enable),
    .gclk        (write_data_clk)
  );

  always_ff @(posedge write_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= '0;
    end else if (write_data_load) begin
      write_data <= prev_rd_data;
    end
  end

  assign even_write   = write_now & ~write_odd;
  assign odd_write    = write_now & write_odd;
  assign even_request = prev_read_request | even_write;
  assign odd_request  = prev_read_request | odd_write;
  assign even_address = prev_read_request ? prev_read_address : write_address;
  assign odd_address  = prev_read_request ? prev_read_address : write_address;

  sram_1024x64 u_ram_even (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .scan_en     (scan_en),
    .request     (even_request),
    .write       (even_write),
    .address     (even_address),
    .write_data  (write_data),
    .read_data   (prev_read_even)
  );

  sram_1024x64 u_ram_odd (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .scan_en     (scan_en),
    .request     (odd_request),
    .write       (odd_write),
    .address     (odd_address),
    .write_data  (write_data),
    .read_data   (prev_read_odd)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The checks sample the reset, which lint reports as a reset used both ways.
  /* verilator lint_off SYNCASYNCNET */

  owed_words_fit : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(request && owed_words > 12'd3455)
  );

  released_line_was_present : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(prev_line_released && blend_active && released_lines >= present_lines)
  );

  /* verilator lint_on SYNCASYNCNET */

endmodule
