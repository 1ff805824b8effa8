// ============================================================================
// ladyfish_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns / 1ps

module ladyfish_tb;

  // ==========================================================================
  // Register map and fixed figures
  // ==========================================================================

  localparam bit [7:0]  ADDR_ID          = 8'h00;
  localparam bit [7:0]  ADDR_CTRL        = 8'h04;
  localparam bit [7:0]  ADDR_FRAME_ROWS  = 8'h08;
  localparam bit [7:0]  ADDR_FB_BASE     = 8'h0C;
  localparam bit [7:0]  ADDR_FB_STRIDE   = 8'h10;
  localparam bit [7:0]  ADDR_STEER_Y     = 8'h14;
  localparam bit [7:0]  ADDR_STEER_C     = 8'h18;
  localparam bit [7:0]  ADDR_VBLANK      = 8'h1C;
  localparam bit [7:0]  ADDR_STATUS      = 8'h20;
  localparam bit [7:0]  ADDR_COMMIT      = 8'h24;
  localparam bit [7:0]  ADDR_FIELD_COUNT = 8'h28;

  localparam bit [31:0] ID_VALUE         = 32'h4C46_0001;

  localparam int        VIN_OVERFLOW     = 0;
  localparam int        FIELD_DROPPED    = 1;
  localparam int        AXI_ERROR        = 2;
  localparam int        OUT_UNDERRUN     = 3;
  localparam int        VIN_LOST         = 4;
  localparam int        COMMIT_IGNORED   = 5;
  localparam int        COMMIT_PENDING   = 8;
  localparam int        CORE_RUNNING     = 9;
  localparam int        CONFIG_VALID     = 10;

  // vout_clk cycles from the rst_mem_n release to the output field start,
  // as the pins show it
  localparam int        MEM_RELEASE_LEAD = 30;

  // input timing in vin_clk cycles
  localparam int        ROW_CYCLES       = 550;
  localparam int        VBLANK_CYCLES    = 1300;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real    core_period = 9.259;
  real    vin_period  = 13.468;
  real    vout_period = 13.468;
  real    mem_period  = 10.0;
  real    cfg_period  = 40.0;

  logic   core_clk    = 0;
  logic   vin_clk     = 0;
  logic   vout_clk    = 0;
  logic   mem_clk     = 0;
  logic   cfg_clk     = 0;
  bit     vin_run      = 1;
  bit     mem_run      = 1;
  longint core_cycles  = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #0.5;
    forever begin
      core_clk = 1;
      #(core_period / 2);
      core_clk = 0;
      #(core_period / 2);
    end
  end

  // A stopped clock rests low and restarts with a rising edge.

  initial begin
    #1.3;
    forever begin
      if (vin_run) begin
        vin_clk = 1;
        #(vin_period / 2);
        vin_clk = 0;
        #(vin_period / 2);
      end else
        @(vin_run);
    end
  end

  initial begin
    #2.7;
    forever begin
      vout_clk = 1;
      #(vout_period / 2);
      vout_clk = 0;
      #(vout_period / 2);
    end
  end

  initial begin
    #0.9;
    forever begin
      if (mem_run) begin
        mem_clk = 1;
        #(mem_period / 2);
        mem_clk = 0;
        #(mem_period / 2);
      end else
        @(mem_run);
    end
  end

  initial begin
    #3.1;
    forever begin
      cfg_clk = 1;
      #(cfg_period / 2);
      cfg_clk = 0;
      #(cfg_period / 2);
    end
  end

  always @(posedge core_clk)
    core_cycles++;


  // every reset asserts with an edge at time 0, ahead of the first clock edge
  initial begin
    rst_core_n = 0;
    rst_vin_n  = 0;
    rst_vout_n = 0;
    rst_mem_n  = 0;
    rst_cfg_n  = 0;
  end

  // ==========================================================================
  // Design and models
  // ==========================================================================

  logic         rst_core_n = 1;
  logic         rst_vin_n  = 1;
  logic         rst_vout_n = 1;
  logic         rst_mem_n  = 1;
  logic         rst_cfg_n  = 1;

  logic [159:0] vin_data;
  logic         vin_valid;
  logic         vin_sof;
  logic         vin_sol;
  logic [19:0]  vout_data;
  logic         vout_de;
  logic         vout_hsync;
  logic         vout_vsync;
  logic         vout_field;

  logic [1:0]   axi_awid;
  logic [31:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [63:0]  axi_wdata;
  logic [7:0]   axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [1:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_arid;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [1:0]   axi_rid;
  logic [63:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
  logic         axi_rready;

  logic         cfg_req;
  logic         cfg_we;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;

  logic         test_mode  = 0;
  logic         scan_en    = 0;
  logic [15:0]  scan_in    = 16'hA5C3;
  logic [15:0]  scan_out;

  ladyfish_dnc dut (
    .core_clk    (core_clk),
    .vin_clk     (vin_clk),
    .vout_clk    (vout_clk),
    .mem_clk     (mem_clk),
    .cfg_clk     (cfg_clk),
    .rst_core_n  (rst_core_n),
    .rst_vin_n   (rst_vin_n),
    .rst_vout_n  (rst_vout_n),
    .rst_mem_n   (rst_mem_n),
    .rst_cfg_n   (rst_cfg_n),
    .vin_data    (vin_data),
    .vin_valid   (vin_valid),
    .vin_sof     (vin_sof),
    .vin_sol     (vin_sol),
    .vout_data   (vout_data),
    .vout_de     (vout_de),
    .vout_hsync  (vout_hsync),
    .vout_vsync  (vout_vsync),
    .vout_field  (vout_field),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awcache (axi_awcache),
    .axi_awprot  (axi_awprot),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arcache (axi_arcache),
    .axi_arprot  (axi_arprot),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  video_source u_source (
    .clk   (vin_clk),
    .data  (vin_data),
    .valid (vin_valid),
    .sof   (vin_sof),
    .sol   (vin_sol)
  );

  video_sink u_sink (
    .clk   (vout_clk),
    .rst_n (rst_vout_n),
    .data  (vout_data),
    .de    (vout_de),
    .hsync (vout_hsync),
    .vsync (vout_vsync),
    .field (vout_field)
  );

  register_host u_host (
    .clk   (cfg_clk),
    .rst_n (rst_cfg_n),
    .req   (cfg_req),
    .we    (cfg_we),
    .addr  (cfg_addr),
    .wdata (cfg_wdata),
    .ack   (cfg_ack),
    .rdata (cfg_rdata)
  );

  axi_slave u_dram (
    .clk     (mem_clk),
    .rst_n   (rst_mem_n),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .awcache (axi_awcache),
    .awprot  (axi_awprot),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .bid     (axi_bid),
    .bresp   (axi_bresp),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .arcache (axi_arcache),
    .arprot  (axi_arprot),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready)
  );

  scoreboard board;

  // scan_out stays 0 in functional use
  bit scan_checked = 0;

  always @(posedge cfg_clk)
    if (scan_checked && scan_out !== 16'h0)
      board.error($sformatf("scan_out 0x%04h in functional mode", scan_out));

  // ==========================================================================
  // Settings
  // ==========================================================================

  typedef struct {
    int        rows;
    int        vblank;
    bit        enable;
    bit        blend_en;
    bit [31:0] fb_base;
    bit [31:0] fb_stride;
    int        s0_y;
    int        s1_y;
    int        s0_c;
    int        s1_c;
  } settings_t;

  settings_t settings;
  settings_t committed;
  bit        config_valid    = 0;
  realtime   commit_time     = 0;
  realtime   vout_reset_time = 0;
  bit        core_run     = 1;
  int        next_frame   = 0;
  int        pattern_seed = 1;

  function automatic settings_t default_settings(int rows);
    settings_t result;
    result.rows      = rows;
    result.vblank    = 1;
    result.enable    = 1;
    result.blend_en  = 1;
    result.fb_base   = 32'h0040_0000;
    result.fb_stride = 32'h0002_0000;
    result.s0_y      = 80;
    result.s1_y      = 40;
    result.s0_c      = 72;
    result.s1_c      = 24;
    return result;
  endfunction

  // ==========================================================================
  // Register helpers
  // ==========================================================================

  task automatic reg_write(bit [7:0] address, bit [31:0] value);
    u_host.write(address, value);
  endtask

  task automatic reg_read(bit [7:0] address, output bit [31:0] value);
    u_host.read(address, value);
  endtask

  task automatic expect_reg(bit [7:0] address, bit [31:0] value, bit [31:0] mask, string name);
    u_host.expect_read(address, value, mask, name);
  endtask

  task automatic expect_status(int bit_index, bit value, string name);
    bit [31:0] status;
    reg_read(ADDR_STATUS, status);
    if (status[bit_index] !== value)
      board.error($sformatf("STATUS.%s is %b, expected %b (STATUS 0x%08h)", name, status[bit_index], value,
                            status));
  endtask

  function automatic bit [31:0] ctrl_value(settings_t s);
    return {29'h0, core_run, s.blend_en, s.enable};
  endfunction

  // Write every register of the set and COMMIT. The core copy of the
  // scoreboard changes only once the load has been seen to finish.
  task automatic write_registers(settings_t s, int rows_register = -1, int vblank_register = -1);
    reg_write(ADDR_CTRL, ctrl_value(s));
    reg_write(ADDR_FRAME_ROWS, (rows_register >= 0) ? rows_register : s.rows);
    reg_write(ADDR_FB_BASE, s.fb_base);
    reg_write(ADDR_FB_STRIDE, s.fb_stride);
    reg_write(ADDR_STEER_Y, {16'h0, s.s1_y[7:0], s.s0_y[7:0]});
    reg_write(ADDR_STEER_C, {16'h0, s.s1_c[7:0], s.s0_c[7:0]});
    reg_write(ADDR_VBLANK, (vblank_register >= 0) ? vblank_register : s.vblank);
  endtask

  task automatic write_settings(settings_t s, int rows_register = -1, int vblank_register = -1);
    write_registers(s, rows_register, vblank_register);
    reg_write(ADDR_COMMIT, 1);
    commit_time  = $realtime - cfg_period - 1.0;
    config_valid = 1;
    committed    = s;
    u_sink.allow(s.vblank, s.rows / 4);
    board.set_mem_copy(s.fb_base, s.fb_stride, commit_time);
    settings = s;
  endtask

  task automatic wait_loaded();
    bit [31:0] status;
    int        polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
    end while (status[COMMIT_PENDING] && polls < 100);
    if (status[COMMIT_PENDING])
      board.error("COMMIT_PENDING stays high");
    if (!status[CONFIG_VALID])
      board.error("CONFIG_VALID low after a load");
    core_loaded(settings);
  endtask

  function automatic void core_loaded(settings_t s);
    board.core_enable   = s.enable;
    board.core_blend_en = s.blend_en;
    board.core_rows     = (s.rows < 4) ? 4 : s.rows;
    board.core_s0_y     = s.s0_y;
    board.core_s1_y     = s.s1_y;
    board.core_s0_c     = s.s0_c;
    board.core_s1_c     = s.s1_c;
  endfunction

  task automatic load_settings(settings_t s);
    write_settings(s);
    wait_loaded();
  endtask

  task automatic set_core_run(bit run);
    core_run = run;
    reg_write(ADDR_CTRL, ctrl_value(settings));
  endtask

  // ==========================================================================
  // Frame, clock and reset helpers
  // ==========================================================================

  function automatic video_frame new_frame(int rows, bit sharp = 0);
    video_frame frame = new(next_frame, rows, pattern_seed, sharp);
    next_frame++;
    return frame;
  endfunction

  function automatic void send(video_frame frame);
    u_source.queue.push_back(frame);
  endfunction

  function automatic bit source_reached(video_frame frame, int row, int word);
    if (u_source.frame_id != frame.id)
      return u_source.frame_id > frame.id;
    return u_source.row > row || (u_source.row == row && u_source.word >= word);
  endfunction

  task automatic wait_source(video_frame frame, int row, int word);
    while (!source_reached(frame, row, word))
      @(posedge core_clk);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_complete(video_frame frame, int limit = 40000);
    int waited = 0;
    while (!scoreboard::frame_complete(frame) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!scoreboard::frame_complete(frame))
      board.error($sformatf("field of frame %0d not complete after %0d core cycles", frame.id, limit));
  endtask

  // wait for fields shown with a matching first line
  task automatic wait_pictures(int count, int limit = 40000);
    int waited = 0;
    while (u_sink.pictures_seen < count && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (u_sink.pictures_seen < count)
      board.error($sformatf("the output showed %0d fields, %0d expected", u_sink.pictures_seen, count));
  endtask

  function automatic bit shown_whole(video_frame frame);
    foreach (u_sink.whole_frame[i])
      if (u_sink.whole_frame[i] == frame.id)
        return 1;
    return 0;
  endfunction

  // wait until the output has shown the field of a frame, every line of it
  task automatic wait_shown(video_frame frame, int limit = 40000);
    int waited = 0;
    while (!shown_whole(frame) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!shown_whole(frame))
      board.error($sformatf("field of frame %0d not shown whole after %0d core cycles", frame.id, limit));
  endtask

  // Stop a clock after a rising edge and restart it so that the gap
  // between the two rising edges is the given number of core periods.
  task automatic stop_vin(int cycles);
    @(posedge vin_clk);
    vin_run = 0;
    board.note($sformatf("vin_clk stopped for %0d core cycles", cycles));
    #(cycles * core_period);
    vin_run = 1;
  endtask

  task automatic stop_mem(int cycles);
    @(posedge mem_clk);
    mem_run = 0;
    board.note($sformatf("mem_clk stopped for %0d core cycles", cycles));
    #(cycles * core_period);
    mem_run = 1;
  endtask

  // Assert a reset between edges and release it just after a rising edge,
  // so the next edge is the first cycle after the reset ends.
  task automatic pulse_vin_reset(int cycles);
    #3.3;
    rst_vin_n = 0;
    repeat (cycles) @(posedge vin_clk);
    #1;
    rst_vin_n = 1;
  endtask

  task automatic pulse_core_reset(int cycles);
    #2.1;
    rst_core_n = 0;
    repeat (cycles) @(posedge core_clk);
    #1;
    rst_core_n = 1;
    board.core_reset_seen = 1;
  endtask

  // Lines that the output could not fetch may go blank for one field after
  // the release.
  task automatic pulse_mem_reset(int cycles);
    realtime field_time = (settings.vblank + settings.rows / 4 + 1) * 2200 * vout_period;
    board.allow_blank($realtime, $realtime + (cycles + 2) * mem_period + field_time);
    #1.7;
    rst_mem_n = 0;
    repeat (cycles) @(posedge mem_clk);
    #1;
    rst_mem_n = 1;
  endtask

  task automatic pulse_vout_reset(int cycles);
    #4.9;
    rst_vout_n      = 0;
    vout_reset_time = $realtime;
    repeat (cycles) @(posedge vout_clk);
    #1;
    expect_vout_start(vout_reset_time, $realtime);
    rst_vout_n = 1;
  endtask

  // ==========================================================================
  // Start and end of a run
  // ==========================================================================

  task automatic reset_all();
    scan_checked = 1;
    repeat (6) @(posedge cfg_clk);
    #3.1 rst_cfg_n = 1;
    #7.3 rst_mem_n = 1;
    #5.9 rst_core_n = 1;
    #4.4 rst_vin_n = 1;
    repeat (3) @(posedge cfg_clk);
  endtask

  // The output side is released last, once the committed set is valid, as a
  // host would, so that its first field already has the committed height.
  task automatic start_up(settings_t s);
    reset_all();
    u_sink.allow_only(s.vblank, s.rows / 4);
    write_settings(s);
    release_vout();
    wait_loaded();
  endtask

  task automatic release_vout();
    @(posedge vout_clk);
    #1;
    expect_vout_start(vout_reset_time, $realtime);
    rst_vout_n = 1;
  endtask

  // Edges, counted by the sink from the release, that may sample the first
  // vout_vsync, and the height of that field. With a valid committed set the
  // raster waits for the reload of the vout copy. Its request is already high
  // at the release when COMMIT came at least one cfg_clk edge earlier or the
  // reset lasted five cfg_clk cycles. Otherwise it rises within five cfg_clk
  // cycles of the reset's assertion.
  function automatic void expect_vout_start(realtime fall, realtime rise);
    int late;
    if (!config_valid)
      u_sink.expect_start(9, 9, 22, 540);
    else if (rise - commit_time >= cfg_period || rise - fall >= 5 * cfg_period)
      u_sink.expect_start(14, 14, committed.vblank, committed.rows / 4);
    else begin
      late = int'($ceil((fall + 5 * cfg_period - rise) / vout_period));
      u_sink.expect_start(14, late + 13, committed.vblank, committed.rows / 4);
    end
  endfunction

  task automatic finish_run();
    board.final_checks();
    if (pictures_needed > 0 && u_sink.pictures_seen < pictures_needed)
      board.error($sformatf("the output showed %0d fields, at least %0d expected", u_sink.pictures_seen,
                            pictures_needed));
    $display("output fields shown: %0d", u_sink.pictures_seen);
    $display("FIGURE cycles %0d", core_cycles);
    if (board.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", board.errors);
    $finish;
  endtask

  int     pictures_needed = 0;
  longint watchdog_limit = 0;

  task automatic watchdog(longint core_limit);
    watchdog_limit = core_limit;
  endtask

  always @(posedge core_clk)
    if (watchdog_limit > 0 && core_cycles >= watchdog_limit) begin
      board.error($sformatf("watchdog: run not finished after %0d core cycles", watchdog_limit));
      finish_run();
    end

  // register read raised at the rst_cfg_n release
  bit        release_read  = 0;
  bit [31:0] release_value = 0;
  int        release_edges = 0;

  initial
    forever begin
      wait (release_read);
      u_host.read_at_release(ADDR_ID, release_value, release_edges);
      release_read = 0;
    end

  // back-pressure of 1.5 us on one side at a time
  bit stressing = 0;

  initial
    forever begin
      wait (stressing);
      repeat ($urandom_range(4000, 2000)) @(posedge mem_clk);
      if ($urandom_range(1, 0) == 1)
        u_dram.hold_writes = 1;
      else
        u_dram.hold_reads = 1;
      repeat (150) @(posedge mem_clk);
      u_dram.hold_writes = 0;
      u_dram.hold_reads  = 0;
    end

  // ==========================================================================
  // Register checks shared by runs
  // ==========================================================================

  bit [7:0] unused_address[6] = '{8'h2C, 8'h30, 8'h44, 8'h80, 8'hFC, 8'h07};

  task automatic check_reset_values();
    expect_reg(ADDR_ID, ID_VALUE, '1, "ID");
    expect_reg(ADDR_CTRL, 32'h0000_0006, '1, "CTRL");
    expect_reg(ADDR_FRAME_ROWS, 32'h0000_0870, '1, "FRAME_ROWS");
    expect_reg(ADDR_FB_BASE, 32'h0000_0000, '1, "FB_BASE");
    expect_reg(ADDR_FB_STRIDE, 32'h0043_8000, '1, "FB_STRIDE");
    expect_reg(ADDR_STEER_Y, 32'h0000_3040, '1, "STEER_Y");
    expect_reg(ADDR_STEER_C, 32'h0000_2060, '1, "STEER_C");
    expect_reg(ADDR_VBLANK, 32'h0000_0016, '1, "VBLANK");
    expect_reg(ADDR_STATUS, 32'h0000_0200, '1, "STATUS");
    expect_reg(ADDR_COMMIT, 32'h0000_0000, '1, "COMMIT");
    expect_reg(ADDR_FIELD_COUNT, 32'h0000_0000, '1, "FIELD_COUNT");
    foreach (unused_address[i])
      expect_reg(unused_address[i], 32'h0, '1, "an unused address");
  endtask

  // ==========================================================================
  // workload: sustained traffic and the line time
  // ==========================================================================

  task automatic run_workload();
    settings_t  s = default_settings(8);
    video_frame frame[4];

    watchdog(100000);
    s.vblank = 2;
    start_up(s);
    foreach (frame[i]) begin
      frame[i] = new_frame(8);
      send(frame[i]);
    end
    wait_complete(frame[3]);
    $display("FIGURE field_line_cycles %0d", int'($ceil(board.slowest_line)));
    wait_shown(frame[2]);
    wait_shown(frame[3]);
    if (board.slowest_line > 1920.0)
      board.note($sformatf("slowest field line takes %0.1f core cycles, above the 1920 goal", board.slowest_line));
  endtask

  // ==========================================================================
  // clock_stops: two stops of each stoppable clock under traffic
  // ==========================================================================

  task automatic run_clock_stops();
    settings_t  s = default_settings(4);
    video_frame frame[9];
    longint     first_cycle;

    watchdog(70000);
    start_up(s);
    pictures_needed = 5;
    first_cycle = core_cycles;
    foreach (frame[i]) begin
      frame[i] = new_frame(4);
      send(frame[i]);
    end
    frame[3].outcome = MUST_CUT;
    frame[5].outcome = MUST_CUT;
    frame[7].outcome = MUST_CUT;

    // mem_clk stop of 2 us while the first field is written
    wait_source(frame[0], 3, 300);
    stop_mem(216);

    // core stop that loses no input word, in the middle of the last line
    wait_source(frame[1], 4, 20);
    set_core_run(0);
    expect_status(CORE_RUNNING, 0, "CORE_RUNNING");
    wait_core(300);
    set_core_run(1);
    expect_status(CORE_RUNNING, 1, "CORE_RUNNING");

    wait_source(frame[2], 3, 200);
    stop_mem(216);

    // vin_clk stop just above the 216-cycle bound, so the frame must be cut
    wait_source(frame[3], 1, 200);
    board.add_break("vin_clk stop");
    stop_vin(220);
    expect_status(VIN_LOST, 1, "VIN_LOST");
    reg_write(ADDR_STATUS, 32'h1 << VIN_LOST);

    // core stop that overflows the input, restarted just before vin_sof
    wait_source(frame[5], 1, 100);
    board.add_break("core stop overflows the input");
    set_core_run(0);
    wait_source(frame[5], 4, VBLANK_CYCLES - 30);
    set_core_run(1);
    expect_status(VIN_OVERFLOW, 1, "VIN_OVERFLOW");

    wait_source(frame[7], 2, 50);
    board.add_break("vin_clk stop");
    stop_vin(220);

    wait_complete(frame[8]);
    expect_status(VIN_LOST, 1, "VIN_LOST");
    $display("clock_stops: %0d core cycles from the first frame", core_cycles - first_cycle);
    if (core_cycles - first_cycle >= 50000)
      board.error($sformatf("clock stop test took %0d core cycles, limit 50000", core_cycles - first_cycle));
    wait_shown(frame[8]);
  endtask

  // ==========================================================================
  // reset_vin: input reset in mid-row and at vin_sof
  // ==========================================================================

  task automatic run_reset_vin();
    settings_t  s = default_settings(4);
    video_frame frame[5];
    int         target_frame;

    watchdog(60000);
    start_up(s);
    foreach (frame[i]) begin
      frame[i] = new_frame(4);
      send(frame[i]);
    end
    frame[1].outcome       = MUST_CUT;
    frame[2].vblank_cycles = 1500;
    frame[3].outcome       = EITHER;
    frame[3].sof_uncertain = 1;

    // released in mid-row, so the first edge after release carries a word
    wait_source(frame[1], 1, 100);
    board.add_break("rst_vin_n");
    pulse_vin_reset(10);
    @(posedge vin_clk);
    if (!(u_source.frame_id == frame[1].id && u_source.row == 1 && vin_valid === 1'b1))
      board.error("no input word in the first cycle after rst_vin_n");

    // released so that the first edge after release carries vin_sof
    wait_complete(frame[2]);
    wait_source(frame[2], 4, 1490);
    #3.3;
    rst_vin_n = 0;
    board.add_break("rst_vin_n before vin_sof");
    target_frame = frame[3].id;
    wait (u_source.frame_id == target_frame);
    #1;
    rst_vin_n = 1;

    wait_complete(frame[4]);
    expect_status(VIN_LOST, 0, "VIN_LOST");
    wait_shown(frame[4]);
  endtask

  // ==========================================================================
  // reset_core: core reset during a write burst
  // ==========================================================================

  task automatic run_reset_core();
    settings_t  s = default_settings(4);
    video_frame frame[16];

    watchdog(120000);
    start_up(s);
    foreach (frame[i])
      frame[i] = new_frame(4);
    for (int i = 0; i < 9; i++)
      send(frame[i]);

    // during a write burst, with input words arriving across the release
    frame[2].outcome = MUST_CUT;
    frame[3].outcome = EITHER;
    wait_source(frame[2], 3, 300);
    board.add_break("rst_core_n");
    pulse_core_reset(20);

    // A frame is skipped until a field record has come from the output side,
    // which sends one at every output line start. The next vin_sof comes over
    // 30 us after these resets, so a record is there by then.
    frame[4].outcome = MUST_CUT;
    wait_source(frame[4], 1, 0);
    board.add_break("rst_core_n");
    pulse_core_reset(20);

    // During the previous-field reads of a blended field, with read data
    // 3 us late so that beats are still owed when the flush ends. The next
    // blended field reads the same stream again.
    wait_complete(frame[5]);
    frame[6].outcome = MUST_CUT;
    u_dram.r_latency_min = 300;
    u_dram.r_latency_max = 300;
    wait_source(frame[6], 0, 100);
    board.add_break("rst_core_n");
    pulse_core_reset(20);
    wait_core(100);
    u_dram.r_latency_min = 6;
    u_dram.r_latency_max = 6;
    wait_complete(frame[8]);

    // Just after an output line start, with vin_sof 2 us later, once the
    // input FIFO flush is over. No record can arrive before that frame
    // starts, so it is skipped but still counts for the parity.
    wait_source(frame[8], frame[8].rows, frame[8].vblank_cycles);
    frame[9].outcome = MUST_CUT;
    wait (u_sink.locked && u_sink.clock_index == 60);
    board.add_break("rst_core_n");
    pulse_core_reset(20);
    wait_core(220);
    send(frame[9]);
    send(frame[10]);
    wait_complete(frame[10]);
    // the gate opens during a core reset with CORE_RUN at 0
    set_core_run(0);
    expect_status(CORE_RUNNING, 0, "CORE_RUNNING");
    #2.1;
    rst_core_n = 0;
    board.add_break("rst_core_n with CORE_RUN at 0");
    wait_core(40);
    expect_status(CORE_RUNNING, 1, "CORE_RUNNING");
    #1;
    rst_core_n = 1;
    board.core_reset_seen = 1;
    wait_core(40);
    expect_status(CORE_RUNNING, 0, "CORE_RUNNING");
    set_core_run(1);

    // During the previous-field reads of a blended field again, now with the
    // beats owed at the reset held back until the next blended field has
    // requested its own lines. They arrive first on ID 0 and must not be
    // taken for that field's lines. The first frame may still be skipped.
    for (int i = 11; i < 16; i++)
      send(frame[i]);
    frame[11].outcome = EITHER;
    frame[13].outcome = MUST_CUT;
    wait_complete(frame[12]);
    u_dram.r_latency_min = 300;
    u_dram.r_latency_max = 300;
    wait_source(frame[13], 0, 100);
    u_dram.hold_id0_beats = 1;
    board.add_break("rst_core_n");
    pulse_core_reset(20);
    wait_core(100);
    u_dram.r_latency_min = 6;
    u_dram.r_latency_max = 6;
    wait_source(frame[15], 0, 200);
    u_dram.hold_id0_beats = 0;
    wait_complete(frame[15]);
    if (!frame[15].field.blended)
      board.error("field of frame 15 was not blended, so the held beats were not tested");
    wait_shown(frame[15]);
  endtask

  // ==========================================================================
  // reset_mem: link reset in mid-burst, and with the core stopped, then an
  // output reset in an output fetch
  // ==========================================================================

  task automatic run_reset_mem();
    settings_t  s = default_settings(4);
    video_frame frame[9];
    int         last_line;
    int         whole;
    realtime    field_time;

    watchdog(110000);
    start_up(s);
    pictures_needed = 6;
    foreach (frame[i])
      frame[i] = new_frame(4);
    for (int i = 0; i < 5; i++)
      send(frame[i]);
    frame[1].outcome       = MUST_CUT;
    frame[2].vblank_cycles = 2500;

    wait_source(frame[1], 3, 300);
    board.add_break("rst_mem_n");
    pulse_mem_reset(8);

    // the output must return to its fields with the core still stopped
    wait_complete(frame[2]);
    set_core_run(0);
    wait_core(100);
    board.add_break("rst_mem_n with the core stopped");
    pulse_mem_reset(8);
    wait_core(400);
    set_core_run(1);
    wait_complete(frame[4]);
    wait_shown(frame[3]);
    wait_shown(frame[4]);

    // Asserted while the output data FIFO holds part of a line, and released
    // just before an output field start, so that the field's line request
    // meets the FIFO as it restarts. A word left from before the reset would
    // be taken as a word of that line. The field must then be shown whole.
    u_dram.r_word_taken[1] = -1;
    wait (u_dram.r_word_taken[1] == 200);
    board.add_break("rst_mem_n in an output fetch");
    field_time = (settings.vblank + settings.rows / 4) * 2200 * vout_period;
    board.allow_blank($realtime, $realtime + 2 * field_time);
    #1.7;
    rst_mem_n = 0;
    last_line = settings.vblank + settings.rows / 4 - 1;
    wait (u_sink.line_index == last_line && u_sink.clock_index == 2200 - MEM_RELEASE_LEAD);
    #1;
    rst_mem_n = 1;
    whole = u_sink.whole_frame.size();
    begin
      int seen = u_sink.fields_seen;
      wait (u_sink.fields_seen == seen + 2);
    end
    if (u_sink.whole_frame.size() == whole)
      board.error("field after the rst_mem_n release not shown whole, so the output FIFO restart was not tested");

    // The output reset comes at word 200 of an output line, while the
    // output FIFO holds words of that line. The output is blank until a
    // new field completes, and that field must then be shown exactly.
    send(frame[5]);
    send(frame[6]);
    wait_complete(frame[6]);
    wait_shown(frame[6]);
    u_dram.r_word_taken[1] = -1;
    wait (u_dram.r_word_taken[1] == 200);
    board.add_soft_break("rst_vout_n in an output fetch");
    pulse_vout_reset(10);
    send(frame[7]);
    send(frame[8]);
    wait_complete(frame[8]);
    wait_shown(frame[7]);
    wait_shown(frame[8]);
  endtask

  // ==========================================================================
  // reset_vout: output reset in mid-field
  // ==========================================================================

  task automatic run_reset_vout();
    settings_t  s = default_settings(4);
    video_frame frame[7];
    int         whole;

    watchdog(90000);
    start_up(s);
    pictures_needed = 4;
    foreach (frame[i])
      frame[i] = new_frame(4);
    for (int i = 0; i < 4; i++)
      send(frame[i]);

    // Write bursts held from the middle of the bottom field's line until
    // after the next vin_sof, so that the field is still being issued when
    // the next frame starts. The field must complete and the next frame's
    // field follow it. The next frame's rows 0 and 1 do not touch the rows
    // that a bottom field of four rows reads.
    while (frame[1].field == null)
      @(posedge core_clk);
    u_dram.hold_writes_address = board.model.word_address(frame[1].field.base, frame[1].field.stride,
                                                          frame[1].field.buffer, 0, 26 * 16);
    u_dram.hold_writes_at = 1;
    wait_source(frame[2], 0, 0);
    if (frame[1].field.next_burst == 40 || !u_dram.hold_writes)
      board.error("field of frame 1 not held at the next vin_sof, so a field running into the next frame was not tested");
    wait_source(frame[2], 0, 100);
    u_dram.hold_writes = 0;
    wait_complete(frame[2]);
    wait_complete(frame[3]);
    wait_shown(frame[2]);
    wait_shown(frame[3]);

    // Output reset in mid-field. The record of complete fields is lost, so
    // the output is blank until a new field completes, and then shows it.
    wait (u_sink.line_index == 1 && u_sink.clock_index == 600);
    board.add_soft_break("rst_vout_n");
    pulse_vout_reset(10);
    whole = u_sink.whole_frame.size();
    send(frame[4]);
    send(frame[5]);
    send(frame[6]);
    wait_complete(frame[5]);
    wait_shown(frame[5]);
    wait_shown(frame[6]);
    for (int i = whole; i < u_sink.whole_frame.size(); i++)
      if (u_sink.whole_frame[i] < frame[4].id)
        board.error($sformatf("field of frame %0d shown after rst_vout_n, before a new field completed",
                              u_sink.whole_frame[i]));
  endtask

  // ==========================================================================
  // reset_cfg: register reset while video runs
  // ==========================================================================

  task automatic run_reset_cfg();
    settings_t  s = default_settings(4);
    settings_t  changed;
    video_frame frame[9];
    bit [31:0]  value;
    int         edges;
    int         completed_before;

    watchdog(110000);
    start_up(s);
    pictures_needed = 4;
    foreach (frame[i])
      frame[i] = new_frame(4);
    for (int i = 0; i < 5; i++)
      send(frame[i]);

    // a read raised in the first cycle after the release
    wait_source(frame[2], 1, 100);
    release_read = 1;
    #2.3;
    rst_cfg_n    = 0;
    config_valid = 0;
    repeat (4) @(posedge cfg_clk);
    #1;
    rst_cfg_n = 1;
    completed_before = board.fields_completed;
    wait (!release_read);
    value = release_value;
    edges = release_edges;
    if (value !== ID_VALUE)
      board.error($sformatf("ID read in the first cycle after rst_cfg_n gives 0x%08h", value));
    if (edges != 4)
      board.error($sformatf("read raised at the rst_cfg_n release acknowledged on edge %0d, not 4", edges));
    check_reset_values();

    // the domains keep their copies
    wait_complete(frame[3]);
    expect_status(CONFIG_VALID, 0, "CONFIG_VALID");
    load_settings(s);
    wait_complete(frame[4]);
    wait_core(200);
    expect_reg(ADDR_FIELD_COUNT, board.fields_completed - completed_before, 32'hFFFF, "FIELD_COUNT");
    wait_shown(frame[4]);

    // A new set for every domain: steering for the core, FB_BASE and
    // FB_STRIDE for the mem side, VBLANK for the output.
    changed           = s;
    changed.s0_y      = 100;
    changed.s1_y      = 30;
    changed.fb_base   = 32'h0080_0000;
    changed.fb_stride = 32'h0004_0000;
    changed.vblank    = 2;
    send(frame[5]);
    send(frame[6]);

    // rst_cfg_n 2 ns after the load requests rise, so that no domain sees a
    // request for four of its cycles. Every domain keeps the old set.
    wait_source(frame[5], 1, 0);
    write_registers(changed);
    reg_write(ADDR_COMMIT, 1);
    #1;
    rst_cfg_n    = 0;
    config_valid = 0;
    repeat (4) @(posedge cfg_clk);
    #1;
    rst_cfg_n = 1;
    expect_status(CONFIG_VALID, 0, "CONFIG_VALID");
    wait_complete(frame[6]);
    wait_shown(frame[6]);

    // rst_cfg_n four cfg_clk cycles after the requests rise, once every
    // domain has taken the set but before the acknowledges have come back,
    // so the load is still pending. Every domain keeps the whole new set.
    send(frame[7]);
    send(frame[8]);
    wait_source(frame[7], 1, 0);
    write_registers(changed);
    reg_write(ADDR_COMMIT, 1);
    commit_time = $realtime - cfg_period - 1.0;
    core_loaded(changed);
    board.set_mem_copy(changed.fb_base, changed.fb_stride, commit_time);
    u_sink.allow(changed.vblank, changed.rows / 4);
    settings = changed;
    repeat (4) @(posedge cfg_clk);
    #2;
    rst_cfg_n    = 0;
    config_valid = 0;
    repeat (4) @(posedge cfg_clk);
    #1;
    rst_cfg_n = 1;
    expect_status(CONFIG_VALID, 0, "CONFIG_VALID");
    wait_complete(frame[8]);
    wait_shown(frame[8]);
    if (frame[8].field.base != changed.fb_base)
      board.error($sformatf("field after the load cut by rst_cfg_n written at FB_BASE 0x%08h, not 0x%08h",
                            frame[8].field.base, changed.fb_base));
  endtask

  // ==========================================================================
  // registers: map, masks, RW1C, COMMIT while pending, every status bit
  // ==========================================================================

  task automatic run_registers();
    settings_t  s = default_settings(4);
    settings_t  loaded;
    video_frame frame[7];
    bit [7:0]   rw_address[7] = '{ADDR_CTRL, ADDR_FRAME_ROWS, ADDR_FB_BASE, ADDR_FB_STRIDE, ADDR_STEER_Y,
                                   ADDR_STEER_C, ADDR_VBLANK};
    bit [31:0]  rw_mask[7]    = '{32'h7, 32'hFFC, 32'hFFFF_E000, 32'hFFFF_E000, 32'hFFFF, 32'hFFFF, 32'h3FF};
    bit [31:0]  rw_reset[7]   = '{32'h6, 32'h870, 32'h0, 32'h43_8000, 32'h3040, 32'h2060, 32'h16};
    bit [31:0]  pattern[4]    = '{32'hFFFF_FFFF, 32'h0, 32'h5A5A_5A5A, 32'hA5A5_A5A5};
    bit [31:0]  status;

    watchdog(130000);
    reset_all();
    check_reset_values();

    // masks of the read/write registers
    foreach (rw_address[i]) begin
      foreach (pattern[j]) begin
        reg_write(rw_address[i], pattern[j]);
        expect_reg(rw_address[i], pattern[j] & rw_mask[i], '1, "a read/write register");
      end
      reg_write(rw_address[i], rw_reset[i]);
    end

    // read-only, write-only and unused addresses
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_FIELD_COUNT, 32'hFFFF);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    foreach (unused_address[i])
      reg_write(unused_address[i], 32'hFFFF_FFFF);
    check_reset_values();

    // FRAME_ROWS 0 and VBLANK 0 are taken as 4 and 1
    u_sink.allow_only(1, 1);
    write_settings(s, 0, 0);
    release_vout();
    wait_loaded();
    expect_reg(ADDR_FRAME_ROWS, 32'h0, '1, "FRAME_ROWS");
    expect_reg(ADDR_VBLANK, 32'h0, '1, "VBLANK");

    foreach (frame[i])
      frame[i] = new_frame(4);
    send(frame[0]);
    send(frame[1]);
    frame[0].vblank_cycles = 2600;
    frame[2].outcome       = EITHER;
    frame[2].vblank_cycles = 140;
    frame[3].outcome       = EITHER;
    frame[4].outcome       = MUST_CUT;
    frame[5].outcome       = MUST_CUT;

    // COMMIT while the core is stopped stays pending, a second one is ignored
    wait_complete(frame[0]);
    set_core_run(0);
    expect_status(CORE_RUNNING, 0, "CORE_RUNNING");
    loaded        = s;
    loaded.s0_y   = 96;
    loaded.s1_y   = 20;
    loaded.vblank = 2;
    write_settings(loaded);
    expect_status(COMMIT_PENDING, 1, "COMMIT_PENDING");
    expect_status(COMMIT_IGNORED, 0, "COMMIT_IGNORED");
    reg_write(ADDR_STEER_Y, 32'h0000_1E28);
    reg_write(ADDR_VBLANK, 32'h3);
    reg_write(ADDR_COMMIT, 32'h1);
    expect_status(COMMIT_IGNORED, 1, "COMMIT_IGNORED");
    expect_status(COMMIT_PENDING, 1, "COMMIT_PENDING");
    expect_reg(ADDR_VBLANK, 32'h3, '1, "VBLANK");
    set_core_run(1);
    expect_status(CORE_RUNNING, 1, "CORE_RUNNING");
    wait_loaded();
    reg_write(ADDR_STATUS, 32'h1 << COMMIT_IGNORED);
    expect_status(COMMIT_IGNORED, 0, "COMMIT_IGNORED");

    wait_complete(frame[1]);
    for (int i = 2; i < 7; i++)
      send(frame[i]);

    // frame 3 comes early and overruns the row store
    wait_source(frame[3], 0, 0);
    board.add_break("frame too early");

    // write error response
    wait_source(frame[4], 3, 0);
    board.add_break("write error response");
    u_dram.b_error_after = 5;

    // core stop that overflows the input, then a vin_clk stop
    wait_source(frame[5], 1, 50);
    board.add_break("core stop overflows the input");
    set_core_run(0);
    wait_core(200);
    set_core_run(1);
    wait_source(frame[5], 2, 0);
    stop_vin(220);

    wait_complete(frame[6]);

    // sticky bits but OUT_UNDERRUN and COMMIT_IGNORED, then RW1C
    reg_read(ADDR_STATUS, status);
    if (status[5:0] !== 6'b01_0111)
      board.error($sformatf("STATUS 0x%08h, expected VIN_OVERFLOW, FIELD_DROPPED, AXI_ERROR and VIN_LOST", status));
    if (status[CORE_RUNNING] !== 1'b1 || status[CONFIG_VALID] !== 1'b1 || status[COMMIT_PENDING] !== 1'b0)
      board.error($sformatf("STATUS live bits wrong: 0x%08h", status));
    reg_write(ADDR_STATUS, 32'h0);
    expect_reg(ADDR_STATUS, 32'h0000_0617, 32'h7FF, "STATUS");
    reg_write(ADDR_STATUS, 32'h1 << VIN_OVERFLOW);
    expect_reg(ADDR_STATUS, 32'h0000_0616, 32'h7FF, "STATUS");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_reg(ADDR_STATUS, 32'h0000_0600, 32'h7FF, "STATUS");
    expect_reg(ADDR_FIELD_COUNT, board.fields_completed, 32'hFFFF, "FIELD_COUNT");
    wait_shown(frame[6]);

    check_sticky_race();
    check_test_mode();
  endtask

  // One SLVERR beat on an output read, driven on the first mem_clk edge two
  // cfg_clk edges after the one returned, so that register accesses can be
  // placed on the edges between. The 10 and 40 ns periods keep the two clocks
  // in a fixed phase, so STATUS.AXI_ERROR is set a fixed number of cfg_clk
  // edges after that edge, in every trial.
  task automatic error_beat(output longint start);
    u_dram.r_error_armed = 1;
    do
      @(posedge cfg_clk);
    while (!u_dram.id1_beat_due());
    start = u_host.edges + 1;
    fork
      begin
        repeat (2) @(posedge cfg_clk);
        #1;
        u_dram.r_error_go = 1;
      end
    join_none
  endtask

  // A read at offset k from the start edge returns AXI_ERROR as it stood
  // before that edge. A clear at offset k is followed by a read once the bit
  // has surely been set.
  task automatic error_trial(int offset, bit clear, output bit result);
    longint    start;
    bit [31:0] value;
    reg_write(ADDR_STATUS, 32'h1 << AXI_ERROR);
    error_beat(start);
    if (clear) begin
      u_host.write(ADDR_STATUS, 32'h1 << AXI_ERROR, start + offset);
      while (u_host.edges < start + 16)
        @(posedge cfg_clk);
      reg_read(ADDR_STATUS, value);
    end else begin
      u_host.read(ADDR_STATUS, value, start + offset);
      while (u_host.edges < start + 16)
        @(posedge cfg_clk);
    end
    result = value[AXI_ERROR];
  endtask

  // The set of a sticky bit in the cycle of a host clear wins. Reads find
  // the edge on which the set lands, and a clear on exactly that edge must
  // leave the bit at 1, while a clear one edge later leaves it at 0.
  task automatic check_sticky_race();
    int first_set = -1;
    bit seen;

    for (int k = 2; k <= 14 && first_set < 0; k++) begin
      error_trial(k, 0, seen);
      if (seen)
        first_set = k;
    end
    if (first_set < 5) begin
      board.error($sformatf("AXI_ERROR first read as set at offset %0d of the error trials", first_set));
      u_dram.r_error_armed = 0;
      return;
    end
    board.note($sformatf("AXI_ERROR set on edge %0d after the error beat's start edge", first_set - 1));

    // the trials repeat exactly
    error_trial(first_set - 1, 0, seen);
    if (seen)
      board.error("AXI_ERROR read as set one edge early in a repeated trial");
    error_trial(first_set, 0, seen);
    if (!seen)
      board.error("AXI_ERROR not read as set in a repeated trial");

    error_trial(first_set - 2, 1, seen);
    if (!seen)
      board.error("AXI_ERROR set one edge after a clear reads 0");
    error_trial(first_set - 1, 1, seen);
    if (!seen)
      board.error("AXI_ERROR set in the cycle of a host clear reads 0, the set must win");
    error_trial(first_set, 1, seen);
    if (seen)
      board.error("AXI_ERROR cleared one edge after its set reads 1");
    reg_write(ADDR_STATUS, 32'h1 << AXI_ERROR);
    expect_status(AXI_ERROR, 0, "AXI_ERROR");
  endtask

  // Test mode with scan_en low, as in capture. Every domain runs on cfg_clk
  // and leaves reset with rst_cfg_n, so rst_core_n alone resets nothing: the
  // register port answers, every domain acknowledges a load, and a line in
  // progress must go on as if nothing had happened. Test mode comes in a
  // vin_valid gap in the last window row of a frame, while the line waits
  // for that row with words of it in the lanes, the temporal stage and the
  // field writer. The output and scan_out are not checked from test mode on.
  task automatic check_test_mode();
    video_frame frame = new_frame(4);
    int         field_clocks = (settings.vblank + settings.rows / 4) * 2200;
    int         position;

    frame.add_gap(3, 100, 2000);
    send(frame);
    wait (u_source.in_gap);
    wait_core(300);

    // The AXI port runs on cfg_clk in test mode, which the DRAM model does
    // not follow. Test mode therefore starts with every stream idle and
    // clear of the output fetch at the next field start, and the model
    // holds every ready low until it ends.
    do begin
      @(posedge vout_clk);
      position = u_sink.line_index * 2200 + u_sink.clock_index;
    end while (position < 700 || position > field_clocks - 300);
    if (u_dram.r_address[0].size() + u_dram.r_address[1].size() + u_dram.aw_address.size()
        + u_dram.b_address.size() > 0)
      board.error("AXI transfers outstanding when test mode starts");
    if (frame.field == null)
      board.error("no write burst of the line before test mode");
    u_dram.hold_writes = 1;
    u_dram.hold_reads  = 1;
    repeat (2) @(posedge mem_clk);

    scan_checked    = 0;
    u_sink.watching = 0;
    #2.3;
    test_mode  = 1;
    rst_core_n = 0;
    repeat (4) @(posedge cfg_clk);
    expect_reg(ADDR_ID, ID_VALUE, '1, "ID in test mode");
    write_settings(settings);
    wait_loaded();
    rst_core_n = 1;
    repeat (8) @(posedge cfg_clk);
    #2.3;
    test_mode = 0;
    if (!u_source.in_gap)
      board.error("test mode outlasted the vin_valid gap");
    repeat (8) @(posedge cfg_clk);
    u_dram.hold_writes = 0;
    u_dram.hold_reads  = 0;
    scan_checked = 1;

    wait_complete(frame);
  endtask

  // ==========================================================================
  // axi_stress: random ready, latency, interleaving and back-pressure
  // ==========================================================================

  task automatic run_axi_stress();
    settings_t  s = default_settings(8);
    video_frame frame[7];
    realtime    stall_end;
    int         errors_sent;

    watchdog(170000);
    s.vblank = 2;
    u_dram.aw_ready_percent = 40;
    u_dram.w_ready_percent  = 60;
    u_dram.ar_ready_percent = 50;
    u_dram.b_latency_min    = 0;
    u_dram.b_latency_max    = 40;
    u_dram.r_latency_min    = 2;
    u_dram.r_latency_max    = 60;
    u_dram.r_gap_percent    = 25;
    u_dram.r_interleave     = 1;
    start_up(s);
    pictures_needed = 4;
    for (int i = 0; i < 4; i++) begin
      frame[i] = new_frame(8);
      send(frame[i]);
    end

    stressing = 1;
    wait_complete(frame[3]);
    stressing = 0;

    // Responses of the last bursts of a field held past the next field's
    // first line start, so its complete notice comes late and the next
    // field is not blended. The field after that is blended again. The
    // slave runs at full rate here, so the hold alone stalls the writes.
    u_dram.aw_ready_percent = 100;
    u_dram.w_ready_percent  = 100;
    u_dram.b_latency_max    = 4;
    u_dram.r_latency_max    = 8;
    u_dram.r_gap_percent    = 0;
    for (int i = 4; i < 7; i++) begin
      frame[i] = new_frame(8);
      send(frame[i]);
    end
    while (frame[4].field == null)
      @(posedge core_clk);
    u_dram.hold_address = board.model.word_address(frame[4].field.base, frame[4].field.stride,
                                                   frame[4].field.buffer, frame[4].field.lines - 1, 624);
    u_dram.hold_armed   = 1;
    wait_source(frame[5], (frame[4].field.parity == 0) ? 5 : 3, 0);
    wait_core(300);
    u_dram.hold_responses = 0;
    wait_complete(frame[6]);
    if (scoreboard::frame_complete(frame[5]))
      if (frame[5].field.blended)
        board.error("field after a late complete notice was blended");
    wait_shown(frame[6]);

    // read error response on an output burst, used as it comes
    errors_sent          = u_dram.r_errors_sent;
    u_dram.r_error_after = 0;
    for (int waited = 0; waited < 20000 && u_dram.r_errors_sent == errors_sent; waited++)
      @(posedge core_clk);
    if (u_dram.r_errors_sent == errors_sent)
      board.error("no output read took the error response");
    wait_core(100);
    expect_status(AXI_ERROR, 1, "AXI_ERROR");
    reg_write(ADDR_STATUS, 32'h1 << AXI_ERROR);
    expect_status(AXI_ERROR, 0, "AXI_ERROR");

    // output reads held back for four lines
    expect_status(OUT_UNDERRUN, 0, "OUT_UNDERRUN");
    stall_end = $realtime + 13000 * core_period + 3 * (s.vblank + s.rows / 4) * 2200 * vout_period;
    board.allow_blank($realtime, stall_end);
    u_dram.id1_extra = 12000;
    wait_core(13000);
    u_dram.id1_extra = 0;
    expect_status(OUT_UNDERRUN, 1, "OUT_UNDERRUN");
    while ($realtime < stall_end)
      @(posedge core_clk);
    reg_write(ADDR_STATUS, 32'h1 << OUT_UNDERRUN);
    expect_status(OUT_UNDERRUN, 0, "OUT_UNDERRUN");
  endtask

  // ==========================================================================
  // frame_heights: 4, 8 and 20 rows, both parities, steering corners
  // ==========================================================================

  task automatic run_frame_heights();
    int         height[3] = '{4, 8, 20};
    settings_t  s = default_settings(4);
    video_frame frame[6];
    video_frame sharp[5];

    // STEER_Y S0, S1 and STEER_C S0, S1 of each sharp frame
    int         steer[5][4] = '{'{22, 0, 23, 3}, '{255, 255, 250, 5}, '{3, 250, 0, 255},
                                '{128, 200, 40, 180}, '{0, 0, 255, 0}};

    watchdog(240000);
    s.blend_en = 0;
    start_up(s);
    pictures_needed = 8;
    // vin_valid gaps of about 17 and 25 core cycles in the last window row
    foreach (frame[i]) begin
      frame[i] = new_frame(height[i / 2]);
      for (int r = 3; r < frame[i].rows; r += 4) begin
        frame[i].add_gap(r, 2, 12);
        frame[i].add_gap(r, 9, 18);
      end
      frame[i].add_gap(frame[i].rows - 1, 30, 12);
      frame[i].add_gap(frame[i].rows - 1, 60, 18);
    end

    // The top field of a height is not blended, the bottom one is. Both
    // must be shown whole in a raster of their height, the bottom field's
    // clamped last line included, before the height changes.
    foreach (height[h]) begin
      if (h > 0) begin
        s.rows     = height[h];
        s.blend_en = 0;
        load_settings(s);
      end
      send(frame[2 * h]);
      send(frame[2 * h + 1]);
      wait_source(frame[2 * h], 1, 0);
      s.blend_en = 1;
      load_settings(s);
      wait_complete(frame[2 * h + 1]);
      wait_shown(frame[2 * h], 60000);
      wait_shown(frame[2 * h + 1], 60000);
    end

    // Noise and edges at full scale, with the steering registers at their
    // corners. S0 = 22 with S1 = 0 gives the four nearest taps the exponent
    // 11/64 on every pixel.
    foreach (sharp[i])
      sharp[i] = new_frame(4, 1);
    s.rows = 4;
    foreach (sharp[i]) begin
      if (i > 0)
        wait_source(sharp[i - 1], 1, 0);
      s.blend_en = i > 0;
      s.s0_y     = steer[i][0];
      s.s1_y     = steer[i][1];
      s.s0_c     = steer[i][2];
      s.s1_c     = steer[i][3];
      load_settings(s);
      if (i == 0)
        foreach (sharp[j])
          send(sharp[j]);
    end
    wait_complete(sharp[4]);
    wait_shown(sharp[3]);
    wait_shown(sharp[4]);
  endtask

  // ==========================================================================
  // live_changes: FB_BASE, FB_STRIDE and CTRL.ENABLE while video runs, and
  // short and long input rows
  // ==========================================================================

  task automatic run_live_changes();
    settings_t  s = default_settings(8);
    video_frame frame[10];

    watchdog(140000);
    start_up(s);
    pictures_needed = 4;
    foreach (frame[i])
      frame[i] = new_frame(8);

    // A short row keeps the rest of the row held in its slot before, and
    // its last word is filtered as if the row ended there. Words past 479
    // of a long row are dropped. The bottom field of frame 7 reads rows 3
    // and 6, the top field of frame 8 rows 1 and 5.
    frame[7].row_words[3] = 300;
    frame[7].row_words[6] = 520;
    frame[8].row_words[5] = 479;
    frame[8].row_words[1] = 481;
    foreach (frame[i])
      send(frame[i]);

    // FB_BASE and FB_STRIDE loaded during the first line of the bottom
    // field of frame 1, while the output reads the top field of frame 0.
    // Each burst takes one copy or the other, every burst issued after the
    // load the new one, so the field is split between the bases burst by
    // burst and the output reads the new base at once.
    wait_source(frame[1], 5, 100);
    s.fb_base   = 32'h0100_0000;
    s.fb_stride = 32'h0004_0000;
    load_settings(s);

    // CTRL.ENABLE cleared during frame 3, so frames 4 and 5 are skipped, and
    // set again during frame 5. The field of frame 6 is then not blended,
    // and that of frame 7 is.
    wait_source(frame[3], 1, 0);
    s.enable = 0;
    load_settings(s);
    wait_source(frame[5], 1, 0);
    s.enable = 1;
    load_settings(s);

    wait_complete(frame[9], 60000);
    if (frame[6].field != null)
      if (frame[6].field.blended)
        board.error("field of frame 6 blended after skipped frames");
    if (frame[7].field != null)
      if (!frame[7].field.blended)
        board.error("field of frame 7 not blended");
    wait_shown(frame[8]);
    wait_shown(frame[9]);
  endtask

  // ==========================================================================
  // flush_pending: input flush in the cycle in which a held frame activates
  // ==========================================================================

  typedef enum int {
    NO_FLUSH,
    VIN_RESET,
    VIN_STOP
  } flush_t;

  localparam int  FLUSH_ROWS     = 12;
  localparam int  HOLD_BURST     = 8;
  localparam int  STEADY_FIRST   = 12;
  localparam int  STEADY_LAST    = 35;
  localparam int  RELEASE_CYCLES = 239;
  localparam int  STOP_CYCLES    = 100;
  localparam int  SWEEP_TRIALS   = 6;

  // Start of each sweep in ns after the reference edge, a cycle or two
  // before the activation cycle that the sweep finds
  localparam real RESET_START    = 16767.5;
  localparam real STOP_START     = 16427.3;

  // clock edges as the bench drives them
  realtime    core_edge = 0;
  realtime    core_step = 0;
  realtime    vin_edge  = 0;

  always @(posedge core_clk) begin
    if (core_edge > 0)
      core_step = $realtime - core_edge;
    core_edge = $realtime;
  end

  always @(posedge vin_clk)
    vin_edge = $realtime;

  // write bursts as the DRAM model takes them
  bit         aw_watch = 0;
  realtime    aw_time[$];
  bit [31:0]  aw_address[$];
  video_frame flushed[$];

  always @(posedge mem_clk)
    if (aw_watch && rst_mem_n && axi_awvalid === 1'b1 && axi_awready === 1'b1) begin
      aw_time.push_back($realtime);
      aw_address.push_back(axi_awaddr);
    end

  function automatic string flush_name(flush_t kind);
    return (kind == VIN_RESET) ? "rst_vin_n" : "vin_clk stop";
  endfunction

  // One trial on a bottom field and the top field after it. The bottom
  // field's last line is held at the write side, so that the next frame
  // starts while it issues, and released so that it ends between rows 3
  // and 4 of that frame. After the release the line takes one burst every
  // 48 core cycles, and each AW time less 48 cycles a burst is late by
  // under a mem_clk period. The earliest of them therefore lies a fixed
  // part of a cycle after one core edge, the reference edge. sampled is
  // the core edge, counted from it, that first sees the flush.
  task automatic held_trial(flush_t kind, real offset, output int sampled, output bit complete);
    video_frame  first       = new_frame(FLUSH_ROWS);
    video_frame  held        = new_frame(FLUSH_ROWS);
    int          last        = FLUSH_ROWS / 4 - 1;
    int          burst       = STEADY_FIRST;
    real         reference   = 1.0e12;
    realtime     previous    = 0;
    realtime     steady_from = 0;
    realtime     flush_time;
    field_record field;

    sampled  = 0;
    complete = 0;
    if (kind != NO_FLUSH) begin
      first.outcome = EITHER;
      held.outcome  = MUST_CUT;
      flushed.push_back(held);
    end
    send(first);
    send(held);

    // hold the last line
    for (int waited = 0; waited < 40000 && first.field == null; waited++)
      @(posedge core_clk);
    if (first.field == null) begin
      board.error($sformatf("no field from frame %0d", first.id));
      finish_run();
      return;
    end
    field = first.field;
    u_dram.hold_writes_address = board.model.word_address(field.base, field.stride, field.buffer, last,
                                                          16 * HOLD_BURST);
    u_dram.hold_writes_at = 1;

    // Without a flush the held frame's first line must end before row 6
    // overwrites row 0, so the release comes a row earlier.
    if (kind == NO_FLUSH)
      wait_source(held, 1, 0);
    else begin
      wait_source(held, 2, 0);
      wait_core(RELEASE_CYCLES);
    end
    if (!u_dram.hold_writes)
      board.error($sformatf("writes of the field of frame %0d not held", first.id));
    aw_time.delete();
    aw_address.delete();
    aw_watch           = 1;
    u_dram.hold_writes = 0;

    // reference edge
    for (int waited = 0; waited < 4000 && burst <= STEADY_LAST; waited++) begin
      @(posedge mem_clk);
      while (aw_time.size() > 0) begin
        if (aw_address[0] == board.model.word_address(field.base, field.stride, field.buffer, last,
                                                      16 * burst)) begin
          if (burst == STEADY_FIRST)
            steady_from = aw_time[0];
          else if (aw_time[0] - previous > 48 * core_step + mem_period
                   || aw_time[0] - previous < 48 * core_step - mem_period)
            board.error($sformatf("burst %0d of the last line of frame %0d taken %0.1f ns after the one before",
                                  burst, first.id, aw_time[0] - previous));
          if (aw_time[0] - 48 * burst * core_step < reference)
            reference = aw_time[0] - 48 * burst * core_step;
          previous = aw_time[0];
          burst++;
        end
        void'(aw_time.pop_front());
        void'(aw_address.pop_front());
      end
    end
    aw_watch = 0;
    if (burst <= STEADY_LAST) begin
      board.error($sformatf("burst %0d of the last line of frame %0d not written", burst, first.id));
      finish_run();
      return;
    end
    if (held.sof_time == 0 || held.sof_time > steady_from)
      board.error($sformatf("frame %0d did not start while the field of frame %0d was issuing", held.id, first.id));
    reference = core_edge - core_step * $ceil((core_edge - reference) / core_step);

    // The monitor counts from the last vin_clk edge, which must not fall
    // on a core edge.
    flush_time = reference + offset;
    if (kind == VIN_STOP) begin
      flush_time = vin_edge + vin_period * $ceil((flush_time - vin_edge) / vin_period);
      if ((flush_time - reference) / core_step - $floor((flush_time - reference) / core_step) < 0.01)
        flush_time = flush_time + vin_period;
    end
    if (kind != NO_FLUSH && flush_time < $realtime + vin_period) begin
      board.error($sformatf("reference edge of frame %0d known too late for the flush", first.id));
      finish_run();
      return;
    end
    sampled = int'($ceil((flush_time - reference) / core_step));

    // flush
    case (kind)
      VIN_RESET: begin
        #(flush_time - $realtime);
        board.add_break("rst_vin_n at a held frame's activation");
        rst_vin_n = 0;
        repeat (4)
          @(posedge vin_clk);
        #1;
        rst_vin_n = 1;
      end
      VIN_STOP: begin
        #(flush_time - vin_period / 2 - $realtime);
        @(posedge vin_clk);
        vin_run = 0;
        if ($realtime > flush_time + 0.01 || $realtime < flush_time - 0.01)
          board.error($sformatf("vin_clk edge at %0.3f ns, expected at %0.3f ns", $realtime, flush_time));
        board.add_break("vin_clk stop at a held frame's activation");
        #(STOP_CYCLES * core_period);
        vin_run = 1;
      end
      default: ;
    endcase
    if (kind != NO_FLUSH)
      if (!source_reached(held, 3, 479) || source_reached(held, 4, 0))
        board.error($sformatf("%s not between rows 3 and 4 of frame %0d", flush_name(kind), held.id));

    for (int waited = 0; waited < 800 && !scoreboard::frame_complete(first); waited++)
      @(posedge core_clk);
    complete = scoreboard::frame_complete(first);
    if (kind == NO_FLUSH && !complete)
      board.error($sformatf("field of frame %0d not complete", first.id));
    if (kind != NO_FLUSH)
      board.note($sformatf("%s %0.2f ns after the reference edge, seen on edge %0d, field of frame %0d %s",
                           flush_name(kind), flush_time - reference, sampled, first.id,
                           complete ? string'("complete") : string'("cut")));
  endtask

  // The bottom field completes only if its last pair was issued before the
  // flush was seen, so the edge after the last one that cut it falls in the
  // held frame's activation cycle. A stop can only follow a vin_clk edge,
  // and a given core cycle holds one in about two trials of three.
  task automatic flush_sweep(flush_t kind, real start);
    int  cutting   = -1000000;
    int  completed = 1000000;
    real offset    = start;
    int  sampled;
    bit  complete;
    int  trials;

    for (trials = 0; trials < SWEEP_TRIALS && completed != cutting + 1; trials++) begin
      held_trial(kind, offset, sampled, complete);
      if (complete && sampled < completed)
        completed = sampled;
      if (!complete && sampled > cutting)
        cutting = sampled;
      if (cutting < -100000)
        offset = offset - 3 * core_step;
      else if (kind == VIN_STOP)
        offset = cutting * core_step + 0.05;
      else if (complete)
        offset = (cutting + 0.25) * core_step;
      else
        offset = offset + core_step / 2;
    end
    if (completed != cutting + 1)
      board.error($sformatf("no %s in the activation cycle after %0d trials", flush_name(kind), trials));
    else
      $display("flush_pending: %s seen on edge %0d, in the activation cycle, after %0d trials", flush_name(kind),
               completed, trials);
  endtask

  task automatic run_flush_pending();
    settings_t  s = default_settings(FLUSH_ROWS);
    video_frame top;
    video_frame ending;
    int         sampled;
    bit         complete;

    watchdog(400000);
    s.blend_en = 0;
    start_up(s);
    top = new_frame(FLUSH_ROWS);
    send(top);

    // held frame without a flush
    held_trial(NO_FLUSH, 0, sampled, complete);

    // sweeps
    flush_sweep(VIN_RESET, RESET_START);
    flush_sweep(VIN_STOP, STOP_START);
    expect_status(VIN_LOST, 1, "VIN_LOST");

    // recovery and dropped frames
    ending = new_frame(FLUSH_ROWS);
    send(ending);
    wait_complete(ending, 60000);
    expect_status(FIELD_DROPPED, 0, "FIELD_DROPPED");
    foreach (flushed[i])
      if (flushed[i].field != null)
        board.error($sformatf("frame %0d, held pending at an input flush, wrote a field", flushed[i].id));
    wait_shown(ending, 60000);
  endtask

  string test_name = "workload";

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", pattern_seed));
    board             = new;
    board.core_period = core_period;
    board.vout_period = vout_period;
    u_source.board    = board;
    u_sink.board      = board;
    u_host.board      = board;
    u_dram.board      = board;
    u_source.row_cycles = ROW_CYCLES;
    $display("run %s", test_name);

    case (test_name)
      "workload":      run_workload();
      "clock_stops":   run_clock_stops();
      "reset_vin":     run_reset_vin();
      "reset_core":    run_reset_core();
      "reset_mem":     run_reset_mem();
      "reset_vout":    run_reset_vout();
      "reset_cfg":     run_reset_cfg();
      "registers":     run_registers();
      "axi_stress":    run_axi_stress();
      "frame_heights": run_frame_heights();
      "live_changes":  run_live_changes();
      "flush_pending": run_flush_pending();
      default:         board.error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
