// ============================================================================
// notice_memory.sv : AXI4 DRAM model with held, late and failed responses
// ============================================================================

`timescale 1ns / 1ps

module notice_memory
  import notice_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [1:0]  awid,
  input  logic [31:0] awaddr,
  input  logic [7:0]  awlen,
  input  logic [2:0]  awsize,
  input  logic [1:0]  awburst,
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
  input  logic        arvalid,
  output logic        arready,

  output logic [1:0]  rid,
  output logic [63:0] rdata,
  output logic [1:0]  rresp,
  output logic        rlast,
  output logic        rvalid,
  input  logic        rready
);

  localparam int RESPONSE_DELAY = 4;
  localparam int READ_DELAY     = 6;
  localparam int LATE_DELAY     = 4000;

  // ==========================================================================
  // Settings from the test
  // ==========================================================================

  bit [31:0] fb_base   = 32'h0100_0000;
  bit [31:0] fb_stride = 32'h0010_0000;

  // Responses of bursts of frame code hold_code from burst index hold_from
  // (line * 40 + burst) on are held back until release_held() is called
  int        hold_code = -1;
  int        hold_from = 0;

  // The next read_errors read beats carry RRESP SLVERR, and the next
  // late_reads output read bursts return LATE_DELAY cycles late
  int        read_errors = 0;
  int        late_reads  = 0;

  // WREADY falls for stall_cycles cycles once stall_beats beats of the burst
  // of frame code stall_code at burst index stall_burst have been taken
  int        stall_code   = -1;
  int        stall_burst  = 0;
  int        stall_beats  = 8;
  int        stall_cycles = 0;

  // ==========================================================================
  // State
  // ==========================================================================

  bit [63:0]       words[bit [28:0]];
  longint          cycle = 0;

  bit [31:0]       aw_queue[$];
  bit [63:0]       beat_queue[$];
  int              beat_index = 0;

  write_entry_t    response_queue[$];
  bit              response_held[$];
  longint          response_due[$];
  write_entry_t    response_sent;

  bit [31:0]       read_address[$];
  bit [1:0]        read_id[$];
  longint          read_due[$];
  int              read_beat = 0;

  // Logs that the bench drains on every mem_clk edge
  write_entry_t    write_log[$];
  response_entry_t response_log[$];
  read_entry_t     read_log[$];
  string           complaints[$];

  int              reads_open = 0;

  int              stall_left  = 0;
  realtime         stall_start = 0;

  // Edge of the last write response taken
  realtime         response_time = 0;

  function automatic void complain(string text);
    complaints.push_back(text);
  endfunction

  // ==========================================================================
  // Addresses
  // ==========================================================================

  function automatic void locate(bit [31:0] address, output int buffer, output int line, output int burst,
                                 output bit aligned);
    bit [31:0] offset    = address - fb_base;
    bit [31:0] in_buffer = offset % fb_stride;
    buffer  = int'(offset / fb_stride);
    line    = int'(in_buffer / LINE_BYTES);
    burst   = int'((in_buffer % LINE_BYTES) / BURST_BYTES);
    aligned = in_buffer % BURST_BYTES == 0 && burst < LINE_BURSTS && buffer < 6;
  endfunction

  function automatic int stored_code(bit [31:0] address);
    if (!words.exists(address[31:3]))
      return CODE_UNWRITTEN;
    return word_code(words[address[31:3]]);
  endfunction

  // Words of a code in one stored line of a buffer
  function automatic int line_words(int buffer, int line, int code);
    bit [31:0] start = fb_base + 32'(buffer) * fb_stride + 32'(line) * LINE_BYTES;
    int        count = 0;
    for (int j = 0; j < LINE_WORDS; j++)
      count += int'(stored_code(start + 32'(8 * j)) == code);
    return count;
  endfunction

  function automatic void clear();
    words.delete();
  endfunction

  function automatic int held_pending();
    int count = 0;
    foreach (response_held[i])
      count += int'(response_held[i]);
    return count;
  endfunction

  function automatic void release_held();
    foreach (response_held[i])
      response_held[i] = 0;
    hold_code = -1;
  endfunction

  // ==========================================================================
  // Channels
  // ==========================================================================

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abandon();
      awready <= 1'b0;
      wready  <= 1'b0;
      arready <= 1'b0;
      bvalid  <= 1'b0;
      bid     <= 2'd0;
      bresp   <= 2'd0;
      rvalid  <= 1'b0;
      rid     <= 2'd0;
      rdata   <= '0;
      rresp   <= 2'd0;
      rlast   <= 1'b0;
    end else begin
      cycle++;
      if (stall_left > 0)
        stall_left--;
      take_address_write();
      take_write_data();
      pair_bursts();
      take_response();
      take_address_read();
      drive_response();
      drive_read_data();
      awready <= 1'b1;
      wready  <= stall_left == 0;
      arready <= 1'b1;
    end
  end

  // The controller is reset with the link, and drops what it holds
  function automatic void abandon();
    aw_queue.delete();
    beat_queue.delete();
    beat_index = 0;
    response_queue.delete();
    response_held.delete();
    response_due.delete();
    read_address.delete();
    read_id.delete();
    read_due.delete();
    read_beat  = 0;
    reads_open = 0;
    stall_left = 0;
  endfunction

  task automatic take_address_write();
    if (awvalid !== 1'b1 || awready !== 1'b1)
      return;
    if (awid !== 2'd0 || awlen !== 8'd15 || awsize !== 3'd3 || awburst !== 2'b01)
      complain($sformatf("write burst with ID %0d, length %0d, size %0d, type %0d", awid, awlen, awsize, awburst));
    aw_queue.push_back(awaddr);
  endtask

  task automatic take_write_data();
    if (wvalid !== 1'b1 || wready !== 1'b1)
      return;
    if (wstrb !== 8'hFF)
      complain($sformatf("WSTRB 0x%02h", wstrb));
    if (wlast !== (beat_index == 15))
      complain($sformatf("WLAST %b on beat %0d", wlast, beat_index));
    beat_queue.push_back(wdata);
    beat_index = (beat_index + 1) % 16;
    check_stall(wdata);
  endtask

  // The beats taken belong to the oldest burst address not yet paired,
  // since the master sends each address before its beats
  function automatic void check_stall(bit [63:0] word);
    int position = (beat_queue.size() - 1) / 16;
    int buffer;
    int line;
    int burst;
    bit aligned;
    if (stall_code < 0 || beat_index != stall_beats || position >= aw_queue.size() ||
        word_code(word) != stall_code)
      return;
    locate(aw_queue[position], buffer, line, burst, aligned);
    if (line * LINE_BURSTS + burst != stall_burst)
      return;
    stall_left  = stall_cycles;
    stall_start = $realtime;
    stall_code  = -1;
  endfunction

  task automatic pair_bursts();
    while (aw_queue.size() > 0 && beat_queue.size() >= 16) begin
      bit [31:0]    address = aw_queue.pop_front();
      write_entry_t entry;
      int           code;
      locate(address, entry.buffer, entry.line, entry.burst, entry.aligned);
      for (int beat = 0; beat < 16; beat++) begin
        bit [63:0] word = beat_queue.pop_front();
        words[29'(address[31:3] + 29'(beat))] = word;
        if (beat == 0)
          code = word_code(word);
        else if (word_code(word) != code)
          code = CODE_OTHER;
      end
      entry.code       = code;
      entry.time_taken = $realtime;
      if (!entry.aligned)
        complain($sformatf("write burst at 0x%08h lies outside the buffers or is not aligned", address));
      write_log.push_back(entry);
      response_queue.push_back(entry);
      response_held.push_back(hold_code >= 0 && code == hold_code &&
                              entry.line * LINE_BURSTS + entry.burst >= hold_from);
      response_due.push_back(cycle + longint'(RESPONSE_DELAY));
    end
  endtask

  task automatic take_response();
    response_entry_t entry;
    if (bvalid !== 1'b1 || bready !== 1'b1)
      return;
    entry.buffer     = response_sent.buffer;
    entry.line       = response_sent.line;
    entry.burst      = response_sent.burst;
    entry.okay       = bresp == 2'b00;
    entry.time_taken = $realtime;
    response_log.push_back(entry);
    response_time = $realtime;
    bvalid <= 1'b0;
  endtask

  // One response at a time; a held one blocks the rest, as IDs are equal
  task automatic drive_response();
    if (bvalid === 1'b1 && bready !== 1'b1)
      return;
    if (response_queue.size() == 0 || response_held[0] || response_due[0] > cycle)
      return;
    response_sent = response_queue.pop_front();
    void'(response_held.pop_front());
    void'(response_due.pop_front());
    bvalid <= 1'b1;
    bid    <= 2'd0;
    bresp  <= 2'b00;
  endtask

  task automatic take_address_read();
    read_entry_t entry;
    bit          aligned;
    longint      due;
    if (arvalid !== 1'b1 || arready !== 1'b1)
      return;
    if (arlen !== 8'd15 || arsize !== 3'd3 || arburst !== 2'b01)
      complain($sformatf("read burst with length %0d, size %0d, type %0d", arlen, arsize, arburst));
    due = cycle + longint'(READ_DELAY);
    if (arid == 2'd1 && late_reads > 0) begin
      due += longint'(LATE_DELAY);
      late_reads--;
    end
    read_address.push_back(araddr);
    read_id.push_back(arid);
    read_due.push_back(due);
    reads_open++;
    if (arid == 2'd1) begin
      locate(araddr, entry.buffer, entry.line, entry.burst, aligned);
      entry.time_taken = $realtime;
      if (!aligned)
        complain($sformatf("output read at 0x%08h lies outside the buffers or is not aligned", araddr));
      read_log.push_back(entry);
    end
  endtask

  task automatic drive_read_data();
    bit [31:0] address;
    if (rvalid === 1'b1 && rready !== 1'b1)
      return;
    if (read_address.size() == 0 || read_due[0] > cycle) begin
      rvalid <= 1'b0;
      return;
    end
    address = read_address[0] + 32'(8 * read_beat);
    rvalid  <= 1'b1;
    rid     <= read_id[0];
    rresp   <= (read_errors > 0) ? 2'b10 : 2'b00;
    rlast   <= read_beat == 15;
    rdata   <= words.exists(address[31:3]) ? words[address[31:3]] : code_word(CODE_UNWRITTEN);
    if (read_errors > 0)
      read_errors--;
    if (read_beat == 15) begin
      void'(read_address.pop_front());
      void'(read_id.pop_front());
      void'(read_due.pop_front());
      read_beat = 0;
      reads_open--;
    end else
      read_beat++;
  endtask

endmodule
