// ============================================================================
// axi_master.sv : AXI4 master for field writes and line reads
// ============================================================================

module axi_master (
  input  logic        clk,
  input  logic        rst_n,

  // AXI4 write address
  output logic [1:0]  axi_awid,
  output logic [31:0] axi_awaddr,
  output logic [7:0]  axi_awlen,
  output logic [2:0]  axi_awsize,
  output logic [1:0]  axi_awburst,
  output logic [3:0]  axi_awcache,
  output logic [2:0]  axi_awprot,
  output logic        axi_awvalid,
  input  logic        axi_awready,

  // AXI4 write data
  output logic [63:0] axi_wdata,
  output logic [7:0]  axi_wstrb,
  output logic        axi_wlast,
  output logic        axi_wvalid,
  input  logic        axi_wready,

  // AXI4 write response
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  axi_bid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]  axi_bresp,
  input  logic        axi_bvalid,
  output logic        axi_bready,

  // AXI4 read address
  output logic [1:0]  axi_arid,
  output logic [31:0] axi_araddr,
  output logic [7:0]  axi_arlen,
  output logic [2:0]  axi_arsize,
  output logic [1:0]  axi_arburst,
  output logic [3:0]  axi_arcache,
  output logic [2:0]  axi_arprot,
  output logic        axi_arvalid,
  input  logic        axi_arready,

  // AXI4 read data
  input  logic [1:0]  axi_rid,
  input  logic [63:0] axi_rdata,
  input  logic [1:0]  axi_rresp,
  input  logic        axi_rlast,
  input  logic        axi_rvalid,
  output logic        axi_rready,

  // configuration, bits 12 .. 0 always zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cfg_fb_base,
  input  logic [31:0] cfg_fb_stride,
  /* verilator lint_on UNUSEDSIGNAL */

  // write command FIFO, read side
  output logic        wcmd_rd_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0] wcmd_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]  wcmd_rd_count,
  input  logic        wcmd_rd_active,
  input  logic        wcmd_rd_flush,
  output logic        wcmd_rd_busy,

  // write data FIFO, read side
  output logic        wdata_rd_en,
  input  logic [63:0] wdata_rd_data,
  input  logic [6:0]  wdata_rd_count,
  input  logic        wdata_rd_active,
  input  logic        wdata_rd_flush,
  output logic        wdata_rd_busy,

  // previous-field line FIFO, read side
  output logic        prev_cmd_rd_en,
  input  logic [15:0] prev_cmd_rd_data,
  input  logic [2:0]  prev_cmd_rd_count,
  input  logic        prev_cmd_rd_active,
  input  logic        prev_cmd_rd_flush,
  output logic        prev_cmd_rd_busy,

  // previous-field data FIFO, write side
  output logic        prev_wr_en,
  output logic [63:0] prev_wr_data,
  input  logic [5:0]  prev_wr_free,
  input  logic        prev_wr_active,
  input  logic        prev_wr_flush,
  output logic        prev_wr_busy,

  // output line FIFO, read side
  output logic        ocmd_rd_en,
  input  logic [15:0] ocmd_rd_data,
  input  logic [2:0]  ocmd_rd_count,
  input  logic        ocmd_rd_active,
  input  logic        ocmd_rd_flush,
  output logic        ocmd_rd_busy,

  // output data FIFO, write side
  output logic        odata_wr_en,
  output logic [63:0] odata_wr_data,
  input  logic [5:0]  odata_wr_free,
  input  logic        odata_wr_active,
  input  logic        odata_wr_flush,
  output logic        odata_wr_busy,

  // field done and complete notices and status
  output logic        done_load,
  output logic        done_complete,
  output logic        complete_load,
  output logic [3:0]  complete_data,
  output logic        axi_error_pulse
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [1:0] WRITE_ID     = 2'd0;
  localparam logic [1:0] PREV_ID      = 2'd0;
  localparam logic [1:0] OUTPUT_ID    = 2'd1;
  localparam logic [3:0] WRITE_LIMIT  = 4'd8;
  localparam logic [4:0] BURST_BEATS  = 5'd16;
  localparam logic [1:0] SETTLE_LIMIT = 2'd2;
  localparam logic [3:0] ERROR_GAP    = 4'd15;

  // Fixed burst fields
  assign axi_awid    = WRITE_ID;
  assign axi_awlen   = 8'd15;
  assign axi_awsize  = 3'd3;
  assign axi_awburst = 2'b01;
  assign axi_awcache = 4'b0011;
  assign axi_awprot  = 3'b000;
  assign axi_wstrb   = 8'hFF;
  assign axi_arlen   = 8'd15;
  assign axi_arsize  = 3'd3;
  assign axi_arburst = 2'b01;
  assign axi_arcache = 4'b0011;
  assign axi_arprot  = 3'b000;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // Responses and read beats
  logic        response_valid;
  logic        response_error;
  logic        beat_valid;
  logic        beat_output;
  logic        beat_error;
  logic        beat_last;
  logic [63:0] beat_data;

  // Write commands
  logic        write_ready;
  logic        command_valid;
  logic        command_end;
  logic        command_parity;
  logic [2:0]  command_buffer;
  logic [9:0]  command_line;
  logic [5:0]  command_burst;
  logic [1:0]  command_settle;
  logic [18:0] command_address;
  logic        burst_commit;
  logic        field_end_take;
  logic        core_flush;
  logic        field_restart;

  // Write data
  logic [4:0]       beats_left;
  logic             beat_pop;
  logic             beat_take;
  logic [1:0]       stage_count;
  logic             stage_write;
  logic             stage_read;
  logic [1:0][63:0] stage_data;
  logic [1:0]       stage_last;
  logic [3:0]       writes_outstanding;

  // Field accounting
  logic        field_open;
  logic        field_error;
  logic [3:0]  field_outstanding;
  logic [3:0]  abandoned_outstanding;
  logic        closing_valid;
  logic        closing_open;
  logic        closing_error;
  logic        closing_parity;
  logic [2:0]  closing_buffer;
  logic [3:0]  closing_outstanding;
  logic        closing_done;
  logic [3:0]  field_outstanding_next;
  logic [3:0]  abandoned_next;
  logic [3:0]  closing_next;
  logic        field_error_next;
  logic        closing_error_next;

  // Read streams
  logic        prev_request;
  logic [31:0] prev_address;
  logic        prev_grant;
  logic        output_request;
  logic [31:0] output_address;
  logic        output_grant;
  logic        address_slot_free;
  logic        last_grant_output;

  // Errors
  logic        error_event;
  logic        error_pending;
  logic        error_fire;
  logic [3:0]  error_gap;

  // ==========================================================================
  // Response and read data inputs
  // ==========================================================================

  // BREADY and RREADY rise on the first edge after reset and stay high.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_bready <= 1'b0;
      axi_rready <= 1'b0;
    end else begin
      axi_bready <= 1'b1;
      axi_rready <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_error <= 1'b0;
      beat_valid     <= 1'b0;
      beat_output    <= 1'b0;
      beat_error     <= 1'b0;
      beat_last      <= 1'b0;
      beat_data      <= '0;
    end else begin
      response_valid <= axi_bvalid & axi_bready;
      response_error <= axi_bresp != 2'b00;
      beat_valid     <= axi_rvalid & axi_rready;
      beat_output    <= axi_rid == OUTPUT_ID;
      beat_error     <= axi_rresp != 2'b00;
      beat_last      <= axi_rlast;
      if (axi_rvalid) begin
        beat_data <= axi_rdata;
      end
    end
  end

  // ==========================================================================
  // Write commands
  // ==========================================================================

  // A core-side flush drops the command that is held but not committed.
  assign write_ready  = wcmd_rd_active & wdata_rd_active & ~wcmd_rd_flush & ~wdata_rd_flush;
  assign wcmd_rd_en   = write_ready & ~command_valid & (wcmd_rd_count != 3'd0);
  assign wcmd_rd_busy = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid  <= 1'b0;
      command_end    <= 1'b0;
      command_parity <= 1'b0;
      command_buffer <= '0;
      command_line   <= '0;
      command_burst  <= '0;
      command_settle <= '0;
    end else if (!write_ready) begin
      command_valid <= 1'b0;
    end else if (wcmd_rd_en) begin
      command_valid  <= 1'b1;
      command_end    <= wcmd_rd_data[23];
      command_parity <= wcmd_rd_data[22];
      command_buffer <= wcmd_rd_data[18:16];
      command_line   <= wcmd_rd_data[15:6];
      command_burst  <= wcmd_rd_data[5:0];
      command_settle <= '0;
    end else begin
      if (command_settle != SETTLE_LIMIT) begin
        command_settle <= command_settle + 2'd1;
      end
      if (burst_commit | field_end_take) begin
        command_valid <= 1'b0;
      end
    end
  end

  axi_line_address u_write_address (
    .clk          (clk),
    .rst_n        (rst_n),
    .fb_base      (cfg_fb_base[31:13]),
    .fb_stride    (cfg_fb_stride[31:13]),
    .buffer       (command_buffer),
    .line         (command_line),
    .line_address (command_address)
  );

  // Burst commit
  // The sixteen words of a burst are published together with its command, so
  // a burst is committed only when all of them are visible and the previous
  // burst has left the FIFO.
  assign burst_commit = write_ready & command_valid & ~command_end & (command_settle == SETTLE_LIMIT)
                      & (beats_left == 5'd0) & (stage_count == 2'd0) & ~axi_awvalid
                      & (writes_outstanding != WRITE_LIMIT) & (wdata_rd_count >= 7'd16);

  // A field end waits until the responses of cut fields have returned, so
  // that the responses still due arrive in the order ended field, cut
  // fields, open field.
  assign field_end_take = write_ready & command_valid & command_end & ~closing_valid
                        & (abandoned_outstanding == 4'd0);

  // Every field starts at line 0, burst 0. Meeting that burst in an open
  // field means the open field was cut without a field end, by a break or a
  // core reset.
  assign field_restart = burst_commit & (command_line == 10'd0) & (command_burst == 6'd0) & field_open;

  // Write address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_awvalid <= 1'b0;
      axi_awaddr  <= '0;
    end else if (burst_commit) begin
      axi_awvalid <= 1'b1;
      axi_awaddr  <= {command_address, command_burst, 7'd0};
    end else if (axi_awready) begin
      axi_awvalid <= 1'b0;
    end
  end

  // ==========================================================================
  // Write data
  // ==========================================================================

  // The beats of a committed burst are popped even during a flush, which
  // does not advance the FIFO. The burst then completes with stale data in
  // the buffer of a field that is cut anyway.
  //
  // Beats pass through a two-entry stage on their way to the W registers.
  // The pop depends on registers only, so axi_wready reaches nothing but the
  // W register enables and the stage's read side.
  assign beat_pop      = (beats_left != 5'd0) & (stage_count != 2'd2);
  assign beat_take     = ~axi_wvalid | axi_wready;
  assign wdata_rd_en   = beat_pop;
  assign wdata_rd_busy = beats_left != 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beats_left <= '0;
    end else if (burst_commit) begin
      beats_left <= BURST_BEATS;
    end else if (beat_pop) begin
      beats_left <= beats_left - 5'd1;
    end
  end

  // Stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_count <= '0;
      stage_write <= 1'b0;
      stage_read  <= 1'b0;
      stage_data  <= '0;
      stage_last  <= '0;
    end else begin
      stage_count <= stage_count + 2'(beat_pop) - 2'(beat_take & (stage_count != 2'd0));
      if (beat_pop) begin
        stage_data[stage_write] <= wdata_rd_data;
        stage_last[stage_write] <= beats_left == 5'd1;
        stage_write             <= ~stage_write;
      end
      if (beat_take && stage_count != 2'd0) begin
        stage_read <= ~stage_read;
      end
    end
  end

  // W registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_wvalid <= 1'b0;
      axi_wlast  <= 1'b0;
      axi_wdata  <= '0;
    end else if (beat_take) begin
      axi_wvalid <= stage_count != 2'd0;
      axi_wlast  <= stage_last[stage_read];
      axi_wdata  <= stage_data[stage_read];
    end
  end

  // ==========================================================================
  // Write responses and field complete
  // ==========================================================================

  // All writes use one ID, so responses return in burst order. They are
  // counted against the ended field first, then against fields that were
  // cut, then against the open field.
  always_comb begin
    field_outstanding_next = field_outstanding;
    abandoned_next         = abandoned_outstanding;
    closing_next           = closing_outstanding;
    field_error_next       = field_error;
    closing_error_next     = closing_error;

    if (response_valid) begin
      if (closing_outstanding != 4'd0) begin
        closing_next       = closing_outstanding - 4'd1;
        closing_error_next = closing_error | response_error;
      end else if (abandoned_outstanding != 4'd0) begin
        abandoned_next = abandoned_outstanding - 4'd1;
      end else if (field_outstanding != 4'd0) begin
        field_outstanding_next = field_outstanding - 4'd1;
        field_error_next       = field_error | response_error;
      end
    end

    if (field_restart) begin
      abandoned_next         = abandoned_next + field_outstanding_next;
      field_outstanding_next = 4'd0;
      field_error_next       = 1'b0;
    end

    if (field_end_take) begin
      closing_next           = field_outstanding_next;
      closing_error_next     = field_error_next;
      field_outstanding_next = 4'd0;
      field_error_next       = 1'b0;
    end

    if (burst_commit) begin
      field_outstanding_next = field_outstanding_next + 4'd1;
    end

    // A core reset makes the core forget the ended field, so it may choose
    // that buffer again, and the burst in progress may carry stale beats.
    // The ended field is then never complete, and so it is when a burst
    // goes into its buffer.
    if (closing_valid & (core_flush | (burst_commit & (command_buffer == closing_buffer)))) begin
      closing_error_next = 1'b1;
    end
  end

  assign closing_done = closing_valid & (closing_outstanding == 4'd0);
  assign core_flush   = wcmd_rd_flush | wdata_rd_flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_outstanding     <= '0;
      abandoned_outstanding <= '0;
      closing_outstanding   <= '0;
      field_error           <= 1'b0;
      closing_error         <= 1'b0;
    end else begin
      field_outstanding     <= field_outstanding_next;
      abandoned_outstanding <= abandoned_next;
      closing_outstanding   <= closing_next;
      field_error           <= field_error_next;
      closing_error         <= closing_error_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_open <= 1'b0;
    end else if (burst_commit) begin
      field_open <= 1'b1;
    end else if (field_end_take) begin
      field_open <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writes_outstanding <= '0;
    end else if (burst_commit & ~response_valid) begin
      writes_outstanding <= writes_outstanding + 4'd1;
    end else if (~burst_commit & response_valid & (writes_outstanding != 4'd0)) begin
      writes_outstanding <= writes_outstanding - 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closing_valid  <= 1'b0;
      closing_open   <= 1'b0;
      closing_parity <= 1'b0;
      closing_buffer <= '0;
    end else if (field_end_take) begin
      closing_valid  <= 1'b1;
      closing_open   <= field_open;
      closing_parity <= command_parity;
      closing_buffer <= command_buffer;
    end else if (closing_done) begin
      closing_valid <= 1'b0;
    end
  end

  // Every ended field gets a done notice once its responses are in, and a
  // complete notice as well when they were all OKAY.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_load     <= 1'b0;
      done_complete <= 1'b0;
      complete_load <= 1'b0;
      complete_data <= '0;
    end else begin
      done_load     <= closing_done;
      complete_load <= closing_done & closing_open & ~closing_error & ~core_flush;
      if (closing_done) begin
        done_complete <= closing_open & ~closing_error & ~core_flush;
        complete_data <= {closing_parity, closing_buffer};
      end
    end
  end

  // ==========================================================================
  // Read streams
  // ==========================================================================

  axi_read_stream u_prev_stream (
    .clk            (clk),
    .rst_n          (rst_n),
    .fb_base        (cfg_fb_base[31:13]),
    .fb_stride      (cfg_fb_stride[31:13]),
    .cmd_rd_en      (prev_cmd_rd_en),
    .cmd_rd_data    (prev_cmd_rd_data),
    .cmd_rd_count   (prev_cmd_rd_count),
    .cmd_rd_active  (prev_cmd_rd_active),
    .cmd_rd_flush   (prev_cmd_rd_flush),
    .cmd_rd_busy    (prev_cmd_rd_busy),
    .data_wr_en     (prev_wr_en),
    .data_wr_data   (prev_wr_data),
    .data_wr_free   (prev_wr_free),
    .data_wr_active (prev_wr_active),
    .data_wr_flush  (prev_wr_flush),
    .data_wr_busy   (prev_wr_busy),
    .burst_request  (prev_request),
    .burst_address  (prev_address),
    .burst_grant    (prev_grant),
    .beat_valid     (beat_valid & ~beat_output),
    .beat_data      (beat_data),
    .beat_last      (beat_last)
  );

  axi_read_stream u_output_stream (
    .clk            (clk),
    .rst_n          (rst_n),
    .fb_base        (cfg_fb_base[31:13]),
    .fb_stride      (cfg_fb_stride[31:13]),
    .cmd_rd_en      (ocmd_rd_en),
    .cmd_rd_data    (ocmd_rd_data),
    .cmd_rd_count   (ocmd_rd_count),
    .cmd_rd_active  (ocmd_rd_active),
    .cmd_rd_flush   (ocmd_rd_flush),
    .cmd_rd_busy    (ocmd_rd_busy),
    .data_wr_en     (odata_wr_en),
    .data_wr_data   (odata_wr_data),
    .data_wr_free   (odata_wr_free),
    .data_wr_active (odata_wr_active),
    .data_wr_flush  (odata_wr_flush),
    .data_wr_busy   (odata_wr_busy),
    .burst_request  (output_request),
    .burst_address  (output_address),
    .burst_grant    (output_grant),
    .beat_valid     (beat_valid & beat_output),
    .beat_data      (beat_data),
    .beat_last      (beat_last)
  );

  // Read address arbitration
  // The streams take turns when both have a burst ready.
  assign address_slot_free = ~axi_arvalid | axi_arready;
  assign prev_grant        = address_slot_free & prev_request & (~output_request | last_grant_output);
  assign output_grant      = address_slot_free & output_request & (~prev_request | ~last_grant_output);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_arvalid       <= 1'b0;
      axi_arid          <= PREV_ID;
      axi_araddr        <= '0;
      last_grant_output <= 1'b0;
    end else if (output_grant) begin
      axi_arvalid       <= 1'b1;
      axi_arid          <= OUTPUT_ID;
      axi_araddr        <= output_address;
      last_grant_output <= 1'b1;
    end else if (prev_grant) begin
      axi_arvalid       <= 1'b1;
      axi_arid          <= PREV_ID;
      axi_araddr        <= prev_address;
      last_grant_output <= 1'b0;
    end else if (axi_arready) begin
      axi_arvalid <= 1'b0;
    end
  end

  // ==========================================================================
  // Error status
  // ==========================================================================

  // Error pulses are spaced by sixteen cycles, because the toggle crossing
  // into the cfg domain would lose two pulses that come close together.
  assign error_event = (response_valid & response_error) | (beat_valid & beat_error);
  assign error_fire  = error_pending & (error_gap == 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_pending   <= 1'b0;
      error_gap       <= '0;
      axi_error_pulse <= 1'b0;
    end else begin
      error_pending   <= error_event | (error_pending & ~error_fire);
      axi_error_pulse <= error_fire;
      if (error_fire) begin
        error_gap <= ERROR_GAP;
      end else if (error_gap != 4'd0) begin
        error_gap <= error_gap - 4'd1;
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The checks sample the reset, which lint would otherwise report as a
  // reset used both ways.
  /* verilator lint_off SYNCASYNCNET */

  awvalid_held_until_ready : assert property (
    @(posedge clk) disable iff (!rst_n)
    axi_awvalid & ~axi_awready |=> axi_awvalid & $stable(axi_awaddr)
  );

  wvalid_held_until_ready : assert property (
    @(posedge clk) disable iff (!rst_n)
    axi_wvalid & ~axi_wready |=> axi_wvalid & $stable(axi_wdata) & $stable(axi_wlast)
  );

  arvalid_held_until_ready : assert property (
    @(posedge clk) disable iff (!rst_n)
    axi_arvalid & ~axi_arready |=> axi_arvalid & $stable(axi_araddr) & $stable(axi_arid)
  );

  one_field_closing : assert property (
    @(posedge clk) disable iff (!rst_n)
    field_end_take |-> ~closing_valid
  );

  responses_accounted : assert property (
    @(posedge clk) disable iff (!rst_n)
    writes_outstanding == field_outstanding + abandoned_outstanding + closing_outstanding
  );

  /* verilator lint_on SYNCASYNCNET */

endmodule
