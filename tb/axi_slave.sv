// ============================================================================
// axi_slave.sv : AXI4 DRAM port model for the testbench
// ============================================================================

`timescale 1ns / 1ps

module axi_slave (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [1:0]  awid,
  input  logic [31:0] awaddr,
  input  logic [7:0]  awlen,
  input  logic [2:0]  awsize,
  input  logic [1:0]  awburst,
  input  logic [3:0]  awcache,
  input  logic [2:0]  awprot,
  input  logic        awvalid,
  output logic        awready,

  input  logic [63:0] wdata,
  input  logic [7:0]  wstrb,
  input  logic        wlast,
  input  logic        wvalid,
  output logic        wready,

  output logic [1:0]  bid,
  output logic [1:0]  bresp,
  output logic        bvalid,
  input  logic        bready,

  input  logic [1:0]  arid,
  input  logic [31:0] araddr,
  input  logic [7:0]  arlen,
  input  logic [2:0]  arsize,
  input  logic [1:0]  arburst,
  input  logic [3:0]  arcache,
  input  logic [2:0]  arprot,
  input  logic        arvalid,
  output logic        arready,

  output logic [1:0]  rid,
  output logic [63:0] rdata,
  output logic [1:0]  rresp,
  output logic        rlast,
  output logic        rvalid,
  input  logic        rready
);

  scoreboard board;

  // ==========================================================================
  // Behaviour settings
  // ==========================================================================

  int  aw_ready_percent = 100;
  int  w_ready_percent  = 100;
  int  ar_ready_percent = 100;
  int  b_latency_min    = 3;
  int  b_latency_max    = 3;
  int  r_latency_min    = 6;
  int  r_latency_max    = 6;
  int  r_gap_percent    = 0;
  bit  r_interleave     = 0;
  int  id1_extra        = 0;
  bit  hold_id0_beats   = 0;
  bit  hold_writes      = 0;
  bit  hold_reads       = 0;
  bit  hold_responses   = 0;
  bit  hold_armed       = 0;
  bit [31:0] hold_address = 0;
  bit  hold_writes_at   = 0;
  bit [31:0] hold_writes_address = 0;
  int  b_error_after    = -1;
  int  r_error_after    = -1;

  // While armed, ID 1 beats wait. The first edge that sees go drives the
  // next ID 1 beat with SLVERR, so the test knows the edge of the error.
  bit  r_error_armed    = 0;
  bit  r_error_go       = 0;

  // ==========================================================================
  // State
  // ==========================================================================

  longint    cycle             = 0;
  int        since_release     = 0;
  int        edges_after_reset = 0;
  bit        was_reset         = 0;

  bit [31:0] aw_address[$];
  bit [63:0] w_data[$];
  realtime   w_time[$];
  int        w_beat         = 0;
  int        w_bursts_ready = 0;

  bit [31:0] b_address[$];
  bit [1:0]  b_code[$];
  longint    b_due[$];

  bit [31:0] r_address[2][$];
  bit [1:0]  r_code[2][$];
  longint    r_due[2][$];
  int        r_beat[2];
  int        r_current      = 0;
  int        r_errors_sent  = 0;
  int        r_word_taken[2] = '{-1, -1};

  bit        awready_q      = 1;
  bit        wready_q       = 1;
  bit        arready_q      = 1;

  // handshake history for the stability checks
  bit        aw_pending     = 0;
  bit [31:0] aw_held        = 0;
  bit        w_pending      = 0;
  bit [63:0] w_held         = 0;
  bit        ar_pending     = 0;
  bit [31:0] ar_held        = 0;
  bit        ready_reported = 0;
  int        aw_count       = 0;
  int        w_beats_taken  = 0;

  assign awready = rst_n & awready_q;
  assign wready  = rst_n & wready_q;
  assign arready = rst_n & arready_q;

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic bit id1_beat_due();
    return r_address[1].size() > 0 && r_due[1][0] <= cycle;
  endfunction

  function automatic longint latency(int low, int high);
    return (high > low) ? longint'($urandom_range(high, low)) : longint'(low);
  endfunction

  // ==========================================================================
  // Master outputs while the link is in reset
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst_n)
      edges_after_reset = 0;
    else if (edges_after_reset < 4)
      edges_after_reset++;
    // reset values at once, first active edge third after the release
    if (was_reset && !rst_n) begin
      if (awvalid !== 1'b0 || wvalid !== 1'b0 || arvalid !== 1'b0 || bready !== 1'b0 || rready !== 1'b0)
        board.error("AXI valid or ready high while rst_mem_n is asserted");
      if (awaddr !== '0 || araddr !== '0 || arid !== '0 || wdata !== '0 || wlast !== 1'b0)
        board.error("AWADDR, ARADDR, ARID, WDATA or WLAST not 0 while rst_mem_n is asserted");
    end
    if (was_reset && rst_n && edges_after_reset <= 3)
      if (awvalid !== 1'b0 || wvalid !== 1'b0 || arvalid !== 1'b0)
        board.error($sformatf("AXI valid raised on edge %0d after the rst_mem_n release", edges_after_reset));
    if (was_reset && rst_n && edges_after_reset <= 3 && (bready !== 1'b0 || rready !== 1'b0))
      board.error($sformatf("BREADY or RREADY high on edge %0d after the rst_mem_n release", edges_after_reset));
    if (was_reset && rst_n && edges_after_reset > 3 && (bready !== 1'b1 || rready !== 1'b1) && !ready_reported) begin
      board.error("BREADY or RREADY low while the mem domain is out of reset");
      ready_reported = 1;
    end
  end

  // ==========================================================================
  // Channels
  // ==========================================================================

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      if (!was_reset || since_release > 0) begin
        aw_address.delete();
        w_data.delete();
        w_time.delete();
        b_address.delete();
        b_code.delete();
        b_due.delete();
        foreach (r_address[i]) begin
          r_address[i].delete();
          r_code[i].delete();
          r_due[i].delete();
          r_beat[i] = 0;
        end
        w_beat         = 0;
        w_bursts_ready = 0;
        aw_count       = 0;
        w_beats_taken  = 0;
        aw_pending     = 0;
        w_pending      = 0;
        ar_pending     = 0;
        if (was_reset)
          board.on_mem_reset();
      end
      was_reset     = 1;
      since_release = 0;
      awready_q     <= 1;
      wready_q      <= 1;
      arready_q     <= 1;
      bvalid        <= 0;
      bid           <= 0;
      bresp         <= 0;
      rvalid        <= 0;
      rid           <= 0;
      rdata         <= 0;
      rresp         <= 0;
      rlast         <= 0;
    end else begin
      cycle++;
      since_release++;
      if (was_reset) begin
        check_stability();
        take_address_write();
        take_write_data();
        pair_bursts();
        take_response();
        take_address_read();
        take_read_data();
        drive_response();
        drive_read_data();
        awready_q <= !hold_writes && chance(aw_ready_percent);
        wready_q  <= !hold_writes && chance(w_ready_percent);
        arready_q <= !hold_reads && chance(ar_ready_percent);
      end
    end
  end

  // AXI requires a raised VALID to hold with stable payload until READY
  task automatic check_stability();
    if (aw_pending && (awvalid !== 1'b1 || awaddr !== aw_held))
      board.error("AWVALID or AWADDR changed before AWREADY");
    if (w_pending && (wvalid !== 1'b1 || wdata !== w_held))
      board.error("WVALID or WDATA changed before WREADY");
    if (ar_pending && (arvalid !== 1'b1 || araddr !== ar_held))
      board.error("ARVALID or ARADDR changed before ARREADY");
    aw_pending = awvalid === 1'b1 && !awready;
    aw_held    = awaddr;
    w_pending  = wvalid === 1'b1 && !wready;
    w_held     = wdata;
    ar_pending = arvalid === 1'b1 && !arready;
    ar_held    = araddr;
  endtask

  task automatic take_address_write();
    if (awvalid !== 1'b1 || !awready)
      return;
    if (awlen !== 8'd15 || awsize !== 3'd3 || awburst !== 2'b01 || awcache !== 4'b0011 || awprot !== 3'b000)
      board.error($sformatf("write burst fields: len %0d size %0d burst %0d cache %b prot %b", awlen, awsize,
                            awburst, awcache, awprot));
    if (w_beats_taken + ((wvalid === 1'b1) ? 1 : 0) < 16 * aw_count)
      board.error("AW issued before the last beat of the previous burst was on the W channel");
    aw_count++;
    if (hold_armed && awaddr == hold_address) begin
      hold_responses = 1;
      hold_armed     = 0;
    end
    if (hold_writes_at && awaddr == hold_writes_address) begin
      hold_writes    = 1;
      hold_writes_at = 0;
    end
    aw_address.push_back(awaddr);
    if (aw_address.size() + b_address.size() > 8)
      board.error("more than 8 write bursts outstanding");
    board.on_aw(int'(awid), awaddr);
  endtask

  task automatic take_write_data();
    if (wvalid !== 1'b1 || !wready)
      return;
    if (wstrb !== 8'hFF)
      board.error($sformatf("WSTRB %02h", wstrb));
    if (wlast !== (w_beat == 15))
      board.error($sformatf("WLAST %b on beat %0d of a burst", wlast, w_beat));
    w_beats_taken++;
    w_data.push_back(wdata);
    w_time.push_back($realtime);
    w_beat = (w_beat + 1) % 16;
    if (w_beat == 0)
      w_bursts_ready++;
  endtask

  task automatic pair_bursts();
    while (aw_address.size() > 0 && w_bursts_ready > 0) begin
      bit [31:0] address = aw_address.pop_front();
      realtime   first   = w_time[0];
      for (int beat = 0; beat < 16; beat++) begin
        bit [31:0] byte_address = address + 8 * beat;
        board.dram[byte_address[31:3]] = w_data.pop_front();
        if (beat == 15)
          board.on_w_burst(address, first, w_time[0]);
        void'(w_time.pop_front());
      end
      w_bursts_ready--;
      b_address.push_back(address);
      if (b_error_after == 0)
        b_code.push_back(2'b10);
      else
        b_code.push_back(2'b00);
      if (b_error_after >= 0)
        b_error_after--;
      b_due.push_back(cycle + latency(b_latency_min, b_latency_max));
    end
  endtask

  task automatic take_response();
    if (!bvalid || bready !== 1'b1)
      return;
    board.on_b(b_address[0], bresp);
    void'(b_address.pop_front());
    void'(b_code.pop_front());
    void'(b_due.pop_front());
    bvalid <= 0;
  endtask

  task automatic drive_response();
    if (bvalid && bready !== 1'b1)
      return;
    if (b_address.size() > 0 && b_due[0] <= cycle && !hold_responses) begin
      bvalid <= 1;
      bid    <= 0;
      bresp  <= b_code[0];
    end
  endtask

  task automatic take_address_read();
    int id;
    if (arvalid !== 1'b1 || !arready)
      return;
    id = int'(arid);
    if (arlen !== 8'd15 || arsize !== 3'd3 || arburst !== 2'b01 || arcache !== 4'b0011 || arprot !== 3'b000)
      board.error($sformatf("read burst fields: len %0d size %0d burst %0d cache %b prot %b", arlen, arsize,
                            arburst, arcache, arprot));
    board.on_ar(id, araddr);
    if (id > 1)
      return;
    r_address[id].push_back(araddr);
    if (id == 1 && r_error_after == 0)
      r_code[id].push_back(2'b10);
    else
      r_code[id].push_back(2'b00);
    if (id == 1 && r_error_after >= 0)
      r_error_after--;
    r_due[id].push_back(cycle + latency(r_latency_min, r_latency_max) + longint'((id == 1) ? id1_extra : 0));
    if (r_address[id].size() > 2)
      board.error($sformatf("more than two read bursts outstanding on ID %0d", id));
  endtask

  task automatic take_read_data();
    int id;
    if (!rvalid)
      return;
    if (rready !== 1'b1)
      return;
    id = int'(rid);
    r_word_taken[id] = int'(r_address[id][0][12:3]) + r_beat[id];
    r_beat[id]++;
    if (r_beat[id] == 16 && r_code[id][0] != 2'b00)
      r_errors_sent++;
    if (r_beat[id] == 16) begin
      r_beat[id] = 0;
      void'(r_address[id].pop_front());
      void'(r_code[id].pop_front());
      void'(r_due[id].pop_front());
    end
    rvalid <= 0;
  endtask

  task automatic drive_read_data();
    int        id;
    bit        ready[2];
    bit [31:0] address;
    if (rvalid && rready !== 1'b1)
      return;
    foreach (ready[i])
      ready[i] = r_address[i].size() > 0 && r_due[i][0] <= cycle;
    if (hold_id0_beats)
      ready[0] = 0;
    if (r_error_armed) begin
      if (r_error_go && ready[1]) begin
        address = r_address[1][0] + 8 * r_beat[1];
        r_current     = 1;
        r_error_armed = 0;
        r_error_go    = 0;
        rvalid <= 1;
        rid    <= 2'd1;
        rdata  <= board.dram_word(address);
        rresp  <= 2'b10;
        rlast  <= r_beat[1] == 15;
        return;
      end
      ready[1] = 0;
    end
    if (!ready[0] && !ready[1])
      return;
    if (chance(r_gap_percent))
      return;

    // a burst in progress continues unless interleaving is on
    if (r_beat[r_current] > 0 && ready[r_current] && !(r_interleave && ready[1 - r_current] && chance(50)))
      id = r_current;
    else if (ready[0] && ready[1])
      id = chance(50) ? 0 : 1;
    else
      id = ready[0] ? 0 : 1;
    r_current = id;

    address = r_address[id][0] + 8 * r_beat[id];
    rvalid <= 1;
    rid    <= 2'(id);
    rdata  <= board.dram_word(address);
    rresp  <= r_code[id][0];
    rlast  <= r_beat[id] == 15;
  endtask

endmodule
