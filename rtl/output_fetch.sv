// ============================================================================
// output_fetch.sv : output line requests and line buffer fill
// ============================================================================

module output_fetch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        scan_en,

  // field and line control
  input  logic        field_start,
  input  logic        field_show,
  input  logic [2:0]  field_buffer,
  input  logic [9:0]  field_lines,
  input  logic        line_start,
  input  logic [9:0]  line_number,
  input  logic [1:0]  line_slot,

  // output buffer read
  input  logic        read_enable,
  input  logic [1:0]  read_slot,
  input  logic [9:0]  read_line,
  input  logic [9:0]  read_word,
  output logic [63:0] read_data,
  output logic        read_present,

  // line command FIFO, write side
  output logic        ocmd_wr_en,
  output logic [15:0] ocmd_wr_data,
  input  logic [2:0]  ocmd_wr_free,
  input  logic        ocmd_wr_active,
  input  logic        ocmd_wr_flush,
  output logic        ocmd_wr_busy,

  // output data FIFO, read side
  output logic        odata_rd_en,
  input  logic [63:0] odata_rd_data,
  input  logic [5:0]  odata_rd_count,
  input  logic        odata_rd_active,
  input  logic        odata_rd_flush,
  output logic        odata_rd_busy
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [2:0] QUEUE_DEPTH = 3'd4;
  localparam logic [9:0] LAST_WORD   = 10'd639;

  function automatic logic [9:0] slot_base(input logic [1:0] slot);
    case (slot)
      2'd1:    return 10'd320;
      2'd2:    return 10'd640;
      default: return 10'd0;
    endcase
  endfunction

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // Requests
  logic        fetch_ready;
  logic [1:0]  requests_left;
  logic [9:0]  request_line;
  logic [1:0]  request_slot;
  logic [2:0]  request_buffer;
  logic [2:0]  request_id;
  logic        request_send;
  logic [10:0] line_ahead;
  logic [1:0]  slot_ahead;
  logic [1:0]  field_requests;

  // Slots
  logic [2:0]  slot_valid;
  logic [9:0]  slot_line [3];
  logic [2:0]  slot_id [3];
  logic [9:0]  slot_words [3];
  logic [2:0]  slot_valid_next;
  logic [2:0]  slot_id_next [3];

  // Lines in flight
  logic [1:0]  queue_slot [4];
  logic [2:0]  queue_id [4];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic [9:0]  receive_word;
  logic        receive_last;
  logic        receive_pop;

  // Buffer writes
  logic        store_valid;
  logic        store_odd;
  logic [9:0]  store_address;
  logic [63:0] store_data;
  logic [1:0]  store_slot;
  logic [2:0]  store_id;
  logic        store_write;
  logic        store_wanted;
  logic        store_free;
  logic        store_valid_next;
  logic        store_odd_next;
  logic [9:0]  store_address_next;
  logic [63:0] store_data_next;
  logic [1:0]  store_slot_next;
  logic [2:0]  store_id_next;
  logic        store_issue;
  logic        store_clk;

  // Buffer reads
  logic        read_even;
  logic        read_odd;
  logic [9:0]  read_address;
  logic        read_now;
  logic [1:0]  read_now_slot;
  logic [9:0]  read_now_line;
  logic [9:0]  read_now_word;
  logic        present_0;
  logic        read_valid_1;
  logic        read_odd_1;
  logic        present_1;
  logic        read_odd_2;

  // Memories
  logic        even_request;
  logic        even_write;
  logic [9:0]  even_address;
  logic [63:0] even_read_data;
  logic        odd_request;
  logic        odd_write;
  logic [9:0]  odd_address;
  logic [63:0] odd_read_data;

  // ==========================================================================
  // Line requests
  // ==========================================================================

  // A flush of either FIFO loses every line in flight. Nothing is requested
  // until both handshakes are complete.
  assign fetch_ready  = ocmd_wr_active & odata_rd_active & ~ocmd_wr_flush & ~odata_rd_flush;
  assign ocmd_wr_busy = 1'b0;

  // Lines 0 and 1 at the field start, line n + 2 at the start of line n
  assign line_ahead = {1'b0, line_number} + 11'd2;
  assign slot_ahead = (line_slot == 2'd0) ? 2'd2 : line_slot - 2'd1;

  always_comb begin
    if (!field_show || (field_lines == 10'd0)) begin
      field_requests = 2'd0;
    end else if (field_lines == 10'd1) begin
      field_requests = 2'd1;
    end else if (line_start && (field_lines != 10'd2)) begin
      field_requests = 2'd3;
    end else begin
      field_requests = 2'd2;
    end
  end

  // A request that finds no room in the command FIFO, or four lines already
  // in flight, is skipped. Its line is then sent at blank level.
  assign request_send = (requests_left != 2'd0) & fetch_ready & (ocmd_wr_free != 3'd0)
                      & (queue_count != QUEUE_DEPTH);
  assign ocmd_wr_en   = request_send;
  assign ocmd_wr_data = {3'b000, request_buffer, request_line};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      requests_left  <= '0;
      request_line   <= '0;
      request_slot   <= '0;
      request_buffer <= '0;
    end else if (field_start) begin
      requests_left  <= field_requests;
      request_line   <= '0;
      request_slot   <= '0;
      request_buffer <= field_buffer;
    end else if (line_start && field_show && (line_ahead < {1'b0, field_lines})) begin
      requests_left <= 2'd1;
      request_line  <= line_ahead[9:0];
      request_slot  <= slot_ahead;
    end else if (requests_left != 2'd0) begin
      requests_left <= requests_left - 2'd1;
      request_line  <= request_line + 10'd1;
      request_slot  <= (request_slot == 2'd2) ? 2'd0 : request_slot + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_id <= '0;
    end else if (request_send) begin
      request_id <= request_id + 3'd1;
    end
  end

  // ==========================================================================
  // Slots
  // ==========================================================================

  // A slot takes a new line, with an empty word count, when the line is
  // requested. Words of an older request for the slot are then dropped by
  // their request number.
  always_comb begin
    slot_valid_next = slot_valid;
    slot_id_next    = slot_id;
    if (field_start) begin
      slot_valid_next = '0;
    end else if (request_send) begin
      slot_valid_next[request_slot] = 1'b1;
      slot_id_next[request_slot]    = request_id;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      for (int s = 0; s < 3; s++) begin
        slot_line[s]  <= '0;
        slot_id[s]    <= '0;
        slot_words[s] <= '0;
      end
    end else begin
      slot_valid <= slot_valid_next;
      slot_id    <= slot_id_next;
      if (store_write && store_wanted) begin
        slot_words[store_slot] <= slot_words[store_slot] + 10'd1;
      end
      if (!field_start && request_send) begin
        slot_line[request_slot]  <= request_line;
        slot_words[request_slot] <= '0;
      end
    end
  end

  // ==========================================================================
  // Receive
  // ==========================================================================

  // Words arrive in request order, 640 to a line.
  assign receive_last = receive_word == LAST_WORD;
  assign receive_pop  = odata_rd_en & (queue_count != 3'd0) & receive_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head   <= '0;
      queue_tail   <= '0;
      queue_count  <= '0;
      receive_word <= '0;
      for (int q = 0; q < 4; q++) begin
        queue_slot[q] <= '0;
        queue_id[q]   <= '0;
      end
    end else if (!fetch_ready) begin
      queue_head   <= '0;
      queue_tail   <= '0;
      queue_count  <= '0;
      receive_word <= '0;
    end else begin
      if (request_send) begin
        queue_slot[queue_tail] <= request_slot;
        queue_id[queue_tail]   <= request_id;
        queue_tail             <= queue_tail + 2'd1;
      end
      if (receive_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      if (request_send && !receive_pop) begin
        queue_count <= queue_count + 3'd1;
      end else if (!request_send && receive_pop) begin
        queue_count <= queue_count - 3'd1;
      end
      if (odata_rd_en && (queue_count != 3'd0)) begin
        receive_word <= receive_last ? 10'd0 : receive_word + 10'd1;
      end
    end
  end

  // Buffer write stage
  // A buffer read has the memory first. The word waits in the store register
  // for the next free cycle of its memory.
  assign store_write   = store_valid & ~(read_now & (read_now_word[0] == store_odd));
  assign store_wanted  = slot_valid[store_slot] & (slot_id[store_slot] == store_id);
  assign store_free    = ~store_valid | store_write;
  assign odata_rd_en   = store_free & fetch_ready & (odata_rd_count != 6'd0);
  assign odata_rd_busy = 1'b0;

  always_comb begin
    store_valid_next   = store_valid;
    store_odd_next     = store_odd;
    store_address_next = store_address;
    store_data_next    = store_data;
    store_slot_next    = store_slot;
    store_id_next      = store_id;
    if (odata_rd_en) begin
      store_valid_next   = queue_count != 3'd0;
      store_odd_next     = receive_word[0];
      store_address_next = slot_base(queue_slot[queue_head]) + {1'b0, receive_word[9:1]};
      store_data_next    = odata_rd_data;
      store_slot_next    = queue_slot[queue_head];
      store_id_next      = queue_id[queue_head];
    end else if (store_write) begin
      store_valid_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
    end else begin
      store_valid <= store_valid_next;
    end
  end

  // The word and its place change only with a word taken from the FIFO. The
  // condition stays on D as well, because test mode opens the gate while the
  // domain keeps running.
  clock_gate u_gate_store (
    .clk         (clk),
    .enable      (odata_rd_en),
    .test_enable (test_enable),
    .gclk        (store_clk)
  );

  always_ff @(posedge store_clk or negedge rst_n) begin
    if (!rst_n) begin
      store_odd     <= 1'b0;
      store_address <= '0;
      store_data    <= '0;
      store_slot    <= '0;
      store_id      <= '0;
    end else if (odata_rd_en) begin
      store_odd     <= store_odd_next;
      store_address <= store_address_next;
      store_data    <= store_data_next;
      store_slot    <= store_slot_next;
      store_id      <= store_id_next;
    end
  end

  // ==========================================================================
  // Buffer reads
  // ==========================================================================

  // The raster asks for each read one clock ahead, because the memories
  // take requests into their input registers. The bookkeeping below follows
  // the read in the clock in which the memory performs it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_now      <= 1'b0;
      read_now_slot <= '0;
      read_now_line <= '0;
      read_now_word <= '0;
    end else begin
      read_now      <= read_enable;
      read_now_slot <= read_slot;
      read_now_line <= read_line;
      read_now_word <= read_word;
    end
  end

  // A word counts as present once it has been written, so the read in the
  // same cycle as its write (which the read would block) finds it missing.
  assign present_0 = slot_valid[read_now_slot] & (slot_line[read_now_slot] == read_now_line)
                   & (slot_words[read_now_slot] > read_now_word);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_1 <= 1'b0;
      read_odd_1   <= 1'b0;
      present_1    <= 1'b0;
      read_odd_2   <= 1'b0;
      read_present <= 1'b0;
    end else begin
      read_valid_1 <= read_now;
      read_odd_1   <= read_now_word[0];
      present_1    <= present_0;
      if (read_valid_1) begin
        read_odd_2   <= read_odd_1;
        read_present <= present_1;
      end
    end
  end

  assign read_data = read_odd_2 ? odd_read_data : even_read_data;

  // ==========================================================================
  // Memories
  // ==========================================================================

  // Requests for the next clock: the announced read, or else the word that
  // the store register will hold then, with the same arbitration.
  assign read_even    = read_enable & ~read_word[0];
  assign read_odd     = read_enable & read_word[0];
  assign read_address = slot_base(read_slot) + {1'b0, read_word[9:1]};
  assign store_issue  = store_valid_next & ~(read_enable & (read_word[0] == store_odd_next))
                      & slot_valid_next[store_slot_next] & (slot_id_next[store_slot_next] == store_id_next);

  assign even_request = read_even | (store_issue & ~store_odd_next);
  assign even_write   = ~read_even;
  assign even_address = read_even ? read_address : store_address_next;
  assign odd_request  = read_odd | (store_issue & store_odd_next);
  assign odd_write    = ~read_odd;
  assign odd_address  = read_odd ? read_address : store_address_next;

  output_buffer u_out_buffer (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .scan_en         (scan_en),
    .even_request    (even_request),
    .even_write      (even_write),
    .even_address    (even_address),
    .even_write_data (store_data_next),
    .even_read_data  (even_read_data),
    .odd_request     (odd_request),
    .odd_write       (odd_write),
    .odd_address     (odd_address),
    .odd_write_data  (store_data_next),
    .odd_read_data   (odd_read_data)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The checks sample the reset, which lint would otherwise report as a
  // reset used both ways.
  /* verilator lint_off SYNCASYNCNET */

  one_access_per_memory : assert property (
    @(posedge clk) disable iff (!rst_n)
    ~(read_now & store_write & store_wanted & (read_now_word[0] == store_odd))
  );

  queue_within_depth : assert property (
    @(posedge clk) disable iff (!rst_n)
    queue_count <= QUEUE_DEPTH
  );

  /* verilator lint_on SYNCASYNCNET */

endmodule
