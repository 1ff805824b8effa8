// ============================================================================
// row_store.sv : six-row ring in three SRAM pairs
// ============================================================================

module row_store (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_enable,
  input  logic           scan_en,

  // input FIFO read side
  output logic           fifo_rd_en,
  input  logic [121:0]   fifo_rd_data,
  input  logic [3:0]     fifo_rd_count,
  input  logic           fifo_rd_active,
  input  logic           fifo_rd_flush,
  output logic           fifo_rd_busy,

  // rows of the frame being written
  input  logic [11:0]    frame_rows,
  output logic           frame_begin,
  output logic           row_begin,
  output logic           frame_whole,
  output logic           input_lost,
  output logic [11:0]    write_row,
  output logic [2:0]     write_slot,
  output logic [8:0]     write_count,

  // read port, one even slot and one odd slot per cycle
  input  logic           read_valid,
  input  logic [1:0]     read_even_pair,
  input  logic [1:0]     read_odd_pair,
  input  logic [8:0]     read_word,
  output logic [239:0]   read_data
);

  localparam int ROW_WORDS = 480;

  // ==========================================================================
  // Input word
  // ==========================================================================

  // A word is placed in its row when it is taken from the FIFO, so the hold
  // register carries its pair and address and the write needs no further
  // decoding. Words that are not written never enter the hold register.
  logic         hold_valid;
  logic [119:0] hold_data;
  logic         hold_frame_start;
  logic [11:0]  hold_row;
  logic [2:0]   hold_slot;
  logic [8:0]   hold_word;
  logic [2:0]   hold_pair;
  logic [9:0]   hold_address;
  logic         hold_done;
  logic         hold_free;
  logic         hold_clk;

  logic         aligned;
  logic [11:0]  row;
  logic [2:0]   slot;
  logic [8:0]   word;

  logic [2:0]   pair_read;
  logic [2:0]   pair_write;
  logic         write_granted;

  // A word taken from the FIFO is written or dropped on its own, so this
  // side never holds back a flush.
  assign fifo_rd_busy = 1'b0;
  assign hold_free    = ~hold_valid | hold_done;
  assign fifo_rd_en   = fifo_rd_active & (fifo_rd_count != 4'd0) & hold_free;

  // ==========================================================================
  // Row and word position
  // ==========================================================================

  // Position after the word in the hold register, which is written in any
  // cycle that takes the next word
  logic [11:0] base_row;
  logic [2:0]  base_slot;
  logic [8:0]  base_word;
  logic [2:0]  slot_after;

  assign base_row   = hold_valid ? hold_row : row;
  assign base_slot  = hold_valid ? hold_slot : slot;
  assign base_word  = hold_valid ? hold_word + 9'd1 : word;
  assign slot_after = (base_slot == 3'd5) ? 3'd0 : base_slot + 3'd1;

  // Words before the first frame start, rows past frame_rows and words past
  // the end of a row are not written.
  logic        take_frame_start;
  logic        take_row_start;
  logic [11:0] target_row;
  logic [2:0]  target_slot;
  logic [8:0]  target_word;
  logic        keep;
  logic [2:0]  target_pair;

  assign take_frame_start = fifo_rd_data[120];
  assign take_row_start   = fifo_rd_data[121];

  always_comb begin
    target_row  = base_row;
    target_slot = base_slot;
    target_word = base_word;
    keep        = aligned & (base_word < 9'(ROW_WORDS));
    if (take_frame_start) begin
      target_row  = 12'd0;
      target_slot = 3'd0;
      target_word = 9'd0;
      keep        = 1'b1;
    end else if (take_row_start) begin
      target_row  = base_row + 12'd1;
      target_slot = slot_after;
      target_word = 9'd0;
      keep        = aligned & (base_row + 12'd1 < frame_rows);
    end
  end

  // Slots 5 and 0 are pair a, 1 and 2 pair b, 3 and 4 pair c. The odd slot
  // of a pair takes the low half of the memories.
  always_comb begin
    case (target_slot)
      3'd1, 3'd2 : target_pair = 3'b010;
      3'd3, 3'd4 : target_pair = 3'b100;
      default    : target_pair = 3'b001;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      aligned    <= 1'b0;
    end else begin
      if (fifo_rd_flush) begin
        hold_valid <= 1'b0;
      end else if (fifo_rd_en) begin
        hold_valid <= keep;
      end else if (hold_done) begin
        hold_valid <= 1'b0;
      end

      if (fifo_rd_flush) begin
        aligned <= 1'b0;
      end else if (fifo_rd_en && take_frame_start) begin
        aligned <= 1'b1;
      end else if (fifo_rd_en && take_row_start && !keep) begin
        aligned <= 1'b0;
      end
    end
  end

  // The word and its position load whenever the register is free, also with
  // no word taken, because hold_valid alone marks them. This keeps the FIFO
  // state off the load enables on D. The clock runs only when a word is
  // taken, since a load without one is never used. The load condition stays
  // on D because test mode opens the gate while the domain keeps running.
  clock_gate u_gate_hold (
    .clk         (clk),
    .enable      (fifo_rd_en),
    .test_enable (test_enable),
    .gclk        (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_data        <= '0;
      hold_frame_start <= 1'b0;
      hold_row         <= '0;
      hold_slot        <= '0;
      hold_word        <= '0;
      hold_pair        <= '0;
      hold_address     <= '0;
    end else if (hold_free) begin
      hold_data        <= fifo_rd_data[119:0];
      hold_frame_start <= take_frame_start;
      hold_row         <= target_row;
      hold_slot        <= target_slot;
      hold_word        <= target_word;
      hold_pair        <= target_pair;
      hold_address     <= {~target_slot[0], target_word};
    end
  end

  // Reads own the port. A write waits for a cycle in which its pair is not
  // read.
  for (genvar p = 0; p < 3; p++) begin : g_pair_access
    assign pair_read[p]  = read_valid & ((read_even_pair == 2'(p)) | (read_odd_pair == 2'(p)));
    assign pair_write[p] = hold_valid & hold_pair[p] & ~pair_read[p] & ~fifo_rd_flush;
  end

  assign write_granted = |pair_write;
  assign hold_done     = write_granted;
  assign write_row     = row;
  assign write_slot    = slot;
  assign write_count   = word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row  <= '0;
      slot <= '0;
      word <= '0;
    end else if (write_granted) begin
      row  <= hold_row;
      slot <= hold_slot;
      word <= hold_word + 9'd1;
    end
  end

  // ==========================================================================
  // Write events
  // ==========================================================================

  logic flush_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_begin <= 1'b0;
      row_begin   <= 1'b0;
      frame_whole <= 1'b0;
      input_lost  <= 1'b0;
      flush_seen  <= 1'b0;
    end else begin
      frame_begin <= write_granted & hold_frame_start;
      row_begin   <= write_granted & (hold_word == 9'd0);
      frame_whole <= write_granted & (hold_row == frame_rows - 12'd1) & (hold_word == 9'(ROW_WORDS - 1));
      input_lost  <= fifo_rd_flush & ~flush_seen;
      flush_seen  <= fifo_rd_flush;
    end
  end

  // ==========================================================================
  // Memories
  // ==========================================================================

  logic [2:0][9:0]       pair_address;
  logic [2:0][63:0]      pair_data_lo;
  logic [2:0][63:0]      pair_data_hi;
  logic [9:0]            even_address;
  logic [9:0]            odd_address;

  assign even_address = {1'b1, read_word};
  assign odd_address  = {1'b0, read_word};

  for (genvar p = 0; p < 3; p++) begin : g_pair_port
    assign pair_address[p] = ~pair_read[p]                 ? hold_address :
                             (read_even_pair == 2'(p))     ? even_address :
                                                             odd_address;
  end

  sram_1024x64 u_ram_a_lo (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .scan_en     (scan_en),
    .request     (pair_read[0] | pair_write[0]),
    .write       (~pair_read[0]),
    .address     (pair_address[0]),
    .write_data  (hold_data[63:0]),
    .read_data   (pair_data_lo[0])
  );

  sram_1024x64 u_ram_a_hi (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .scan_en     (scan_en),
    .request     (pair_read[0] | pair_write[0]),
    .write       (~pair_read[0]),
    .address     (pair_address[0]),
    .write_data  ({8'd0, hold_data[119:64]}),
    .read_data   (pair_data_hi[0])
  );

  sram_1024x64 u_ram_b_lo (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .scan_en     (scan_en),
    .request     (pair_read[1] | pair_write[1]),
    .write       (~pair_read[1]),
    .address     (pair_address[1]),
    .write_data  (hold_data[63:0]),
    .read_data   (pair_data_lo[1])
  );

  sram_1024x64 u_ram_b_hi (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .scan_en     (scan_en),
    .request     (pair_read[1] | pair_write[1]),
    .write       (~pair_read[1]),
    .address     (pair_address[1]),
    .write_data  ({8'd0, hold_data[119:64]}),
    .read_data   (pair_data_hi[1])
  );

  sram_1024x64 u_ram_c_lo (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .scan_en     (scan_en),
    .request     (pair_read[2] | pair_write[2]),
    .write       (~pair_read[2]),
    .address     (pair_address[2]),
    .write_data  (hold_data[63:0]),
    .read_data   (pair_data_lo[2])
  );

  sram_1024x64 u_ram_c_hi (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .scan_en     (scan_en),
    .request     (pair_read[2] | pair_write[2]),
    .write       (~pair_read[2]),
    .address     (pair_address[2]),
    .write_data  ({8'd0, hold_data[119:64]}),
    .read_data   (pair_data_hi[2])
  );

  // ==========================================================================
  // Read bus
  // ==========================================================================

  // The selects follow the request by three cycles, when the wrapper's
  // output register holds the word.
  logic [1:0] even_select_1;
  logic [1:0] odd_select_1;
  logic [1:0] even_select_2;
  logic [1:0] odd_select_2;
  logic [1:0] even_select;
  logic [1:0] odd_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_select_1 <= '0;
      odd_select_1  <= '0;
      even_select_2 <= '0;
      odd_select_2  <= '0;
      even_select   <= '0;
      odd_select    <= '0;
    end else begin
      even_select_1 <= read_even_pair;
      odd_select_1  <= read_odd_pair;
      even_select_2 <= even_select_1;
      odd_select_2  <= odd_select_1;
      even_select   <= even_select_2;
      odd_select    <= odd_select_2;
    end
  end

  function automatic logic [119:0] pair_word(
    input logic [1:0]       select,
    input logic [2:0][63:0] data_lo,
    input logic [2:0][63:0] data_hi
  );
    case (select)
      2'd1    : return {data_hi[1][55:0], data_lo[1]};
      2'd2    : return {data_hi[2][55:0], data_lo[2]};
      default : return {data_hi[0][55:0], data_lo[0]};
    endcase
  endfunction

  assign read_data = {pair_word(odd_select, pair_data_lo, pair_data_hi), pair_word(even_select, pair_data_lo, pair_data_hi)};

  // ==========================================================================
  // Checks
  // ==========================================================================

  /* verilator lint_off SYNCASYNCNET */

  bus_halves_apart : assert property (
    @(posedge clk) disable iff (!rst_n)
    ~read_valid | (read_even_pair != read_odd_pair)
  );

  /* verilator lint_on SYNCASYNCNET */

endmodule
