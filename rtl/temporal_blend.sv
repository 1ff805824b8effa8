// ============================================================================
// temporal_blend.sv : motion-matched blend with the previous field
// ============================================================================

module temporal_blend #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  // lanes, pixels in order of x
  input  logic                  lane_out_valid,
  input  logic [LANES-1:0][9:0] lane_out_y,
  input  logic [LANES-1:0][9:0] lane_out_c,

  // feed
  input  logic                  issue_pulse,
  input  logic                  line_start,
  input  logic [9:0]            line_number,
  input  logic                  line_parity,
  input  logic                  line_blend,
  input  logic [9:0]            line_count,
  input  logic                  field_cut,

  // previous-field store
  output logic                  prev_read_request,
  output logic [9:0]            prev_read_address,
  input  logic [63:0]           prev_read_even,
  input  logic [63:0]           prev_read_odd,
  output logic                  prev_line_released,

  // field writer, one pixel pair x = 2m, 2m + 1 a cycle at most
  output logic                  blend_valid,
  output logic [1:0][9:0]       blend_y,
  output logic [1:0][9:0]       blend_c,
  output logic [7:0]            pending_pixels
);

  localparam logic [7:0] ISSUE_PIXELS = 8'(LANES);
  localparam int         QUEUE_DEPTH  = 8;
  localparam logic [9:0] LAST_PAIR    = 10'd959;

  // ==========================================================================
  // Pixel accounting
  // ==========================================================================

  // pending_pixels counts every pixel from issue until it is handed to the
  // writer. A cut drops what the stage holds at once, and the pixels of the
  // cut field still in the lanes are dropped as they come out.
  logic       accept;
  logic [7:0] lane_pixels;
  logic [7:0] lane_pixels_next;
  logic [7:0] held_pixels;
  logic [7:0] held_pixels_next;
  logic [7:0] drop_pixels;

  assign accept           = lane_out_valid & (drop_pixels == 8'd0) & ~field_cut;
  assign lane_pixels_next = lane_pixels + (issue_pulse ? ISSUE_PIXELS : 8'd0) - (lane_out_valid ? ISSUE_PIXELS : 8'd0);
  assign held_pixels_next = field_cut ? 8'd0 : held_pixels + (accept ? ISSUE_PIXELS : 8'd0) - (blend_valid ? 8'd2 : 8'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_pixels    <= '0;
      held_pixels    <= '0;
      drop_pixels    <= '0;
      pending_pixels <= '0;
    end else begin
      lane_pixels    <= lane_pixels_next;
      held_pixels    <= held_pixels_next;
      pending_pixels <= lane_pixels_next + held_pixels_next;
      if (field_cut) begin
        drop_pixels <= lane_pixels_next;
      end else if (lane_out_valid && drop_pixels != 8'd0) begin
        drop_pixels <= drop_pixels - ISSUE_PIXELS;
      end
    end
  end

  // ==========================================================================
  // Pixel pairs {c1, y1, c0, y0}
  // ==========================================================================

  logic        pair_push;
  logic [39:0] pair_in;

  generate
    if (LANES == 2) begin : g_two_lanes
      assign pair_push = accept;
      assign pair_in   = {lane_out_c[1], lane_out_y[1], lane_out_c[0], lane_out_y[0]};
    end else begin : g_one_lane
      logic        half_valid;
      logic [19:0] half_pixel;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          half_valid <= 1'b0;
          half_pixel <= '0;
        end else if (field_cut) begin
          half_valid <= 1'b0;
        end else if (accept) begin
          half_valid <= ~half_valid;
          half_pixel <= {lane_out_c[0], lane_out_y[0]};
        end
      end

      assign pair_push = accept & half_valid;
      assign pair_in   = {lane_out_c[0], lane_out_y[0], half_pixel};
    end
  endgenerate

  // ==========================================================================
  // Input queue
  // ==========================================================================

  // The head is always entry 0, so the search reads a register.
  logic [QUEUE_DEPTH-1:0][39:0] queue;
  logic [3:0]                   queue_count;
  logic [39:0]                  queue_head;
  logic                         step;
  logic                         queue_enable;
  logic                         queue_clk;

  assign queue_head   = queue[0];
  assign queue_enable = step | pair_push;

  // Gated blocks keep their load conditions, because test mode opens every
  // gate while a line may still be in progress.
  clock_gate u_gate_queue (
    .clk         (clk),
    .enable      (queue_enable),
    .test_enable (test_enable),
    .gclk        (queue_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else if (field_cut) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 4'(pair_push) - 4'(step);
    end
  end

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue <= '0;
    end else if (!field_cut) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (step) begin
          if (pair_push && 4'(i) == queue_count - 4'd1) begin
            queue[i] <= pair_in;
          end else if (i < QUEUE_DEPTH - 1) begin
            queue[i] <= queue[i+1];
          end
        end else if (pair_push && 4'(i) == queue_count) begin
          queue[i] <= pair_in;
        end
      end
    end
  end

  // ==========================================================================
  // Previous line
  // ==========================================================================

  logic        entry_valid;
  logic [39:0] entry;
  logic        entry_take;

  prev_line_stream u_stream (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .clear         (field_cut),
    .line_start    (line_start),
    .line_number   (line_number),
    .line_parity   (line_parity),
    .line_blend    (line_blend),
    .line_count    (line_count),
    .read_request  (prev_read_request),
    .read_address  (prev_read_address),
    .read_even     (prev_read_even),
    .read_odd      (prev_read_odd),
    .line_released (prev_line_released),
    .entry_valid   (entry_valid),
    .entry         (entry),
    .entry_take    (entry_take)
  );

  // ==========================================================================
  // Line sequence
  // ==========================================================================

  // Each shift of the register is one step of the line: a pair searched, or
  // after the last pair one of six flush shifts. The pair searched six shifts
  // earlier is blended at every shift, and a shift waits while that pair's
  // block has no result yet. A blended line first loads positions 0 .. 11 of
  // the interpolated line in six shifts, and the left clamp (positions
  // -8 .. -1) is written in parallel at the last of them. The load may start
  // during the flush of the line before, whose blends read positions that
  // the clamp would overwrite any earlier.
  typedef enum logic [1:0] {
    FRONT_IDLE,
    FRONT_PREFILL,
    FRONT_STEP,
    FRONT_FLUSH
  } front_state_t;

  front_state_t front_state;
  logic         next_valid;
  logic         next_blend;
  logic         front_blend;
  logic         loading;
  logic [2:0]   prefill_count;
  logic [2:0]   flush_count;
  logic [9:0]   pair_count;
  logic         take_line;
  logic         load_start;
  logic         load_entry;
  logic         blocked;
  logic         prefill;
  logic         flush_shift;
  logic         shift;
  logic         load_done;
  logic         step_first;
  logic         step_last;
  logic         step_bank;
  logic [5:0]   delay_valid;
  logic [5:0]   delay_bank;
  logic [1:0]   result_ready;

  assign blocked     = delay_valid[5] & ~result_ready[delay_bank[5]];
  assign take_line   = (front_state == FRONT_IDLE) & next_valid & ~next_blend;
  assign load_start  = ((front_state == FRONT_IDLE) | (front_state == FRONT_FLUSH)) & ~loading & next_valid & next_blend;
  assign load_entry  = loading | load_start;
  assign prefill     = (front_state == FRONT_PREFILL) & entry_valid;
  assign flush_shift = (front_state == FRONT_FLUSH) & (~load_entry | entry_valid) & ~blocked;
  assign step        = (front_state == FRONT_STEP) & (queue_count != 4'd0) & (~front_blend | entry_valid) & ~blocked;
  assign shift       = step | flush_shift;
  assign entry_take  = prefill | (step & front_blend) | (flush_shift & load_entry) |
                       ((front_state == FRONT_IDLE) & load_start & entry_valid);
  assign load_done   = entry_take & loading & (prefill_count == 3'd5);
  assign step_first  = pair_count[1:0] == 2'd0;
  assign step_last   = pair_count[1:0] == 2'd3;
  assign step_bank   = pair_count[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_state   <= FRONT_IDLE;
      next_valid    <= 1'b0;
      next_blend    <= 1'b0;
      front_blend   <= 1'b0;
      loading       <= 1'b0;
      prefill_count <= '0;
      flush_count   <= '0;
      pair_count    <= '0;
    end else if (field_cut) begin
      front_state <= FRONT_IDLE;
      next_valid  <= 1'b0;
      loading     <= 1'b0;
    end else begin
      // load of a blended line
      if (entry_take && load_start) begin
        loading       <= 1'b1;
        prefill_count <= 3'd1;
      end else if (load_done) begin
        loading <= 1'b0;
      end else if (entry_take && loading) begin
        prefill_count <= prefill_count + 3'd1;
      end

      case (front_state)
        FRONT_IDLE: begin
          if (take_line) begin
            front_state <= FRONT_STEP;
            front_blend <= 1'b0;
            pair_count  <= '0;
          end else if (load_start && entry_valid) begin
            front_state <= FRONT_PREFILL;
          end
        end
        FRONT_PREFILL: begin
          if (load_done) begin
            front_state <= FRONT_STEP;
            front_blend <= 1'b1;
            pair_count  <= '0;
          end
        end
        FRONT_STEP: begin
          if (step) begin
            pair_count <= pair_count + 10'd1;
            if (pair_count == LAST_PAIR) begin
              front_state <= FRONT_FLUSH;
              flush_count <= '0;
            end
          end
        end
        default: begin
          if (flush_shift) begin
            flush_count <= flush_count + 3'd1;
            if (flush_count == 3'd5) begin
              if (load_done) begin
                front_state <= FRONT_STEP;
                front_blend <= 1'b1;
                pair_count  <= '0;
              end else if (load_entry) begin
                front_state <= FRONT_PREFILL;
              end else begin
                front_state <= FRONT_IDLE;
              end
            end
          end
        end
      endcase

      if (line_start) begin
        next_valid <= 1'b1;
        next_blend <= line_blend;
      end else if (take_line || (entry_take && load_start)) begin
        next_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Shift register and pair delay
  // ==========================================================================

  // Position i holds the interpolated pixel at x0 - 20 + i at the shift of
  // pair x0. The search reads positions 12 .. 29. The pair blended at that
  // shift is x = x0 - 12, and its previous-field pixels for offset o lie at
  // 8 + o and 9 + o.
  logic [31:0][9:0] shift_luma;
  logic [31:0][9:0] shift_chroma;
  logic [5:0]       delay_last;
  logic [5:0][39:0] delay_pair;
  logic             shift_enable;
  logic             shift_clk;
  logic             delay_clk;

  assign shift_enable = shift | entry_take;

  clock_gate u_gate_shift (
    .clk         (clk),
    .enable      (shift_enable),
    .test_enable (test_enable),
    .gclk        (shift_clk)
  );

  clock_gate u_gate_delay (
    .clk         (clk),
    .enable      (shift),
    .test_enable (test_enable),
    .gclk        (delay_clk)
  );

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_luma   <= '0;
      shift_chroma <= '0;
    end else if (shift_enable) begin
      for (int i = 0; i < 30; i++) begin
        shift_luma[i]   <= shift_luma[i+2];
        shift_chroma[i] <= shift_chroma[i+2];
      end
      shift_luma[30]   <= entry[9:0];
      shift_luma[31]   <= entry[19:10];
      shift_chroma[30] <= entry[29:20];
      shift_chroma[31] <= entry[39:30];
      if (load_done) begin
        for (int i = 12; i < 20; i++) begin
          shift_luma[i]   <= shift_luma[22];
          shift_chroma[i] <= i[0] ? shift_chroma[23] : shift_chroma[22];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else if (field_cut) begin
      delay_valid <= '0;
    end else if (shift) begin
      delay_valid <= {delay_valid[4:0], step};
    end
  end

  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_bank <= '0;
      delay_last <= '0;
      delay_pair <= '0;
    end else if (shift && !field_cut) begin
      delay_bank <= {delay_bank[4:0], step_bank};
      delay_last <= {delay_last[4:0], step_last};
      delay_pair <= {delay_pair[4:0], queue_head};
    end
  end

  // ==========================================================================
  // Offset search
  // ==========================================================================

  logic       result_valid;
  logic       result_bank;
  logic [4:0] result_weight;
  logic [4:0] result_luma_index;
  logic [4:0] result_chroma_index;

  block_match u_match (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_enable         (test_enable),
    .clear               (field_cut),
    .step                (step),
    .step_first          (step_first),
    .step_last           (step_last),
    .step_blend          (front_blend),
    .step_bank           (step_bank),
    .luma_even           (queue_head[9:0]),
    .luma_odd            (queue_head[29:20]),
    .prev_luma           (shift_luma[29:12]),
    .result_valid        (result_valid),
    .result_bank         (result_bank),
    .result_weight       (result_weight),
    .result_luma_index   (result_luma_index),
    .result_chroma_index (result_chroma_index)
  );

  // Results of two blocks, by block parity
  logic [1:0][4:0] stored_weight;
  logic [1:0][4:0] stored_luma_index;
  logic [1:0][4:0] stored_chroma_index;
  logic            blend_now;
  logic            blend_bank;
  logic            stored_clk;

  assign blend_now  = shift & delay_valid[5];
  assign blend_bank = delay_bank[5];

  clock_gate u_gate_stored (
    .clk         (clk),
    .enable      (result_valid),
    .test_enable (test_enable),
    .gclk        (stored_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_ready <= '0;
    end else if (field_cut) begin
      result_ready <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (result_valid && result_bank == 1'(b)) begin
          result_ready[b] <= 1'b1;
        end else if (blend_now && delay_last[5] && blend_bank == 1'(b)) begin
          result_ready[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge stored_clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_weight       <= '0;
      stored_luma_index   <= '0;
      stored_chroma_index <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (result_valid && result_bank == 1'(b)) begin
          stored_weight[b]       <= result_weight;
          stored_luma_index[b]   <= result_luma_index;
          stored_chroma_index[b] <= result_chroma_index;
        end
      end
    end
  end

  // ==========================================================================
  // Blend
  // ==========================================================================

  logic [4:0]       luma_index;
  logic [4:0]       chroma_index;

  logic             operand_valid;
  logic [4:0]       operand_weight;
  logic [1:0][9:0]  operand_luma;
  logic [1:0][9:0]  operand_chroma;
  logic [1:0][9:0]  operand_prev_luma;
  logic [1:0][9:0]  operand_prev_chroma;

  logic             product_valid;
  logic [1:0][15:0] product_luma;
  logic [1:0][15:0] product_chroma;
  logic [1:0][15:0] product_prev_luma;
  logic [1:0][15:0] product_prev_chroma;
  logic [5:0]       complement;
  logic             operand_clk;
  logic             product_clk;
  logic             blend_clk;

  assign luma_index   = stored_luma_index[blend_bank];
  assign chroma_index = stored_chroma_index[blend_bank];
  assign complement   = 6'd32 - 6'(operand_weight);

  clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (blend_now),
    .test_enable (test_enable),
    .gclk        (operand_clk)
  );

  clock_gate u_gate_product (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (test_enable),
    .gclk        (product_clk)
  );

  clock_gate u_gate_blend (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (test_enable),
    .gclk        (blend_clk)
  );

  // Valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      blend_valid   <= 1'b0;
    end else begin
      operand_valid <= blend_now & ~field_cut;
      product_valid <= operand_valid & ~field_cut;
      blend_valid   <= product_valid & ~field_cut;
    end
  end

  // Operands
  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_weight      <= '0;
      operand_luma        <= '0;
      operand_chroma      <= '0;
      operand_prev_luma   <= '0;
      operand_prev_chroma <= '0;
    end else if (blend_now) begin
      operand_weight         <= stored_weight[blend_bank];
      operand_luma[0]        <= delay_pair[5][9:0];
      operand_chroma[0]      <= delay_pair[5][19:10];
      operand_luma[1]        <= delay_pair[5][29:20];
      operand_chroma[1]      <= delay_pair[5][39:30];
      operand_prev_luma[0]   <= shift_luma[luma_index];
      operand_prev_luma[1]   <= shift_luma[luma_index + 5'd1];
      operand_prev_chroma[0] <= shift_chroma[chroma_index];
      operand_prev_chroma[1] <= shift_chroma[chroma_index + 5'd1];
    end
  end

  // Products
  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_luma        <= '0;
      product_chroma      <= '0;
      product_prev_luma   <= '0;
      product_prev_chroma <= '0;
    end else if (operand_valid) begin
      for (int k = 0; k < 2; k++) begin
        product_luma[k]        <= operand_luma[k] * complement;
        product_chroma[k]      <= operand_chroma[k] * complement;
        product_prev_luma[k]   <= operand_prev_luma[k] * operand_weight;
        product_prev_chroma[k] <= operand_prev_chroma[k] * operand_weight;
      end
    end
  end

  // Rounded sums
  always_ff @(posedge blend_clk or negedge rst_n) begin
    if (!rst_n) begin
      blend_y <= '0;
      blend_c <= '0;
    end else if (product_valid) begin
      for (int k = 0; k < 2; k++) begin
        blend_y[k] <= 10'((product_luma[k] + product_prev_luma[k] + 16'd16) >> 5);
        blend_c[k] <= 10'((product_chroma[k] + product_prev_chroma[k] + 16'd16) >> 5);
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The checks sample the reset, which lint reports as a reset used both ways.
  /* verilator lint_off SYNCASYNCNET */

  queue_never_overflows : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(pair_push && queue_count == 4'(QUEUE_DEPTH) && !step)
  );

  one_line_descriptor_ahead : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(line_start && next_valid && !take_line && !(entry_take && load_start))
  );

  result_not_overwritten : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(result_valid && result_ready[result_bank])
  );

  /* verilator lint_on SYNCASYNCNET */

endmodule
