// ============================================================================
// prev_line_stream_tb.sv : interpolated previous-field line against the specification
// ============================================================================

// The consumer waits long and at random, so that all three group slots are
// often full. The second pass opens every leaf clock gate with test_enable,
// as capture does, and the entries must not change.

`timescale 1ns / 1ps

module prev_line_stream_tb;

  localparam int PIXELS   = 1920;
  localparam int ENTRIES  = 966;
  localparam int LINES    = 5;       // L of the bench's fields
  localparam int WATCHDOG = 400000;  // cycles

  logic        clk;
  logic        rst_n;
  logic        test_enable;
  logic        clear;
  logic        line_start;
  logic [9:0]  line_number;
  logic        line_parity;
  logic        line_blend;
  logic [9:0]  line_count;
  logic        read_request;
  logic [9:0]  read_address;
  logic [63:0] read_even;
  logic [63:0] read_odd;
  logic        line_released;
  logic        entry_valid;
  logic [39:0] entry;
  logic        entry_take;

  prev_line_stream u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .clear         (clear),
    .line_start    (line_start),
    .line_number   (line_number),
    .line_parity   (line_parity),
    .line_blend    (line_blend),
    .line_count    (line_count),
    .read_request  (read_request),
    .read_address  (read_address),
    .read_even     (read_even),
    .read_odd      (read_odd),
    .line_released (line_released),
    .entry_valid   (entry_valid),
    .entry         (entry),
    .entry_take    (entry_take)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  // ==========================================================================
  // Previous field and its store
  // ==========================================================================

  logic [9:0] field_y [LINES][PIXELS];
  logic [9:0] field_c [LINES][PIXELS];
  int         slot_line [3];   // line held in each slot of the store, or -1

  function automatic int random_sample();
    int r;
    r = $urandom_range(0, 15);
    if (r == 0) return 0;
    if (r == 1) return 1023;
    return $urandom_range(0, 1023);
  endfunction

  task automatic new_field();
    for (int l = 0; l < LINES; l++) begin
      for (int x = 0; x < PIXELS; x++) begin
        field_y[l][x] = 10'(random_sample());
        field_c[l][x] = 10'(random_sample());
      end
    end
    for (int s = 0; s < 3; s++) slot_line[s] = -1;
  endtask

  // Line l in slot l mod 3
  task automatic place_line(int l);
    slot_line[l % 3] = l;
  endtask

  // Word j of the line in slot s: pixels 3j .. 3j + 2
  function automatic logic [63:0] line_word(int address, int odd);
    int slot, j, line;
    logic [63:0] word;
    slot = address / 320;
    j    = 2 * (address % 320) + odd;
    word = {$urandom, $urandom};
    if (slot > 2 || slot_line[slot] < 0) begin
      return word;   // nothing meaningful stored there
    end
    line = slot_line[slot];
    for (int k = 0; k < 3; k++) begin
      word[20*k +: 20] = {field_c[line][3*j + k], field_y[line][3*j + k]};
    end
    return word;
  endfunction

  // Read answered three cycles after the request; other cycles carry noise
  logic        request_1, request_2;
  logic [9:0]  address_1, address_2;
  int          reads;
  int          bad_addresses;

  always @(posedge clk) begin
    if (request_2) begin
      read_even <= line_word(address_2, 0);
      read_odd  <= line_word(address_2, 1);
    end else begin
      read_even <= {$urandom, $urandom};
      read_odd  <= {$urandom, $urandom};
    end
    request_2 <= request_1;
    address_2 <= address_1;
    request_1 <= rst_n & read_request;
    address_1 <= read_address;
    if (rst_n && read_request) begin
      reads++;
      if (read_address >= 10'd960) begin
        bad_addresses++;
      end
    end
  end

  // ==========================================================================
  // Expected line, section 7.1
  // ==========================================================================

  logic [39:0] expected [ENTRIES];
  int          expected_a;
  int          expected_b;

  task automatic expect_line(int n, bit parity, int lines);
    int a, b, xl, xc;
    logic [9:0] py [2];
    logic [9:0] pc [2];
    if (parity == 1'b0) begin
      a = (n - 1 < 0) ? 0 : n - 1;
      b = n;
    end else begin
      a = n;
      b = (n + 1 > lines - 1) ? lines - 1 : n + 1;
    end
    expected_a = a;
    expected_b = b;
    for (int e = 0; e < ENTRIES; e++) begin
      for (int h = 0; h < 2; h++) begin
        xl    = (2 * e + h > PIXELS - 1) ? PIXELS - 1 : 2 * e + h;
        xc    = (2 * e + h > PIXELS - 1) ? PIXELS - 2 + ((2 * e + h) % 2) : 2 * e + h;
        py[h] = 10'((int'(field_y[a][xl]) + int'(field_y[b][xl]) + 1) >> 1);
        pc[h] = 10'((int'(field_c[a][xc]) + int'(field_c[b][xc]) + 1) >> 1);
      end
      expected[e] = {pc[1], pc[0], py[1], py[0]};
    end
  endtask

  // ==========================================================================
  // Consumer
  // ==========================================================================

  int    errors;
  int    taken;        // entries of the current line taken
  int    lines_checked;
  int    chroma_errors;
  int    luma_errors;
  int    take_percent; // chance of a take in a cycle with an entry
  int    wait_left;    // cycles of a long wait still to run
  bit    consuming;
  int    current_line;
  string pass_name;

  // The take is decided before the edge from entry_valid; the entry is
  // compared in the same cycle.
  always @(negedge clk) begin
    entry_take = 1'b0;
    if (rst_n && consuming && entry_valid && taken < ENTRIES) begin
      if (wait_left > 0) begin
        wait_left--;
      end else if ($urandom_range(1, 100) <= take_percent) begin
        entry_take = 1'b1;
        if (entry[19:0] !== expected[taken][19:0]) begin
          luma_errors++;
          if (errors < 20) begin
            $error("%s: line %0d, entry %0d, luma %h %h, expected %h %h", pass_name, current_line, taken,
                   entry[19:10], entry[9:0], expected[taken][19:10], expected[taken][9:0]);
          end
          errors++;
        end
        if (entry[39:20] !== expected[taken][39:20]) begin
          chroma_errors++;
          if (errors < 20) begin
            $error("%s: line %0d, entry %0d, chroma %h %h, expected %h %h", pass_name, current_line, taken,
                   entry[39:30], entry[29:20], expected[taken][39:30], expected[taken][29:20]);
          end
          errors++;
        end
        taken++;
        if ($urandom_range(0, 40) == 0) begin
          wait_left = $urandom_range(5, 60);
        end
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic tick(int cycles = 1);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  task automatic start_line(int n, bit parity, bit blend, int lines);
    line_number = 10'(n);
    line_parity = parity;
    line_blend  = blend;
    line_count  = 10'(lines);
    line_start  = 1'b1;
    tick();
    line_start  = 1'b0;
    line_number = 10'($urandom);
    line_parity = 1'($urandom);
    line_count  = 10'($urandom);
    line_blend  = 1'($urandom);
  endtask

  task automatic fail_now(string what);
    $error("%s: %s", pass_name, what);
    errors++;
  endtask

  // One blended line, read in full and checked entry by entry
  task automatic blended_line(int n, bit parity, int lines);
    int released;
    int waited;
    expect_line(n, parity, lines);
    place_line(expected_a);
    place_line(expected_b);
    current_line = n;
    taken        = 0;
    take_percent = $urandom_range(20, 100);
    wait_left    = 0;
    start_line(n, parity, 1'b1, lines);
    consuming = 1'b1;
    released  = 0;
    waited    = 0;
    while (taken < ENTRIES && waited < 50000) begin
      if (line_released) released++;
      tick();
      waited++;
    end
    consuming = 1'b0;
    if (taken < ENTRIES) begin
      fail_now($sformatf("line %0d: %0d entries, expected %0d", n, taken, ENTRIES));
    end
    repeat (20) begin
      if (line_released) released++;
      if (entry_valid) begin
        fail_now($sformatf("line %0d: an entry beyond the line's %0d", n, ENTRIES));
        break;
      end
      tick();
    end
    if (released != 1) begin
      fail_now($sformatf("line %0d: %0d line releases, expected 1", n, released));
    end
    lines_checked++;
  endtask

  // A line cut after some entries: nothing of it remains
  task automatic cut_line(int n, bit parity, int lines);
    int stop_after;
    expect_line(n, parity, lines);
    place_line(expected_a);
    place_line(expected_b);
    current_line = n;
    taken        = 0;
    take_percent = 50;
    wait_left    = 0;
    stop_after   = $urandom_range(10, ENTRIES - 10);
    start_line(n, parity, 1'b1, lines);
    consuming = 1'b1;
    while (taken < stop_after) tick();
    consuming = 1'b0;
    clear = 1'b1;
    tick();
    clear = 1'b0;
    repeat (30) begin
      if (entry_valid || read_request) begin
        fail_now($sformatf("line %0d: entries or reads after the cut", n));
        break;
      end
      tick();
    end
  endtask

  // Lines of a field that is not blended read nothing and give no entry
  task automatic plain_lines(int lines);
    int reads_before;
    reads_before = reads;
    for (int n = 0; n < lines; n++) begin
      start_line(n, 1'($urandom), 1'b0, lines);
      repeat (50) begin
        if (entry_valid) begin
          fail_now($sformatf("plain line %0d: an entry", n));
          break;
        end
        tick();
      end
    end
    if (reads != reads_before) begin
      fail_now($sformatf("plain lines: %0d reads, expected 0", reads - reads_before));
    end
  endtask

  task automatic run_pass(string name, bit test);
    pass_name   = name;
    test_enable = test;
    for (int parity = 0; parity < 2; parity++) begin
      new_field();
      for (int n = 0; n < LINES; n++) begin
        blended_line(n, 1'(parity), LINES);
      end
    end
    plain_lines(3);
    new_field();
    cut_line(2, 1'b0, LINES);
    blended_line(3, 1'b0, LINES);
    // a field of one line, both lines clamped
    new_field();
    blended_line(0, 1'b1, 1);
  endtask

  initial begin
    errors        = 0;
    lines_checked = 0;
    luma_errors   = 0;
    chroma_errors = 0;
    reads         = 0;
    bad_addresses = 0;
    consuming     = 1'b0;
    rst_n         = 1'b0;
    test_enable   = 1'b0;
    clear         = 1'b0;
    line_start    = 1'b0;
    line_number   = '0;
    line_parity   = 1'b0;
    line_blend    = 1'b0;
    line_count    = '0;
    entry_take    = 1'b0;
    request_1     = 1'b0;
    request_2     = 1'b0;
    tick(3);
    rst_n = 1'b1;
    tick(2);

    run_pass("func", 1'b0);
    run_pass("gates open", 1'b1);

    if (bad_addresses != 0) begin
      fail_now($sformatf("%0d reads outside the three slots", bad_addresses));
    end
    $display("prev_line_stream_tb: %0d lines checked, %0d luma and %0d chroma entry mismatches, %0d errors",
             lines_checked, luma_errors, chroma_errors, errors);
    if (lines_checked != 2 * (2 * LINES + 2)) begin
      $fatal(1, "prev_line_stream_tb: %0d lines checked, expected %0d", lines_checked, 2 * (2 * LINES + 2));
    end
    if (errors != 0) begin
      $fatal(1, "prev_line_stream_tb: FAIL");
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    repeat (WATCHDOG) @(posedge clk);
    $fatal(1, "prev_line_stream_tb: watchdog");
  end

endmodule
