// ============================================================================
// notice_tb.sv : buffer choice and notice crossing tests
// ============================================================================

`timescale 1ns / 1ps

module notice_tb;

  import notice_pkg::*;

  // ==========================================================================
  // Register map and settings
  // ==========================================================================

  localparam bit [7:0]  ADDR_ID          = 8'h00;
  localparam bit [7:0]  ADDR_CTRL        = 8'h04;
  localparam bit [7:0]  ADDR_FRAME_ROWS  = 8'h08;
  localparam bit [7:0]  ADDR_FB_BASE     = 8'h0C;
  localparam bit [7:0]  ADDR_FB_STRIDE   = 8'h10;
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
  localparam int        COMMIT_PENDING   = 8;

  localparam bit [31:0] CTRL_RUN         = 32'h7;
  localparam bit [31:0] CTRL_STOP        = 32'h3;
  localparam bit [31:0] FB_BASE          = 32'h0100_0000;
  localparam bit [31:0] FB_STRIDE        = 32'h0010_0000;
  localparam int        FRAME_ROWS       = 4;
  localparam int        VBLANK           = 1;
  localparam int        FIELD_LINES      = FRAME_ROWS / 4;
  localparam int        FIELD_BURSTS     = FIELD_LINES * LINE_BURSTS;
  localparam int        LINE_PIXELS      = 1920;

  // vin_clk cycles from one vin_sof to the next: four rows of 550 cycles
  // and 1,300 of blanking, which keeps the least gap after the last row
  localparam int        FRAME_CYCLES     = 3500;

  // A notice takes a few cycles of each clock to cross; output fields that
  // start this long after a field's last response must show it
  localparam realtime   NOTICE_MARGIN    = 2000.0;

  // Periods of the two-row frames
  localparam int        EARLY_CYCLES     = 1114;
  localparam int        SHORT_CYCLES     = 1200;

  // CORE_RUN returns this long before the next top frame's vin_sof
  localparam realtime   RESTART_LEAD     = 1000.0;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real  core_period = 9.259;
  real  vin_period  = 13.468;
  real  vout_period = 13.468;
  real  mem_period  = 10.0;
  real  cfg_period  = 40.0;

  logic core_clk = 0;
  logic vin_clk  = 0;
  logic vout_clk = 0;
  logic mem_clk  = 0;
  logic cfg_clk  = 0;

  // vin_clk and mem_clk stop low, after the cycle in progress, while these are set
  bit   vin_stop = 0;
  bit   mem_stop = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #0.4;
    forever begin
      core_clk = 1;
      #(core_period / 2);
      core_clk = 0;
      #(core_period / 2);
    end
  end

  initial begin
    #1.1;
    forever begin
      wait (!vin_stop);
      vin_clk = 1;
      #(vin_period / 2);
      vin_clk = 0;
      #(vin_period / 2);
    end
  end

  initial begin
    #2.3;
    forever begin
      vout_clk = 1;
      #(vout_period / 2);
      vout_clk = 0;
      #(vout_period / 2);
    end
  end

  initial begin
    #0.7;
    forever begin
      wait (!mem_stop);
      mem_clk = 1;
      #(mem_period / 2);
      mem_clk = 0;
      #(mem_period / 2);
    end
  end

  initial begin
    #3.3;
    forever begin
      cfg_clk = 1;
      #(cfg_period / 2);
      cfg_clk = 0;
      #(cfg_period / 2);
    end
  end

  // ==========================================================================
  // Design and models
  // ==========================================================================

  logic         rst_core_n = 0;
  logic         rst_vin_n  = 0;
  logic         rst_vout_n = 0;
  logic         rst_mem_n  = 0;
  logic         rst_cfg_n  = 0;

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

  logic         cfg_req   = 0;
  logic         cfg_we    = 0;
  logic [7:0]   cfg_addr  = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;

  logic         test_mode = 0;
  logic         scan_en   = 0;
  logic [15:0]  scan_in   = '0;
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

  notice_source u_source (
    .clk   (vin_clk),
    .data  (vin_data),
    .valid (vin_valid),
    .sof   (vin_sof),
    .sol   (vin_sol)
  );

  notice_sink u_sink (
    .clk   (vout_clk),
    .rst_n (rst_vout_n),
    .data  (vout_data),
    .de    (vout_de),
    .hsync (vout_hsync),
    .vsync (vout_vsync),
    .field (vout_field)
  );

  notice_memory u_memory (
    .clk     (mem_clk),
    .rst_n   (rst_mem_n),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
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
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready)
  );

  // ==========================================================================
  // Verdict
  // ==========================================================================

  string test_name = "";
  int    failures  = 0;

  // The FAIL line comes first, because a simulator may stop at the $error
  function automatic void fail(string reason);
    failures++;
    $display("notice_tb: %s FAIL: %s", test_name, reason);
    $error("%s", reason);
  endfunction

  // A run ends here and nowhere else, since $finish may let the caller run
  // on to the end of the time step
  bit finished = 0;

  task automatic finish_test();
    if (finished)
      return;
    finished = 1;
    if (failures == 0) begin
      $display("notice_tb: %s PASS", test_name);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d failures", failures);
      $fatal(1, "notice_tb: %s failed", test_name);
    end
  endtask

  function automatic void note(string text);
    $display("notice_tb: %s: %s", test_name, text);
  endfunction

  function automatic string parity_name(int parity);
    return (parity == 0) ? "top" : "bottom";
  endfunction

  function automatic string microseconds(realtime value);
    return $sformatf("%0.2f us", value / 1000.0);
  endfunction

  // ==========================================================================
  // Register port
  // ==========================================================================

  bit host_busy = 0;

  // The request changes 1 ns after an edge, so that a netlist never takes
  // a new value on the edge that launched it
  task automatic register_access(input bit write, input bit [7:0] address, input bit [31:0] value,
                                 output bit [31:0] result);
    int waited = 0;
    while (host_busy)
      @(posedge cfg_clk);
    host_busy = 1;
    @(posedge cfg_clk);
    #1.0;
    cfg_req   = 1'b1;
    cfg_we    = write;
    cfg_addr  = address;
    cfg_wdata = value;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 16);
    if (cfg_ack !== 1'b1)
      fail($sformatf("no cfg_ack for register 0x%02h", address));
    result = cfg_rdata;
    #1.0;
    cfg_req   = 1'b0;
    cfg_we    = 1'b0;
    host_busy = 0;
  endtask

  task automatic reg_write(bit [7:0] address, bit [31:0] value);
    bit [31:0] unused;
    register_access(1'b1, address, value, unused);
  endtask

  task automatic reg_read(bit [7:0] address, output bit [31:0] value);
    register_access(1'b0, address, 32'h0, value);
  endtask

  // ==========================================================================
  // Fields as the bus shows them
  // ==========================================================================

  typedef enum int {WRITING, WAITING, COMPLETE, CUT, ABANDONED} field_state_t;

  typedef struct {
    int           frame;
    int           buffer;
    int           written;
    int           answered;
    int           okay;
    field_state_t state;
    bit           core_reset;
    realtime      last_burst;
    realtime      completed;
  } field_t;

  field_t  fields[$];
  int      open_field   = -1;
  int      next_index   = 0;
  int      awaiting[$];
  int      buffer_field[6];
  int      newest[2];
  int      newest_before[2];
  int      displayed[2];
  int      frame_bursts[int];
  int      last_sent    = -1;
  int      next_frame   = 0;

  int      output_read_buffer[$];
  realtime output_read_time[$];

  function automatic void clear_model();
    fields.delete();
    awaiting.delete();
    frame_bursts.delete();
    output_read_buffer.delete();
    output_read_time.delete();
    open_field = -1;
    next_index = 0;
    foreach (buffer_field[i])
      buffer_field[i] = -1;
    foreach (newest[p]) begin
      newest[p]     = -1;
      newest_before[p] = -1;
      displayed[p]  = -1;
    end
    last_sent  = -1;
    next_frame = 0;
  endfunction

  initial
    clear_model();

  // Latest frame sent with a code
  function automatic int frame_of(int code);
    int frame;
    if (code < 0 || last_sent < 0)
      return -1;
    frame = last_sent - (last_sent - code) % CODES;
    return (frame >= 0) ? frame : -1;
  endfunction

  function automatic int field_of_frame(int frame);
    for (int i = fields.size() - 1; i >= 0; i--)
      if (fields[i].frame == frame)
        return i;
    return -1;
  endfunction

  function automatic bit frame_complete(int frame);
    int index = field_of_frame(frame);
    return index >= 0 && fields[index].state == COMPLETE;
  endfunction

  function automatic int bursts_of(int frame);
    return frame_bursts.exists(frame) ? frame_bursts[frame] : 0;
  endfunction

  // A field must not be written into a buffer whose field may still
  // complete, nor into the newest complete or displayed buffer of its parity
  function automatic void check_target(int frame, int buffer);
    int    parity = buffer / 3;
    int    holder = buffer_field[buffer];
    string reason = "";
    if (holder >= 0 && fields[holder].state == WAITING)
      reason = "still waiting for its write responses";
    else if (buffer == newest[parity] || buffer == newest_before[parity])
      reason = (buffer == displayed[parity]) ? $sformatf("the newest complete and displayed %s field",
                                                         parity_name(parity))
                                             : $sformatf("the newest complete %s field", parity_name(parity));
    else if (buffer == displayed[parity])
      reason = $sformatf("the displayed %s field", parity_name(parity));
    if (reason != "")
      fail($sformatf("frame %0d writes buffer %0d, which holds the field of frame %0d (%s)", frame, buffer,
                     (holder >= 0) ? fields[holder].frame : -1, reason));
  endfunction

  function automatic void take_write(write_entry_t entry);
    int     frame = frame_of(entry.code);
    int     index = entry.line * LINE_BURSTS + entry.burst;
    field_t field;
    if (!entry.aligned)
      return;
    if (frame < 0 && open_field >= 0 && fields[open_field].core_reset && index == next_index &&
        entry.buffer == fields[open_field].buffer)
      frame = fields[open_field].frame;
    if (open_field < 0 || index == 0 || index != next_index || entry.buffer != fields[open_field].buffer) begin
      if (open_field >= 0 && fields[open_field].state == WRITING)
        fields[open_field].state = CUT;
      check_target(frame, entry.buffer);
      field.frame      = frame;
      field.buffer     = entry.buffer;
      field.written    = 0;
      field.answered   = 0;
      field.okay       = 0;
      field.state      = WRITING;
      field.core_reset = 0;
      field.last_burst = 0;
      field.completed  = 0;
      fields.push_back(field);
      open_field = fields.size() - 1;
      buffer_field[entry.buffer] = open_field;
    end
    fields[open_field].written++;
    fields[open_field].last_burst = entry.time_taken;
    awaiting.push_back(open_field);
    frame_bursts[frame] = bursts_of(frame) + 1;
    next_index = index + 1;
    if (frame < 0)
      fail($sformatf("burst %0d of line %0d of buffer %0d carries words of no frame sent", entry.burst,
                     entry.line, entry.buffer));
    if (index == FIELD_BURSTS - 1 && fields[open_field].written == FIELD_BURSTS &&
        fields[open_field].state == WRITING) begin
      fields[open_field].state = WAITING;
      open_field = -1;
    end
  endfunction

  function automatic void take_response(response_entry_t entry);
    int index;
    int parity;
    if (awaiting.size() == 0) begin
      fail("write response without a burst");
      return;
    end
    index = awaiting.pop_front();
    fields[index].answered++;
    if (entry.okay)
      fields[index].okay++;
    if (fields[index].state == WAITING && fields[index].answered == fields[index].written) begin
      parity = fields[index].buffer / 3;
      if (fields[index].okay == fields[index].written) begin
        fields[index].state     = COMPLETE;
        fields[index].completed = entry.time_taken;
        newest[parity]          = fields[index].buffer;
        newest_before[parity]      = -1;
      end else
        fields[index].state = CUT;
    end
  endfunction

  function automatic void take_read(read_entry_t entry);
    int parity = entry.buffer / 3;
    if (entry.line != 0 || entry.burst != 0)
      return;
    output_read_buffer.push_back(entry.buffer);
    output_read_time.push_back(entry.time_taken);
    displayed[parity] = entry.buffer;
    if (newest_before[parity] >= 0 && (entry.buffer == newest[parity] || entry.buffer == newest_before[parity])) begin
      newest[parity]     = entry.buffer;
      newest_before[parity] = -1;
    end
  endfunction

  function automatic void drain_memory();
    while (u_memory.write_log.size() > 0)
      take_write(u_memory.write_log.pop_front());
    while (u_memory.response_log.size() > 0)
      take_response(u_memory.response_log.pop_front());
    while (u_memory.read_log.size() > 0)
      take_read(u_memory.read_log.pop_front());
    while (u_memory.complaints.size() > 0)
      fail(u_memory.complaints.pop_front());
  endfunction

  always @(posedge mem_clk)
    drain_memory();

  // Bursts without their responses are abandoned by a mem reset
  always @(negedge rst_mem_n) begin
    drain_memory();
    foreach (fields[i])
      if (fields[i].state == WRITING || fields[i].state == WAITING)
        fields[i].state = ABANDONED;
    awaiting.delete();
    open_field = -1;
  end

  // A core reset cuts the field being written and makes the waiting fields
  // incomplete. Bursts already issued still go out, and their beats may be
  // stale, so the open field keeps taking them.
  always @(negedge rst_core_n) begin
    drain_memory();
    foreach (fields[i])
      if (fields[i].state == WRITING || fields[i].state == WAITING) begin
        fields[i].state      = (fields[i].state == WRITING) ? CUT : ABANDONED;
        fields[i].core_reset = 1;
      end
  end

  // ==========================================================================
  // Output fields as the pins show them
  // ==========================================================================

  // The buffer that the output read for a field, -1 for none, -2 for several
  function automatic int shown_buffer(shown_field_t shown);
    int buffer = -1;
    foreach (output_read_buffer[i])
      if (output_read_buffer[i] / 3 == shown.parity && output_read_time[i] >= shown.start - 500.0 &&
          output_read_time[i] <= shown.finish)
        buffer = (buffer == -1 || buffer == output_read_buffer[i]) ? output_read_buffer[i] : -2;
    return buffer;
  endfunction

  function automatic string shown_words(shown_field_t shown);
    string text = "";
    int    count = 0;
    for (int code = 0; code < CODES; code++)
      if (shown.codes[code]) begin
        text = {text, (count == 0) ? "" : " and ", $sformatf("%0d", frame_of(code))};
        count++;
      end
    text = (count == 0) ? "no frame's words" : {(count == 1) ? "words of frame " : "words of frames ", text};
    if (shown.blank > 0)
      text = {text, $sformatf(", %0d blank pixels", shown.blank)};
    if (shown.foreign > 0)
      text = {text, $sformatf(", %0d pixels of no frame", shown.foreign)};
    return text;
  endfunction

  function automatic bit shows_only(shown_field_t shown, int buffer, int frame);
    return shown_buffer(shown) == buffer && frame >= 0 && shown.pixels == LINE_PIXELS * FIELD_LINES &&
           shown.blank == 0 && shown.foreign == 0 && shown.codes == (CODES'(1) << (frame % CODES));
  endfunction

  function automatic string describe(shown_field_t shown);
    int    buffer = shown_buffer(shown);
    string source = (buffer >= 0) ? $sformatf("buffer %0d", buffer) : (buffer == -1) ? "no buffer read"
                                                                                      : "several buffers";
    return $sformatf("%s output field at %s shows %s with %s", parity_name(shown.parity),
                     microseconds(shown.start), source, shown_words(shown));
  endfunction

  // The first output field of a parity that starts after a time
  task automatic next_shown(int parity, realtime after, realtime limit, output shown_field_t shown,
                            output bit found);
    realtime deadline = $realtime + limit;
    found = 0;
    while (!found && $realtime < deadline) begin
      foreach (u_sink.shown[i])
        if (!found && u_sink.shown[i].parity == parity && u_sink.shown[i].start > after) begin
          shown = u_sink.shown[i];
          found = 1;
        end
      if (!found)
        @(posedge vout_clk);
    end
  endtask

  task automatic wait_shown(int frame, int parity);
    shown_field_t shown;
    bit           found;
    int           index = field_of_frame(frame);
    if (index < 0 || fields[index].state != COMPLETE) begin
      fail($sformatf("the field of frame %0d is not complete, so no output field can show it", frame));
      return;
    end
    next_shown(parity, fields[index].completed + NOTICE_MARGIN, 200_000.0, shown, found);
    if (!found)
      fail($sformatf("no %s output field after the field of frame %0d completed", parity_name(parity), frame));
    else if (!shows_only(shown, fields[index].buffer, frame))
      fail($sformatf("%s, expected buffer %0d with words of frame %0d only", describe(shown),
                     fields[index].buffer, frame));
  endtask

  // ==========================================================================
  // Frames, resets and waits
  // ==========================================================================

  function automatic int send_frame(int rows = FRAME_ROWS, int period = FRAME_CYCLES);
    int id = next_frame;
    next_frame++;
    last_sent = id;
    u_source.send(id, rows, period);
    return id;
  endfunction

  task automatic wait_sof(int frame, realtime limit);
    realtime deadline = $realtime + limit;
    while (!u_source.sof_time.exists(frame) && $realtime < deadline)
      @(posedge vin_clk);
    if (!u_source.sof_time.exists(frame))
      fail($sformatf("frame %0d not started", frame));
  endtask

  task automatic wait_complete(int frame, realtime limit);
    realtime deadline = $realtime + limit;
    while (!frame_complete(frame) && $realtime < deadline)
      @(posedge mem_clk);
    if (!frame_complete(frame))
      fail($sformatf("the field of frame %0d did not complete within %s", frame, microseconds(limit)));
  endtask

  task automatic wait_until(realtime moment);
    if (moment > $realtime)
      #(moment - $realtime);
  endtask

  // Four-edge pulse of a reset, asserted between edges
  task automatic pulse_vin_reset();
    @(posedge vin_clk);
    #3.0;
    rst_vin_n = 0;
    repeat (4) @(posedge vin_clk);
    #3.0;
    rst_vin_n = 1;
  endtask

  // ==========================================================================
  // Phase of core_clk
  // ==========================================================================

  localparam realtime PHASE_TOLERANCE = 0.5;
  localparam int      RASTER_CYCLES   = 12;

  // Last core_clk rising edge and the period as simulated
  realtime core_edge    = 0;
  realtime core_spacing = 0;

  always @(posedge core_clk) begin
    core_spacing = $realtime - core_edge;
    core_edge    = $realtime;
  end

  // Time from a moment to the next core_clk rising edge
  function automatic realtime core_lag_at(realtime moment);
    realtime span = moment - core_edge;
    return core_spacing * $ceil(span / core_spacing) - span;
  endfunction

  function automatic realtime phase_distance(realtime first, realtime second);
    realtime span = (first > second) ? first - second : second - first;
    span -= core_spacing * $floor(span / core_spacing);
    return (span > core_spacing / 2) ? core_spacing - span : span;
  endfunction

  // Start-up holds rst_vout_n for raster_hold more vout_clk cycles. While
  // raster_reach is set, it holds it up to RASTER_CYCLES more, until the
  // next core_clk edge after the time raster_reach past the release comes
  // raster_phase later. Each cycle moves that phase by 4.2 ns.
  int      raster_hold  = 0;
  realtime raster_reach = -1.0;
  realtime raster_phase = 0.0;
  realtime vout_release = 0.0;

  // ==========================================================================
  // Start-up
  // ==========================================================================

  // The output side leaves reset last, once the committed set is valid, so
  // that its first field has the committed height
  task automatic start_up();
    bit [31:0] value;
    int        polls = 0;
    realtime   start = $realtime;
    u_memory.fb_base       = FB_BASE;
    u_memory.fb_stride     = FB_STRIDE;
    u_sink.lines_per_field = FIELD_LINES;
    repeat (4) @(posedge cfg_clk);
    #5.0  rst_cfg_n  = 1;
    #7.0  rst_mem_n  = 1;
    #6.0  rst_core_n = 1;
    #4.0  rst_vin_n  = 1;
    repeat (4) @(posedge cfg_clk);

    reg_read(ADDR_ID, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID reads 0x%08h", value));
    reg_write(ADDR_FRAME_ROWS, FRAME_ROWS);
    reg_write(ADDR_VBLANK, VBLANK);
    reg_write(ADDR_FB_BASE, FB_BASE);
    reg_write(ADDR_FB_STRIDE, FB_STRIDE);
    reg_write(ADDR_CTRL, CTRL_RUN);
    reg_write(ADDR_COMMIT, 1);

    repeat (1 + raster_hold) @(posedge vout_clk);
    for (int cycle = 0; raster_reach >= 0.0 && cycle < RASTER_CYCLES &&
                        phase_distance(core_lag_at($realtime + raster_reach), raster_phase) > PHASE_TOLERANCE; cycle++)
      @(posedge vout_clk);
    vout_release = $realtime;
    #2.0 rst_vout_n = 1;
    do begin
      reg_read(ADDR_STATUS, value);
      polls++;
    end while (value[COMMIT_PENDING] && polls < 50);
    if (value[COMMIT_PENDING])
      fail("COMMIT_PENDING stays high");

    // frames are skipped until the core has the output side's record
    while (u_sink.lines_seen < 2 && $realtime < 200_000.0 + start)
      @(posedge vout_clk);
    if (u_sink.lines_seen < 2)
      fail("no output line after the vout reset");
  endtask

  task automatic reset_all();
    rst_cfg_n  = 0;
    rst_mem_n  = 0;
    rst_core_n = 0;
    rst_vin_n  = 0;
    rst_vout_n = 0;
    repeat (8) @(posedge cfg_clk);
    u_memory.clear();
    u_memory.hold_code  = -1;
    u_memory.stall_code = -1;
    u_source.sof_time.delete();
    u_sink.shown.delete();
    u_sink.lines_seen  = 0;
    u_sink.line_starts = 0;
    u_sink.fields_seen = 0;
    clear_model();
  endtask

  // ==========================================================================
  // Test field_pending
  // ==========================================================================

  // Frame 4 activated while field 2 waits
  task automatic test_field_pending();
    int           frame[5];
    int           held_field;
    realtime      cut_time;
    shown_field_t shown;
    bit           found;
    int           tops = 0;
    int           words;

    // fields 0 and 1 complete and shown
    start_up();
    frame[0] = send_frame();
    frame[1] = send_frame();
    wait_complete(frame[0], 150_000.0);
    wait_complete(frame[1], 150_000.0);
    wait_shown(frame[0], 0);
    wait_shown(frame[1], 1);

    // field 2 held, frame 3 ended early
    u_memory.hold_code = next_frame % CODES;
    u_memory.hold_from = FIELD_BURSTS - 8;
    frame[2] = send_frame();
    frame[3] = send_frame(2, EARLY_CYCLES);
    frame[4] = send_frame();

    wait_sof(frame[4], 200_000.0);
    held_field = field_of_frame(frame[2]);
    if (held_field < 0 || fields[held_field].state != WAITING || u_memory.held_pending() != 8) begin
      fail($sformatf("the field of frame %0d is not waiting for its last eight responses at frame %0d's start",
                     frame[2], frame[4]));
      finish_test();
      return;
    end

    // responses after frame 4's activation
    wait_until(u_source.sof_time[frame[4]] + 3000.0);
    if (fields[held_field].state != WAITING)
      fail($sformatf("the field of frame %0d stopped waiting before its responses", frame[2]));
    u_memory.release_held();
    wait_complete(frame[2], 5000.0);

    // frame 4's field cut after ten bursts
    while (bursts_of(frame[4]) < 10 && $realtime < u_source.sof_time[frame[4]] + 70_000.0)
      @(posedge mem_clk);
    pulse_vin_reset();
    cut_time = $realtime;
    note($sformatf("field of frame %0d in buffer %0d, frame %0d's field cut after %0d bursts in buffer %0d",
                   frame[2], fields[held_field].buffer, frame[4], bursts_of(frame[4]),
                   (field_of_frame(frame[4]) >= 0) ? fields[field_of_frame(frame[4])].buffer : -1));

    // top output fields from field 2's completion on
    do begin
      next_shown(0, (tops == 0) ? fields[held_field].completed + NOTICE_MARGIN : shown.start, 200_000.0, shown,
                 found);
      if (!found) begin
        fail("no top output field shown");
        break;
      end
      if (!shows_only(shown, fields[held_field].buffer, frame[2]))
        fail($sformatf("%s, expected buffer %0d with words of frame %0d only", describe(shown),
                       fields[held_field].buffer, frame[2]));
      tops++;
    end while (shown.start < cut_time + 60_000.0);

    // field 2's buffer as written
    words = u_memory.line_words(fields[held_field].buffer, 0, frame[2] % CODES);
    if (words != LINE_WORDS)
      fail($sformatf("buffer %0d holds %0d of its %0d words from frame %0d", fields[held_field].buffer, words,
                     LINE_WORDS, frame[2]));
  endtask

  // ==========================================================================
  // Test gate_stop_record
  // ==========================================================================

  // Field 2 completed and shown during a core stop
  task automatic test_gate_stop_record();
    int        frame[5];
    int        held_field;
    int        restart_field;
    int        stop_starts;
    int        starts;
    realtime   restart_time;
    realtime   lead;
    bit [31:0] status;

    // fields 0 and 1 complete and shown
    start_up();
    frame[0] = send_frame();
    frame[1] = send_frame();
    wait_complete(frame[0], 150_000.0);
    wait_complete(frame[1], 150_000.0);
    wait_shown(frame[0], 0);
    wait_shown(frame[1], 1);

    // field 2 issued, its last response held
    u_memory.hold_code = next_frame % CODES;
    u_memory.hold_from = FIELD_BURSTS - 1;
    frame[2] = send_frame();
    wait_sof(frame[2], 10_000.0);
    held_field = -1;
    while ((held_field < 0 || fields[held_field].written < FIELD_BURSTS) &&
           $realtime < u_source.sof_time[frame[2]] + 80_000.0) begin
      @(posedge mem_clk);
      held_field = field_of_frame(frame[2]);
    end
    if (held_field < 0 || fields[held_field].written < FIELD_BURSTS || u_memory.held_pending() != 1) begin
      fail($sformatf("the field of frame %0d did not reach its held last response", frame[2]));
      finish_test();
      return;
    end

    // core stopped, field 2 completes and is shown
    reg_write(ADDR_CTRL, CTRL_STOP);
    stop_starts = u_sink.line_starts;
    #2000.0;
    u_memory.release_held();
    wait_complete(frame[2], 5000.0);
    wait_shown(frame[2], 0);

    // two-row frame into the stopped core
    frame[3] = send_frame(2, SHORT_CYCLES);
    wait_sof(frame[3], 10_000.0);
    while (!u_source.idle())
      @(posedge vin_clk);

    // The output side sends its record at every line start and once for the
    // complete notice. Restarting mid-line after an odd number of line
    // starts leaves the core an even number of missed loads, which a
    // crossing that counts loads by a toggle cannot tell from none.
    do begin
      starts = u_sink.line_starts;
      while (u_sink.line_starts == starts)
        @(posedge vout_clk);
    end while ((u_sink.line_starts - stop_starts) % 2 == 0);
    #(1100 * vout_period);

    // restart shortly before the next top frame
    reg_write(ADDR_CTRL, CTRL_RUN);
    restart_time = $realtime - 1.0 - cfg_period;
    wait_until(restart_time + RESTART_LEAD);
    frame[4] = send_frame();
    wait_sof(frame[4], 1000.0);
    lead = u_source.sof_time[frame[4]] - restart_time;
    if (lead < 300.0 || lead > 3000.0)
      fail($sformatf("CORE_RUN written %s before frame %0d's vin_sof", microseconds(lead), frame[4]));
    reg_read(ADDR_STATUS, status);
    if (!status[0])
      fail($sformatf("STATUS 0x%08h: frame %0d did not overflow the input FIFO", status, frame[3]));

    // frame 4's field
    wait_complete(frame[4], 120_000.0);
    restart_field = field_of_frame(frame[4]);
    if (restart_field >= 0)
      note($sformatf("field of frame %0d in buffer %0d, field of frame %0d in buffer %0d", frame[2],
                     fields[held_field].buffer, frame[4], fields[restart_field].buffer));
  endtask

  // ==========================================================================
  // Test source_reset
  // ==========================================================================

  // Output line read done, memory idle but for held responses
  task automatic wait_bus_quiet();
    int fields_before = u_sink.fields_seen;
    while (u_sink.fields_seen == fields_before)
      @(posedge vout_clk);
    #10_000.0;
    while (u_memory.reads_open != 0 || u_memory.aw_queue.size() != 0 ||
           u_memory.response_queue.size() != u_memory.held_pending() || axi_awvalid === 1'b1 ||
           axi_wvalid === 1'b1 || axi_arvalid === 1'b1 || axi_bvalid === 1'b1 || axi_rvalid === 1'b1 ||
           !u_source.idle())
      @(posedge mem_clk);
  endtask

  // Case a: FIELD_COUNT across short mem resets
  task automatic reset_case_count();
    realtime   lengths[4] = '{15.0, 25.0, 35.0, 45.0};
    realtime   phases[4]  = '{6.0, 17.0, 28.0, 37.0};
    int        frame;
    bit [31:0] count;
    realtime   deadline;

    start_up();
    foreach (lengths[attempt]) begin
      // one more field complete
      frame = send_frame();
      wait_complete(frame, 150_000.0);
      deadline = $realtime + 5000.0;
      do
        reg_read(ADDR_FIELD_COUNT, count);
      while (count != 32'(attempt + 1) && $realtime < deadline);
      if (count != 32'(attempt + 1)) begin
        fail($sformatf("case a: FIELD_COUNT reads %0d after field %0d completed", count, attempt + 1));
        return;
      end

      // short reset on a quiet bus
      wait_bus_quiet();
      @(posedge cfg_clk);
      #(phases[attempt]);
      rst_mem_n = 0;
      #(lengths[attempt]);
      rst_mem_n = 1;
      note($sformatf("case a: rst_mem_n low for %0.0f ns, %0.0f ns after a cfg_clk edge", lengths[attempt],
                     phases[attempt]));

      // count unchanged
      #5000.0;
      reg_read(ADDR_FIELD_COUNT, count);
      if (count != 32'(attempt + 1))
        fail($sformatf("case a: FIELD_COUNT reads %0d 5 us after a %0.0f ns mem reset, expected %0d", count,
                       lengths[attempt], attempt + 1));
      if (failures > 0)
        return;
    end
  endtask

  // Case b: top record across a mem reset after a bottom field's last
  // response. The window in which the reset meets the notice depends on the
  // phase of vout_clk to mem_clk, so the attempts step the delay across it.
  task automatic reset_case_record();
    realtime      delays[4] = '{62.0, 50.0, 70.0, 80.0};
    int           frame;
    int           bottom;
    int           bottom_field;
    int           previous;
    int           previous_field;
    int           top_field;
    realtime      released;
    shown_field_t shown;
    bit           found;

    // three fields, the newest top one shown
    reset_all();
    start_up();
    repeat (3) begin
      frame = send_frame();
      wait_complete(frame, 150_000.0);
    end
    wait_shown(frame, 0);

    foreach (delays[attempt]) begin
      // A bottom frame next, and the newest top field outside buffer 0, where
      // a record cleared to zero would point
      for (int extra = 0; extra < 6 && (newest[0] <= 0 || next_frame % 2 == 0); extra++) begin
        frame = send_frame();
        wait_complete(frame, 150_000.0);
      end
      if (newest[0] <= 0 || next_frame % 2 == 0) begin
        fail("case b: no newest top field outside buffer 0 after six more frames");
        return;
      end

      // bottom field with its last response held
      previous = newest[1];
      u_memory.hold_code = next_frame % CODES;
      u_memory.hold_from = FIELD_BURSTS - 1;
      bottom = send_frame();
      wait_sof(bottom, 150_000.0);
      while (u_memory.held_pending() == 0 && $realtime < u_source.sof_time[bottom] + 80_000.0)
        @(posedge mem_clk);
      if (u_memory.held_pending() == 0) begin
        fail($sformatf("case b: the field of frame %0d did not reach its last response", bottom));
        return;
      end

      // last response, then the reset
      wait_bus_quiet();
      u_memory.release_held();
      wait_complete(bottom, 1000.0);
      bottom_field = field_of_frame(bottom);
      if (bottom_field < 0 || fields[bottom_field].state != COMPLETE)
        return;
      wait_until(fields[bottom_field].completed + delays[attempt]);
      rst_mem_n = 0;
      #150.0;
      rst_mem_n = 1;
      released = $realtime;
      newest_before[1] = previous;
      note($sformatf("case b: rst_mem_n %0.0f ns after the last response of frame %0d in buffer %0d",
                     delays[attempt], bottom, fields[bottom_field].buffer));

      // next top output field
      top_field = buffer_field[newest[0]];
      next_shown(0, released + NOTICE_MARGIN, 200_000.0, shown, found);
      if (!found)
        fail("case b: no top output field after the mem reset");
      else if (!shows_only(shown, newest[0], fields[top_field].frame))
        fail($sformatf("case b: %s, expected buffer %0d with words of frame %0d only", describe(shown),
                       newest[0], fields[top_field].frame));

      // next bottom output field
      previous_field = (previous >= 0) ? buffer_field[previous] : -1;
      next_shown(1, released + NOTICE_MARGIN, 200_000.0, shown, found);
      if (!found)
        fail("case b: no bottom output field after the mem reset");
      else if (!shows_only(shown, fields[bottom_field].buffer, bottom) &&
               !(previous_field >= 0 && shows_only(shown, previous, fields[previous_field].frame)))
        fail($sformatf("case b: %s, expected buffer %0d with words of frame %0d or buffer %0d with words of frame %0d",
                       describe(shown), fields[bottom_field].buffer, bottom, previous,
                       (previous_field >= 0) ? fields[previous_field].frame : -1));
      if (failures > 0)
        return;
    end
  endtask

  task automatic test_source_reset();
    reset_case_count();
    reset_case_record();
  endtask

  // ==========================================================================
  // Test status_events
  // ==========================================================================

  typedef enum int {VIN_DOMAIN, CORE_DOMAIN, MEM_DOMAIN, VOUT_DOMAIN} domain_t;

  // Pulses shorter than two cfg_clk periods, at phases across one period. A
  // receiver that masks the toggle's return to 0 with a synchronized copy of
  // the source reset can miss such a pulse and count the return as an event.
  realtime pulse_lengths[5] = '{10.0, 22.0, 35.0, 48.0, 60.0};
  realtime pulse_phases[5]  = '{5.0, 31.0, 14.0, 38.0, 23.0};

  localparam realtime RESET_SETTLE    = 3000.0;
  localparam realtime STATUS_POLL     = 500.0;
  localparam realtime VIN_STOP_TIME   = 1000.0;
  localparam realtime STOP_MARGIN     = 30.0;
  localparam realtime RECORD_MARGIN   = 1000.0;

  // Period of the one-row frames, whose 100 words fill the input FIFO of a
  // stopped core
  localparam int      PARTIAL_CYCLES  = 100;

  // A four-row top frame whose successor starts while its line is issued,
  // so that the successor's row 0 overruns the row store
  localparam int      OVERRUN_CYCLES  = 2300;

  // Output line starts counted at the last core reset
  int      core_reset_starts = -1;

  function automatic string status_name(int index);
    case (index)
      VIN_OVERFLOW:  return "VIN_OVERFLOW";
      FIELD_DROPPED: return "FIELD_DROPPED";
      AXI_ERROR:     return "AXI_ERROR";
      OUT_UNDERRUN:  return "OUT_UNDERRUN";
      default:       return "VIN_LOST";
    endcase
  endfunction

  function automatic string reset_name(domain_t domain);
    case (domain)
      VIN_DOMAIN:  return "rst_vin_n";
      CORE_DOMAIN: return "rst_core_n";
      MEM_DOMAIN:  return "rst_mem_n";
      default:     return "rst_vout_n";
    endcase
  endfunction

  function automatic void drive_reset(domain_t domain, logic value);
    case (domain)
      VIN_DOMAIN:  rst_vin_n  = value;
      CORE_DOMAIN: rst_core_n = value;
      MEM_DOMAIN:  rst_mem_n  = value;
      default:     rst_vout_n = value;
    endcase
  endfunction

  function automatic void stop_clock(domain_t domain, bit stop);
    if (domain == VIN_DOMAIN)
      vin_stop = stop;
    else if (domain == MEM_DOMAIN)
      mem_stop = stop;
  endfunction

  // ==========================================================================
  // Sticky bits and source resets
  // ==========================================================================

  task automatic read_status(int index, output bit value);
    bit [31:0] status;
    reg_read(ADDR_STATUS, status);
    value = status[index];
  endtask

  task automatic wait_status(int index, realtime limit, output bit seen);
    realtime deadline = $realtime + limit;
    read_status(index, seen);
    while (!seen && $realtime < deadline) begin
      #(STATUS_POLL);
      read_status(index, seen);
    end
  endtask

  task automatic clear_status(int index, string moment, output bit cleared);
    bit value;
    reg_write(ADDR_STATUS, 32'(1) << index);
    read_status(index, value);
    cleared = !value;
    if (value)
      fail($sformatf("%s reads 1 after a write of 1 to it %s", status_name(index), moment));
  endtask

  // Pulse at a phase after a cfg_clk edge, with the domain's clock held low
  // across it where stopped is set
  task automatic pulse_source_reset(domain_t domain, realtime length, realtime phase, bit stopped);
    if (stopped) begin
      stop_clock(domain, 1);
      #(STOP_MARGIN);
    end
    @(posedge cfg_clk);
    #(phase);
    drive_reset(domain, 0);
    #(length);
    drive_reset(domain, 1);
    if (stopped) begin
      #(STOP_MARGIN);
      stop_clock(domain, 0);
    end
    if (domain == CORE_DOMAIN)
      core_reset_starts = u_sink.line_starts;
  endtask

  // The bit of one event, set, is cleared, and must stay clear across a
  // short reset of the event's source domain
  task automatic check_source_reset(int index, domain_t domain, int attempt, bit stopped);
    string pulse = $sformatf("%0.0f ns %s pulse %0.0f ns after a cfg_clk edge", pulse_lengths[attempt],
                             reset_name(domain), pulse_phases[attempt]);
    bit    cleared;
    bit    value;

    if (stopped)
      pulse = {pulse, (domain == VIN_DOMAIN) ? " with vin_clk stopped" : " with mem_clk stopped"};
    clear_status(index, "after its event", cleared);
    if (!cleared)
      return;

    pulse_source_reset(domain, pulse_lengths[attempt], pulse_phases[attempt], stopped);
    note($sformatf("%s after one event: %s", status_name(index), pulse));

    #(RESET_SETTLE);
    read_status(index, value);
    if (value)
      fail($sformatf("%s reads 1 %s after a %s", status_name(index), microseconds(RESET_SETTLE), pulse));
  endtask

  // Frames are skipped after a core reset until the output side's field
  // record arrives, which it sends at every output line start
  task automatic wait_record();
    while (u_sink.line_starts <= core_reset_starts)
      @(posedge vout_clk);
    if (core_reset_starts >= 0)
      #(RECORD_MARGIN);
    core_reset_starts = -1;
  endtask

  // The output side's record as a vout reset leaves it
  function automatic void forget_record();
    foreach (newest[p]) begin
      newest[p]        = -1;
      newest_before[p] = -1;
      displayed[p]     = -1;
    end
  endfunction

  // ==========================================================================
  // Events of each bit
  // ==========================================================================

  // VIN_LOST by a vin_clk stop, across rst_core_n
  task automatic vin_lost_attempt(int attempt, output bit seen);
    bit cleared;
    clear_status(VIN_LOST, "before its event", cleared);

    vin_stop = 1;
    #(VIN_STOP_TIME);
    vin_stop = 0;
    wait_status(VIN_LOST, 5000.0, seen);
    if (!seen) begin
      fail($sformatf("VIN_LOST reads 0 after a %s vin_clk stop", microseconds(VIN_STOP_TIME)));
      return;
    end

    check_source_reset(VIN_LOST, CORE_DOMAIN, attempt, 0);
  endtask

  // VIN_OVERFLOW by a one-row frame into the stopped core, across rst_vin_n
  task automatic vin_overflow_attempt(int attempt, bit stopped, output bit seen);
    bit cleared;
    clear_status(VIN_OVERFLOW, "before its event", cleared);

    reg_write(ADDR_CTRL, CTRL_STOP);
    void'(send_frame(1, PARTIAL_CYCLES));
    wait_status(VIN_OVERFLOW, 5000.0, seen);
    reg_write(ADDR_CTRL, CTRL_RUN);
    if (!seen) begin
      fail("VIN_OVERFLOW reads 0 after a one-row frame into the stopped core");
      return;
    end
    while (!u_source.idle())
      @(posedge vin_clk);

    check_source_reset(VIN_OVERFLOW, VIN_DOMAIN, attempt, stopped);
  endtask

  // The output line fetched: no read burst open for 100 mem_clk cycles
  task automatic wait_fetch_done();
    int quiet = 0;
    while (quiet < 100) begin
      @(posedge mem_clk);
      quiet = (u_memory.reads_open == 0 && axi_arvalid !== 1'b1) ? quiet + 1 : 0;
    end
  endtask

  // AXI_ERROR by one read beat with RRESP SLVERR, across rst_mem_n. The
  // output fetches its line at each field start, and the reset waits for
  // the fetch to end, because a line that it cuts sets OUT_UNDERRUN.
  task automatic axi_error_attempt(int attempt, bit stopped, output bit seen);
    bit cleared;
    clear_status(AXI_ERROR, "before its event", cleared);

    u_memory.read_errors = 1;
    wait_status(AXI_ERROR, 150_000.0, seen);
    if (!seen) begin
      fail("AXI_ERROR reads 0 after a read beat with RRESP SLVERR");
      return;
    end
    wait_fetch_done();

    check_source_reset(AXI_ERROR, MEM_DOMAIN, attempt, stopped);
  endtask

  // OUT_UNDERRUN by one output read burst 40 us late, across rst_vout_n,
  // which empties the output side's record
  task automatic out_underrun_attempt(int attempt, output bit seen);
    bit cleared;
    int frame;
    clear_status(OUT_UNDERRUN, "before its event", cleared);

    if (newest[0] < 0 && newest[1] < 0) begin
      wait_record();
      frame = send_frame();
      wait_complete(frame, 150_000.0);
    end
    u_memory.late_reads = 1;
    wait_status(OUT_UNDERRUN, 200_000.0, seen);
    if (!seen) begin
      fail("OUT_UNDERRUN reads 0 after a late output read");
      return;
    end
    if (u_memory.late_reads != 0) begin
      fail("OUT_UNDERRUN reads 1 before the late output read");
      seen = 0;
      return;
    end

    check_source_reset(OUT_UNDERRUN, VOUT_DOMAIN, attempt, 0);
    forget_record();
  endtask

  // FIELD_DROPPED by a row-store overrun, across rst_core_n. Only a top
  // field's line needs row 0, and the first frame after a core reset is a
  // top frame, so each attempt follows a core reset with no frame between.
  task automatic field_dropped_attempt(int attempt, output bit seen);
    bit cleared;
    clear_status(FIELD_DROPPED, "before its event", cleared);

    wait_record();
    void'(send_frame(FRAME_ROWS, OVERRUN_CYCLES));
    void'(send_frame(1, PARTIAL_CYCLES));
    wait_status(FIELD_DROPPED, 60_000.0, seen);
    if (!seen) begin
      fail("FIELD_DROPPED reads 0 after a frame that started before the line of the frame before it ended");
      return;
    end
    while (!u_source.idle())
      @(posedge vin_clk);

    check_source_reset(FIELD_DROPPED, CORE_DOMAIN, attempt, 0);
  endtask

  task automatic test_status_events();
    bit seen;
    int frame[2];

    start_up();

    // FIELD_DROPPED, shortest and longest pulse
    for (int attempt = 0; attempt < 2; attempt++) begin
      field_dropped_attempt(attempt * 4, seen);
      if (!seen)
        break;
    end

    // VIN_LOST
    foreach (pulse_lengths[attempt]) begin
      vin_lost_attempt(attempt, seen);
      if (!seen)
        break;
    end

    // VIN_OVERFLOW
    foreach (pulse_lengths[attempt]) begin
      vin_overflow_attempt(attempt, 0, seen);
      if (!seen)
        break;
    end
    if (seen)
      vin_overflow_attempt(2, 1, seen);

    // AXI_ERROR, with complete fields of both parities to read
    wait_record();
    frame[0] = send_frame();
    frame[1] = send_frame();
    wait_complete(frame[0], 150_000.0);
    wait_complete(frame[1], 150_000.0);
    foreach (pulse_lengths[attempt]) begin
      axi_error_attempt(attempt, 0, seen);
      if (!seen)
        break;
    end
    if (seen)
      axi_error_attempt(2, 1, seen);

    // OUT_UNDERRUN, shortest and longest pulse
    for (int attempt = 0; attempt < 2; attempt++) begin
      out_underrun_attempt(attempt * 4, seen);
      if (!seen)
        break;
    end
  endtask

  // ==========================================================================
  // Test core_reset_waiting
  // ==========================================================================

  // Reset timing of both cases
  localparam realtime CORE_RESET_DELAY = 200.0;
  localparam realtime HELD_PULSE       = 40.0;
  localparam realtime STALE_PULSE      = 25.0;
  localparam realtime RECORD_LEAD      = 1000.0;
  localparam realtime FRAME_LEAD       = 2500.0;
  localparam realtime RELEASE_DELAY    = 3000.0;
  localparam realtime ACTIVATION_TIME  = 500.0;
  localparam realtime COUNT_SETTLE     = 3000.0;
  localparam int      STALL_BEATS      = 8;
  localparam int      STALL_CYCLES     = 150;
  localparam realtime STALL_RESET      = 400.0;

  realtime core_reset_time = 0;

  task automatic pulse_core_reset(realtime length);
    rst_core_n      = 0;
    core_reset_time = $realtime;
    #(length);
    rst_core_n      = 1;
  endtask

  task automatic expect_count(string label, int expected, string moment);
    bit [31:0] count;
    reg_read(ADDR_FIELD_COUNT, count);
    if (count != 32'(expected))
      fail($sformatf("%s: FIELD_COUNT reads %0d %s, expected %0d", label, count, moment, expected));
  endtask

  // Output fields of one parity that start between two times show one
  // buffer and frame
  task automatic expect_parity_shown(string label, int parity, realtime first, realtime last, int buffer,
                                     int frame);
    shown_field_t shown;
    bit           found;
    realtime      after = first;
    forever begin
      next_shown(parity, after, 200_000.0, shown, found);
      if (!found) begin
        fail($sformatf("%s: no %s output field after %s", label, parity_name(parity), microseconds(after)));
        break;
      end
      if (shown.start > last)
        break;
      if (!shows_only(shown, buffer, frame))
        fail($sformatf("%s: %s, expected buffer %0d with words of frame %0d only", label, describe(shown), buffer,
                       frame));
      after = shown.start;
    end
  endtask

  // Output fields of each parity that start between two times show the
  // buffer and frame given for that parity
  task automatic expect_shown_between(string label, realtime first, realtime last, int buffer[2], int frame[2]);
    for (int parity = 0; parity < 2; parity++)
      expect_parity_shown(label, parity, first, last, buffer[parity], frame[parity]);
  endtask

  // First top output field start after a time, and the line period, from
  // the raster of the fields shown so far
  function automatic bit top_start_after(realtime moment, output realtime start, output realtime line);
    realtime starts[$];
    realtime period;
    foreach (u_sink.shown[i])
      if (u_sink.shown[i].parity == 0)
        starts.push_back(u_sink.shown[i].start);
    if (starts.size() < 2)
      return 0;
    period = starts[starts.size() - 1] - starts[starts.size() - 2];
    line   = period / real'(2 * (VBLANK + FIELD_LINES));
    start  = starts[starts.size() - 1];
    while (start <= moment)
      start += period;
    return 1;
  endfunction

  // Fields 0 and 1 complete and shown, from a full reset
  task automatic two_fields_shown(string label, output int top, output int bottom);
    reset_all();
    start_up();
    top    = send_frame();
    bottom = send_frame();
    wait_complete(top, 150_000.0);
    wait_complete(bottom, 150_000.0);
    wait_shown(top, 0);
    wait_shown(bottom, 1);
    expect_count(label, 2, "with two fields complete");
  endtask

  // The output fields from the core reset until a field after it is shown
  // keep fields 0 and 1
  task automatic expect_kept(string label, int frame[4], int restart);
    int buffer[2];
    int kept[2];
    foreach (kept[parity]) begin
      kept[parity]   = frame[parity];
      buffer[parity] = fields[field_of_frame(frame[parity])].buffer;
    end
    expect_shown_between(label, core_reset_time, fields[restart].completed + NOTICE_MARGIN, buffer, kept);
  endtask

  // Case a: the top field after fields 0 and 1 waits for its last response
  // when the core is reset, and the next top frame is activated before the
  // response comes
  task automatic waiting_case_held();
    int      frame[4];
    int      held;
    int      restart;
    realtime burst_lead;
    realtime line;
    realtime top_start;
    realtime released;
    int      earlier = failures;

    two_fields_shown("case a", frame[0], frame[1]);
    if (failures > earlier)
      return;

    // The core takes frames again only after an output line start has sent
    // it the record. Frame 2 is therefore sent so that its field ends just
    // before the line start one line ahead of a top output field, and it is
    // shortened so that frame 3 follows soon after the reset.
    burst_lead = fields[field_of_frame(frame[0])].last_burst - u_source.sof_time[frame[0]];
    if (!top_start_after($realtime + burst_lead + 2 * RECORD_LEAD, top_start, line)) begin
      fail("case a: fewer than two top output fields shown");
      return;
    end
    wait_until(top_start - line - RECORD_LEAD - CORE_RESET_DELAY - burst_lead - vin_period);

    // field 2 with its last response held, frame 3 right behind it
    u_memory.hold_code = next_frame % CODES;
    u_memory.hold_from = FIELD_BURSTS - 1;
    frame[2] = send_frame(FRAME_ROWS, int'((burst_lead + CORE_RESET_DELAY + FRAME_LEAD) / vin_period));
    frame[3] = send_frame();
    wait_sof(frame[2], 1000.0);
    held = -1;
    while ((held < 0 || fields[held].state != WAITING) && $realtime < u_source.sof_time[frame[2]] + 80_000.0) begin
      @(posedge mem_clk);
      held = field_of_frame(frame[2]);
    end
    if (held < 0 || fields[held].state != WAITING || u_memory.held_pending() != 1) begin
      fail($sformatf("case a: the field of frame %0d did not reach its held last response", frame[2]));
      return;
    end

    // core reset, then frame 3 activated while field 2 still waits
    wait_until(fields[held].last_burst + CORE_RESET_DELAY);
    pulse_core_reset(HELD_PULSE);
    wait_sof(frame[3], 10_000.0);
    wait_until(core_reset_time + RELEASE_DELAY);
    wait_until(u_source.sof_time[frame[3]] + ACTIVATION_TIME);
    if (bursts_of(frame[3]) > 0) begin
      fail($sformatf("case a: frame %0d wrote before the held response of frame %0d", frame[3], frame[2]));
      return;
    end
    u_memory.release_held();
    while (fields[held].answered < fields[held].written && $realtime < core_reset_time + 10_000.0)
      @(posedge mem_clk);
    released = $realtime;
    note($sformatf("case a: %0.0f ns rst_core_n pulse %0.0f ns after the last burst of frame %0d in buffer %0d",
                   HELD_PULSE, CORE_RESET_DELAY, frame[2], fields[held].buffer));
    note($sformatf("case a: frame %0d started %s and the held response came %s after the reset", frame[3],
                   microseconds(u_source.sof_time[frame[3]] - core_reset_time),
                   microseconds(released - core_reset_time)));

    // field 2 neither counted nor shown
    #(COUNT_SETTLE);
    expect_count("case a", 2, $sformatf("%s after the held response of frame %0d", microseconds(COUNT_SETTLE),
                                       frame[2]));
    wait_complete(frame[3], 120_000.0);
    restart = field_of_frame(frame[3]);
    if (restart < 0 || fields[restart].state != COMPLETE)
      return;
    note($sformatf("case a: field of frame %0d in buffer %0d", frame[3], fields[restart].buffer));
    #(COUNT_SETTLE);
    expect_count("case a", 3, $sformatf("after the field of frame %0d completed", frame[3]));
    expect_kept("case a", frame, restart);
    wait_shown(frame[3], 0);
  endtask

  // Case b: the core is reset while the W channel stalls in the last burst
  // of a top field, so that the rest of the burst carries stale beats
  task automatic waiting_case_stale();
    int           frame[4];
    int           cut;
    int           restart;
    realtime      answered;
    shown_field_t shown;
    bit           found;
    int           earlier = failures;

    two_fields_shown("case b", frame[0], frame[1]);
    if (failures > earlier)
      return;

    // field 2's last burst stalled after eight beats
    u_memory.stall_code   = next_frame % CODES;
    u_memory.stall_burst  = FIELD_BURSTS - 1;
    u_memory.stall_beats  = STALL_BEATS;
    u_memory.stall_cycles = STALL_CYCLES;
    frame[2] = send_frame();
    wait_sof(frame[2], 1000.0);
    while (u_memory.stall_left == 0 && $realtime < u_source.sof_time[frame[2]] + 80_000.0)
      @(posedge mem_clk);
    if (u_memory.stall_left == 0) begin
      fail($sformatf("case b: the last burst of frame %0d did not stall", frame[2]));
      return;
    end

    // core reset inside the stall
    wait_until(u_memory.stall_start + STALL_RESET);
    pulse_core_reset(STALE_PULSE);
    if (u_memory.stall_left == 0) begin
      fail($sformatf("case b: the stall of frame %0d's last burst ended before the reset", frame[2]));
      return;
    end
    cut = field_of_frame(frame[2]);
    while (fields[cut].answered < FIELD_BURSTS && $realtime < core_reset_time + 10_000.0)
      @(posedge mem_clk);
    answered = $realtime;
    note($sformatf("case b: %0.0f ns rst_core_n pulse %0.0f ns into a %0d-cycle W stall after beat %0d", STALE_PULSE,
                   STALL_RESET, STALL_CYCLES, STALL_BEATS));
    note($sformatf("case b: the stalled burst is the last of frame %0d in buffer %0d, answered %s after the reset",
                   frame[2], fields[cut].buffer, microseconds(answered - core_reset_time)));
    if (fields[cut].answered < FIELD_BURSTS) begin
      fail($sformatf("case b: the last burst of frame %0d had no response", frame[2]));
      return;
    end

    // field 2 neither counted nor shown
    #(COUNT_SETTLE);
    expect_count("case b", 2, $sformatf("%s after the last response of frame %0d", microseconds(COUNT_SETTLE),
                                       frame[2]));

    // Frame 3 waits for a top output field that could show field 2, since
    // its own field would take that field's place
    next_shown(0, answered + NOTICE_MARGIN, 200_000.0, shown, found);
    frame[3] = send_frame();
    wait_complete(frame[3], 120_000.0);
    restart = field_of_frame(frame[3]);
    if (restart < 0 || fields[restart].state != COMPLETE)
      return;
    note($sformatf("case b: field of frame %0d in buffer %0d", frame[3], fields[restart].buffer));
    #(COUNT_SETTLE);
    expect_count("case b", 3, $sformatf("after the field of frame %0d completed", frame[3]));
    expect_kept("case b", frame, restart);
    wait_shown(frame[3], 0);
  endtask

  task automatic test_core_reset_waiting();
    waiting_case_held();
    waiting_case_stale();
  endtask

  // ==========================================================================
  // Test core_reset_complete
  // ==========================================================================

  // Each case gives rst_core_n's fall and an output line start after the
  // handshake of frame 2's last write response, frame 3's vin_sof after
  // that line start, and the time from the handshake to the next core_clk
  // rising edge. Near 53 ns from line start to vin_sof a wrong buffer
  // choice shows at some phases only, so every case sets the phase.
  realtime complete_resets[3] = '{10.0, 15.0, 22.0};
  realtime complete_lines[3]  = '{62.0, 58.0, 66.0};
  realtime complete_sofs[3]   = '{53.0, 47.0, 45.0};
  realtime complete_phases[3] = '{8.5, 2.0, 5.0};

  localparam realtime COMPLETE_PULSE   = 5.0;
  localparam realtime TIMING_TOLERANCE = 1.0;
  localparam realtime ALIGN_LEAD       = 3000.0;
  localparam realtime SEND_MARGIN      = 1000.0;

  // The output side starts each line three vout_clk edges before the pins
  // show its clock 0, and the sink takes clock 0 one edge after the pins
  localparam int      RASTER_LEAD      = 3;

  // Distance from the release of rst_vout_n to the planned line start
  realtime release_reach = -1.0;

  // Stretch one low phase of vin_clk or mem_clk so that its rising edges
  // fall on a planned time. The stretch is under one period, far below the
  // input clock monitor's 32 core cycles and the 2 us a mem_clk stop may last.
  task automatic align_clock(domain_t domain, realtime moment);
    realtime period = (domain == VIN_DOMAIN) ? vin_period : mem_period;
    realtime rise;
    realtime stretch;
    if (domain == VIN_DOMAIN)
      @(negedge vin_clk);
    else
      @(negedge mem_clk);
    rise    = $realtime + period / 2;
    stretch = (moment - rise) - period * $floor((moment - rise) / period);
    stop_clock(domain, 1);
    #(period / 2 + stretch);
    stop_clock(domain, 0);
  endtask

  task automatic check_offset(string label, string what, realtime measured, realtime planned);
    if (measured < planned - TIMING_TOLERANCE || measured > planned + TIMING_TOLERANCE)
      fail($sformatf("%s: %s %0.1f ns, planned %0.1f ns", label, what, measured, planned));
  endtask

  // Frame 2 sent so that its field waits for its held last response, with
  // the input idle, by the time given
  task automatic hold_last_response(string label, realtime ready, output int frame, output int held);
    wait_until(ready - FRAME_CYCLES * vin_period - SEND_MARGIN);
    u_memory.hold_code = next_frame % CODES;
    u_memory.hold_from = FIELD_BURSTS - 1;
    frame = send_frame();
    wait_sof(frame, 1000.0);
    held = -1;
    while ((held < 0 || fields[held].state != WAITING || !u_source.idle()) && $realtime < ready) begin
      @(posedge mem_clk);
      held = field_of_frame(frame);
    end
    if (held < 0 || fields[held].state != WAITING || u_memory.held_pending() != 1 || !u_source.idle())
      fail($sformatf("%s: the field of frame %0d did not reach its held last response", label, frame));
  endtask

  // Field 2 counted, frame 3 skipped or written to the one free top buffer,
  // and fields 1 and 2 shown from the reset until a later field of their
  // parity completes
  task automatic expect_complete_kept(string label, int frame[6], int held);
    int      restart;
    int      bottom_restart;
    int      free_top;
    int      expected;
    realtime frame_time = FRAME_CYCLES * vin_period;

    // field 2 counted
    #(COUNT_SETTLE);
    expect_count(label, 3, $sformatf("%s after the last response of frame %0d", microseconds(COUNT_SETTLE),
                                     frame[2]));

    // Frame 3 may take only the top buffer that holds neither field 0
    // nor field 2, or be skipped
    free_top = 0;
    while (free_top == fields[field_of_frame(frame[0])].buffer || free_top == fields[held].buffer)
      free_top++;
    wait_until(u_source.sof_time[frame[3]] + frame_time);
    restart = field_of_frame(frame[3]);
    if (restart >= 0) begin
      if (fields[restart].buffer == fields[held].buffer)
        fail($sformatf("%s: field of frame %0d in buffer %0d, which holds the complete field of frame %0d, expected buffer %0d or none",
                       label, frame[3], fields[restart].buffer, frame[2], free_top));
      else if (fields[restart].buffer != free_top)
        fail($sformatf("%s: field of frame %0d in buffer %0d, expected buffer %0d or none", label, frame[3],
                       fields[restart].buffer, free_top));
      wait_complete(frame[3], 120_000.0);
      if (fields[restart].state != COMPLETE)
        return;
      note($sformatf("%s: field of frame %0d in buffer %0d", label, frame[3], fields[restart].buffer));
      bottom_restart = restart;
      expected       = 4;
    end else begin
      // a bottom and a top frame after the skipped one
      note($sformatf("%s: frame %0d skipped", label, frame[3]));
      frame[4] = send_frame();
      frame[5] = send_frame();
      wait_complete(frame[4], 150_000.0);
      wait_complete(frame[5], 150_000.0);
      if (!frame_complete(frame[4]) || !frame_complete(frame[5]))
        return;
      bottom_restart = field_of_frame(frame[4]);
      restart        = field_of_frame(frame[5]);
      note($sformatf("%s: field of frame %0d in buffer %0d, field of frame %0d in buffer %0d", label, frame[4],
                     fields[bottom_restart].buffer, frame[5], fields[restart].buffer));
      expected = 5;
    end
    #(COUNT_SETTLE);
    expect_count(label, expected, $sformatf("after the field of frame %0d completed", fields[restart].frame));

    // field 2 shown whole from the reset until a later top field completes
    expect_parity_shown(label, 0, core_reset_time, fields[restart].completed, fields[held].buffer, frame[2]);
    expect_parity_shown(label, 1, core_reset_time, fields[bottom_restart].completed,
                        fields[field_of_frame(frame[1])].buffer, frame[1]);
    wait_shown(fields[restart].frame, 0);
  endtask

  // Fields 0 and 1 shown, field 2 complete just before a short core reset,
  // and frame 3 activated by the first record after the reset
  task automatic complete_case(int index);
    string   label = $sformatf("case %c", 8'h61 + index);
    int      frame[6];
    int      held;
    realtime line;
    realtime top_start;
    realtime response;
    realtime sof;
    realtime line_start;
    realtime reset_offset;
    realtime line_offset;
    realtime sof_offset;
    realtime core_lag;
    realtime frame_time = FRAME_CYCLES * vin_period;
    int      earlier    = failures;

    // The line start is one line ahead of a top output field, so that a
    // field of frame 3 written to buffer 1 meets that field's read. The
    // start-up places the raster for the case's core_clk phase once the
    // first case has measured how far that line start lies from the release
    // of rst_vout_n, and is repeated once where the phase is missed.
    raster_hold  = 4;
    raster_phase = complete_phases[index];
    raster_reach = (release_reach >= 0.0) ? release_reach - complete_lines[index] : -1.0;
    for (int attempt = 0; attempt < 2; attempt++) begin
      two_fields_shown(label, frame[0], frame[1]);
      if (failures > earlier)
        break;
      if (!top_start_after($realtime, top_start, line) ||
          !top_start_after($realtime + line + ALIGN_LEAD + frame_time + 2 * SEND_MARGIN, top_start, line)) begin
        fail($sformatf("%s: fewer than two top output fields shown", label));
        break;
      end
      line_start    = top_start - line - (RASTER_LEAD + 1) * vout_period;
      response      = line_start - complete_lines[index];
      core_lag      = core_lag_at(response);
      release_reach = line_start - vout_release;
      if (phase_distance(core_lag, complete_phases[index]) <= PHASE_TOLERANCE)
        break;
      note($sformatf("%s: core_clk would rise %0.1f ns after the last response, start-up repeated", label,
                     core_lag));
      raster_reach = release_reach - complete_lines[index];
    end
    raster_hold  = 0;
    raster_reach = -1.0;
    if (failures > earlier)
      return;
    if (phase_distance(core_lag, complete_phases[index]) > PHASE_TOLERANCE) begin
      fail($sformatf("%s: core_clk rises %0.1f ns after the planned last response, planned %0.1f ns", label,
                     core_lag, complete_phases[index]));
      return;
    end
    sof = line_start + complete_sofs[index];

    // field 2 with its last response held, the input idle after it
    hold_last_response(label, response - ALIGN_LEAD, frame[2], held);
    if (failures > earlier)
      return;

    // mem_clk and vin_clk edges on the planned times
    align_clock(MEM_DOMAIN, response);
    align_clock(VIN_DOMAIN, sof - u_source.DRIVE_DELAY);

    // last response, core reset and frame 3
    wait_until(response - 1.5 * mem_period);
    u_memory.release_held();
    wait_until(response);
    @(posedge core_clk);
    core_lag = $realtime - response;
    wait_until(response + complete_resets[index]);
    pulse_core_reset(COMPLETE_PULSE);
    wait_until(sof - vin_period / 2);
    frame[3] = send_frame();
    wait_sof(frame[3], 1000.0);
    if (failures > earlier)
      return;

    // offsets as the ports saw them
    wait_until(line_start + (RASTER_LEAD + 2) * vout_period);
    line_start   = u_sink.clock_zero_time - RASTER_LEAD * vout_period;
    reset_offset = core_reset_time - u_memory.response_time;
    line_offset  = line_start - u_memory.response_time;
    sof_offset   = u_source.sof_time[frame[3]] - line_start;
    note($sformatf("%s: last response of frame %0d (buffer %0d) at %s, then core_clk rises after %0.1f ns, rst_core_n falls after %0.1f ns and a line starts after %0.1f ns, vin_sof of frame %0d %0.1f ns after the line start",
                   label, frame[2], fields[held].buffer, microseconds(u_memory.response_time), core_lag,
                   reset_offset, line_offset, frame[3], sof_offset));
    check_offset(label, "rst_core_n fell after the last response by", reset_offset, complete_resets[index]);
    check_offset(label, "the line started after the last response by", line_offset, complete_lines[index]);
    check_offset(label, "vin_sof came after the line start by", sof_offset, complete_sofs[index]);
    if (phase_distance(core_lag, complete_phases[index]) > TIMING_TOLERANCE)
      fail($sformatf("%s: core_clk rose %0.1f ns after the last response, planned %0.1f ns", label, core_lag,
                     complete_phases[index]));
    if (fields[held].state != COMPLETE)
      fail($sformatf("%s: the field of frame %0d did not complete on its last response", label, frame[2]));
    if (failures > earlier)
      return;

    expect_complete_kept(label, frame, held);
  endtask

  // ==========================================================================
  // Core reset inside a mem_clk stop
  // ==========================================================================

  // Case d holds mem_clk low from the edge that takes frame 2's last
  // response, so the mem side counts that response only after the restart.
  // Until then the core cannot end its flush handshake, and the record that
  // an output line start sends meanwhile does not show field 2 yet. The
  // line start comes 54 core_clk cycles after the reset's release, so a
  // record wait that counted its 31 cycles from the release alone would
  // take that record. Frame 3 starts while mem_clk is still stopped.
  //
  // The stop must not begin one edge earlier. The response would then be
  // taken on the first edge after the restart, which also samples the flush
  // request, and the mem side would make field 2 incomplete.
  localparam realtime STOP_RESET   = 20.0;
  localparam realtime STOP_PULSE   = 10.0;
  localparam realtime STOP_RECORD  = 500.0;
  localparam realtime STOP_SOF     = 150.0;
  localparam realtime STOP_RESTART = 500.0;
  localparam realtime STOP_LIMIT   = 2000.0;

  // Last mem_clk rising edge
  realtime mem_edge = 0;

  always @(posedge mem_clk)
    mem_edge = $realtime;

  task automatic stopped_case();
    string   label = "case d";
    int      frame[6];
    int      held;
    realtime line;
    realtime top_start;
    realtime line_start;
    realtime response;
    realtime sof;
    realtime restart;
    realtime stop_edge;
    realtime restart_edge;
    realtime reset_offset;
    realtime line_offset;
    realtime sof_offset;
    realtime restart_offset;
    realtime frame_time = FRAME_CYCLES * vin_period;
    int      earlier    = failures;

    // line start one line ahead of a top output field
    two_fields_shown(label, frame[0], frame[1]);
    if (failures > earlier)
      return;
    if (!top_start_after($realtime, top_start, line) ||
        !top_start_after($realtime + line + ALIGN_LEAD + frame_time + 2 * SEND_MARGIN, top_start, line)) begin
      fail($sformatf("%s: fewer than two top output fields shown", label));
      return;
    end
    line_start = top_start - line - (RASTER_LEAD + 1) * vout_period;
    response   = line_start - STOP_RECORD - STOP_PULSE - STOP_RESET;
    sof        = line_start + STOP_SOF;
    restart    = sof + STOP_RESTART;

    // field 2 with its last response held, the input idle after it
    hold_last_response(label, response - ALIGN_LEAD, frame[2], held);
    if (failures > earlier)
      return;

    // mem_clk and vin_clk edges on the planned times
    align_clock(MEM_DOMAIN, response);
    align_clock(VIN_DOMAIN, sof - u_source.DRIVE_DELAY);

    // BVALID up one edge ahead, taken on the planned edge, then mem_clk held low
    wait_until(response - 1.5 * mem_period);
    u_memory.release_held();
    wait_until(response + 1.0);
    stop_clock(MEM_DOMAIN, 1);
    stop_edge = mem_edge;

    // core reset and line start inside the stop
    wait_until(response + STOP_RESET);
    pulse_core_reset(STOP_PULSE);
    wait_until(line_start + (RASTER_LEAD + 2) * vout_period);
    line_start = u_sink.clock_zero_time - RASTER_LEAD * vout_period;

    // frame 3, then the restart
    wait_until(sof - vin_period / 2);
    frame[3] = send_frame();
    wait_sof(frame[3], 1000.0);
    wait_until(restart);
    stop_clock(MEM_DOMAIN, 0);
    @(posedge mem_clk);
    restart_edge = $realtime;
    if (failures > earlier)
      return;

    // offsets as the ports saw them
    reset_offset   = core_reset_time - stop_edge;
    line_offset    = line_start - (core_reset_time + STOP_PULSE);
    sof_offset     = u_source.sof_time[frame[3]] - line_start;
    restart_offset = restart_edge - u_source.sof_time[frame[3]];
    note($sformatf("%s: last response of frame %0d (buffer %0d) taken at %s on the last mem_clk edge before the stop, and mem_clk rises again %0.1f ns later",
                   label, frame[2], fields[held].buffer, microseconds(u_memory.response_time),
                   restart_edge - u_memory.response_time));
    note($sformatf("%s: rst_core_n falls %0.1f ns after that edge for %0.1f ns, a line starts %0.1f ns (%0.0f core_clk cycles) after its release, and vin_sof of frame %0d comes %0.1f ns after the line start, %0.1f ns before the restart",
                   label, reset_offset, STOP_PULSE, line_offset, line_offset / core_period, frame[3], sof_offset,
                   restart_offset));
    if (u_memory.response_time != stop_edge)
      fail($sformatf("%s: last response of frame %0d taken at %s, not on the last mem_clk edge before the stop at %s",
                     label, frame[2], microseconds(u_memory.response_time), microseconds(stop_edge)));
    if (restart_edge - stop_edge > STOP_LIMIT)
      fail($sformatf("%s: mem_clk stopped for %0.1f ns, longer than %0.1f ns", label, restart_edge - stop_edge,
                     STOP_LIMIT));
    check_offset(label, "rst_core_n fell after the last mem_clk edge by", reset_offset, STOP_RESET);
    check_offset(label, "the line started after rst_core_n rose by", line_offset, STOP_RECORD);
    check_offset(label, "vin_sof came after the line start by", sof_offset, STOP_SOF);
    check_offset(label, "mem_clk restarted after vin_sof by", restart_offset, STOP_RESTART);
    if (fields[held].state != COMPLETE)
      fail($sformatf("%s: the field of frame %0d did not complete on its last response", label, frame[2]));
    if (failures > earlier)
      return;

    expect_complete_kept(label, frame, held);
  endtask

  task automatic test_core_reset_complete();
    foreach (complete_resets[index])
      complete_case(index);
    stopped_case();
  endtask
  // ==========================================================================
  // Test selection
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "none";
    case (test_name)
      "field_pending":       test_field_pending();
      "gate_stop_record":    test_gate_stop_record();
      "source_reset":        test_source_reset();
      "status_events":       test_status_events();
      "core_reset_waiting":  test_core_reset_waiting();
      "core_reset_complete": test_core_reset_complete();
      default:               fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

  // Watchdog in simulated time
  initial begin
    #5_000_000.0;
    fail("watchdog: test not finished after 5 ms");
    finish_test();
  end

endmodule
