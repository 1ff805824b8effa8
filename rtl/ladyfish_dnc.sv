// ============================================================================
// ladyfish_dnc.sv : UHD to HD steered-kernel downconverter, top level
// ============================================================================

module ladyfish_dnc #(
  parameter int LANES = 2
) (
  // clocks
  input  logic         core_clk,
  input  logic         vin_clk,
  input  logic         vout_clk,
  input  logic         mem_clk,
  input  logic         cfg_clk,

  // resets
  input  logic         rst_core_n,
  input  logic         rst_vin_n,
  input  logic         rst_vout_n,
  input  logic         rst_mem_n,
  input  logic         rst_cfg_n,

  // video in
  input  logic [159:0] vin_data,
  input  logic         vin_valid,
  input  logic         vin_sof,
  input  logic         vin_sol,

  // video out
  output logic [19:0]  vout_data,
  output logic         vout_de,
  output logic         vout_hsync,
  output logic         vout_vsync,
  output logic         vout_field,

  // AXI4 write address
  output logic [1:0]   axi_awid,
  output logic [31:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,
  output logic         axi_awvalid,
  input  logic         axi_awready,

  // AXI4 write data
  output logic [63:0]  axi_wdata,
  output logic [7:0]   axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,

  // AXI4 write response
  input  logic [1:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,

  // AXI4 read address
  output logic [1:0]   axi_arid,
  output logic [31:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,
  output logic         axi_arvalid,
  input  logic         axi_arready,

  // AXI4 read data
  input  logic [1:0]   axi_rid,
  input  logic [63:0]  axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready,

  // register port
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ==========================================================================
  // Clock roots
  // ==========================================================================

  logic core_clk_root;
  logic core_clk_gated;
  logic vin_clk_root;
  logic vout_clk_root;
  logic mem_clk_root;

  clock_mux u_core_clk_mux (
    .clk_func    (core_clk),
    .clk_test    (cfg_clk),
    .select_test (test_mode),
    .clk_out     (core_clk_root)
  );

  clock_mux u_vin_clk_mux (
    .clk_func    (vin_clk),
    .clk_test    (cfg_clk),
    .select_test (test_mode),
    .clk_out     (vin_clk_root)
  );

  clock_mux u_vout_clk_mux (
    .clk_func    (vout_clk),
    .clk_test    (cfg_clk),
    .select_test (test_mode),
    .clk_out     (vout_clk_root)
  );

  clock_mux u_mem_clk_mux (
    .clk_func    (mem_clk),
    .clk_test    (cfg_clk),
    .select_test (test_mode),
    .clk_out     (mem_clk_root)
  );

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  // The core reset has one copy per unit, each from its own last stage, so
  // that no single flop drives the whole domain's reset tree.
  localparam int CORE_RESET_ROWS     = 0;
  localparam int CORE_RESET_FEED     = 1;
  localparam int CORE_RESET_CONTROL  = 2;
  localparam int CORE_RESET_TEMPORAL = 3;
  localparam int CORE_RESET_PREVIOUS = 4;
  localparam int CORE_RESET_WRITER   = 5;
  localparam int CORE_RESET_LANE     = 6;
  localparam int CORE_RESETS         = CORE_RESET_LANE + LANES;

  logic                   core_root_rst_n;
  logic [CORE_RESETS-1:0] core_rst_n;
  logic                   vin_rst_n;
  logic                   vin_toggle_rst_n;
  logic                   vout_rst_n;
  logic                   mem_rst_n;
  logic                   cfg_rst_n;
  logic                   vin_monitor_reset_n;
  logic                   vin_reset_request_n;

  // The monitor's flop carries scan data in shift, so test mode keeps it off
  // the synchronizer's asynchronous reset
  assign vin_reset_request_n = rst_vin_n & (vin_monitor_reset_n | test_mode);

  reset_sync u_core_root_reset (
    .clk        (core_clk_root),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_cfg_n),
    .rst_sync_n (core_root_rst_n)
  );

  reset_sync #(
    .COPIES (CORE_RESETS)
  ) u_core_reset (
    .clk        (core_clk_gated),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_cfg_n),
    .rst_sync_n (core_rst_n)
  );

  reset_sync u_vin_reset (
    .clk        (vin_clk_root),
    .rst_n      (vin_reset_request_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_cfg_n),
    .rst_sync_n (vin_rst_n)
  );

  reset_sync u_vin_toggle_reset (
    .clk        (vin_clk_root),
    .rst_n      (rst_vin_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_cfg_n),
    .rst_sync_n (vin_toggle_rst_n)
  );

  reset_sync u_vout_reset (
    .clk        (vout_clk_root),
    .rst_n      (rst_vout_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_cfg_n),
    .rst_sync_n (vout_rst_n)
  );

  reset_sync u_mem_reset (
    .clk        (mem_clk_root),
    .rst_n      (rst_mem_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_cfg_n),
    .rst_sync_n (mem_rst_n)
  );

  reset_sync u_cfg_reset (
    .clk        (cfg_clk),
    .rst_n      (rst_cfg_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_cfg_n),
    .rst_sync_n (cfg_rst_n)
  );

  // ==========================================================================
  // Root gate and input clock monitor
  // ==========================================================================

  logic core_run;
  logic vin_lost_pulse;
  logic core_running;

  clock_control u_clock_control (
    .core_clk_root       (core_clk_root),
    .core_root_rst_n     (core_root_rst_n),
    .vin_clk_root        (vin_clk_root),
    .vin_toggle_rst_n    (vin_toggle_rst_n),
    .test_mode           (test_mode),
    .core_run            (core_run),
    .core_clk_gated      (core_clk_gated),
    .vin_monitor_reset_n (vin_monitor_reset_n),
    .vin_lost_pulse      (vin_lost_pulse),
    .core_running        (core_running)
  );

  // ==========================================================================
  // Registers and configuration loads
  // ==========================================================================

  logic        core_load_request;
  logic [45:0] core_committed;
  logic [45:0] core_config;
  logic        core_loaded;
  logic        core_load_ack;
  logic        mem_load_request;
  logic [63:0] mem_committed;
  logic [63:0] mem_config;
  logic        mem_loaded;
  logic        mem_load_ack;
  logic        vout_load_request;
  logic [21:0] vout_committed;
  logic [21:0] vout_config;
  logic        vout_loaded;
  logic        vout_load_ack;
  logic        config_valid;

  logic        vin_overflow_pulse;
  logic        field_dropped_pulse;
  logic        axi_error_pulse;
  logic        out_underrun_pulse;
  logic        vin_overflow_pulse_cfg;
  logic        field_dropped_pulse_cfg;
  logic        axi_error_pulse_cfg;
  logic        out_underrun_pulse_cfg;
  logic        vin_lost_pulse_cfg;
  logic        field_complete_pulse_cfg;
  logic        core_running_cfg;

  cfg_regs u_cfg (
    .clk                      (cfg_clk),
    .rst_n                    (cfg_rst_n),
    .cfg_req                  (cfg_req),
    .cfg_we                   (cfg_we),
    .cfg_addr                 (cfg_addr),
    .cfg_wdata                (cfg_wdata),
    .cfg_ack                  (cfg_ack),
    .cfg_rdata                (cfg_rdata),
    .core_run                 (core_run),
    .config_valid             (config_valid),
    .core_load_request        (core_load_request),
    .core_committed           (core_committed),
    .core_loaded              (core_loaded),
    .core_load_ack            (core_load_ack),
    .mem_load_request         (mem_load_request),
    .mem_committed            (mem_committed),
    .mem_loaded               (mem_loaded),
    .mem_load_ack             (mem_load_ack),
    .vout_load_request        (vout_load_request),
    .vout_committed           (vout_committed),
    .vout_loaded              (vout_loaded),
    .vout_load_ack            (vout_load_ack),
    .vin_overflow_pulse_cfg   (vin_overflow_pulse_cfg),
    .field_dropped_pulse_cfg  (field_dropped_pulse_cfg),
    .axi_error_pulse_cfg      (axi_error_pulse_cfg),
    .out_underrun_pulse_cfg   (out_underrun_pulse_cfg),
    .vin_lost_pulse_cfg       (vin_lost_pulse_cfg),
    .field_complete_pulse_cfg (field_complete_pulse_cfg),
    .core_running_cfg         (core_running_cfg)
  );

  // reset values: CTRL.BLEND_EN 1, ENABLE 0, FRAME_ROWS 2160, STEER_C 0x2060, STEER_Y 0x3040
  config_load #(
    .WIDTH       (46),
    .RESET_VALUE ({1'b1, 1'b0, 12'd2160, 16'h2060, 16'h3040})
  ) u_core_config (
    .clk          (core_clk_gated),
    .rst_n        (core_rst_n[CORE_RESET_CONTROL]),
    .test_enable  (test_mode),
    .load_request (core_load_request),
    .committed    (core_committed),
    .config_data  (core_config),
    .loaded       (core_loaded),
    .load_ack     (core_load_ack),
    .update       ()
  );

  // reset values: FB_STRIDE 0x00438000, FB_BASE 0
  config_load #(
    .WIDTH       (64),
    .RESET_VALUE ({32'h0043_8000, 32'h0000_0000})
  ) u_mem_config (
    .clk          (mem_clk_root),
    .rst_n        (mem_rst_n),
    .test_enable  (test_mode),
    .load_request (mem_load_request),
    .committed    (mem_committed),
    .config_data  (mem_config),
    .loaded       (mem_loaded),
    .load_ack     (mem_load_ack),
    .update       ()
  );

  // reset values: VBLANK 22, FRAME_ROWS 2160
  config_load #(
    .WIDTH       (22),
    .RESET_VALUE ({10'd22, 12'd2160})
  ) u_vout_config (
    .clk          (vout_clk_root),
    .rst_n        (vout_rst_n),
    .test_enable  (test_mode),
    .load_request (vout_load_request),
    .committed    (vout_committed),
    .config_data  (vout_config),
    .loaded       (vout_loaded),
    .load_ack     (vout_load_ack),
    .update       ()
  );

  // status events
  event_sync u_vin_overflow_event (
    .src_clk   (vin_clk_root),
    .src_rst_n (vin_rst_n),
    .src_pulse (vin_overflow_pulse),
    .dst_clk   (cfg_clk),
    .dst_rst_n (cfg_rst_n),
    .dst_pulse (vin_overflow_pulse_cfg)
  );

  event_sync u_field_dropped_event (
    .src_clk   (core_clk_gated),
    .src_rst_n (core_rst_n[CORE_RESET_CONTROL]),
    .src_pulse (field_dropped_pulse),
    .dst_clk   (cfg_clk),
    .dst_rst_n (cfg_rst_n),
    .dst_pulse (field_dropped_pulse_cfg)
  );

  event_sync u_axi_error_event (
    .src_clk   (mem_clk_root),
    .src_rst_n (mem_rst_n),
    .src_pulse (axi_error_pulse),
    .dst_clk   (cfg_clk),
    .dst_rst_n (cfg_rst_n),
    .dst_pulse (axi_error_pulse_cfg)
  );

  event_sync u_out_underrun_event (
    .src_clk   (vout_clk_root),
    .src_rst_n (vout_rst_n),
    .src_pulse (out_underrun_pulse),
    .dst_clk   (cfg_clk),
    .dst_rst_n (cfg_rst_n),
    .dst_pulse (out_underrun_pulse_cfg)
  );

  event_sync u_vin_lost_event (
    .src_clk   (core_clk_root),
    .src_rst_n (core_root_rst_n),
    .src_pulse (vin_lost_pulse),
    .dst_clk   (cfg_clk),
    .dst_rst_n (cfg_rst_n),
    .dst_pulse (vin_lost_pulse_cfg)
  );

  sync_2ff u_core_running_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (core_running),
    .q     (core_running_cfg)
  );

  // ==========================================================================
  // Input path
  // ==========================================================================

  logic         vin_fifo_write;
  logic [121:0] vin_fifo_data;
  logic [3:0]   vin_fifo_free;
  logic         vin_fifo_wr_active;
  logic         vin_fifo_wr_flush;
  logic         vin_fifo_wr_busy;
  logic         vin_fifo_rd_en;
  logic [121:0] vin_fifo_rd_data;
  logic [3:0]   vin_fifo_rd_count;
  logic         vin_fifo_rd_active;
  logic         vin_fifo_rd_flush;
  logic         vin_fifo_rd_busy;

  vin_capture u_vin_capture (
    .clk            (vin_clk_root),
    .rst_n          (vin_rst_n),
    .test_enable    (test_mode),
    .vin_data       (vin_data),
    .vin_valid      (vin_valid),
    .vin_sof        (vin_sof),
    .vin_sol        (vin_sol),
    .fifo_write     (vin_fifo_write),
    .fifo_data      (vin_fifo_data),
    .fifo_free      (vin_fifo_free),
    .fifo_active    (vin_fifo_wr_active),
    .fifo_flush     (vin_fifo_wr_flush),
    .fifo_busy      (vin_fifo_wr_busy),
    .overflow_pulse (vin_overflow_pulse)
  );

  async_fifo #(
    .WIDTH (122),
    .DEPTH (8)
  ) u_vin_fifo (
    .wr_clk     (vin_clk_root),
    .wr_rst_n   (vin_rst_n),
    .test_enable (test_mode),
    .wr_en      (vin_fifo_write),
    .wr_data    (vin_fifo_data),
    .wr_publish (1'b1),
    .wr_discard (1'b0),
    .wr_free    (vin_fifo_free),
    .wr_active  (vin_fifo_wr_active),
    .wr_flush   (vin_fifo_wr_flush),
    .wr_busy    (vin_fifo_wr_busy),
    .rd_clk     (core_clk_gated),
    .rd_rst_n   (core_rst_n[CORE_RESET_ROWS]),
    .rd_en      (vin_fifo_rd_en),
    .rd_data    (vin_fifo_rd_data),
    .rd_count   (vin_fifo_rd_count),
    .rd_active  (vin_fifo_rd_active),
    .rd_flush   (vin_fifo_rd_flush),
    .rd_busy    (vin_fifo_rd_busy)
  );


  // ==========================================================================
  // Core: row store, window feed and field control
  // ==========================================================================

  logic        cfg_enable;
  logic        cfg_blend_en;
  logic [11:0] cfg_frame_rows;
  logic [15:0] cfg_steer_c;
  logic [15:0] cfg_steer_y;
  logic [15:0] steer_c;
  logic [15:0] steer_y;

  assign cfg_blend_en   = core_config[45];
  assign cfg_enable     = core_config[44];
  assign cfg_frame_rows = core_config[43:32];
  assign cfg_steer_c    = core_config[31:16];
  assign cfg_steer_y    = core_config[15:0];

  logic         frame_begin;
  logic         row_begin;
  logic         frame_whole;
  logic         input_lost;
  logic [11:0]  write_row;
  logic [2:0]   write_slot;
  logic [8:0]   write_count;
  logic [11:0]  frame_rows;
  logic         read_valid;
  logic [1:0]   read_even_pair;
  logic [1:0]   read_odd_pair;
  logic [8:0]   read_word;
  logic [239:0] read_data;
  logic         line_go;
  logic [1:0]   line_pair_base;
  logic         line_clamped;
  logic         line_abort;
  logic         last_row_done;
  logic         line_done;

  logic         line_start;
  logic [9:0]   line_number;
  logic         line_parity;
  logic         line_blend;
  logic [2:0]   line_buffer;
  logic         line_last;
  logic [9:0]   line_count;
  logic         field_start;
  logic         field_parity;
  logic         field_blend;
  logic [2:0]   field_prev_buffer;
  logic [9:0]   field_lines;
  logic         field_cut;
  logic [9:0]   next_line_number;
  logic         prev_ready;
  logic         writer_idle;
  logic         pixel_room_ok;
  logic         issue_pulse;

  logic         record_update;
  logic [15:0]  record_core;
  logic         done_update_core;
  logic [4:0]   done_data_core;

  logic         wdata_write;
  logic [63:0]  wdata;
  logic         wdata_publish;
  logic         wdata_discard;
  logic [6:0]   wdata_free;
  logic         wdata_wr_active;
  logic         wdata_wr_flush;
  logic         wdata_wr_busy;
  logic         wcmd_write;
  logic [23:0]  wcmd_data;
  logic [2:0]   wcmd_free;
  logic         wcmd_wr_active;
  logic         wcmd_wr_flush;
  logic         wcmd_wr_busy;

  row_store u_row_store (
    .clk            (core_clk_gated),
    .rst_n          (core_rst_n[CORE_RESET_ROWS]),
    .test_enable    (test_mode),
    .scan_en        (scan_en),
    .fifo_rd_en     (vin_fifo_rd_en),
    .fifo_rd_data   (vin_fifo_rd_data),
    .fifo_rd_count  (vin_fifo_rd_count),
    .fifo_rd_active (vin_fifo_rd_active),
    .fifo_rd_flush  (vin_fifo_rd_flush),
    .fifo_rd_busy   (vin_fifo_rd_busy),
    .frame_rows     (frame_rows),
    .frame_begin    (frame_begin),
    .row_begin      (row_begin),
    .frame_whole    (frame_whole),
    .input_lost     (input_lost),
    .write_row      (write_row),
    .write_slot     (write_slot),
    .write_count    (write_count),
    .read_valid     (read_valid),
    .read_even_pair (read_even_pair),
    .read_odd_pair  (read_odd_pair),
    .read_word      (read_word),
    .read_data      (read_data)
  );

  field_control u_field_control (
    .clk                 (core_clk_gated),
    .rst_n               (core_rst_n[CORE_RESET_CONTROL]),
    .free_clk            (core_clk_root),
    .free_rst_n          (core_root_rst_n),
    .cfg_enable          (cfg_enable),
    .cfg_blend_en        (cfg_blend_en),
    .cfg_frame_rows      (cfg_frame_rows),
    .cfg_steer_y         (cfg_steer_y),
    .cfg_steer_c         (cfg_steer_c),
    .steer_y             (steer_y),
    .steer_c             (steer_c),
    .frame_begin         (frame_begin),
    .row_begin           (row_begin),
    .frame_whole         (frame_whole),
    .input_lost          (input_lost),
    .write_row           (write_row),
    .write_slot          (write_slot),
    .frame_rows          (frame_rows),
    .line_go             (line_go),
    .line_pair_base      (line_pair_base),
    .line_clamped        (line_clamped),
    .line_abort          (line_abort),
    .last_row_done       (last_row_done),
    .line_done           (line_done),
    .line_start          (line_start),
    .line_number         (line_number),
    .line_parity         (line_parity),
    .line_blend          (line_blend),
    .line_buffer         (line_buffer),
    .line_last           (line_last),
    .line_count          (line_count),
    .field_start         (field_start),
    .field_parity        (field_parity),
    .field_blend         (field_blend),
    .field_prev_buffer   (field_prev_buffer),
    .field_lines         (field_lines),
    .field_cut           (field_cut),
    .next_line_number    (next_line_number),
    .prev_ready          (prev_ready),
    .writer_idle         (writer_idle),
    .record_update       (record_update),
    .record              (record_core),
    .done_update         (done_update_core),
    .done_complete       (done_data_core[4]),
    .done_buffer         (done_data_core[2:0]),
    .done_parity         (done_data_core[3]),
    .wdata_flush         (wdata_wr_flush),
    .wcmd_flush          (wcmd_wr_flush),
    .write_active        (wdata_wr_active & wcmd_wr_active),
    .field_dropped_pulse (field_dropped_pulse)
  );

  logic                    lane_in_valid;
  logic [LANES-1:0][159:0] lane_in_luma;
  logic [LANES-1:0][159:0] lane_in_chroma;
  logic [15:0]             lane_in_tag;

  window_feed #(
    .LANES (LANES)
  ) u_window_feed (
    .clk            (core_clk_gated),
    .rst_n          (core_rst_n[CORE_RESET_FEED]),
    .test_enable    (test_mode),
    .line_go        (line_go),
    .line_pair_base (line_pair_base),
    .line_clamped   (line_clamped),
    .line_abort     (line_abort),
    .last_row_done  (last_row_done),
    .write_count    (write_count),
    .line_done      (line_done),
    .read_valid     (read_valid),
    .read_even_pair (read_even_pair),
    .read_odd_pair  (read_odd_pair),
    .read_word      (read_word),
    .read_data      (read_data),
    .pixel_room_ok  (pixel_room_ok),
    .lane_in_valid  (lane_in_valid),
    .lane_in_luma   (lane_in_luma),
    .lane_in_chroma (lane_in_chroma),
    .lane_in_tag    (lane_in_tag),
    .issue_pulse    (issue_pulse)
  );

  // ==========================================================================
  // Steered filter lanes
  // ==========================================================================

  logic [LANES-1:0]       lane_out_valid;
  logic [LANES-1:0][9:0]  lane_out_y;
  logic [LANES-1:0][9:0]  lane_out_c;
  logic [LANES-1:0][15:0] lane_out_tag;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    steer_lane #(
      .TAG_WIDTH (16)
    ) u_lane (
      .clk       (core_clk_gated),
      .rst_n     (core_rst_n[CORE_RESET_LANE + lane]),
      .test_enable (test_mode),
      .s0_y      (steer_y[7:0]),
      .s1_y      (steer_y[15:8]),
      .s0_c      (steer_c[7:0]),
      .s1_c      (steer_c[15:8]),
      .in_valid  (lane_in_valid),
      .in_luma   (lane_in_luma[lane]),
      .in_chroma (lane_in_chroma[lane]),
      .in_tag    (lane_in_tag),
      .out_valid (lane_out_valid[lane]),
      .out_y     (lane_out_y[lane]),
      .out_c     (lane_out_c[lane]),
      .out_tag   (lane_out_tag[lane])
    );
  end

  // ==========================================================================
  // Core: temporal stage, previous-field store and field writer
  // ==========================================================================

  logic            prev_read_request;
  logic [9:0]      prev_read_address;
  logic [63:0]     prev_read_even;
  logic [63:0]     prev_read_odd;
  logic            prev_line_released;
  logic            blend_valid;
  logic [1:0][9:0] blend_y;
  logic [1:0][9:0] blend_c;
  logic [7:0]      pending_pixels;

  logic            prev_cmd_write;
  logic [15:0]     prev_cmd_data;
  logic [2:0]      prev_cmd_free;
  logic            prev_cmd_wr_active;
  logic            prev_cmd_wr_flush;
  logic            prev_cmd_wr_busy;
  logic            prev_rd_en;
  logic [63:0]     prev_rd_data;
  logic [5:0]      prev_rd_count;
  logic            prev_rd_active;
  logic            prev_rd_flush;
  logic            prev_rd_busy;

  temporal_blend #(
    .LANES (LANES)
  ) u_temporal (
    .clk                (core_clk_gated),
    .rst_n              (core_rst_n[CORE_RESET_TEMPORAL]),
    .test_enable        (test_mode),
    .lane_out_valid     (lane_out_valid[0]),
    .lane_out_y         (lane_out_y),
    .lane_out_c         (lane_out_c),
    .issue_pulse        (issue_pulse),
    .line_start         (line_start),
    .line_number        (line_number),
    .line_parity        (line_parity),
    .line_blend         (line_blend),
    .line_count         (line_count),
    .field_cut          (field_cut),
    .prev_read_request  (prev_read_request),
    .prev_read_address  (prev_read_address),
    .prev_read_even     (prev_read_even),
    .prev_read_odd      (prev_read_odd),
    .prev_line_released (prev_line_released),
    .blend_valid        (blend_valid),
    .blend_y            (blend_y),
    .blend_c            (blend_c),
    .pending_pixels     (pending_pixels)
  );

  prev_field_store u_prev_store (
    .clk                (core_clk_gated),
    .rst_n              (core_rst_n[CORE_RESET_PREVIOUS]),
    .test_enable        (test_mode),
    .scan_en            (scan_en),
    .field_start        (field_start),
    .field_parity       (field_parity),
    .field_blend        (field_blend),
    .field_prev_buffer  (field_prev_buffer),
    .field_lines        (field_lines),
    .field_cut          (field_cut),
    .next_line_number   (next_line_number),
    .prev_ready         (prev_ready),
    .prev_read_request  (prev_read_request),
    .prev_read_address  (prev_read_address),
    .prev_read_even     (prev_read_even),
    .prev_read_odd      (prev_read_odd),
    .prev_line_released (prev_line_released),
    .prev_cmd_write     (prev_cmd_write),
    .prev_cmd_data      (prev_cmd_data),
    .prev_cmd_free      (prev_cmd_free),
    .prev_cmd_active    (prev_cmd_wr_active),
    .prev_cmd_flush     (prev_cmd_wr_flush),
    .prev_cmd_busy      (prev_cmd_wr_busy),
    .prev_rd_en         (prev_rd_en),
    .prev_rd_data       (prev_rd_data),
    .prev_rd_count      (prev_rd_count),
    .prev_rd_active     (prev_rd_active),
    .prev_rd_flush      (prev_rd_flush),
    .prev_rd_busy       (prev_rd_busy)
  );

  field_writer #(
    .LANES       (LANES),
    .WRITE_DEPTH (64)
  ) u_field_writer (
    .clk            (core_clk_gated),
    .rst_n          (core_rst_n[CORE_RESET_WRITER]),
    .test_enable    (test_mode),
    .line_start     (line_start),
    .line_number    (line_number),
    .line_parity    (line_parity),
    .line_buffer    (line_buffer),
    .line_last      (line_last),
    .field_cut      (field_cut),
    .issue_pulse    (issue_pulse),
    .pixel_room_ok  (pixel_room_ok),
    .writer_idle    (writer_idle),
    .blend_valid    (blend_valid),
    .blend_y        (blend_y),
    .blend_c        (blend_c),
    .pending_pixels (pending_pixels),
    .wdata_write    (wdata_write),
    .wdata          (wdata),
    .wdata_publish  (wdata_publish),
    .wdata_discard  (wdata_discard),
    .wdata_free     (wdata_free),
    .wdata_active   (wdata_wr_active),
    .wdata_flush    (wdata_wr_flush),
    .wdata_busy     (wdata_wr_busy),
    .wcmd_write     (wcmd_write),
    .wcmd_data      (wcmd_data),
    .wcmd_free      (wcmd_free),
    .wcmd_active    (wcmd_wr_active),
    .wcmd_flush     (wcmd_wr_flush),
    .wcmd_busy      (wcmd_wr_busy)
  );

  // ==========================================================================
  // Core and mem crossings
  // ==========================================================================

  logic        wdata_rd_en;
  logic [63:0] wdata_rd_data;
  logic [6:0]  wdata_rd_count;
  logic        wdata_rd_active;
  logic        wdata_rd_flush;
  logic        wdata_rd_busy;
  logic        wcmd_rd_en;
  logic [23:0] wcmd_rd_data;
  logic [2:0]  wcmd_rd_count;
  logic        wcmd_rd_active;
  logic        wcmd_rd_flush;
  logic        wcmd_rd_busy;
  logic        prev_cmd_rd_en;
  logic [15:0] prev_cmd_rd_data;
  logic [2:0]  prev_cmd_rd_count;
  logic        prev_cmd_rd_active;
  logic        prev_cmd_rd_flush;
  logic        prev_cmd_rd_busy;
  logic        prev_wr_en;
  logic [63:0] prev_wr_data;
  logic [5:0]  prev_wr_free;
  logic        prev_wr_active;
  logic        prev_wr_flush;
  logic        prev_wr_busy;

  // 64 words: the lanes and the temporal stage hold about 40 pixels that
  // cannot stall, and 32 words left too little room to keep lines at 1,920 cycles
  async_fifo #(
    .WIDTH (64),
    .DEPTH (64)
  ) u_wdata_fifo (
    .wr_clk     (core_clk_gated),
    .wr_rst_n   (core_rst_n[CORE_RESET_WRITER]),
    .test_enable (test_mode),
    .wr_en      (wdata_write),
    .wr_data    (wdata),
    .wr_publish (wdata_publish),
    .wr_discard (wdata_discard),
    .wr_free    (wdata_free),
    .wr_active  (wdata_wr_active),
    .wr_flush   (wdata_wr_flush),
    .wr_busy    (wdata_wr_busy),
    .rd_clk     (mem_clk_root),
    .rd_rst_n   (mem_rst_n),
    .rd_en      (wdata_rd_en),
    .rd_data    (wdata_rd_data),
    .rd_count   (wdata_rd_count),
    .rd_active  (wdata_rd_active),
    .rd_flush   (wdata_rd_flush),
    .rd_busy    (wdata_rd_busy)
  );

  async_fifo #(
    .WIDTH (24),
    .DEPTH (4)
  ) u_wcmd_fifo (
    .wr_clk     (core_clk_gated),
    .wr_rst_n   (core_rst_n[CORE_RESET_WRITER]),
    .test_enable (test_mode),
    .wr_en      (wcmd_write),
    .wr_data    (wcmd_data),
    .wr_publish (1'b1),
    .wr_discard (1'b0),
    .wr_free    (wcmd_free),
    .wr_active  (wcmd_wr_active),
    .wr_flush   (wcmd_wr_flush),
    .wr_busy    (wcmd_wr_busy),
    .rd_clk     (mem_clk_root),
    .rd_rst_n   (mem_rst_n),
    .rd_en      (wcmd_rd_en),
    .rd_data    (wcmd_rd_data),
    .rd_count   (wcmd_rd_count),
    .rd_active  (wcmd_rd_active),
    .rd_flush   (wcmd_rd_flush),
    .rd_busy    (wcmd_rd_busy)
  );

  async_fifo #(
    .WIDTH (16),
    .DEPTH (4)
  ) u_prev_cmd_fifo (
    .wr_clk     (core_clk_gated),
    .wr_rst_n   (core_rst_n[CORE_RESET_PREVIOUS]),
    .test_enable (test_mode),
    .wr_en      (prev_cmd_write),
    .wr_data    (prev_cmd_data),
    .wr_publish (1'b1),
    .wr_discard (1'b0),
    .wr_free    (prev_cmd_free),
    .wr_active  (prev_cmd_wr_active),
    .wr_flush   (prev_cmd_wr_flush),
    .wr_busy    (prev_cmd_wr_busy),
    .rd_clk     (mem_clk_root),
    .rd_rst_n   (mem_rst_n),
    .rd_en      (prev_cmd_rd_en),
    .rd_data    (prev_cmd_rd_data),
    .rd_count   (prev_cmd_rd_count),
    .rd_active  (prev_cmd_rd_active),
    .rd_flush   (prev_cmd_rd_flush),
    .rd_busy    (prev_cmd_rd_busy)
  );

  async_fifo #(
    .WIDTH (64),
    .DEPTH (32)
  ) u_prev_fifo (
    .wr_clk     (mem_clk_root),
    .wr_rst_n   (mem_rst_n),
    .test_enable (test_mode),
    .wr_en      (prev_wr_en),
    .wr_data    (prev_wr_data),
    .wr_publish (1'b1),
    .wr_discard (1'b0),
    .wr_free    (prev_wr_free),
    .wr_active  (prev_wr_active),
    .wr_flush   (prev_wr_flush),
    .wr_busy    (prev_wr_busy),
    .rd_clk     (core_clk_gated),
    .rd_rst_n   (core_rst_n[CORE_RESET_PREVIOUS]),
    .rd_en      (prev_rd_en),
    .rd_data    (prev_rd_data),
    .rd_count   (prev_rd_count),
    .rd_active  (prev_rd_active),
    .rd_flush   (prev_rd_flush),
    .rd_busy    (prev_rd_busy)
  );

  // ==========================================================================
  // AXI master
  // ==========================================================================

  logic        ocmd_rd_en;
  logic [15:0] ocmd_rd_data;
  logic [2:0]  ocmd_rd_count;
  logic        ocmd_rd_active;
  logic        ocmd_rd_flush;
  logic        ocmd_rd_busy;
  logic        odata_wr_en;
  logic [63:0] odata_wr_data;
  logic [5:0]  odata_wr_free;
  logic        odata_wr_active;
  logic        odata_wr_flush;
  logic        odata_wr_busy;
  logic        done_load;
  logic        done_complete;
  logic        complete_load;
  logic [3:0]  complete_data;

  axi_master u_axi (
    .clk                (mem_clk_root),
    .rst_n              (mem_rst_n),
    .axi_awid           (axi_awid),
    .axi_awaddr         (axi_awaddr),
    .axi_awlen          (axi_awlen),
    .axi_awsize         (axi_awsize),
    .axi_awburst        (axi_awburst),
    .axi_awcache        (axi_awcache),
    .axi_awprot         (axi_awprot),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_wlast          (axi_wlast),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_bid            (axi_bid),
    .axi_bresp          (axi_bresp),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_arid           (axi_arid),
    .axi_araddr         (axi_araddr),
    .axi_arlen          (axi_arlen),
    .axi_arsize         (axi_arsize),
    .axi_arburst        (axi_arburst),
    .axi_arcache        (axi_arcache),
    .axi_arprot         (axi_arprot),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_rid            (axi_rid),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .axi_rlast          (axi_rlast),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .cfg_fb_base        (mem_config[31:0]),
    .cfg_fb_stride      (mem_config[63:32]),
    .wcmd_rd_en         (wcmd_rd_en),
    .wcmd_rd_data       (wcmd_rd_data),
    .wcmd_rd_count      (wcmd_rd_count),
    .wcmd_rd_active     (wcmd_rd_active),
    .wcmd_rd_flush      (wcmd_rd_flush),
    .wcmd_rd_busy       (wcmd_rd_busy),
    .wdata_rd_en        (wdata_rd_en),
    .wdata_rd_data      (wdata_rd_data),
    .wdata_rd_count     (wdata_rd_count),
    .wdata_rd_active    (wdata_rd_active),
    .wdata_rd_flush     (wdata_rd_flush),
    .wdata_rd_busy      (wdata_rd_busy),
    .prev_cmd_rd_en     (prev_cmd_rd_en),
    .prev_cmd_rd_data   (prev_cmd_rd_data),
    .prev_cmd_rd_count  (prev_cmd_rd_count),
    .prev_cmd_rd_active (prev_cmd_rd_active),
    .prev_cmd_rd_flush  (prev_cmd_rd_flush),
    .prev_cmd_rd_busy   (prev_cmd_rd_busy),
    .prev_wr_en         (prev_wr_en),
    .prev_wr_data       (prev_wr_data),
    .prev_wr_free       (prev_wr_free),
    .prev_wr_active     (prev_wr_active),
    .prev_wr_flush      (prev_wr_flush),
    .prev_wr_busy       (prev_wr_busy),
    .ocmd_rd_en         (ocmd_rd_en),
    .ocmd_rd_data       (ocmd_rd_data),
    .ocmd_rd_count      (ocmd_rd_count),
    .ocmd_rd_active     (ocmd_rd_active),
    .ocmd_rd_flush      (ocmd_rd_flush),
    .ocmd_rd_busy       (ocmd_rd_busy),
    .odata_wr_en        (odata_wr_en),
    .odata_wr_data      (odata_wr_data),
    .odata_wr_free      (odata_wr_free),
    .odata_wr_active    (odata_wr_active),
    .odata_wr_flush     (odata_wr_flush),
    .odata_wr_busy      (odata_wr_busy),
    .done_load          (done_load),
    .done_complete      (done_complete),
    .complete_load      (complete_load),
    .complete_data      (complete_data),
    .axi_error_pulse    (axi_error_pulse)
  );

  event_sync u_field_complete_event (
    .src_clk   (mem_clk_root),
    .src_rst_n (mem_rst_n),
    .src_pulse (complete_load),
    .dst_clk   (cfg_clk),
    .dst_rst_n (cfg_rst_n),
    .dst_pulse (field_complete_pulse_cfg)
  );

  // The core takes its notices and record on the ungated clock, so that a
  // root gate stop loses none of them
  bus_sync #(
    .WIDTH (5)
  ) u_done_to_core (
    .src_clk    (mem_clk_root),
    .src_rst_n  (mem_rst_n),
    .src_load   (done_load),
    .src_data   ({done_complete, complete_data}),
    .dst_clk    (core_clk_root),
    .dst_rst_n  (core_root_rst_n),
    .dst_update (done_update_core),
    .dst_data   (done_data_core)
  );

  // ==========================================================================
  // Output side
  // ==========================================================================

  logic        complete_update_vout;
  logic [3:0]  complete_data_vout;
  logic        record_load;
  logic [15:0] record_vout;
  logic        out_field_start;
  logic        out_field_show;
  logic [2:0]  out_field_buffer;
  logic [9:0]  out_field_lines;
  logic        out_line_start;
  logic [9:0]  out_line_number;
  logic [1:0]  out_line_slot;
  logic        out_read_enable;
  logic [1:0]  out_read_slot;
  logic [9:0]  out_read_line;
  logic [9:0]  out_read_word;
  logic [63:0] out_read_data;
  logic        out_read_present;
  logic        ocmd_wr_en;
  logic [15:0] ocmd_wr_data;
  logic [2:0]  ocmd_wr_free;
  logic        ocmd_wr_active;
  logic        ocmd_wr_flush;
  logic        ocmd_wr_busy;
  logic        odata_rd_en;
  logic [63:0] odata_rd_data;
  logic [5:0]  odata_rd_count;
  logic        odata_rd_active;
  logic        odata_rd_flush;
  logic        odata_rd_busy;

  bus_sync #(
    .WIDTH (4)
  ) u_complete_to_vout (
    .src_clk    (mem_clk_root),
    .src_rst_n  (mem_rst_n),
    .src_load   (complete_load),
    .src_data   (complete_data),
    .dst_clk    (vout_clk_root),
    .dst_rst_n  (vout_rst_n),
    .dst_update (complete_update_vout),
    .dst_data   (complete_data_vout)
  );

  bus_sync #(
    .WIDTH (16)
  ) u_record_to_core (
    .src_clk    (vout_clk_root),
    .src_rst_n  (vout_rst_n),
    .src_load   (record_load),
    .src_data   (record_vout),
    .dst_clk    (core_clk_root),
    .dst_rst_n  (core_root_rst_n),
    .dst_update (record_update),
    .dst_data   (record_core)
  );

  output_timing u_output_timing (
    .clk                (vout_clk_root),
    .rst_n              (vout_rst_n),
    .cfg_frame_rows     (vout_config[11:0]),
    .cfg_vblank         (vout_config[21:12]),
    .cfg_loaded         (vout_loaded),
    .cfg_valid          (config_valid),
    .complete_update    (complete_update_vout),
    .complete_buffer    (complete_data_vout[2:0]),
    .complete_parity    (complete_data_vout[3]),
    .record_load        (record_load),
    .record             (record_vout),
    .field_start        (out_field_start),
    .field_show         (out_field_show),
    .field_buffer       (out_field_buffer),
    .field_lines        (out_field_lines),
    .line_start         (out_line_start),
    .line_number        (out_line_number),
    .line_slot          (out_line_slot),
    .read_enable        (out_read_enable),
    .read_slot          (out_read_slot),
    .read_line          (out_read_line),
    .read_word          (out_read_word),
    .read_data          (out_read_data),
    .read_present       (out_read_present),
    .vout_data          (vout_data),
    .vout_de            (vout_de),
    .vout_hsync         (vout_hsync),
    .vout_vsync         (vout_vsync),
    .vout_field         (vout_field),
    .out_underrun_pulse (out_underrun_pulse)
  );

  output_fetch u_output_fetch (
    .clk            (vout_clk_root),
    .rst_n          (vout_rst_n),
    .test_enable    (test_mode),
    .scan_en        (scan_en),
    .field_start    (out_field_start),
    .field_show     (out_field_show),
    .field_buffer   (out_field_buffer),
    .field_lines    (out_field_lines),
    .line_start     (out_line_start),
    .line_number    (out_line_number),
    .line_slot      (out_line_slot),
    .read_enable    (out_read_enable),
    .read_slot      (out_read_slot),
    .read_line      (out_read_line),
    .read_word      (out_read_word),
    .read_data      (out_read_data),
    .read_present   (out_read_present),
    .ocmd_wr_en     (ocmd_wr_en),
    .ocmd_wr_data   (ocmd_wr_data),
    .ocmd_wr_free   (ocmd_wr_free),
    .ocmd_wr_active (ocmd_wr_active),
    .ocmd_wr_flush  (ocmd_wr_flush),
    .ocmd_wr_busy   (ocmd_wr_busy),
    .odata_rd_en    (odata_rd_en),
    .odata_rd_data  (odata_rd_data),
    .odata_rd_count (odata_rd_count),
    .odata_rd_active(odata_rd_active),
    .odata_rd_flush (odata_rd_flush),
    .odata_rd_busy  (odata_rd_busy)
  );

  async_fifo #(
    .WIDTH (16),
    .DEPTH (4)
  ) u_ocmd_fifo (
    .wr_clk     (vout_clk_root),
    .wr_rst_n   (vout_rst_n),
    .test_enable (test_mode),
    .wr_en      (ocmd_wr_en),
    .wr_data    (ocmd_wr_data),
    .wr_publish (1'b1),
    .wr_discard (1'b0),
    .wr_free    (ocmd_wr_free),
    .wr_active  (ocmd_wr_active),
    .wr_flush   (ocmd_wr_flush),
    .wr_busy    (ocmd_wr_busy),
    .rd_clk     (mem_clk_root),
    .rd_rst_n   (mem_rst_n),
    .rd_en      (ocmd_rd_en),
    .rd_data    (ocmd_rd_data),
    .rd_count   (ocmd_rd_count),
    .rd_active  (ocmd_rd_active),
    .rd_flush   (ocmd_rd_flush),
    .rd_busy    (ocmd_rd_busy)
  );

  async_fifo #(
    .WIDTH (64),
    .DEPTH (32)
  ) u_odata_fifo (
    .wr_clk     (mem_clk_root),
    .wr_rst_n   (mem_rst_n),
    .test_enable (test_mode),
    .wr_en      (odata_wr_en),
    .wr_data    (odata_wr_data),
    .wr_publish (1'b1),
    .wr_discard (1'b0),
    .wr_free    (odata_wr_free),
    .wr_active  (odata_wr_active),
    .wr_flush   (odata_wr_flush),
    .wr_busy    (odata_wr_busy),
    .rd_clk     (vout_clk_root),
    .rd_rst_n   (vout_rst_n),
    .rd_en      (odata_rd_en),
    .rd_data    (odata_rd_data),
    .rd_count   (odata_rd_count),
    .rd_active  (odata_rd_active),
    .rd_flush   (odata_rd_flush),
    .rd_busy    (odata_rd_busy)
  );

  // ==========================================================================
  // Scan ports
  // ==========================================================================

  // chains are stitched after placement, which rewires scan_out
  assign scan_out = '0;

endmodule
