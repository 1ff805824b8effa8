// ============================================================================
// field_writer.sv : pixel packing, write FIFO bursts and field end
// ============================================================================

module field_writer #(
  parameter int LANES       = 2,
  parameter int WRITE_DEPTH = 32
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,

  // feed
  input  logic                          line_start,
  input  logic [9:0]                    line_number,
  input  logic                          line_parity,
  input  logic [2:0]                    line_buffer,
  input  logic                          line_last,
  input  logic                          field_cut,
  input  logic                          issue_pulse,
  output logic                          pixel_room_ok,
  output logic                          writer_idle,

  // temporal stage
  input  logic                          blend_valid,
  input  logic [1:0][9:0]               blend_y,
  input  logic [1:0][9:0]               blend_c,
  input  logic [7:0]                    pending_pixels,

  // write data FIFO, write side
  output logic                          wdata_write,
  output logic [63:0]                   wdata,
  output logic                          wdata_publish,
  output logic                          wdata_discard,
  input  logic [$clog2(WRITE_DEPTH):0]  wdata_free,
  input  logic                          wdata_active,
  input  logic                          wdata_flush,
  output logic                          wdata_busy,

  // write command FIFO, write side
  output logic                          wcmd_write,
  output logic [23:0]                   wcmd_data,
  input  logic [2:0]                    wcmd_free,
  input  logic                          wcmd_active,
  input  logic                          wcmd_flush,
  output logic                          wcmd_busy
);

  localparam logic [9:0]        LAST_WORD   = 10'd639;
  localparam logic signed [9:0] LANE_PIXELS = 10'(LANES);

  // Nothing is committed on this side when the mem side flushes.
  assign wdata_busy = 1'b0;
  assign wcmd_busy  = 1'b0;

  // ==========================================================================
  // Lines
  // ==========================================================================

  // A line descriptor may arrive while the line before is still being packed,
  // and then waits in next_*.
  logic       break_field;
  logic       current_valid;
  logic [9:0] current_number;
  logic       current_parity;
  logic [2:0] current_buffer;
  logic       current_last;
  logic       next_valid;
  logic [9:0] next_number;
  logic       next_parity;
  logic [2:0] next_buffer;
  logic       next_last;

  assign break_field = field_cut | wdata_flush | wcmd_flush;

  // ==========================================================================
  // Packer
  // ==========================================================================

  // Pairs make a fixed pattern of three: two pixels held, a word and one held,
  // a word and none held. A line is exactly 640 words, so the packer is empty
  // at every line start, and a cut empties it.
  logic [1:0]  held_count;
  logic [19:0] held_first;
  logic [19:0] held_second;
  logic [19:0] pixel_even;
  logic [19:0] pixel_odd;
  logic        take_pair;
  logic        word_ready;
  logic [63:0] word;
  logic [9:0]  word_index;
  logic        line_done;
  logic        burst_done;
  logic        held_clk;

  assign pixel_even = {blend_c[0], blend_y[0]};
  assign pixel_odd  = {blend_c[1], blend_y[1]};
  assign take_pair  = blend_valid & current_valid & ~break_field;
  assign word_ready = take_pair & (held_count != 2'd0);
  assign word       = (held_count == 2'd2) ? {4'b0000, pixel_even, held_second, held_first}
                                           : {4'b0000, pixel_odd, pixel_even, held_first};
  assign burst_done = word_ready & (word_index[3:0] == 4'd15);
  assign line_done  = word_ready & (word_index == LAST_WORD);

  // Gated blocks keep their load conditions, because test mode opens every
  // gate while a line may still be in progress.
  clock_gate u_gate_held (
    .clk         (clk),
    .enable      (take_pair),
    .test_enable (test_enable),
    .gclk        (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_first  <= '0;
      held_second <= '0;
    end else if (take_pair) begin
      if (held_count == 2'd0) begin
        held_first  <= pixel_even;
        held_second <= pixel_odd;
      end else if (held_count == 2'd2) begin
        held_first <= pixel_odd;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_count <= '0;
      word_index <= '0;
    end else if (break_field) begin
      held_count <= '0;
      word_index <= '0;
    end else begin
      if (take_pair) begin
        case (held_count)
          2'd0:    held_count <= 2'd2;
          2'd2:    held_count <= 2'd1;
          default: held_count <= 2'd0;
        endcase
      end

      if (word_ready) begin
        word_index <= (word_index == LAST_WORD) ? 10'd0 : word_index + 10'd1;
      end
    end
  end

  // ==========================================================================
  // Line descriptors and field end
  // ==========================================================================

  logic       end_pending;
  logic       end_parity;
  logic [2:0] end_buffer;
  logic [9:0] end_line;
  logic       end_issue;
  logic       line_enable;
  logic       line_clk;

  // A field end waits for a command slot beyond the one a burst may need.
  assign end_issue = end_pending & ~burst_done & wcmd_active & (wcmd_free >= 3'd2);

  assign line_enable = line_start | line_done;

  clock_gate u_gate_line (
    .clk         (clk),
    .enable      (line_enable),
    .test_enable (test_enable),
    .gclk        (line_clk)
  );

  // Flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      next_valid    <= 1'b0;
      end_pending   <= 1'b0;
    end else if (break_field) begin
      current_valid <= 1'b0;
      next_valid    <= 1'b0;
      end_pending   <= 1'b0;
    end else begin
      if (line_done) begin
        if (current_last) begin
          end_pending <= 1'b1;
        end
        current_valid <= next_valid | line_start;
        next_valid    <= next_valid & line_start;
      end else if (line_start) begin
        if (current_valid) begin
          next_valid <= 1'b1;
        end else begin
          current_valid <= 1'b1;
        end
      end

      if (end_issue) begin
        end_pending <= 1'b0;
      end
    end
  end

  // Descriptor fields
  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_number <= '0;
      current_parity <= 1'b0;
      current_buffer <= '0;
      current_last   <= 1'b0;
      next_number    <= '0;
      next_parity    <= 1'b0;
      next_buffer    <= '0;
      next_last      <= 1'b0;
      end_parity     <= 1'b0;
      end_buffer     <= '0;
      end_line       <= '0;
    end else if (!break_field) begin
      if (line_done) begin
        if (current_last) begin
          end_parity <= current_parity;
          end_buffer <= current_buffer;
          end_line   <= current_number;
        end
        current_number <= next_valid ? next_number : line_number;
        current_parity <= next_valid ? next_parity : line_parity;
        current_buffer <= next_valid ? next_buffer : line_buffer;
        current_last   <= next_valid ? next_last : line_last;
        next_number    <= line_number;
        next_parity    <= line_parity;
        next_buffer    <= line_buffer;
        next_last      <= line_last;
      end else if (line_start) begin
        if (current_valid) begin
          next_number <= line_number;
          next_parity <= line_parity;
          next_buffer <= line_buffer;
          next_last   <= line_last;
        end else begin
          current_number <= line_number;
          current_parity <= line_parity;
          current_buffer <= line_buffer;
          current_last   <= line_last;
        end
      end
    end
  end

  // ==========================================================================
  // FIFO writes
  // ==========================================================================

  logic word_clk;
  logic command_enable;
  logic command_clk;

  // The command gate opens for as long as a field end waits, since the
  // FIFO's free count is too deep a path for a gate enable.
  assign command_enable = burst_done | end_pending;

  clock_gate u_gate_word (
    .clk         (clk),
    .enable      (word_ready),
    .test_enable (test_enable),
    .gclk        (word_clk)
  );

  clock_gate u_gate_command (
    .clk         (clk),
    .enable      (command_enable),
    .test_enable (test_enable),
    .gclk        (command_clk)
  );

  // A burst's sixteenth word, its publish and its command share a cycle, and
  // a cut discards every word not yet published.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wdata_write   <= 1'b0;
      wdata_publish <= 1'b0;
      wdata_discard <= 1'b0;
      wcmd_write    <= 1'b0;
    end else begin
      wdata_write   <= word_ready;
      wdata_publish <= burst_done;
      wdata_discard <= break_field;
      wcmd_write    <= burst_done | (end_issue & ~break_field);
    end
  end

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      wdata <= '0;
    end else if (word_ready) begin
      wdata <= word;
    end
  end

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      wcmd_data <= '0;
    end else if (burst_done) begin
      wcmd_data <= {1'b0, current_parity, 3'b000, current_buffer, current_number, word_index[9:4]};
    end else if (end_issue) begin
      wcmd_data <= {1'b1, end_parity, 3'b000, end_buffer, end_line, 6'd0};
    end
  end

  // ==========================================================================
  // Credit and idle
  // ==========================================================================

  // The feed may issue when three times the free words, less the pixels in the
  // packer and in flight, is at least LANES. The flag is registered, so the
  // word written now, which is not yet out of wdata_free, and an issue now,
  // which is not yet in pending_pixels, are both taken off here.
  logic signed [9:0] room;

  assign room = 10'sd3 * $signed(10'(wdata_free) - 10'(wdata_write)) - $signed(10'(held_count))
              - $signed(10'(pending_pixels)) - (issue_pulse ? LANE_PIXELS : 10'sd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_room_ok <= 1'b0;
    end else begin
      pixel_room_ok <= wdata_active & ~break_field & (room >= LANE_PIXELS);
    end
  end

  assign writer_idle = ~current_valid & ~next_valid & ~end_pending & ~wcmd_write;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The checks sample the reset, which lint reports as a reset used both ways.
  /* verilator lint_off SYNCASYNCNET */

  burst_command_has_room : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(wcmd_write && wcmd_active && wcmd_free == 3'd0)
  );

  pixels_belong_to_a_line : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(blend_valid && !current_valid && !break_field)
  );

  one_line_waiting : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(line_start && next_valid && !line_done)
  );

  /* verilator lint_on SYNCASYNCNET */

endmodule
