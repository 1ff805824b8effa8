// ============================================================================
// field_control_tb.sv : frame activation across an input flush
// ============================================================================

`timescale 1ns / 1ps

module field_control_tb;

  localparam int ROWS        = 4;
  localparam int QUIET       = 20;
  localparam int START_MAX   = 8;
  localparam int RECORD_WAIT = 33;

  logic        clk;
  logic        rst_n;
  logic        frame_begin;
  logic        row_begin;
  logic        frame_whole;
  logic        input_lost;
  logic [11:0] write_row;
  logic [2:0]  write_slot;
  logic        line_done;
  logic        writer_idle;
  logic        record_update;

  logic [15:0] steer_y;
  logic [15:0] steer_c;
  logic [11:0] frame_rows;
  logic        line_go;
  logic [1:0]  line_pair_base;
  logic        line_clamped;
  logic        line_abort;
  logic        last_row_done;
  logic        line_start;
  logic [9:0]  line_number;
  logic        line_parity;
  logic        line_blend;
  logic [2:0]  line_buffer;
  logic        line_last;
  logic [9:0]  line_count;
  logic        field_start;
  logic        field_parity;
  logic        field_blend;
  logic [2:0]  field_prev_buffer;
  logic [9:0]  field_lines;
  logic        field_cut;
  logic [9:0]  next_line_number;
  logic        field_dropped_pulse;

  field_control u_dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .free_clk            (clk),
    .free_rst_n          (rst_n),
    .cfg_enable          (1'b1),
    .cfg_blend_en        (1'b0),
    .cfg_frame_rows      (12'(ROWS)),
    .cfg_steer_y         (16'h3040),
    .cfg_steer_c         (16'h2060),
    .steer_y             (steer_y),
    .steer_c             (steer_c),
    .frame_begin         (frame_begin),
    .row_begin           (row_begin),
    .frame_whole         (frame_whole),
    .input_lost          (input_lost),
    .write_row           (write_row),
    .write_slot          (write_slot),
    .frame_rows          (frame_rows),
    .line_go             (line_go),
    .line_pair_base      (line_pair_base),
    .line_clamped        (line_clamped),
    .line_abort          (line_abort),
    .last_row_done       (last_row_done),
    .line_done           (line_done),
    .line_start          (line_start),
    .line_number         (line_number),
    .line_parity         (line_parity),
    .line_blend          (line_blend),
    .line_buffer         (line_buffer),
    .line_last           (line_last),
    .line_count          (line_count),
    .field_start         (field_start),
    .field_parity        (field_parity),
    .field_blend         (field_blend),
    .field_prev_buffer   (field_prev_buffer),
    .field_lines         (field_lines),
    .field_cut           (field_cut),
    .next_line_number    (next_line_number),
    .prev_ready          (1'b1),
    .writer_idle         (writer_idle),
    .record_update       (record_update),
    .record              (16'h0000),
    .done_update         (1'b0),
    .done_complete       (1'b0),
    .done_buffer         (3'd0),
    .done_parity         (1'b0),
    .wdata_flush         (1'b0),
    .wcmd_flush          (1'b0),
    .write_active        (1'b1),
    .field_dropped_pulse (field_dropped_pulse)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  // ==========================================================================
  // Output counts
  // ==========================================================================

  int   errors;
  int   field_starts;
  int   line_starts;
  int   field_cuts;
  int   line_aborts;
  int   overruns;
  logic started_parity;

  always @(posedge clk) begin
    if (rst_n) begin
      if (field_start) begin
        field_starts++;
        started_parity = field_parity;
      end
      if (line_go) begin
        line_starts++;
      end
      if (field_cut) begin
        field_cuts++;
      end
      if (line_abort) begin
        line_aborts++;
      end
      if (field_dropped_pulse) begin
        overruns++;
      end
    end
  end

  function automatic void clear_counts();
    field_starts = 0;
    line_starts  = 0;
    field_cuts   = 0;
    line_aborts  = 0;
  endfunction

  function automatic void expect_count(string name, string what, int count, int expected);
    if (count != expected) begin
      $error("%s: %0d %s, expected %0d", name, count, what, expected);
      errors++;
    end
  endfunction

  // ==========================================================================
  // Row store events
  // ==========================================================================

  // Inputs change 1 ns after the edge, and a pulse lasts one cycle.
  task automatic tick(int cycles = 1);
    repeat (cycles) begin
      @(posedge clk);
    end
    #1;
  endtask

  task automatic begin_row(int row, bit lost = 1'b0);
    write_row   = 12'(row);
    write_slot  = 3'(row % 6);
    row_begin   = 1'b1;
    frame_begin = row == 0;
    input_lost  = lost;
    tick();
    row_begin   = 1'b0;
    frame_begin = 1'b0;
    input_lost  = 1'b0;
  endtask

  task automatic wait_line(string name);
    for (int waited = 0; waited < START_MAX && line_starts == 0; waited++) begin
      tick();
    end
    expect_count(name, "line starts", line_starts, 1);
  endtask

  // The field of a new frame starts, and its only line starts once its
  // last row has begun.
  task automatic frame_with_line(string name, bit parity);
    clear_counts();
    begin_row(0);
    for (int waited = 0; waited < START_MAX && field_starts == 0; waited++) begin
      tick();
    end
    expect_count(name, "field starts", field_starts, 1);
    if (field_starts == 1 && started_parity !== parity) begin
      $error("%s: field parity %b, expected %b", name, started_parity, parity);
      errors++;
    end
    for (int row = 1; row < ROWS; row++) begin
      begin_row(row);
    end
    frame_whole = 1'b1;
    tick();
    frame_whole = 1'b0;
    wait_line(name);
    clear_counts();
  endtask

  task automatic finish_line();
    line_done = 1'b1;
    tick();
    line_done = 1'b0;
  endtask

  // Reset, a top field run to its end, then a bottom field with its line
  // in progress. Rows 0 and 1 of the next frame leave that line's rows 2
  // and 3 alone.
  task automatic bottom_in_progress(string name);
    rst_n = 1'b0;
    tick(2);
    rst_n = 1'b1;
    tick(RECORD_WAIT);
    record_update = 1'b1;
    tick();
    record_update = 1'b0;
    frame_with_line({name, ", top field"}, 1'b0);
    finish_line();
    tick(2);
    frame_with_line({name, ", bottom field"}, 1'b1);
  endtask

  task automatic expect_quiet(string name, int starts, int cuts, int aborts);
    tick(QUIET);
    expect_count(name, "field starts", field_starts, starts);
    expect_count(name, "line starts", line_starts, 0);
    expect_count(name, "field cuts", field_cuts, cuts);
    expect_count(name, "line aborts", line_aborts, aborts);
    clear_counts();
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  initial begin
    errors        = 0;
    overruns      = 0;
    rst_n         = 1'b0;
    frame_begin   = 1'b0;
    row_begin     = 1'b0;
    frame_whole   = 1'b0;
    input_lost    = 1'b0;
    write_row     = '0;
    write_slot    = '0;
    line_done     = 1'b0;
    writer_idle   = 1'b1;
    record_update = 1'b0;
    clear_counts();

    // held frame, no flush
    bottom_in_progress("held frame");
    begin_row(0);
    expect_quiet("held frame while the field runs", 0, 0, 0);
    finish_line();
    for (int waited = 0; waited < START_MAX && field_starts == 0; waited++) begin
      tick();
    end
    expect_count("held frame", "field starts", field_starts, 1);
    if (field_starts == 1 && started_parity !== 1'b0) begin
      $error("held frame: field parity %b, expected 0", started_parity);
      errors++;
    end

    // Flush in the activation cycle. The dropped frame still counts for
    // the parity of the next one.
    bottom_in_progress("flush at activation");
    begin_row(0);
    finish_line();
    input_lost = 1'b1;
    tick();
    input_lost = 1'b0;
    expect_quiet("flush at activation", 0, 0, 0);
    frame_with_line("frame after the dropped one", 1'b1);

    // frame start in the flush cycle
    bottom_in_progress("frame start with the flush");
    begin_row(0, 1'b1);
    expect_quiet("frame start with the flush", 0, 1, 1);

    // flush in the field's last cycle
    bottom_in_progress("flush before activation");
    begin_row(0);
    line_done  = 1'b1;
    input_lost = 1'b1;
    tick();
    line_done  = 1'b0;
    input_lost = 1'b0;
    expect_quiet("flush before activation", 0, 1, 1);

    // flush in the cycle after activation
    bottom_in_progress("flush after activation");
    begin_row(0);
    finish_line();
    tick();
    input_lost = 1'b1;
    tick();
    input_lost = 1'b0;
    expect_quiet("flush after activation", 0, 0, 1);

    expect_count("all cases", "overruns", overruns, 0);
    $display("field_control_tb: %0d errors", errors);
    if (errors != 0) begin
      $fatal(1, "field_control_tb: FAIL");
    end
    $display("field_control_tb: PASS");
    $finish;
  end

endmodule
