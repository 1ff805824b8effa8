// ============================================================================
// reset_x_tb.sv : no unknown control output after reset, netlist
// ============================================================================

module reset_x_tb;

  localparam realtime CORE_HALF    = 4.6295ns;
  localparam realtime VIN_HALF     = 6.734ns;
  localparam realtime VOUT_HALF    = 6.7405ns;
  localparam realtime MEM_HALF     = 5.0ns;
  localparam realtime CFG_HALF     = 20.0ns;
  localparam int      RESET_CYCLES = 8;
  localparam int      READ_DELAY   = 150;
  localparam int      LINE_CLOCKS  = 2200;
  localparam int      CHECK_LINES  = 24;
  localparam int      REPORT_MAX   = 20;

  // clocks and resets
  logic         core_clk;
  logic         vin_clk;
  logic         vout_clk;
  logic         mem_clk;
  logic         cfg_clk;
  logic         rst_core_n;
  logic         rst_vin_n;
  logic         rst_vout_n;
  logic         rst_mem_n;
  logic         rst_cfg_n;

  // video
  logic [159:0] vin_data;
  logic         vin_valid;
  logic         vin_sof;
  logic         vin_sol;
  logic [19:0]  vout_data;
  logic         vout_de;
  logic         vout_hsync;
  logic         vout_vsync;
  logic         vout_field;

  // AXI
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

  // register port
  logic         cfg_req;
  logic         cfg_we;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;

  // test port
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  ladyfish_dnc u_dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    core_clk = 1'b0;
    forever begin
      #CORE_HALF core_clk = ~core_clk;
    end
  end

  initial begin
    vin_clk = 1'b0;
    forever begin
      #VIN_HALF vin_clk = ~vin_clk;
    end
  end

  initial begin
    vout_clk = 1'b0;
    forever begin
      #VOUT_HALF vout_clk = ~vout_clk;
    end
  end

  initial begin
    mem_clk = 1'b0;
    forever begin
      #MEM_HALF mem_clk = ~mem_clk;
    end
  end

  initial begin
    cfg_clk = 1'b0;
    forever begin
      #CFG_HALF cfg_clk = ~cfg_clk;
    end
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================

  // Every output is sampled at the falling edge of its own clock. The
  // payloads below are free while their valid is low, as AXI and the
  // register port allow, so each is checked only with its valid:
  //   axi_awaddr               with axi_awvalid
  //   axi_wdata, axi_wlast     with axi_wvalid
  //   axi_araddr, axi_arid     with axi_arvalid
  //   cfg_rdata                with cfg_ack
  // vout_data is defined on every clock (blank level outside active video),
  // so it is checked with the other control outputs.
  logic checking;
  int   samples;
  int   failures;
  int   read_count;
  int   active_clocks;

  task automatic expect_known(string port, logic [63:0] value);
    samples++;
    if ($isunknown(value)) begin
      failures++;
      if (failures <= REPORT_MAX) begin
        $display("%0t ns: %s is %0h", $realtime / 1ns, port, value);
      end
    end
  endtask

  always @(negedge vout_clk) begin
    if (checking) begin
      expect_known("vout_data", 64'(vout_data));
      expect_known("vout_de", 64'(vout_de));
      expect_known("vout_hsync", 64'(vout_hsync));
      expect_known("vout_vsync", 64'(vout_vsync));
      expect_known("vout_field", 64'(vout_field));
      if (vout_de === 1'b1) begin
        active_clocks++;
      end
    end
  end

  always @(negedge mem_clk) begin
    if (checking) begin
      expect_known("axi_awid", 64'(axi_awid));
      expect_known("axi_awlen", 64'(axi_awlen));
      expect_known("axi_awsize", 64'(axi_awsize));
      expect_known("axi_awburst", 64'(axi_awburst));
      expect_known("axi_awcache", 64'(axi_awcache));
      expect_known("axi_awprot", 64'(axi_awprot));
      expect_known("axi_awvalid", 64'(axi_awvalid));
      expect_known("axi_wstrb", 64'(axi_wstrb));
      expect_known("axi_wvalid", 64'(axi_wvalid));
      expect_known("axi_bready", 64'(axi_bready));
      expect_known("axi_arlen", 64'(axi_arlen));
      expect_known("axi_arsize", 64'(axi_arsize));
      expect_known("axi_arburst", 64'(axi_arburst));
      expect_known("axi_arcache", 64'(axi_arcache));
      expect_known("axi_arprot", 64'(axi_arprot));
      expect_known("axi_arvalid", 64'(axi_arvalid));
      expect_known("axi_rready", 64'(axi_rready));
      if (axi_awvalid === 1'b1) begin
        expect_known("axi_awaddr", 64'(axi_awaddr));
      end
      if (axi_wvalid === 1'b1) begin
        expect_known("axi_wdata", axi_wdata);
        expect_known("axi_wlast", 64'(axi_wlast));
      end
      if (axi_arvalid === 1'b1) begin
        expect_known("axi_araddr", 64'(axi_araddr));
        expect_known("axi_arid", 64'(axi_arid));
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (checking) begin
      expect_known("cfg_ack", 64'(cfg_ack));
      expect_known("scan_out", 64'(scan_out));
      if (cfg_ack === 1'b1) begin
        expect_known("cfg_rdata", 64'(cfg_rdata));
        read_count++;
      end
    end
  end

  // ==========================================================================
  // Register reads
  // ==========================================================================

  task automatic read_register(logic [7:0] address);
    int waited;

    @(negedge cfg_clk);
    cfg_req  = 1'b1;
    cfg_we   = 1'b0;
    cfg_addr = address;
    waited   = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 8);
    if (cfg_ack !== 1'b1) begin
      failures++;
      $display("%0t ns: no cfg_ack for a read of 0x%02h", $realtime / 1ns, address);
    end
    cfg_req = 1'b0;
    @(negedge cfg_clk);
  endtask

  // ==========================================================================
  // Clock gate enables
  // ==========================================================================

  // Every leaf gate and the root gate, sampled on each cfg_clk fall; the
  // header lists their enable pins in the netlist
  `include "clock_gates.svh"

  int gate_samples;

  always @(negedge cfg_clk) begin
    if (checking) begin
      gate_samples++;
      if ($isunknown(gate_enables)) begin
        failures++;
        if (failures <= REPORT_MAX) begin
          for (int gate = 0; gate < GATE_COUNT; gate++) begin
            if ($isunknown(gate_enables[gate])) begin
              $display("%0t ns: clock gate enable %0d of %0d is unknown", $realtime / 1ns, gate, GATE_COUNT);
              break;
            end
          end
        end
      end
    end
  end

  // ==========================================================================
  // Reset sequence
  // ==========================================================================

  initial begin
    checking    = 1'b0;
    samples     = 0;
    gate_samples = 0;
    failures    = 0;
    read_count  = 0;
    active_clocks = 0;
    rst_core_n  = 1'b0;
    rst_vin_n   = 1'b0;
    rst_vout_n  = 1'b0;
    rst_mem_n   = 1'b0;
    rst_cfg_n   = 1'b0;
    vin_data    = '0;
    vin_valid   = 1'b0;
    vin_sof     = 1'b0;
    vin_sol     = 1'b0;
    axi_awready = 1'b1;
    axi_wready  = 1'b1;
    axi_bid     = '0;
    axi_bresp   = '0;
    axi_bvalid  = 1'b0;
    axi_arready = 1'b1;
    axi_rid     = '0;
    axi_rdata   = '0;
    axi_rresp   = '0;
    axi_rlast   = 1'b0;
    axi_rvalid  = 1'b0;
    cfg_req     = 1'b0;
    cfg_we      = 1'b0;
    cfg_addr    = '0;
    cfg_wdata   = '0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;

    // Checks start inside the reset, once every clock has had a few edges,
    // because the outputs must already hold their reset values there
    repeat (RESET_CYCLES - 2) @(negedge cfg_clk);
    checking = 1'b1;
    repeat (2) @(negedge cfg_clk);

    // Release away from every clock edge
    #3.1ns;
    rst_core_n = 1'b1;
    rst_vin_n  = 1'b1;
    rst_vout_n = 1'b1;
    rst_mem_n  = 1'b1;
    rst_cfg_n  = 1'b1;

    // Every register is read once, and the output raster runs past the 22
    // blanking lines of the reset configuration into active video
    fork
      begin
        repeat (READ_DELAY) @(negedge cfg_clk);
        for (int address = 8'h00; address <= 8'h28; address += 4) begin
          read_register(8'(address));
        end
      end
      repeat (CHECK_LINES * LINE_CLOCKS) @(negedge vout_clk);
    join
    checking = 1'b0;

    $display("reset X check: %0d samples, %0d register reads, vout_de high on %0d clocks, %0d unknown",
             samples, read_count, active_clocks, failures);
    $display("reset X check: %0d clock gate enables sampled on %0d cfg_clk falls", GATE_COUNT, gate_samples);
    if (failures != 0 || read_count != 11 || active_clocks == 0 || gate_samples == 0) begin
      $fatal(1, "reset X check: FAIL");
    end
    $display("reset X check: PASS");
    $finish;
  end

endmodule
