// ============================================================================
// output_timing.sv : interlaced output raster and field record
// ============================================================================

module output_timing (
  input  logic        clk,
  input  logic        rst_n,

  // configuration
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] cfg_frame_rows,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [9:0]  cfg_vblank,
  input  logic        cfg_loaded,
  input  logic        cfg_valid,

  // field complete notice
  input  logic        complete_update,
  input  logic [2:0]  complete_buffer,
  input  logic        complete_parity,

  // field record to the core
  output logic        record_load,
  output logic [15:0] record,

  // fetch control
  output logic        field_start,
  output logic        field_show,
  output logic [2:0]  field_buffer,
  output logic [9:0]  field_lines,
  output logic        line_start,
  output logic [9:0]  line_number,
  output logic [1:0]  line_slot,

  // output buffer read
  output logic        read_enable,
  output logic [1:0]  read_slot,
  output logic [9:0]  read_line,
  output logic [9:0]  read_word,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        read_present,

  // video out
  output logic [19:0] vout_data,
  output logic        vout_de,
  output logic        vout_hsync,
  output logic        vout_vsync,
  output logic        vout_field,

  output logic        out_underrun_pulse
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [11:0] COLUMN_LAST = 12'd2199;
  localparam logic [11:0] PIXEL_LAST  = 12'd1919;
  localparam logic [11:0] HSYNC_FIRST = 12'd2008;
  localparam logic [11:0] HSYNC_LAST  = 12'd2051;
  localparam logic [19:0] BLANK       = {10'd512, 10'd64};
  localparam logic [2:0]  RECORD_GAP  = 3'd7;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // Start after reset
  logic        valid_seen;
  logic        raster_started;
  logic        raster_hold;

  // Raster position
  logic [11:0] column;
  logic [10:0] row;
  logic [10:0] row_last;
  logic [9:0]  blank_rows;
  logic        parity;
  logic        row_active;
  logic [9:0]  active_row;
  logic [1:0]  active_slot;
  logic [9:0]  word;
  logic [1:0]  phase;
  logic        line_end;
  logic        field_end;
  logic [10:0] row_next;
  logic        row_next_active;
  logic [9:0]  next_lines;
  logic [10:0] next_total;
  logic [10:0] next_row_last;

  // Raster one clock ahead
  logic        ahead_row_active;
  logic        ahead_show;
  logic        ahead_pixel;
  logic        ahead_word_start;
  logic        ahead_row_step;

  // Field record
  logic [1:0]  newest_valid;
  logic [2:0]  newest_buffer [2];
  logic [1:0]  display_valid;
  logic [2:0]  display_buffer [2];
  logic        record_event;
  logic        record_pending;
  logic [2:0]  record_gap;
  logic        record_fire;

  // Output pipeline
  logic        pixel_column;
  logic        de_0;
  logic        hsync_0;
  logic        vsync_0;
  logic        de_1;
  logic        hsync_1;
  logic        vsync_1;
  logic        field_1;
  logic        show_1;
  logic [1:0]  phase_1;
  logic        de_2;
  logic        hsync_2;
  logic        vsync_2;
  logic        field_2;
  logic        show_2;
  logic [1:0]  phase_2;
  logic [19:0] pixel_2;
  logic        pixel_due_2;
  logic        underrun_2;
  logic        underrun_reported;

  // ==========================================================================
  // Start after reset
  // ==========================================================================

  // The synchronized valid mark resets to 1, so that the raster cannot
  // start before the mark itself has been sampled.
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_sync_config_valid (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_valid),
    .q     (valid_seen)
  );

  // The hold ends with the reload of the copy, so the first field already
  // has the committed size
  assign raster_hold = ~raster_started & valid_seen & ~cfg_loaded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raster_started <= 1'b0;
    end else if (field_end) begin
      raster_started <= 1'b1;
    end
  end

  // ==========================================================================
  // Raster
  // ==========================================================================

  // Reset leaves the counters on the last clock of a bottom field, so the
  // first edge after the hold starts a top field and takes the configuration.
  assign line_end        = (column == COLUMN_LAST) & ~raster_hold;
  assign field_end       = line_end & (row == row_last);
  assign row_next        = row + 11'd1;
  assign row_next_active = row_next >= {1'b0, blank_rows};

  // Field size from the configuration
  assign next_lines    = cfg_frame_rows[11:2];
  assign next_total    = {1'b0, cfg_vblank} + {1'b0, next_lines};
  assign next_row_last = (next_total == 11'd0) ? 11'd0 : next_total - 11'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column <= COLUMN_LAST;
    end else if (line_end) begin
      column <= '0;
    end else if (!raster_hold) begin
      column <= column + 12'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row         <= 11'd1;
      row_last    <= 11'd1;
      blank_rows  <= '0;
      field_lines <= '0;
      parity      <= 1'b1;
      row_active  <= 1'b0;
      active_row  <= '0;
      active_slot <= '0;
    end else if (field_end) begin
      row         <= '0;
      row_last    <= next_row_last;
      blank_rows  <= cfg_vblank;
      field_lines <= next_lines;
      parity      <= ~parity;
      row_active  <= cfg_vblank == 10'd0;
      active_row  <= '0;
      active_slot <= '0;
    end else if (line_end) begin
      row        <= row_next;
      row_active <= row_next_active;
      if (row_active) begin
        active_row  <= active_row + 10'd1;
        active_slot <= (active_slot == 2'd2) ? 2'd0 : active_slot + 2'd1;
      end
    end
  end

  // Word and pixel within the word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word  <= '0;
      phase <= '0;
    end else if (line_end) begin
      word  <= '0;
      phase <= '0;
    end else if (phase == 2'd2) begin
      word  <= word + 10'd1;
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // ==========================================================================
  // Field choice and record
  // ==========================================================================

  // The field is chosen on the edge that enters its first clock, from the
  // record as it stands before that edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_valid      <= '0;
      newest_buffer[0]  <= '0;
      newest_buffer[1]  <= '0;
      display_valid     <= '0;
      display_buffer[0] <= '0;
      display_buffer[1] <= '0;
      field_show        <= 1'b0;
      field_buffer      <= '0;
    end else begin
      if (complete_update) begin
        newest_valid[complete_parity]  <= 1'b1;
        newest_buffer[complete_parity] <= complete_buffer;
      end
      if (field_end) begin
        display_valid[~parity]  <= newest_valid[~parity];
        display_buffer[~parity] <= newest_buffer[~parity];
        field_show              <= newest_valid[~parity];
        field_buffer            <= newest_buffer[~parity];
      end
    end
  end

  assign record = {display_valid[1], display_buffer[1], display_valid[0], display_buffer[0],
                   newest_valid[1], newest_buffer[1], newest_valid[0], newest_buffer[0]};

  // Record loads
  // Loads are spaced by eight clocks for the crossing. A change or line
  // start inside the gap is sent when the gap ends, with the record as it
  // is then.
  assign record_event = complete_update | line_end;
  assign record_fire  = record_pending & (record_gap == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_pending <= 1'b0;
      record_gap     <= '0;
      record_load    <= 1'b0;
    end else begin
      record_pending <= record_event | (record_pending & ~record_fire);
      record_load    <= record_fire;
      if (record_fire) begin
        record_gap <= RECORD_GAP;
      end else if (record_gap != 3'd0) begin
        record_gap <= record_gap - 3'd1;
      end
    end
  end

  // ==========================================================================
  // Fetch control and buffer reads
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_start <= 1'b0;
      line_start  <= 1'b0;
    end else begin
      field_start <= field_end;
      line_start  <= field_end ? (cfg_vblank == 10'd0) : (line_end & row_next_active);
    end
  end

  assign line_number = active_row;
  assign line_slot   = active_slot;

  assign pixel_column = column <= PIXEL_LAST;
  assign de_0         = row_active & pixel_column;

  // One read per word, issued on the clock before the word's first pixel
  // because the buffer takes the request into its input register first.
  // The terms follow the raster registers above.
  assign ahead_row_active = field_end ? (cfg_vblank == 10'd0) : line_end ? row_next_active : row_active;
  assign ahead_show       = field_end ? newest_valid[~parity] : field_show;
  assign ahead_pixel      = line_end | (column < PIXEL_LAST);
  assign ahead_word_start = line_end | (phase == 2'd2);
  assign ahead_row_step   = line_end & row_active;

  assign read_enable = ahead_row_active & ahead_show & ahead_pixel & ahead_word_start;
  assign read_word   = line_end ? 10'd0 : word + 10'd1;

  always_comb begin
    if (field_end) begin
      read_slot = 2'd0;
      read_line = 10'd0;
    end else if (ahead_row_step) begin
      read_slot = (active_slot == 2'd2) ? 2'd0 : active_slot + 2'd1;
      read_line = active_row + 10'd1;
    end else begin
      read_slot = active_slot;
      read_line = active_row;
    end
  end

  // ==========================================================================
  // Output pipeline
  // ==========================================================================

  // Buffer data arrive two clocks after the word's first pixel, so the
  // raster signals are delayed by two stages before the output registers.
  assign hsync_0 = (column >= HSYNC_FIRST) & (column <= HSYNC_LAST);
  assign vsync_0 = row == 11'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      de_1    <= 1'b0;
      hsync_1 <= 1'b0;
      vsync_1 <= 1'b0;
      field_1 <= 1'b0;
      show_1  <= 1'b0;
      phase_1 <= '0;
      de_2    <= 1'b0;
      hsync_2 <= 1'b0;
      vsync_2 <= 1'b0;
      field_2 <= 1'b0;
      show_2  <= 1'b0;
      phase_2 <= '0;
    end else begin
      de_1    <= de_0;
      hsync_1 <= hsync_0;
      vsync_1 <= vsync_0;
      field_1 <= parity & raster_started;
      show_1  <= field_show;
      phase_1 <= phase;
      de_2    <= de_1;
      hsync_2 <= hsync_1;
      vsync_2 <= vsync_1;
      field_2 <= field_1;
      show_2  <= show_1;
      phase_2 <= phase_1;
    end
  end

  always_comb begin
    case (phase_2)
      2'd1:    pixel_2 = read_data[39:20];
      2'd2:    pixel_2 = read_data[59:40];
      default: pixel_2 = read_data[19:0];
    endcase
  end

  assign pixel_due_2 = de_2 & show_2;
  assign underrun_2  = pixel_due_2 & ~read_present;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vout_data  <= BLANK;
      vout_de    <= 1'b0;
      vout_hsync <= 1'b0;
      vout_vsync <= 1'b0;
      vout_field <= 1'b0;
    end else begin
      vout_data  <= (pixel_due_2 & read_present) ? pixel_2 : BLANK;
      vout_de    <= de_2;
      vout_hsync <= hsync_2;
      vout_vsync <= vsync_2;
      vout_field <= field_2;
    end
  end

  // Underrun status
  // One pulse per line at most, because the toggle crossing into the cfg
  // domain would lose pulses on consecutive clocks.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      underrun_reported  <= 1'b0;
      out_underrun_pulse <= 1'b0;
    end else begin
      out_underrun_pulse <= underrun_2 & ~underrun_reported;
      if (line_end) begin
        underrun_reported <= 1'b0;
      end else if (underrun_2) begin
        underrun_reported <= 1'b1;
      end
    end
  end

endmodule
