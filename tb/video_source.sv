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

  scoreboard  board;
  video_frame queue[$];

  int         row_cycles = 550;
  int         frame_id   = -1;
  int         row        = -1;
  int         word       = -1;
  bit         busy       = 0;
  int         idle_count = 0;

  // vin_sof and vin_sol count only with vin_valid, so idle cycles carry noise
  task automatic drive_idle();
    int noise;
    idle_count++;
    noise = video_frame::hash(idle_count, 7, 11, 13);
    valid <= 0;
    sof   <= noise[20];
    sol   <= noise[21];
    data  <= {5{noise}};
  endtask

  task automatic send(video_frame frame);
    frame_id   = frame.id;
    frame.sent = 1;
    board.frames.push_back(frame);

    for (int r = 0; r < frame.rows; r++) begin
      for (int w = 0; w < 480; w++) begin
        foreach (frame.gap_row[g])
          if (frame.gap_row[g] == r && frame.gap_word[g] == w)
            repeat (frame.gap_cycles[g]) begin
              drive_idle();
              @(posedge clk);
            end
        row   = r;
        word  = w;
        valid <= 1;
        sof   <= r == 0 && w == 0;
        sol   <= w == 0;
        data  <= frame.word_data(r, w);
        if (w == 0) begin
          frame.row_time[r] = $realtime;
          if (r == 0)
            board.on_sof(frame);
        end
        @(posedge clk);
      end

      // horizontal blanking
      word = 480;
      repeat (row_cycles - 480) begin
        drive_idle();
        @(posedge clk);
      end
    end

    // vertical blanking
    row  = frame.rows;
    word = 0;
    repeat (frame.vblank_cycles) begin
      drive_idle();
      @(posedge clk);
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
      @(posedge clk);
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
