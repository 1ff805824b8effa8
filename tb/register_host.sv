// ============================================================================
// register_host.sv : register port host and protocol monitor
// ============================================================================

`timescale 1ns / 1ps

module register_host (
  input  logic        clk,
  input  logic        rst_n,
  output logic        req,
  output logic        we,
  output logic [7:0]  addr,
  output logic [31:0] wdata,
  input  logic        ack,
  input  logic [31:0] rdata
);

  localparam int ACK_TIMEOUT = 16;

  scoreboard board;

  bit        busy          = 0;
  bit        req_sampled   = 0;
  bit        we_sampled    = 0;
  bit        ack_sampled   = 0;
  bit        was_reset     = 0;
  int        since_release = 0;

  // Rising edges before the current one. It counts on the falling edge, so
  // a process woken by a rising edge reads it without a race, and the edge
  // that woke it is edges + 1.
  longint    edges         = 0;

  always @(negedge clk)
    edges++;

  initial begin
    req   = 0;
    we    = 0;
    addr  = '0;
    wdata = '0;
  end

  // ==========================================================================
  // Accesses
  // ==========================================================================

  // The request goes up after a clock edge and is held until an edge shows
  // the acknowledge, and drops after that edge. Every drive waits 1 ns after
  // its edge, because the simulator runs these assignments as blocking ones
  // and a netlist would otherwise take some of its inputs on the same edge.
  // With at_edge given, the port takes the request on that rising edge,
  // numbered as edges + 1 above.
  task automatic access(input bit write, input bit [7:0] address, input bit [31:0] value,
                        output bit [31:0] result, input longint at_edge = -1);
    int waited = 0;
    while (busy)
      @(posedge clk);
    busy = 1;
    if (at_edge >= 0 && edges + 1 >= at_edge - 1)
      board.error($sformatf("register access for edge %0d asked for after edge %0d", at_edge, edges));
    do
      @(posedge clk);
    while (at_edge >= 0 && edges + 1 < at_edge - 1);
    #1;
    req   <= 1;
    we    <= write;
    addr  <= address;
    wdata <= write ? value : $urandom;
    do begin
      @(posedge clk);
      waited++;
    end while (ack !== 1'b1 && waited < ACK_TIMEOUT);
    if (ack !== 1'b1)
      board.error($sformatf("no cfg_ack within %0d cycles for %s of 0x%02h", ACK_TIMEOUT,
                            write ? string'("a write") : string'("a read"), address));
    // the acknowledge of a request taken on at_edge is seen on the next edge
    if (at_edge >= 0 && waited != 2)
      board.error($sformatf("register access for edge %0d acknowledged %0d edges after it", at_edge, waited));
    result = rdata;
    #1;
    req   <= 0;
    we    <= 1'($urandom);
    addr  <= 8'($urandom);
    wdata <= $urandom;
    busy = 0;
  endtask

  task automatic write(input bit [7:0] address, input bit [31:0] value, input longint at_edge = -1);
    bit [31:0] unused;
    access(1, address, value, unused, at_edge);
  endtask

  task automatic read(input bit [7:0] address, output bit [31:0] value, input longint at_edge = -1);
    access(0, address, 0, value, at_edge);
  endtask

  task automatic expect_read(input bit [7:0] address, input bit [31:0] value, input bit [31:0] mask,
                             input string name);
    bit [31:0] result;
    read(address, result);
    if ((result & mask) !== (value & mask))
      board.error($sformatf("%s (0x%02h) reads 0x%08h, expected 0x%08h under mask 0x%08h", name, address,
                            result, value, mask));
  endtask

  // Raise a read in the first cycle after rst_cfg_n rises; the port must
  // wait two edges before it takes it.
  task automatic read_at_release(input bit [7:0] address, output bit [31:0] value, output int edges);
    busy = 1;
    @(posedge rst_n);
    req   <= 1;
    we    <= 0;
    addr  <= address;
    edges = 0;
    do begin
      @(posedge clk);
      edges++;
    end while (ack !== 1'b1 && edges < ACK_TIMEOUT);
    value = rdata;
    #1;
    req  <= 0;
    busy = 0;
  endtask

  // ==========================================================================
  // Protocol monitor
  // ==========================================================================

  always @(posedge clk) begin
    if (board == null) begin
    end else if (rst_n !== 1'b1) begin
      if (was_reset && ack !== 1'b0)
        board.error("cfg_ack high while rst_cfg_n is asserted");
      was_reset     = 1;
      since_release = 0;
    end else if (was_reset) begin
      if (since_release < 8)
        since_release++;
      if (ack === 1'b1 && since_release <= 3)
        board.error($sformatf("cfg_ack on edge %0d after the rst_cfg_n release", since_release));
      if (ack === 1'b1 && ack_sampled)
        board.error("cfg_ack high for two cycles");
      if (ack === 1'b1 && !req_sampled)
        board.error("cfg_ack without a request");
      if (ack === 1'b1 && we_sampled && rdata !== 32'h0)
        board.error($sformatf("cfg_rdata 0x%08h with a write acknowledge", rdata));
      if (ack !== 1'b0 && ack !== 1'b1)
        board.error("cfg_ack unknown");
    end
    ack_sampled = ack === 1'b1;
    req_sampled = req;
    we_sampled  = we;
  end

endmodule
