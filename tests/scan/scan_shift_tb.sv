// ============================================================================
// scan_shift_tb.sv : shift through all scan chains of a netlist
// ============================================================================

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam time CFG_HALF    = 20ns;
  localparam int  REPORT_MAX  = 4;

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

  // functional ports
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

  // test port
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  ladyfish_dnc u_dut (.*);

  // ==========================================================================
  // Shift clock
  // ==========================================================================

  initial begin
    cfg_clk = 1'b0;
    forever begin
      #CFG_HALF cfg_clk = ~cfg_clk;
    end
  end

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // One maximal-length 31-bit sequence a chain, each from its own seed, so
  // that a chain one cycle short or long and a chain read on the wrong
  // output both disagree on about half of the bits
  function automatic logic [30:0] next_state(logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  int          longest;
  int          shift_cycles;
  logic [30:0] state [CHAIN_COUNT];
  logic        sent [CHAIN_COUNT][];
  int          compared [CHAIN_COUNT];
  int          mismatches [CHAIN_COUNT];
  int          unknowns [CHAIN_COUNT];
  int          passed;
  int          failed;

  // ==========================================================================
  // Shift
  // ==========================================================================

  initial begin
    core_clk    = 1'b0;
    vin_clk     = 1'b0;
    vout_clk    = 1'b0;
    mem_clk     = 1'b0;
    rst_core_n  = 1'b1;
    rst_vin_n   = 1'b1;
    rst_vout_n  = 1'b1;
    rst_mem_n   = 1'b1;
    rst_cfg_n   = 1'b1;
    vin_data    = '0;
    vin_valid   = 1'b0;
    vin_sof     = 1'b0;
    vin_sol     = 1'b0;
    axi_awready = 1'b0;
    axi_wready  = 1'b0;
    axi_bid     = '0;
    axi_bresp   = '0;
    axi_bvalid  = 1'b0;
    axi_arready = 1'b0;
    axi_rid     = '0;
    axi_rdata   = '0;
    axi_rresp   = '0;
    axi_rlast   = 1'b0;
    axi_rvalid  = 1'b0;
    cfg_req     = 1'b0;
    cfg_we      = 1'b0;
    cfg_addr    = '0;
    cfg_wdata   = '0;
    test_mode   = 1'b1;
    scan_en     = 1'b1;
    scan_in     = '0;

    // Every chain is filled once and then flushed once, so each flop carries
    // both values and each output is compared over a whole chain length
    longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end
    shift_cycles = 2 * longest + 32;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      state[chain]      = 31'h1234567 + 31'(chain) * 31'h9e3779b;
      sent[chain]       = new[shift_cycles];
      compared[chain]   = 0;
      mismatches[chain] = 0;
      unknowns[chain]   = 0;
    end

    // Data changes on the falling edge and is taken on the rising edge.
    // After rising edge k the last flop of a chain of length N holds the bit
    // sent before edge k - N + 1.
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      @(negedge cfg_clk);
      if (cycle > 0) begin
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
          check_output(chain, cycle - 1);
        end
      end
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        state[chain]       = next_state(state[chain]);
        sent[chain][cycle] = state[chain][0];
        scan_in[chain]     = state[chain][0];
      end
    end
    @(negedge cfg_clk);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      check_output(chain, shift_cycles - 1);
    end

    // Results
    passed = 0;
    failed = 0;
    $display("%5s  %6s  %8s  %10s  %8s  %s", "chain", "length", "compared", "mismatches", "unknown", "result");
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (mismatches[chain] == 0 && unknowns[chain] == 0 && compared[chain] >= CHAIN_LENGTH[chain]) begin
        passed++;
        $display("%5d  %6d  %8d  %10d  %8d  %s", chain, CHAIN_LENGTH[chain], compared[chain],
                 mismatches[chain], unknowns[chain], "pass");
      end else begin
        failed++;
        $display("%5d  %6d  %8d  %10d  %8d  %s", chain, CHAIN_LENGTH[chain], compared[chain],
                 mismatches[chain], unknowns[chain], "FAIL");
      end
    end
    $display("chains: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "scan shift: FAIL");
    end
    $display("scan shift: PASS after %0d shift cycles", shift_cycles);
    $finish;
  end

  // ==========================================================================
  // Output check
  // ==========================================================================

  task automatic check_output(int chain, int cycle);
    int   source;
    logic expected;
    logic actual;

    source = cycle - CHAIN_LENGTH[chain] + 1;
    if (source < 0) begin
      return;
    end
    expected = sent[chain][source] ^ CHAIN_INVERTED[chain];
    actual   = scan_out[chain];
    compared[chain]++;
    if ($isunknown(actual)) begin
      unknowns[chain]++;
      if (unknowns[chain] + mismatches[chain] <= REPORT_MAX) begin
        $display("chain %0d cycle %0d: scan_out is %b", chain, cycle, actual);
      end
    end else if (actual !== expected) begin
      mismatches[chain]++;
      if (unknowns[chain] + mismatches[chain] <= REPORT_MAX) begin
        $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, actual, expected);
      end
    end
  endtask

endmodule
