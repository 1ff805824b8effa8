// ============================================================================
// notice_pkg.sv : pixel codes and records of the notice bench
// ============================================================================

package notice_pkg;

  // A frame's pixels are flat at one luma level chosen by its code, and
  // every level differs from the next by more than a blend can bridge
  localparam int       CODES          = 9;
  localparam int       LEVEL_FIRST    = 96;
  localparam int       LEVEL_STEP     = 96;
  localparam bit [9:0] CHROMA         = 10'd512;
  localparam bit [9:0] BLANK_Y        = 10'd64;
  localparam bit [9:0] UNWRITTEN_Y    = 10'd24;

  localparam int       CODE_BLANK     = -1;
  localparam int       CODE_UNWRITTEN = -2;
  localparam int       CODE_OTHER     = -3;

  localparam int       LINE_BURSTS    = 40;
  localparam int       LINE_WORDS     = 640;
  localparam int       LINE_BYTES     = 8192;
  localparam int       BURST_BYTES    = 128;

  // One write burst whose address and sixteen beats have been taken
  typedef struct {
    int      buffer;
    int      line;
    int      burst;
    int      code;
    bit      aligned;
    realtime time_taken;
  } write_entry_t;

  // One write response taken by the master
  typedef struct {
    int      buffer;
    int      line;
    int      burst;
    bit      okay;
    realtime time_taken;
  } response_entry_t;

  // One output read burst (ID 1)
  typedef struct {
    int      buffer;
    int      line;
    int      burst;
    realtime time_taken;
  } read_entry_t;

  // One output field as the pins showed it
  typedef struct {
    int             parity;
    realtime        start;
    realtime        finish;
    int             lines;
    int             pixels;
    int             blank;
    int             foreign;
    bit [CODES-1:0] codes;
  } shown_field_t;

  function automatic bit [9:0] level(int code);
    return 10'(LEVEL_FIRST + LEVEL_STEP * code);
  endfunction

  function automatic bit [19:0] frame_pixel(int code);
    return {CHROMA, level(code)};
  endfunction

  function automatic int pixel_code(bit [19:0] pixel);
    int luma = int'(pixel[9:0]);
    if (pixel[19:10] != CHROMA)
      return CODE_OTHER;
    if (pixel[9:0] == BLANK_Y)
      return CODE_BLANK;
    if (pixel[9:0] == UNWRITTEN_Y)
      return CODE_UNWRITTEN;
    if (luma < LEVEL_FIRST || (luma - LEVEL_FIRST) % LEVEL_STEP != 0 || (luma - LEVEL_FIRST) / LEVEL_STEP >= CODES)
      return CODE_OTHER;
    return (luma - LEVEL_FIRST) / LEVEL_STEP;
  endfunction

  // A word holds three pixels in bits 59 .. 0 and zeros above
  function automatic int word_code(bit [63:0] word);
    int code = pixel_code(word[19:0]);
    if (word[63:60] != 4'h0 || pixel_code(word[39:20]) != code || pixel_code(word[59:40]) != code)
      return CODE_OTHER;
    return code;
  endfunction

  function automatic bit [63:0] code_word(int code);
    bit [19:0] pixel = (code >= 0) ? frame_pixel(code) : {CHROMA, UNWRITTEN_Y};
    return {4'h0, pixel, pixel, pixel};
  endfunction

endpackage
