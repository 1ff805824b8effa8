// ============================================================================
// scoreboard.sv : frame, field, DRAM and display bookkeeping
// ============================================================================

`ifndef SCOREBOARD_SV
`define SCOREBOARD_SV

`timescale 1ns / 1ps

typedef class field_record;

typedef enum int {
  MUST_COMPLETE,
  MUST_CUT,
  EITHER
} outcome_t;

// ============================================================================
// One input frame as sent
// ============================================================================

class video_frame;

  int          id;
  int          rows;
  bit [19:0]   pixels[][3840];
  int          row_words[];
  bit [9:0]    stored[][dnc_model::STORED_SAMPLES];

  // core configuration in force at its start
  bit          enable        = 1;
  bit          blend_en      = 1;
  int          s0_y          = 64;
  int          s1_y          = 48;
  int          s0_c          = 96;
  int          s1_c          = 32;

  // expectations
  outcome_t    outcome       = MUST_COMPLETE;
  bit          sof_uncertain = 0;
  int          parity_expect = -1;

  // source timing
  int          vblank_cycles = 1300;
  int          gap_row[$];
  int          gap_word[$];
  int          gap_cycles[$];
  realtime     sof_time      = 0;
  realtime     row_time[];
  bit          sent          = 0;
  bit          finished      = 0;

  field_record field;

  function new(int id, int rows, int seed, bit sharp = 0);
    bit [19:0] row[3840];
    this.id   = id;
    this.rows = rows;
    row_time  = new[rows];
    pixels    = new[rows];
    row_words = new[rows];
    foreach (row_words[r])
      row_words[r] = 480;
    for (int r = 0; r < rows; r++) begin
      for (int x = 0; x < 3840; x++)
        row[x] = sharp ? sharp_pattern(seed, id, r, x) : pattern(seed, id, r, x);
      pixels[r] = row;
    end
  endfunction

  function void add_gap(int row, int word, int cycles);
    gap_row.push_back(row);
    gap_word.push_back(word);
    gap_cycles.push_back(cycles);
  endfunction

  // Words past 479 of a long row carry noise, which the block must drop
  function bit [159:0] word_data(int row, int word);
    bit [159:0] data;
    for (int p = 0; p < 8; p++) begin
      bit [19:0] pixel;
      if (word < 480)
        pixel = pixels[row][8 * word + p];
      else
        pixel = 20'(hash(id, row, word, p));
      data[20 * p +: 20] = pixel;
    end
    return data;
  endfunction

  static function int hash(int a, int b, int c, int d);
    int unsigned h;
    h = a * 32'h9E3779B1 ^ b * 32'h85EBCA77 ^ c * 32'hC2B2AE3D ^ d * 32'h27D4EB2F;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A2D39;
    h = h ^ (h >> 15);
    return int'(h & 32'h7FFF_FFFF);
  endfunction

  // Eight regions of 480 columns, each with its own structure, moving two
  // columns a frame so that the temporal match finds a non-zero offset.
  static function bit [19:0] pattern(int seed, int frame, int row, int x);
    int region = x / 480;
    int motion = 2 * frame;
    int noise  = hash(seed, frame, row, x);
    int y;
    int c;

    case (region)
      0:       y = 300 + (frame % 4) * 5;
      1:       y = (((x + motion) / 12) % 2 == 1) ? 760 : 180;
      2:       y = (row % 3 == 0) ? 820 : 140;
      3:       y = ((((x + motion) + 2 * row) >> 3) % 2 == 1) ? 900 : 100;
      4:       y = 64 + noise % 877;
      5:       y = 64 + (2 * x + 5 * row + frame) % 880;
      6:       y = (((x + 4000 - motion - 3 * row) >> 4) % 2 == 1) ? 1023 : 0;
      default: y = 400 + (((((x + motion) >> 5) % 2) == 1) ? 200 : 0) + (noise % 31) - 15;
    endcase

    c = 512 + (((x >> 4) + row + frame) % 7 - 3) * 60 + (noise >> 12) % 17 - 8;
    if (region == 6)
      c = ((x >> 3) % 2 == 1) ? 1023 : 0;
    if (region == 0)
      c = 512 + (x % 2) * 40;

    if (y < 0)
      y = 0;
    if (y > 1023)
      y = 1023;
    if (c < 0)
      c = 0;
    if (c > 1023)
      c = 1023;
    return {c[9:0], y[9:0]};
  endfunction

  // Full-scale content for the steering corners: noise that reaches 0 and
  // 1023, and hard edges at eight angles, each region with its own mix.
  static function bit [19:0] sharp_pattern(int seed, int frame, int row, int x);
    int step_x[8] = '{1, 0, 1, 1, 2, 1, 3, 1};
    int step_y[8] = '{0, 1, 1, -1, 1, 3, -1, -2};
    int region    = x / 480;
    int noise     = hash(seed, frame + 977, row, x);
    int phase_y   = step_x[region] * x + 3 * step_y[region] * row + 5 * frame + 4096;
    int phase_c   = step_x[7 - region] * (x >> 1) + 2 * step_y[7 - region] * row + 4096;
    int y;
    int c;

    case (region % 4)
      0:       y = noise % 1200 - 88;
      1:       y = ((phase_y >> 2) % 2 == 1) ? 1023 : 0;
      2:       y = ((phase_y >> 1) % 2 == 1) ? 940 + noise % 120 : noise % 120 - 30;
      default: y = ((phase_y >> 3) % 3 == 0) ? 1023 : 64 * ((phase_y >> 3) % 8);
    endcase

    case ((region + row) % 3)
      0:       c = (noise >> 10) % 1200 - 88;
      1:       c = ((phase_c >> 2) % 2 == 1) ? 1023 : 0;
      default: c = ((phase_c >> 1) % 2 == 1) ? 1023 : (noise >> 10) % 64;
    endcase

    if (y < 0)
      y = 0;
    if (y > 1023)
      y = 1023;
    if (c < 0)
      c = 0;
    if (c > 1023)
      c = 1023;
    return {c[9:0], y[9:0]};
  endfunction

endclass

// ============================================================================
// One field as the write stream shows it
// ============================================================================

class field_record;

  int          index;
  video_frame  frame;
  field_record previous;
  int          buffer;
  int          parity;
  int          lines;
  bit [31:0]   base;
  bit [31:0]   stride;
  int          next_burst      = 0;
  bit          response_seen[];
  bit [31:0]   burst_address[];
  int          responded       = 0;
  bit          failed_response = 0;
  bit          cut             = 0;
  bit          complete        = 0;
  bit          blended         = 0;
  realtime     start_time      = 0;
  realtime     complete_time   = 0;
  realtime     line_first[];
  realtime     line_last[];
  int          next_reads[int];   // burst index to the frame that read it
  bit [31:0]   next_read_address[int];
  bit [19:0]   content[][1920];

  function new(int lines);
    this.lines    = lines;
    response_seen = new[lines * 40];
    burst_address = new[lines * 40];
    line_first    = new[lines];
    line_last     = new[lines];
  endfunction

endclass

// ============================================================================
// Shared bookkeeping
// ============================================================================

class scoreboard;

  dnc_model    model;
  real         core_period     = 9.259;
  real         vout_period     = 13.468;
  int          errors          = 0;
  int          printed         = 0;

  // DRAM
  bit [63:0]   dram[bit [28:0]];

  // configuration copies as the domains hold them
  bit [31:0]   fb_base         = 32'h0040_0000;
  bit [31:0]   fb_stride       = 32'h0002_0000;
  bit [31:0]   old_base        = 32'h0040_0000;
  bit [31:0]   old_stride      = 32'h0002_0000;
  realtime     fb_change_from  = 0;
  realtime     fb_change_to    = 0;
  bit          fb_new_seen[3];
  bit          core_enable     = 1;
  bit          core_blend_en   = 1;
  int          core_rows       = 8;
  int          core_s0_y       = 64;
  int          core_s1_y       = 48;
  int          core_s0_c       = 96;
  int          core_s1_c       = 32;

  // frames and fields
  video_frame  frames[$];
  field_record fields[$];
  field_record completed[$];
  field_record writing;
  realtime     breaks[$];
  realtime     soft_breaks[$];
  bit          core_reset_seen  = 0;
  bit          parity_known     = 1;
  int          last_parity      = 1;
  bit          field_start_due  = 0;
  int          fields_completed = 0;

  // display
  field_record shown[2][$];
  realtime     record_clear_time = -1.0e9;
  realtime     blank_from[$];
  realtime     blank_to[$];
  int          max_vout_lines  = 1;

  // read streams
  bit [31:0]   output_read[int];
  field_record session_source;
  video_frame  session_reader;
  int          read_buffer[2];
  int          read_line[2];
  int          read_burst[2];
  bit          read_open[2];

  // row store as the input leaves it
  bit [9:0]    slot_samples[6][dnc_model::STORED_SAMPLES];
  bit          slot_known[6];

  // figures
  real         slowest_line    = 0;

  function new();
    model = new;
    foreach (read_open[i])
      read_open[i] = 0;
  endfunction

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function void error(string message);
    errors++;
    if (printed < 40)
      $display("ERROR %0.0f ns: %s", $realtime, message);
    else if (printed == 40)
      $display("ERROR further errors not printed");
    printed++;
  endfunction

  function void note(string message);
    $display("%0.0f ns: %s", $realtime, message);
  endfunction

  // ==========================================================================
  // DRAM and addresses
  // ==========================================================================

  // Words never written read as a marker with the top nibble set, so a
  // display of them is still predictable.
  function bit [63:0] dram_word(bit [31:0] address);
    bit [28:0] index = address[31:3];
    if (dram.exists(index))
      return dram[index];
    return {4'hD, address[31:3], 31'(address * 32'h9E37_79B1)};
  endfunction

  local function bit decode_with(bit [31:0] base, bit [31:0] stride, bit [31:0] address, output int buffer,
                                 output int line, output int word);
    bit [31:0] offset;
    buffer = -1;
    line   = -1;
    word   = -1;
    if (address < base)
      return 0;
    offset = address - base;
    if (offset / stride > 5)
      return 0;
    buffer = int'(offset / stride);
    offset = offset % stride;
    line   = int'(offset / 8192);
    word   = int'((offset % 8192) / 8);
    return word < 640;
  endfunction

  // Decode under the latest mem copy or the one before it, and say which
  function bit decode(bit [31:0] address, output int buffer, output int line, output int word,
                      output bit old_setting);
    old_setting = 0;
    if (decode_with(fb_base, fb_stride, address, buffer, line, word))
      return 1;
    old_setting = 1;
    return decode_with(old_base, old_stride, address, buffer, line, word);
  endfunction

  // A load of FB_BASE or FB_STRIDE reaches the mem copy a few cycles after
  // COMMIT, and applies to every burst whose address is set from then on.
  // Between the two bounds either copy may be used, but a stream never goes
  // back to the old one.
  function void set_mem_copy(bit [31:0] base, bit [31:0] stride, realtime commit_time);
    if (base == fb_base && stride == fb_stride)
      return;
    old_base       = fb_base;
    old_stride     = fb_stride;
    fb_base        = base;
    fb_stride      = stride;
    fb_change_from = commit_time;
    fb_change_to   = commit_time + 3 * 40.0 + 15 * 10.0;
    foreach (fb_new_seen[i])
      fb_new_seen[i] = 0;
  endfunction

  // stream 0 writes, 1 and 2 the reads of ID 0 and 1
  function void check_setting(int stream, bit old_setting, bit [31:0] address);
    string name[3] = '{"write", "previous-field read", "output read"};
    if (old_setting && (old_base != fb_base || old_stride != fb_stride)) begin
      if ($realtime > fb_change_to)
        error($sformatf("%s burst at 0x%08h uses FB_BASE 0x%08h after the load of 0x%08h", name[stream], address,
                        old_base, fb_base));
      else if (fb_new_seen[stream])
        error($sformatf("%s burst at 0x%08h goes back to FB_BASE 0x%08h", name[stream], address, old_base));
    end else if (!old_setting && (old_base != fb_base || old_stride != fb_stride)) begin
      if ($realtime < fb_change_from)
        error($sformatf("%s burst at 0x%08h uses FB_BASE 0x%08h before its load", name[stream], address, fb_base));
      fb_new_seen[stream] = 1;
    end
  endfunction

  function bit blank_allowed(realtime now);
    foreach (blank_from[i])
      if (now >= blank_from[i] && now <= blank_to[i])
        return 1;
    return 0;
  endfunction

  function void allow_blank(realtime from, realtime to);
    blank_from.push_back(from);
    blank_to.push_back(to);
  endfunction

  // A break may drop input words, so the row store is no longer known
  function void add_break(string reason);
    breaks.push_back($realtime);
    foreach (slot_known[i])
      slot_known[i] = 0;
    note($sformatf("break: %s", reason));
  endfunction

  // an event that the specification may or may not count as a break
  function void add_soft_break(string reason);
    soft_breaks.push_back($realtime);
    note($sformatf("possible break: %s", reason));
  endfunction

  // ==========================================================================
  // Input side
  // ==========================================================================

  // Row-store content of a frame as it is sent. The words that a short row
  // lacks keep those of the row held in its slot before.
  function void on_send(video_frame frame);
    bit [9:0] samples[dnc_model::STORED_SAMPLES];
    frame.stored = new[frame.rows];
    for (int r = 0; r < frame.rows; r++) begin
      int slot     = r % 6;
      int received = (frame.row_words[r] < 480) ? frame.row_words[r] : 480;
      model.halfband_row(frame.pixels[r], received, samples);
      if (received < 480 && !slot_known[slot])
        error($sformatf("short row %0d of frame %0d follows a row store slot of unknown content", r, frame.id));
      for (int w = received; w < 480; w++)
        for (int part = 0; part < 3; part++)
          for (int k = 0; k < ((part == 0) ? 8 : 2); k++) begin
            int index = dnc_model::word_samples(w, part) + k;
            samples[index] = slot_samples[slot][index];
          end
      frame.stored[r]    = samples;
      slot_samples[slot] = samples;
      slot_known[slot]   = 1;
    end
  endfunction

  function void on_sof(video_frame frame);
    frame.sof_time = $realtime;
    frame.enable   = core_enable;
    if (!frame.enable)
      frame.outcome = MUST_CUT;
    frame.blend_en = core_blend_en;
    frame.s0_y     = core_s0_y;
    frame.s1_y     = core_s1_y;
    frame.s0_c     = core_s0_c;
    frame.s1_c     = core_s1_c;
    if (frame.rows != core_rows)
      error($sformatf("frame %0d has %0d rows against FRAME_ROWS %0d", frame.id, frame.rows, core_rows));

    // parity the core will give it
    if (core_reset_seen) begin
      last_parity     = 1;
      parity_known    = 1;
      core_reset_seen = 0;
    end
    last_parity = 1 - last_parity;
    frame.parity_expect = (parity_known && !frame.sof_uncertain) ? last_parity : -1;
    if (frame.sof_uncertain)
      parity_known = 0;
  endfunction

  function video_frame frame_at(realtime now);
    video_frame found;
    found = null;
    foreach (frames[i])
      if (frames[i].sent && frames[i].sof_time <= now)
        found = frames[i];
    return found;
  endfunction

  // ==========================================================================
  // Write stream
  // ==========================================================================

  function void on_aw(int id, bit [31:0] address);
    int          buffer;
    int          line;
    int          word;
    int          burst;
    int          index;
    bit          old_setting;
    field_record record = writing;

    if (id != 0)
      error($sformatf("write burst with AWID %0d", id));
    if (!decode(address, buffer, line, word, old_setting)) begin
      error($sformatf("write burst at 0x%08h lies outside the programmed buffers", address));
      return;
    end
    check_setting(0, old_setting, address);
    if (word % 16 != 0) begin
      error($sformatf("write burst at 0x%08h is not 128-byte aligned", address));
      return;
    end
    burst = word / 16;
    index = line * 40 + burst;

    if (record != null)
      if (!field_start_due && record.buffer == buffer && record.next_burst < record.lines * 40
          && index == record.next_burst) begin
        record.burst_address[index] = address;
        record.next_burst++;
        return;
      end

    if (index != 0) begin
      if (record == null)
        error($sformatf("write burst buffer %0d line %0d burst %0d opens no field", buffer, line, burst));
      else begin
        error($sformatf("write burst buffer %0d line %0d burst %0d out of order, expected buffer %0d index %0d of %0d",
                        buffer, line, burst, record.buffer, record.next_burst, record.lines * 40));
        if (record.buffer == buffer && index < record.lines * 40)
          record.next_burst = index + 1;
      end
      return;
    end

    if (record != null)
      if (record.next_burst < record.lines * 40)
        cut_field(record, "a new field started");
    field_start_due = 0;
    start_field(buffer, address, old_setting ? old_base : fb_base, old_setting ? old_stride : fb_stride);
  endfunction

  function void cut_field(field_record record, string reason);
    if (record.cut || record.complete)
      return;
    record.cut = 1;
    note($sformatf("field of frame %0d in buffer %0d cut (%s) after %0d of %0d bursts",
                   record.frame.id, record.buffer, reason, record.next_burst, record.lines * 40));
    if (record.frame.outcome == MUST_COMPLETE)
      error($sformatf("field of frame %0d was cut (%s) but no break was caused", record.frame.id, reason));
  endfunction

  function void start_field(int buffer, bit [31:0] address, bit [31:0] base, bit [31:0] stride);
    video_frame  frame = frame_at($realtime);
    field_record record;
    field_record newest;
    field_record previous;
    int          parity = buffer / 3;
    int          start_row;
    bit          must_not;
    bit          must;
    bit          optional = 0;
    bit          observed;

    if (frame == null) begin
      error("a field started before any frame was sent");
      return;
    end
    if (frame.field != null) begin
      error($sformatf("frame %0d started a second field (buffer %0d)", frame.id, buffer));
      return;
    end
    if (!frame.enable)
      error($sformatf("frame %0d wrote a field with CTRL.ENABLE = 0", frame.id));

    record            = new(frame.rows / 4);
    record.index      = fields.size();
    record.frame      = frame;
    record.buffer     = buffer;
    record.parity     = parity;
    record.base       = base;
    record.stride     = stride;
    record.start_time = $realtime;
    record.next_burst = 1;
    record.burst_address[0] = address;
    frame.field       = record;

    // parity
    if (frame.parity_expect >= 0 && frame.parity_expect != parity)
      error($sformatf("frame %0d went to parity %0d (buffer %0d), expected parity %0d",
                      frame.id, parity, buffer, frame.parity_expect));
    if (!parity_known || frame.parity_expect < 0) begin
      last_parity  = parity;
      foreach (frames[i])
        if (frames[i].id > frame.id && frames[i].sent)
          last_parity = 1 - last_parity;
      parity_known = 1;
    end

    // buffer choice
    newest = null;
    foreach (completed[i])
      if (completed[i].parity == parity && completed[i].complete_time < frame.sof_time
          && completed[i].complete_time > record_clear_time)
        newest = completed[i];
    if (newest != null)
      if (newest.buffer == buffer)
        error($sformatf("frame %0d writes buffer %0d, which holds the newest complete field (frame %0d)",
                      frame.id, buffer, newest.frame.id));
    if (shown[parity].size() == 1)
      if (shown[parity][0] != null)
        if (shown[parity][0].buffer == buffer)
          error($sformatf("frame %0d writes buffer %0d, which is on display", frame.id, buffer));

    // blend decision against this frame's previous-field reads
    previous = (completed.size() > 0) ? completed[$] : null;
    observed = 0;
    if (previous != null)
      foreach (previous.next_reads[i])
        if (previous.next_reads[i] == frame.id)
          observed = 1;
    must_not = 1;
    if (previous != null)
      must_not = !frame.blend_en || previous.frame.id != frame.id - 1 || previous.index != fields.size() - 1
              || previous.lines != record.lines;
    // breaks from the previous field up to the first line of this one
    start_row = (parity == 0) ? 3 : 5;
    if (start_row > frame.rows - 1)
      start_row = frame.rows - 1;
    if (previous != null)
      foreach (breaks[i])
        if (breaks[i] > previous.start_time && breaks[i] < frame.row_time[start_row])
          must_not = 1;
    if (previous != null)
      foreach (soft_breaks[i])
        if (soft_breaks[i] > previous.start_time && soft_breaks[i] < frame.row_time[start_row])
          optional = 1;
    // The notice must have arrived by the time the first line could start,
    // and a margin either side of that moment leaves the outcome open.
    must = 0;
    if (!must_not && !optional)
      must = previous.complete_time + 50 * core_period < frame.row_time[start_row];
    if (!must_not && !optional && previous.complete_time > frame.row_time[start_row] + 200 * core_period)
      must_not = 1;
    if (observed && must_not)
      error($sformatf("frame %0d is blended but must not be (BLEND_EN %0d, previous field of frame %0d)",
                      frame.id, frame.blend_en, previous.frame.id));
    if (!observed && must)
      error($sformatf("frame %0d is not blended although field of frame %0d completed in time",
                      frame.id, previous.frame.id));
    record.blended  = 0;
    record.previous = null;
    if (observed)
      if (previous.lines == record.lines) begin
        record.blended  = 1;
        record.previous = previous;
      end

    fields.push_back(record);
    writing = record;
  endfunction

  function field_record owner(int buffer, int index);
    for (int i = fields.size() - 1; i >= 0 && i >= fields.size() - 4; i--)
      if (fields[i].buffer == buffer && index < fields[i].next_burst && !fields[i].complete
          && !fields[i].response_seen[index])
        return fields[i];
    return null;
  endfunction

  function void on_w_burst(bit [31:0] address, realtime first, realtime last);
    int          buffer;
    int          line;
    int          word;
    bit          old_setting;
    field_record record;
    if (!decode(address, buffer, line, word, old_setting))
      return;
    record = owner(buffer, line * 40 + word / 16);
    if (record == null)
      return;
    if (word == 0)
      record.line_first[line] = first;
    if (word == 624 && record.line_first[line] > 0) begin
      real cycles;
      record.line_last[line] = last;
      cycles = (last - record.line_first[line]) / (core_period);
      if (cycles > slowest_line)
        slowest_line = cycles;
    end
  endfunction

  function void on_b(bit [31:0] address, bit [1:0] response);
    int          buffer;
    int          line;
    int          word;
    int          index;
    bit          old_setting;
    field_record record;
    if (!decode(address, buffer, line, word, old_setting))
      return;
    index  = line * 40 + word / 16;
    record = owner(buffer, index);
    if (record == null) begin
      error($sformatf("write response for 0x%08h matches no open burst", address));
      return;
    end
    record.response_seen[index] = 1;
    if (response != 2'b00) begin
      record.failed_response = 1;
      cut_field(record, "error response");
      return;
    end
    record.responded++;
    if (record.responded == record.lines * 40 && !record.failed_response && !record.cut)
      complete_field(record);
  endfunction

  function void on_mem_reset();
    field_start_due = 1;
    session_source  = null;
    session_reader  = null;
    foreach (read_open[i])
      read_open[i] = 0;
    foreach (fields[i])
      if (!fields[i].complete && !fields[i].cut)
        cut_field(fields[i], "mem reset");
  endfunction

  // ==========================================================================
  // Field check
  // ==========================================================================

  function void complete_field(field_record record);
    video_frame frame = record.frame;
    bit [19:0]  previous_content[][1920];
    bit [19:0]  expected[][1920];
    bit [63:0]  words[640];
    int         mismatches = 0;

    record.complete      = 1;
    record.complete_time = $realtime;
    fields_completed++;
    if (frame.outcome == MUST_CUT)
      error($sformatf("field of frame %0d completed but its input was broken", frame.id));

    model.frame_rows = frame.rows;
    model.s0_y       = frame.s0_y;
    model.s1_y       = frame.s1_y;
    model.s0_c       = frame.s0_c;
    model.s1_c       = frame.s1_c;
    if (record.blended) begin
      previous_content = record.previous.content;
      // a previous-field burst read under another FB_BASE blends what lies there
      foreach (record.previous.next_read_address[i])
        if (record.previous.next_read_address[i] != record.previous.burst_address[i]) begin
          bit [19:0] pixels[1920] = previous_content[i / 40];
          for (int k = 0; k < 16; k++) begin
            bit [63:0] word  = dram_word(record.previous.next_read_address[i] + 8 * k);
            int        first = 48 * (i % 40) + 3 * k;
            pixels[first]     = word[19:0];
            pixels[first + 1] = word[39:20];
            pixels[first + 2] = word[59:40];
          end
          previous_content[i / 40] = pixels;
        end
    end else
      previous_content = new[record.lines];
    model.field(frame.stored, record.parity, record.blended, previous_content, expected);

    for (int n = 0; n < record.lines; n++) begin
      model.pack_line(expected[n], words);
      for (int j = 0; j < 640; j++) begin
        bit [31:0] address = record.burst_address[n * 40 + j / 16] + 8 * (j % 16);
        bit [63:0] stored  = dram_word(address);
        if (stored !== words[j]) begin
          if (mismatches < 4)
            error($sformatf("frame %0d line %0d word %0d (pixels %0d..%0d): DRAM %015h, model %015h",
                            frame.id, n, j, 3 * j, 3 * j + 2, stored, words[j]));
          mismatches++;
        end
      end
    end
    if (mismatches > 0)
      error($sformatf("field of frame %0d: %0d of %0d words differ from the model", frame.id, mismatches,
                      640 * record.lines));
    record.content = expected;

    // every previous-field burst read once
    if (record.blended) begin
      int missing = 0;
      for (int i = 0; i < record.lines * 40; i++)
        if (!record.previous.next_reads.exists(i) || record.previous.next_reads[i] != frame.id)
          missing++;
      if (missing > 0)
        error($sformatf("blended field of frame %0d read %0d previous-field bursts too few", frame.id, missing));
    end

    completed.push_back(record);
    note($sformatf("field of frame %0d complete: parity %0d, buffer %0d, %0d lines, %s%s", frame.id,
                   record.parity, record.buffer, record.lines, record.blended ? string'("blended") : string'("not blended"),
                   (mismatches == 0) ? string'(", matches the model") : string'("")));
  endfunction

  // ==========================================================================
  // Read streams
  // ==========================================================================

  function void on_ar(int id, bit [31:0] address);
    int          buffer;
    int          line;
    int          word;
    int          burst;
    bit          old_setting;
    field_record source;
    video_frame  reader;

    if (id > 1) begin
      error($sformatf("read burst with ARID %0d", id));
      return;
    end
    if (!decode(address, buffer, line, word, old_setting) || word % 16 != 0) begin
      error($sformatf("read burst ID %0d at 0x%08h lies outside the buffers or is unaligned", id, address));
      return;
    end
    check_setting(1 + id, old_setting, address);
    burst = word / 16;
    if (id == 1)
      output_read[read_key(buffer, line, burst)] = address;

    // bursts of a line in order
    if (burst > 0 && !(read_open[id] && read_buffer[id] == buffer && read_line[id] == line
                       && read_burst[id] == burst - 1))
      error($sformatf("read ID %0d buffer %0d line %0d burst %0d does not follow burst %0d of line %0d", id,
                      buffer, line, burst, read_burst[id], read_line[id]));
    read_open[id]   = 1;
    read_buffer[id] = buffer;
    read_line[id]   = line;
    read_burst[id]  = burst;

    // A blended field requests line 0 first, and a requested line always
    // arrives in full, so reads belong to the session that line 0 opened.
    if (id == 0) begin
      if (line == 0 && burst == 0) begin
        session_source = (completed.size() > 0) ? completed[$] : null;
        session_reader = frame_at($realtime);
      end
      source = session_source;
      reader = session_reader;
      if (source == null || reader == null) begin
        error($sformatf("previous-field read of buffer %0d line %0d with no complete field", buffer, line));
        return;
      end
      if (source.buffer != buffer || line >= source.lines) begin
        error($sformatf("previous-field read of buffer %0d line %0d is not of the last complete field",
                        buffer, line));
        return;
      end
      if (source.next_reads.exists(line * 40 + burst))
        if (source.next_reads[line * 40 + burst] == reader.id)
          error($sformatf("previous-field burst %0d of line %0d read twice for frame %0d", burst, line, reader.id));
      source.next_reads[line * 40 + burst]        = reader.id;
      source.next_read_address[line * 40 + burst] = address;
    end else begin
      source = null;
      foreach (completed[i])
        if (completed[i].buffer == buffer)
          source = completed[i];
      if (source == null)
        error($sformatf("output read of buffer %0d, which holds no complete field", buffer));
      else if (writing != null)
        if (writing.buffer == buffer && writing.start_time > source.complete_time && !writing.cut)
          error($sformatf("output read of buffer %0d while a new field is written there", buffer));
      if (line >= max_vout_lines)
        error($sformatf("output read of line %0d beyond the field", line));
    end
  endfunction

  // ==========================================================================
  // Display
  // ==========================================================================

  static function int read_key(int buffer, int line, int burst);
    return (buffer << 16) + (line << 6) + burst;
  endfunction

  // Address of a displayed word: that of the last output read of its burst,
  // whose copy of FB_BASE and FB_STRIDE on_ar has checked, else where the
  // field was written
  function bit [31:0] display_address(field_record record, int line, int word);
    int key = read_key(record.buffer, line, word / 16);
    if (output_read.exists(key))
      return output_read[key] + 8 * (word % 16);
    return model.word_address(record.base, record.stride, record.buffer, line, word);
  endfunction

  // Candidates for the field the output side takes at this moment. A field
  // whose last response came within the margin may or may not be seen yet.
  function void candidates(int parity, ref field_record list[$]);
    realtime     now    = $realtime;
    realtime     margin = 80 * vout_period;
    field_record newest = null;
    list.delete();
    foreach (completed[i]) begin
      field_record record = completed[i];
      if (record.parity != parity)
        continue;
      if (record.complete_time > record_clear_time + margin && record.complete_time < now - margin)
        newest = record;
    end
    list.push_back(newest);
    foreach (completed[i]) begin
      field_record record = completed[i];
      if (record.parity != parity)
        continue;
      if ((record.complete_time >= now - margin && record.complete_time < now)
          || (record.complete_time > record_clear_time - margin
              && record.complete_time <= record_clear_time + margin))
        list.push_back(record);
    end
  endfunction

  function void set_shown(int parity, ref field_record list[$], ref bit alive[$]);
    shown[parity].delete();
    foreach (list[i])
      if (alive[i])
        shown[parity].push_back(list[i]);
  endfunction

  // ==========================================================================
  // End of run
  // ==========================================================================

  static function bit frame_complete(video_frame frame);
    if (frame.field == null)
      return 0;
    return frame.field.complete;
  endfunction

  function void final_checks();
    foreach (frames[i]) begin
      video_frame frame = frames[i];
      if (!frame.sent || !frame.finished)
        continue;
      if (frame.outcome == MUST_COMPLETE && !frame_complete(frame))
        error($sformatf("frame %0d never gave a complete field", frame.id));
    end
  endfunction

endclass

`endif
