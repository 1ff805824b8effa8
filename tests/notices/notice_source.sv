// ============================================================================
// notice_source.sv : flat-frame video source
// ============================================================================

`timescale 1ns / 1ps

module notice_source
  import notice_pkg::*;
(
  input  logic         clk,
  output logic [159:0] data,
  output logic         valid,
  output logic         sof,
  output logic         sol
);

  localparam int      ROW_WORDS   = 480;
  localparam int      ROW_CYCLES  = 550;
  localparam realtime DRIVE_DELAY = 1.0;

  int      queue_id[$];
  int      queue_rows[$];
  int      queue_period[$];

  bit      busy = 0;
  realtime sof_time[int];

  initial begin
    valid = 1'b0;
    sof   = 1'b0;
    sol   = 1'b0;
    data  = '0;
  end

  // A frame takes period vin_clk cycles from its vin_sof to the next
  // frame's, of which rows rows of ROW_CYCLES carry words
  function automatic void send(int id, int rows, int period);
    queue_id.push_back(id);
    queue_rows.push_back(rows);
    queue_period.push_back(period);
  endfunction

  function automatic bit idle();
    return !busy && queue_id.size() == 0;
  endfunction

  // Inputs change 1 ns after the edge, so that a netlist never takes a new
  // value on the edge that launched it
  task automatic next_cycle();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  initial
    forever begin
      next_cycle();
      if (queue_id.size() == 0) begin
        busy  = 0;
        valid = 1'b0;
        sof   = 1'b0;
        sol   = 1'b0;
      end else begin
        busy = 1;
        send_frame(queue_id.pop_front(), queue_rows.pop_front(), queue_period.pop_front());
      end
    end

  task automatic send_frame(int id, int rows, int period);
    for (int cycle = 0; cycle < period; cycle++) begin
      int row  = cycle / ROW_CYCLES;
      int word = cycle % ROW_CYCLES;
      if (cycle > 0)
        next_cycle();
      if (row < rows && word < ROW_WORDS) begin
        valid = 1'b1;
        sof   = row == 0 && word == 0;
        sol   = word == 0;
        data  = {8{frame_pixel(id % CODES)}};
        if (word == 0 && row == 0)
          sof_time[id] = $realtime;
      end else begin
        valid = 1'b0;
        sof   = 1'b0;
        sol   = 1'b0;
      end
    end
  endtask

endmodule
