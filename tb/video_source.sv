// ============================================================================
// video_source.sv : 2160p input frames for the testbench
// ============================================================================

`timescale 1ns / 1ps

module video_source (
  input  logic         clk,
  output logic [159:0] data,
  output logic         valid,
  output logic         sof,
  output logic         sol
);

  // Inputs change this long after the edge, as from a real transmitter, so
  // that a netlist never takes a new value on the edge that launched it.
  localparam realtime DRIVE_DELAY = 1.0;

  scoreboard  board;
  video_frame queue[$];

  int         row_cycles = 550;
  int         frame_id   = -1;
  int         row        = -1;
  int         word       = -1;
  bit         busy       = 0;
  bit         in_gap     = 0;
  int         idle_count = 0;

  task automatic next_cycle();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  // vin_sof and vin_sol count only with vin_valid, so idle cycles carry noise
  task automatic drive_idle();
    int noise;
    idle_count++;
    noise = video_frame::hash(idle_count, 7, 11, 13);
    valid = 0;
    sof   = noise[20];
    sol   = noise[21];
    data  = {5{noise}};
  endtask

  task automatic send(video_frame frame);
    frame_id   = frame.id;
    frame.sent = 1;
    board.frames.push_back(frame);
    board.on_send(frame);

    for (int r = 0; r < frame.rows; r++) begin
      int words = frame.row_words[r];

      for (int w = 0; w < words; w++) begin
        foreach (frame.gap_row[g])
          if (frame.gap_row[g] == r && frame.gap_word[g] == w) begin
            in_gap = 1;
            repeat (frame.gap_cycles[g]) begin
              drive_idle();
              next_cycle();
            end
            in_gap = 0;
          end
        row   = r;
        word  = w;
        valid = 1;
        sof   = r == 0 && w == 0;
        sol   = w == 0;
        data  = frame.word_data(r, w);
        if (w == 0) begin
          frame.row_time[r] = $realtime;
          if (r == 0)
            board.on_sof(frame);
        end
        next_cycle();
      end

      // horizontal blanking, at least four cycles after a long row
      word = 480;
      repeat ((row_cycles - words > 4) ? row_cycles - words : 4) begin
        drive_idle();
        next_cycle();
      end
    end

    // vertical blanking
    row  = frame.rows;
    word = 0;
    repeat (frame.vblank_cycles) begin
      drive_idle();
      next_cycle();
      word++;
    end
    frame.finished = 1;
  endtask

  initial begin
    valid = 0;
    sof   = 0;
    sol   = 0;
    data  = '0;
    forever begin
      next_cycle();
      if (queue.size() == 0) begin
        busy = 0;
        drive_idle();
      end else begin
        busy = 1;
        send(queue.pop_front());
      end
    end
  end

endmodule
