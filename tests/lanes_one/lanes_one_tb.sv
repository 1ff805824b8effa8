// ============================================================================
// lanes_one_tb.sv : ladyfish_dnc with LANES = 1 at the 2160p30 input rate
// ============================================================================
//
// The block with one filter lane, against the bit-exact model. The frames,
// the memory, the register host, the output checker and the model are the
// testbench's own (tb/); this top instantiates the block with LANES = 1 and
// sends input at the 2160p30 raster of the interface specification
// (section 2.1): rows of 1,100 vin_clk cycles, and a vertical blank that
// keeps the least gap of the specification (section 5.5) with margin.
//
// Every field is compared with the model word by word as it is written to
// memory, and vout_data is compared pixel by pixel with the fields in memory
// that the output may show. The slowest field line is held to the 3,840
// core_clk cycles of a line with one lane (specification, section 1.3).

`timescale 1ns / 1ps

module lanes_one_tb;

  // ==========================================================================
  // Register map and fixed figures
  // ==========================================================================

  localparam bit [7:0] ADDR_CTRL        = 8'h04;
  localparam bit [7:0] ADDR_FRAME_ROWS  = 8'h08;
  localparam bit [7:0] ADDR_FB_BASE     = 8'h0C;
  localparam bit [7:0] ADDR_FB_STRIDE   = 8'h10;
  localparam bit [7:0] ADDR_STEER_Y     = 8'h14;
  localparam bit [7:0] ADDR_STEER_C     = 8'h18;
  localparam bit [7:0] ADDR_VBLANK      = 8'h1C;
  localparam bit [7:0] ADDR_STATUS      = 8'h20;
  localparam bit [7:0] ADDR_COMMIT      = 8'h24;
  localparam bit [7:0] ADDR_FIELD_COUNT = 8'h28;

  localparam int       VIN_OVERFLOW     = 0;
  localparam int       FIELD_DROPPED    = 1;
  localparam int       AXI_ERROR        = 2;
  localparam int       OUT_UNDERRUN     = 3;
  localparam int       COMMIT_PENDING   = 8;
  localparam int       CONFIG_VALID     = 10;

  // 2160p30 input timing in vin_clk cycles: a row of 1,100 cycles is 1,601.6
  // core_clk cycles. The least gap from the first word of the last row to
  // the next vin_sof is about 4,600 core_clk cycles (3,160 vin_clk cycles);
  // a row and 2,600 cycles of blanking give 3,700 vin_clk cycles.
  localparam int       ROW_CYCLES       = 1100;
  localparam int       VBLANK_CYCLES    = 2600;

  // rows of each frame: two field lines
  localparam int       FRAME_ROWS       = 8;
  localparam int       FRAMES           = 4;

  // core_clk cycles of a field line with one lane
  localparam real      LINE_LIMIT       = 3840.0;

  localparam longint   WATCHDOG_CYCLES  = 150000;

  // ==========================================================================
  // Clocks and resets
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
  longint core_cycles = 0;

  initial begin
    #0.5;
    forever begin
      core_clk = 1;
      #(core_period / 2);
      core_clk = 0;
      #(core_period / 2);
    end
  end

  initial begin
    #1.3;
    forever begin
      vin_clk = 1;
      #(vin_period / 2);
      vin_clk = 0;
      #(vin_period / 2);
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
      mem_clk = 1;
      #(mem_period / 2);
      mem_clk = 0;
      #(mem_period / 2);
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

  logic rst_core_n;
  logic rst_vin_n;
  logic rst_vout_n;
  logic rst_mem_n;
  logic rst_cfg_n;

  // every reset asserts at time 0, ahead of the first clock edge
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

  logic         test_mode = 0;
  logic         scan_en   = 0;
  logic [15:0]  scan_in   = 16'hA5C3;
  logic [15:0]  scan_out;

  ladyfish_dnc #(
    .LANES (1)
  ) dut (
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
  // Settings and register access
  // ==========================================================================

  localparam int       VBLANK_LINES = 2;
  localparam bit [31:0] FB_BASE     = 32'h0040_0000;
  localparam bit [31:0] FB_STRIDE   = 32'h0002_0000;
  localparam int       S0_Y         = 80;
  localparam int       S1_Y         = 40;
  localparam int       S0_C         = 72;
  localparam int       S1_C         = 24;

  localparam bit [31:0] CTRL_RUN    = 32'h0000_0007;  // CORE_RUN, BLEND_EN, ENABLE

  task automatic expect_status(int bit_index, bit value, string name);
    bit [31:0] status;
    u_host.read(ADDR_STATUS, status);
    if (status[bit_index] !== value)
      board.error($sformatf("STATUS.%s is %b, expected %b (STATUS 0x%08h)", name, status[bit_index], value,
                            status));
  endtask

  // Every register of the set and COMMIT; the output side may take the set
  // once COMMIT is written.
  task automatic write_settings();
    realtime commit_time;
    u_host.write(ADDR_CTRL, CTRL_RUN);
    u_host.write(ADDR_FRAME_ROWS, FRAME_ROWS);
    u_host.write(ADDR_FB_BASE, FB_BASE);
    u_host.write(ADDR_FB_STRIDE, FB_STRIDE);
    u_host.write(ADDR_STEER_Y, {16'h0, 8'(S1_Y), 8'(S0_Y)});
    u_host.write(ADDR_STEER_C, {16'h0, 8'(S1_C), 8'(S0_C)});
    u_host.write(ADDR_VBLANK, VBLANK_LINES);
    u_host.write(ADDR_COMMIT, 1);
    commit_time = $realtime - cfg_period - 1.0;
    u_sink.allow(VBLANK_LINES, FRAME_ROWS / 4);
    board.set_mem_copy(FB_BASE, FB_STRIDE, commit_time);
  endtask

  // The core copy of the scoreboard changes once the load is seen to finish.
  task automatic wait_loaded();
    bit [31:0] status;
    int        polls = 0;
    do begin
      u_host.read(ADDR_STATUS, status);
      polls++;
    end while (status[COMMIT_PENDING] && polls < 100);
    if (status[COMMIT_PENDING])
      board.error("COMMIT_PENDING stays high");
    if (!status[CONFIG_VALID])
      board.error("CONFIG_VALID low after a load");
    board.core_enable   = 1;
    board.core_blend_en = 1;
    board.core_rows     = FRAME_ROWS;
    board.core_s0_y     = S0_Y;
    board.core_s1_y     = S1_Y;
    board.core_s0_c     = S0_C;
    board.core_s1_c     = S1_C;
  endtask

  // Resets released in the order of a host, the output side last, once the
  // committed set is valid and COMMIT came more than a cfg_clk edge earlier,
  // so that its first field starts 14 edges after the release with the
  // committed height.
  task automatic start_up();
    scan_checked = 1;
    repeat (6) @(posedge cfg_clk);
    #3.1 rst_cfg_n = 1;
    #7.3 rst_mem_n = 1;
    #5.9 rst_core_n = 1;
    #4.4 rst_vin_n = 1;
    repeat (3) @(posedge cfg_clk);
    u_sink.allow_only(VBLANK_LINES, FRAME_ROWS / 4);
    write_settings();
    repeat (2) @(posedge cfg_clk);
    @(posedge vout_clk);
    #1;
    u_sink.expect_start(14, 14, VBLANK_LINES, FRAME_ROWS / 4);
    rst_vout_n = 1;
    wait_loaded();
  endtask

  // ==========================================================================
  // Waits
  // ==========================================================================

  task automatic wait_complete(video_frame frame, longint limit);
    longint waited = 0;
    while (!scoreboard::frame_complete(frame) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!scoreboard::frame_complete(frame))
      board.error($sformatf("field of frame %0d not complete after %0d core cycles", frame.id, limit));
  endtask

  function automatic bit shown_whole(video_frame frame);
    foreach (u_sink.whole_frame[i])
      if (u_sink.whole_frame[i] == frame.id)
        return 1;
    return 0;
  endfunction

  task automatic wait_shown(video_frame frame, longint limit);
    longint waited = 0;
    while (!shown_whole(frame) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!shown_whole(frame))
      board.error($sformatf("field of frame %0d not shown whole after %0d core cycles", frame.id, limit));
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic finish_run();
    board.final_checks();
    $display("output fields shown: %0d", u_sink.pictures_seen);
    $display("FIGURE cycles %0d", core_cycles);
    if (board.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", board.errors);
    $finish;
  endtask

  always @(posedge core_clk)
    if (core_cycles >= WATCHDOG_CYCLES) begin
      board.error($sformatf("watchdog: run not finished after %0d core cycles", WATCHDOG_CYCLES));
      finish_run();
    end

  // Four frames in a row: the first field has no previous field to blend
  // with, and the three after it are blended with the field before. Each
  // field must complete, match the model and be shown whole at the output.
  task automatic run_lanes_one();
    video_frame frame[FRAMES];
    bit [31:0]  count;

    start_up();
    foreach (frame[i]) begin
      frame[i] = new(i, FRAME_ROWS, 1);
      frame[i].vblank_cycles = VBLANK_CYCLES;
      u_source.queue.push_back(frame[i]);
    end
    foreach (frame[i])
      wait_complete(frame[i], 40000);
    wait_shown(frame[FRAMES - 2], 40000);
    wait_shown(frame[FRAMES - 1], 40000);

    $display("FIGURE field_line_cycles %0d", int'($ceil(board.slowest_line)));
    if (board.slowest_line > LINE_LIMIT)
      board.error($sformatf("slowest field line takes %0.1f core cycles, above %0.0f", board.slowest_line,
                            LINE_LIMIT));
    if (board.fields_completed != FRAMES)
      board.error($sformatf("%0d fields completed, %0d expected", board.fields_completed, FRAMES));
    u_host.read(ADDR_FIELD_COUNT, count);
    if (count != FRAMES)
      board.error($sformatf("FIELD_COUNT %0d, %0d expected", count, FRAMES));
    expect_status(VIN_OVERFLOW, 0, "VIN_OVERFLOW");
    expect_status(FIELD_DROPPED, 0, "FIELD_DROPPED");
    expect_status(AXI_ERROR, 0, "AXI_ERROR");
    expect_status(OUT_UNDERRUN, 0, "OUT_UNDERRUN");
    $display("lanes_one: %0d fields complete, %0d shown whole, slowest line %0.1f core cycles",
             board.fields_completed, u_sink.pictures_seen, board.slowest_line);
  endtask

  initial begin
    board             = new;
    board.core_period = core_period;
    board.vout_period = vout_period;
    u_source.board    = board;
    u_sink.board      = board;
    u_host.board      = board;
    u_dram.board      = board;
    u_source.row_cycles = ROW_CYCLES;
    $display("run lanes_one");
    run_lanes_one();
    finish_run();
  end

endmodule
