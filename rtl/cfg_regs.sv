// ============================================================================
// cfg_regs.sv : register file, status and configuration loads
// ============================================================================

module cfg_regs (
  input  logic        clk,
  input  logic        rst_n,

  // Register port
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // Root gate enable
  output logic        core_run,

  // Committed set held
  output logic        config_valid,

  // Configuration loads
  output logic        core_load_request,
  output logic [45:0] core_committed,
  input  logic        core_loaded,
  input  logic        core_load_ack,
  output logic        mem_load_request,
  output logic [63:0] mem_committed,
  input  logic        mem_loaded,
  input  logic        mem_load_ack,
  output logic        vout_load_request,
  output logic [21:0] vout_committed,
  input  logic        vout_loaded,
  input  logic        vout_load_ack,

  // Status events
  input  logic        vin_overflow_pulse_cfg,
  input  logic        field_dropped_pulse_cfg,
  input  logic        axi_error_pulse_cfg,
  input  logic        out_underrun_pulse_cfg,
  input  logic        vin_lost_pulse_cfg,
  input  logic        field_complete_pulse_cfg,
  input  logic        core_running_cfg
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [7:0]  ADDRESS_ID          = 8'h00;
  localparam logic [7:0]  ADDRESS_CTRL        = 8'h04;
  localparam logic [7:0]  ADDRESS_FRAME_ROWS  = 8'h08;
  localparam logic [7:0]  ADDRESS_FB_BASE     = 8'h0C;
  localparam logic [7:0]  ADDRESS_FB_STRIDE   = 8'h10;
  localparam logic [7:0]  ADDRESS_STEER_Y     = 8'h14;
  localparam logic [7:0]  ADDRESS_STEER_C     = 8'h18;
  localparam logic [7:0]  ADDRESS_VBLANK      = 8'h1C;
  localparam logic [7:0]  ADDRESS_STATUS      = 8'h20;
  localparam logic [7:0]  ADDRESS_COMMIT      = 8'h24;
  localparam logic [7:0]  ADDRESS_FIELD_COUNT = 8'h28;

  localparam logic [31:0] BLOCK_ID            = 32'h4C46_0001;

  localparam logic [9:0]  FRAME_ROWS_MAX      = 10'd540;

  // ==========================================================================
  // Register port
  // ==========================================================================

  logic        port_busy;
  logic        access;
  logic        write;
  logic        read;
  logic [31:0] read_data;

  assign access = cfg_req & ~port_busy;
  assign write  = access & cfg_we;
  assign read   = access & ~cfg_we;

  // A new request is taken only after cfg_req has been low for one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_busy <= 1'b0;
    end else if (access) begin
      port_busy <= 1'b1;
    end else if (!cfg_req) begin
      port_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack   <= access;
      cfg_rdata <= read ? read_data : '0;
    end
  end

  // ==========================================================================
  // Control registers
  // ==========================================================================

  logic        ctrl_enable;
  logic        ctrl_blend_enable;
  logic [9:0]  frame_rows_quarter;
  logic [18:0] fb_base_high;
  logic [18:0] fb_stride_high;
  logic [15:0] steer_y;
  logic [15:0] steer_c;
  logic [9:0]  vblank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable        <= 1'b0;
      ctrl_blend_enable  <= 1'b1;
      core_run           <= 1'b1;
      frame_rows_quarter <= 10'd540;
      fb_base_high       <= 19'h0_0000;
      fb_stride_high     <= 19'h0_021C;
      steer_y            <= 16'h3040;
      steer_c            <= 16'h2060;
      vblank             <= 10'd22;
    end else if (write) begin
      case (cfg_addr)
        ADDRESS_CTRL: begin
          ctrl_enable       <= cfg_wdata[0];
          ctrl_blend_enable <= cfg_wdata[1];
          core_run          <= cfg_wdata[2];
        end
        ADDRESS_FRAME_ROWS: begin
          frame_rows_quarter <= cfg_wdata[11:2];
        end
        ADDRESS_FB_BASE: begin
          fb_base_high <= cfg_wdata[31:13];
        end
        ADDRESS_FB_STRIDE: begin
          fb_stride_high <= cfg_wdata[31:13];
        end
        ADDRESS_STEER_Y: begin
          steer_y <= cfg_wdata[15:0];
        end
        ADDRESS_STEER_C: begin
          steer_c <= cfg_wdata[15:0];
        end
        ADDRESS_VBLANK: begin
          vblank <= cfg_wdata[9:0];
        end
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Commit and load requests
  // ==========================================================================

  logic        core_loaded_seen;
  logic        core_ack_seen;
  logic        mem_loaded_seen;
  logic        mem_ack_seen;
  logic        vout_loaded_seen;
  logic        vout_ack_seen;
  logic        commit_launch;
  logic        commit_pending;
  logic        commit_write;
  logic        commit_taken;
  logic        commit_ignored;
  logic [11:0] frame_rows_clamped;
  logic [9:0]  vblank_clamped;
  logic        core_reload;
  logic        mem_reload;
  logic        vout_reload;

  // Domain flags
  sync_2ff #(
    .WIDTH       (6),
    .RESET_VALUE (6'b00_0000)
  ) u_sync_domain_flags (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({core_loaded, core_load_ack, mem_loaded, mem_load_ack, vout_loaded, vout_load_ack}),
    .q     ({core_loaded_seen, core_ack_seen, mem_loaded_seen, mem_ack_seen, vout_loaded_seen, vout_ack_seen})
  );

  // Pending loads
  // A load stays pending until every acknowledge has fallen again, so that a
  // domain always sees its request low before the next rise.
  assign commit_pending = commit_launch
                        | core_load_request
                        | mem_load_request
                        | vout_load_request
                        | core_ack_seen
                        | mem_ack_seen
                        | vout_ack_seen;

  assign commit_write   = write & (cfg_addr == ADDRESS_COMMIT) & cfg_wdata[0];
  assign commit_taken   = commit_write & ~commit_pending;
  assign commit_ignored = commit_write & commit_pending;

  // Value limits
  always_comb begin
    if (frame_rows_quarter == 10'd0) begin
      frame_rows_clamped = 12'd4;
    end else if (frame_rows_quarter > FRAME_ROWS_MAX) begin
      frame_rows_clamped = {FRAME_ROWS_MAX, 2'b00};
    end else begin
      frame_rows_clamped = {frame_rows_quarter, 2'b00};
    end
  end

  assign vblank_clamped = (vblank == 10'd0) ? 10'd1 : vblank;

  // Committed set
  // The requests rise one cycle after the committed set changes, so the set
  // has settled before any domain captures it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_committed <= '0;
      mem_committed  <= '0;
      vout_committed <= '0;
      config_valid   <= 1'b0;
      commit_launch  <= 1'b0;
    end else begin
      commit_launch <= commit_taken;
      if (commit_taken) begin
        core_committed <= {ctrl_blend_enable, ctrl_enable, frame_rows_clamped, steer_c, steer_y};
        mem_committed  <= {fb_stride_high, 13'd0, fb_base_high, 13'd0};
        vout_committed <= {vblank_clamped, frame_rows_clamped};
        config_valid   <= 1'b1;
      end
    end
  end

  // Reload after a domain reset
  // A domain that has lost its copy shows loaded low. It gets a request of
  // its own while the committed set is valid and no load is in flight for it.
  assign core_reload = config_valid & ~core_loaded_seen & ~core_ack_seen & ~core_load_request & ~commit_taken;
  assign mem_reload  = config_valid & ~mem_loaded_seen  & ~mem_ack_seen  & ~mem_load_request  & ~commit_taken;
  assign vout_reload = config_valid & ~vout_loaded_seen & ~vout_ack_seen & ~vout_load_request & ~commit_taken;

  // Requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_load_request <= 1'b0;
      mem_load_request  <= 1'b0;
      vout_load_request <= 1'b0;
    end else begin
      core_load_request <= commit_launch | core_reload | (core_load_request & ~core_ack_seen);
      mem_load_request  <= commit_launch | mem_reload  | (mem_load_request  & ~mem_ack_seen);
      vout_load_request <= commit_launch | vout_reload | (vout_load_request & ~vout_ack_seen);
    end
  end

  // ==========================================================================
  // Status and field count
  // ==========================================================================

  logic [5:0]  status_sticky;
  logic [5:0]  status_set;
  logic [5:0]  status_clear;
  logic [15:0] field_count;

  assign status_set = {commit_ignored,
                       vin_lost_pulse_cfg,
                       out_underrun_pulse_cfg,
                       axi_error_pulse_cfg,
                       field_dropped_pulse_cfg,
                       vin_overflow_pulse_cfg};

  assign status_clear = (write && cfg_addr == ADDRESS_STATUS) ? cfg_wdata[5:0] : 6'd0;

  // Set wins over a clear in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_sticky <= '0;
    end else begin
      status_sticky <= (status_sticky & ~status_clear) | status_set;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_count <= '0;
    end else if (field_complete_pulse_cfg) begin
      field_count <= field_count + 16'd1;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_comb begin
    case (cfg_addr)
      ADDRESS_ID:          read_data = BLOCK_ID;
      ADDRESS_CTRL:        read_data = {29'd0, core_run, ctrl_blend_enable, ctrl_enable};
      ADDRESS_FRAME_ROWS:  read_data = {20'd0, frame_rows_quarter, 2'b00};
      ADDRESS_FB_BASE:     read_data = {fb_base_high, 13'd0};
      ADDRESS_FB_STRIDE:   read_data = {fb_stride_high, 13'd0};
      ADDRESS_STEER_Y:     read_data = {16'd0, steer_y};
      ADDRESS_STEER_C:     read_data = {16'd0, steer_c};
      ADDRESS_VBLANK:      read_data = {22'd0, vblank};
      ADDRESS_STATUS:      read_data = {21'd0, config_valid, core_running_cfg, commit_pending, 2'b00, status_sticky};
      ADDRESS_FIELD_COUNT: read_data = {16'd0, field_count};
      default:             read_data = 32'd0;
    endcase
  end

endmodule
