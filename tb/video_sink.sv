// ============================================================================
// video_sink.sv : 1080i raster and picture checker
// ============================================================================

`timescale 1ns / 1ps

module video_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [19:0] data,
  input  logic        de,
  input  logic        hsync,
  input  logic        vsync,
  input  logic        field
);

  localparam bit [19:0] BLANK         = {10'd512, 10'd64};
  localparam int        LINE_CLOCKS   = 2200;

  scoreboard   board;

  // first field after the release: edges that may sample its vout_vsync,
  // counted from the first edge with rst_vout_n high, and its size
  int          start_first     = 14;
  int          start_last      = 14;
  int          start_vblank    = 22;
  int          start_lines     = 540;

  // configurations the output side may take, oldest first
  int          allowed_vblank[$];
  int          allowed_lines[$];

  // raster position
  bit          armed           = 0;
  bit          locked          = 0;
  bit          first_field     = 0;
  bit          restart_failed  = 0;
  bit          wait_failed     = 0;
  int          since_release   = 0;
  int          in_reset        = 0;
  int          clock_index     = 0;
  int          line_index      = 0;
  int          parity          = 0;
  bit          active          = 0;
  bit          line_active     = 0;
  int          vblank_seen     = 0;
  int          active_lines    = 0;

  // picture
  field_record candidate[$];
  bit          alive[$];
  bit [19:0]   expected[4][1920];
  bit          picture_failed  = 0;

  // progress, read by the test
  int          fields_seen        = 0;
  int          pictures_seen      = 0;
  int          fields_after_reset = 0;
  bit          blank_used         = 0;

  // fields shown whole, every line matching, in a raster of their own height
  int          whole_frame[$];

  function automatic void expect_start(int first, int last, int vblank, int lines);
    start_first  = first;
    start_last   = last;
    start_vblank = vblank;
    start_lines  = lines;
  endfunction

  function automatic void allow(int vblank, int lines);
    allowed_vblank.push_back(vblank);
    allowed_lines.push_back(lines);
    if (lines > board.max_vout_lines)
      board.max_vout_lines = lines;
  endfunction

  function automatic void allow_only(int vblank, int lines);
    allowed_vblank.delete();
    allowed_lines.delete();
    allow(vblank, lines);
  endfunction

  function automatic int max_allowed_vblank();
    int result = 0;
    foreach (allowed_vblank[i])
      if (allowed_vblank[i] > result)
        result = allowed_vblank[i];
    return result;
  endfunction

  // ==========================================================================
  // Field boundaries
  // ==========================================================================

  function automatic void end_field();
    int found = -1;
    if (!picture_failed && !blank_used)
      foreach (candidate[i])
        if (i < 4 && alive[i] && candidate[i] != null)
          if (candidate[i].lines == active_lines) begin
            whole_frame.push_back(candidate[i].frame.id);
            break;
          end
    if (fields_after_reset == 1 && (vblank_seen != start_vblank || active_lines != start_lines)) begin
      board.error($sformatf("first field after rst_vout_n has %0d blanking and %0d active lines, not %0d and %0d",
                            vblank_seen, active_lines, start_vblank, start_lines));
      return;
    end
    foreach (allowed_vblank[i])
      if (allowed_vblank[i] == vblank_seen && allowed_lines[i] == active_lines)
        found = i;
    if (found < 0) begin
      board.error($sformatf("output field with %0d blanking and %0d active lines matches no configuration",
                            vblank_seen, active_lines));
      return;
    end
    for (int i = 0; i < found; i++) begin
      void'(allowed_vblank.pop_front());
      void'(allowed_lines.pop_front());
    end
  endfunction

  function automatic void start_field();
    fields_seen++;
    fields_after_reset++;
    line_index     = 0;
    blank_used     = 0;
    active         = 0;
    active_lines   = 0;
    vblank_seen    = 0;
    picture_failed = 0;
    board.candidates(parity, candidate);
    alive.delete();
    foreach (candidate[i])
      alive.push_back(1);
    board.set_shown(parity, candidate, alive);
  endfunction

  function automatic void load_line(int line);
    foreach (candidate[i]) begin
      field_record record = candidate[i];
      if (i >= 4)
        break;
      for (int j = 0; j < 640; j++) begin
        bit [63:0] word;
        if (record == null)
          word = {4'h0, BLANK, BLANK, BLANK};
        else
          word = board.dram_word(board.display_address(record, line, j));
        expected[i][3 * j]     = word[19:0];
        expected[i][3 * j + 1] = word[39:20];
        expected[i][3 * j + 2] = word[59:40];
      end
    end
  endfunction

  // ==========================================================================
  // Line start
  // ==========================================================================

  function automatic void line_start();
    if (vsync === 1'b1) begin
      if (!first_field) begin
        if (!active)
          board.error($sformatf("vout_vsync at line %0d of a field before its active lines", line_index));
        else
          end_field();
        parity = 1 - parity;
      end
      first_field = 0;
      start_field();
      line_active = 0;
      return;
    end

    line_index++;
    if (!active) begin
      if (de === 1'b1) begin
        active       = 1;
        vblank_seen  = line_index;
        active_lines = 1;
      end else if (line_index > max_allowed_vblank()) begin
        board.error($sformatf("output field has more than %0d blanking lines (loaded VBLANK %0d)",
                              line_index - 1, max_allowed_vblank()));
        locked = 0;
      end
    end else begin
      if (de === 1'b1)
        active_lines++;
      else begin
        board.error($sformatf("active lines ended after %0d lines without vout_vsync", active_lines));
        locked = 0;
      end
    end
    line_active = de === 1'b1;
    if (line_active)
      load_line(active_lines - 1);
  endfunction

  // ==========================================================================
  // Every clock
  // ==========================================================================

  function automatic void check_pixel();
    bit any = 0;
    foreach (candidate[i]) begin
      if (i >= 4 || !alive[i])
        continue;
      if (data === expected[i][clock_index])
        any = 1;
      else if (data === BLANK && board.blank_allowed($realtime)) begin
        any        = 1;
        blank_used = 1;
      end else
        alive[i] = 0;
    end
    if (!any && !picture_failed) begin
      string shown = "a blank field";
      if (candidate[0] != null)
        shown = $sformatf("the field of frame %0d", candidate[0].frame.id);
      picture_failed = 1;
      board.error($sformatf("parity %0d line %0d pixel %0d: vout_data %05h, expected %05h from %s", parity,
                            active_lines - 1, clock_index, data, expected[0][clock_index], shown));
    end
    if (clock_index == 1919 && active_lines == 1) begin
      board.set_shown(parity, candidate, alive);
      if (candidate[0] != null)
        if (!picture_failed)
          pictures_seen++;
    end
  endfunction

  // cleared when test mode takes vout_clk away
  bit          watching        = 1;

  always @(posedge clk) begin
    if (board != null && watching)
      check_clock();
  end

  function automatic void check_clock();
    if (rst_n !== 1'b1) begin
      // an output flop without reset shows blank after one edge
      armed              = 1;
      locked             = 0;
      since_release      = 0;
      restart_failed     = 0;
      wait_failed        = 0;
      fields_after_reset = 0;
      in_reset++;
      if (in_reset > 1 && (de !== 1'b0 || hsync !== 1'b0 || vsync !== 1'b0 || field !== 1'b0 || data !== BLANK))
        board.error($sformatf("vout_de %b, hsync %b, vsync %b, field %b, vout_data %05h while rst_vout_n is asserted",
                              de, hsync, vsync, field, data));
    end else if (armed) begin
      in_reset = 0;
      since_release++;
      if (since_release == 1) begin
        board.record_clear_time = $realtime;
        board.shown[0].delete();
        board.shown[1].delete();
        allowed_vblank.push_front(start_vblank);
        allowed_lines.push_front(start_lines);
      end
      if (!locked) begin
        if (vsync === 1'b1) begin
          locked      = 1;
          clock_index = 0;
          first_field = 1;
          parity      = int'(field === 1'b1);
          if (since_release < start_first || since_release > start_last)
            board.error($sformatf("first vout_vsync on edge %0d after the rst_vout_n release, expected %0d to %0d",
                                  since_release, start_first, start_last));
          if (field !== 1'b0)
            board.error("first field after rst_vout_n is not a top field");
          line_start();
        end else begin
          if (since_release == start_last + 1 && !restart_failed) begin
            board.error($sformatf("no vout_vsync by edge %0d after the rst_vout_n release", start_last));
            restart_failed = 1;
          end
          if ((de !== 1'b0 || hsync !== 1'b0 || field !== 1'b0 || data !== BLANK) && !wait_failed) begin
            wait_failed = 1;
            board.error($sformatf("vout_de %b, hsync %b, field %b, vout_data %05h before the first field", de, hsync,
                                  field, data));
          end
        end
      end else begin
        clock_index++;
        if (clock_index == LINE_CLOCKS) begin
          clock_index = 0;
          line_start();
        end
      end

      if (locked) begin
        if (hsync !== (clock_index >= 2008 && clock_index <= 2051))
          board.error($sformatf("vout_hsync %b at clock %0d", hsync, clock_index));
        if (vsync !== (line_index == 0))
          board.error($sformatf("vout_vsync %b at clock %0d of line %0d", vsync, clock_index, line_index));
        if (field !== 1'(parity))
          board.error($sformatf("vout_field %b in a field of parity %0d", field, parity));
        if (de !== (line_active && clock_index < 1920))
          board.error($sformatf("vout_de %b at clock %0d of line %0d", de, clock_index, line_index));
        if (de !== 1'b1 && data !== BLANK)
          board.error($sformatf("vout_data %05h outside the active picture", data));
        if (de === 1'b1 && line_active && clock_index < 1920)
          check_pixel();
      end
    end
  endfunction

endmodule
