// ============================================================================
// notice_sink.sv : output field monitor
// ============================================================================

`timescale 1ns / 1ps

module notice_sink
  import notice_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [19:0] data,
  input  logic        de,
  input  logic        hsync,
  input  logic        vsync,
  input  logic        field
);

  localparam int LINE_CLOCKS  = 2200;
  localparam int HSYNC_COLUMN = 2008;

  int           lines_per_field = 1;
  int           lines_seen      = 0;
  int           line_starts     = 0;
  int           fields_seen     = 0;
  int           column          = -1;

  // Edge on which the pins began clock 0 of the latest line
  realtime      clock_zero_time = 0;
  realtime      last_edge       = 0;

  shown_field_t shown[$];
  shown_field_t current;
  bit           open       = 0;
  bit           de_last    = 0;
  bit           hsync_last = 0;
  bit           vsync_last = 0;

  function automatic void begin_field(int parity);
    current.parity  = parity;
    current.start   = $realtime;
    current.finish  = 0;
    current.lines   = 0;
    current.pixels  = 0;
    current.blank   = 0;
    current.foreign = 0;
    current.codes   = '0;
    open            = 1;
  endfunction

  function automatic void end_field();
    current.finish = $realtime;
    shown.push_back(current);
    open = 0;
  endfunction

  function automatic void take_pixel(bit [19:0] pixel);
    int code = pixel_code(pixel);
    current.pixels++;
    if (code == CODE_BLANK)
      current.blank++;
    else if (code < 0)
      current.foreign++;
    else
      current.codes[code] = 1'b1;
  endfunction

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      open       = 0;
      column     = -1;
      de_last    = 0;
      hsync_last = 0;
      vsync_last = 0;
    end else begin
      // clock 0 of each line, counted from the line sync
      if (column >= 0)
        column = (column + 1) % LINE_CLOCKS;
      if (hsync === 1'b1 && !hsync_last) begin
        lines_seen++;
        column = HSYNC_COLUMN;
      end
      if (column == 0) begin
        line_starts++;
        clock_zero_time = last_edge;
      end
      if (vsync === 1'b1 && !vsync_last) begin
        if (open)
          end_field();
        fields_seen++;
        begin_field(int'(field === 1'b1));
      end
      if (open && de === 1'b1)
        take_pixel(data);
      if (open && de !== 1'b1 && de_last) begin
        current.lines++;
        if (current.lines == lines_per_field)
          end_field();
      end
      de_last    = de === 1'b1;
      hsync_last = hsync === 1'b1;
      vsync_last = vsync === 1'b1;
    end
    last_edge = $realtime;
  end

endmodule
