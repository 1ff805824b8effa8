// ============================================================================
// window_feed.sv : row-store reads and filter windows for the lanes
// ============================================================================

module window_feed #(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,

  // line control
  input  logic                    line_go,
  input  logic [1:0]              line_pair_base,
  input  logic                    line_clamped,
  input  logic                    line_abort,
  input  logic                    last_row_done,
  input  logic [8:0]              write_count,
  output logic                    line_done,

  // row store read port
  output logic                    read_valid,
  output logic [1:0]              read_even_pair,
  output logic [1:0]              read_odd_pair,
  output logic [8:0]              read_word,
  input  logic [239:0]            read_data,

  // lanes
  input  logic                    pixel_room_ok,
  output logic                    lane_in_valid,
  output logic [LANES-1:0][159:0] lane_in_luma,
  output logic [LANES-1:0][159:0] lane_in_chroma,
  output logic [15:0]             lane_in_tag,
  output logic                    issue_pulse
);

  localparam int ROW_WORDS = 480;
  localparam int ISSUES    = (LANES == 2) ? 2 : 4;
  localparam int LAST_WORD = ROW_WORDS - 1;

  // ==========================================================================
  // Line state
  // ==========================================================================

  logic       line_active;
  logic [1:0] pair_base;
  logic       clamped;
  logic [3:0] row_clamped;
  logic [8:0] word;
  logic [1:0] issue_index;
  logic       cooldown;

  // ==========================================================================
  // Read schedule
  // ==========================================================================

  // Rows 0 and 1 of the window form read group 0 and rows 2 and 3 group 1.
  // A group read takes the even-slot row on one half of the bus and the
  // odd-slot row on the other. Each group keeps at most three words in its
  // registers and in flight, which is enough to read the next word while the
  // current one is issued.
  logic [1:0][8:0] read_next;
  logic [1:0][1:0] count;
  logic [1:0][1:0] count_popped;
  logic [3:0]      arrive_valid;
  logic [3:0]      arrive_group;

  // Read data arrives four cycles after the decision: one in the command
  // register, one in the wrapper's input register, one in the memory and one
  // in the wrapper's output register. The decision counts the word popped in
  // the same cycle as gone, so that the refill arrives as early as the
  // steady-state issue rate needs.

  logic [1:0][1:0] in_flight;
  logic [1:0]      want;
  logic            pick_group;
  logic            read_go;
  logic [1:0]      pair_next;
  logic [1:0]      pair_after;

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      in_flight[g] = 2'd0;
      for (int s = 0; s < 4; s++) begin
        in_flight[g] = in_flight[g] + 2'(arrive_valid[s] & (arrive_group[s] == 1'(g)));
      end
    end
  end

  // Comparisons of read_next for the next cycle
  // Each is registered for both outcomes of this cycle's pick, which keeps
  // the comparators out of the decision loop. The write count is then one
  // cycle old, so a read of the row being written can only come later.
  logic [1:0] advance;
  logic [1:0] unread_q;
  logic [1:0] written_q;
  logic       behind_q;

  assign advance = {read_go & pick_group, read_go & ~pick_group};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unread_q  <= '1;
      written_q <= '0;
      behind_q  <= 1'b0;
    end else begin
      for (int g = 0; g < 2; g++) begin
        if (line_go && !line_abort) begin
          unread_q[g]  <= 1'b1;
          written_q[g] <= write_count != 9'd0;
        end else if (advance[g]) begin
          unread_q[g]  <= read_next[g] != 9'(LAST_WORD);
          written_q[g] <= {1'b0, write_count} > {1'b0, read_next[g]} + 10'd1;
        end else begin
          written_q[g] <= write_count > read_next[g];
        end
      end

      if (line_go && !line_abort) begin
        behind_q <= 1'b0;
      end else if (advance[0]) begin
        behind_q <= read_next[1] <= read_next[0];
      end else if (advance[1]) begin
        behind_q <= {1'b0, read_next[1]} + 10'd1 < {1'b0, read_next[0]};
      end else begin
        behind_q <= read_next[1] < read_next[0];
      end
    end
  end

  // A word of the last window row is read only after it has been written.
  for (genvar g = 0; g < 2; g++) begin : g_want
    logic [2:0] held;
    assign held    = {1'b0, count_popped[g]} + {1'b0, in_flight[g]};
    assign want[g] = line_active & ~line_abort & unread_q[g] & (held < 3'd3) & (last_row_done | written_q[g]) & ((g == 0) | ~clamped);
  end

  assign pick_group = want[1] & (~want[0] | behind_q);
  assign read_go    = want[0] | want[1];
  assign pair_next  = (pair_base == 2'd2) ? 2'd0 : pair_base + 2'd1;
  assign pair_after = (pair_base == 2'd0) ? 2'd2 : pair_base - 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid     <= 1'b0;
      read_even_pair <= '0;
      read_odd_pair  <= '0;
      read_word      <= '0;
      arrive_valid   <= '0;
      arrive_group   <= '0;
    end else begin
      read_valid   <= read_go;
      arrive_valid <= {arrive_valid[2:0], read_go};
      arrive_group <= {arrive_group[2:0], pick_group};
      if (line_abort) begin
        arrive_valid <= '0;
      end

      if (read_go) begin
        read_word      <= read_next[pick_group];
        read_even_pair <= pick_group ? pair_next : pair_base;
        read_odd_pair  <= pick_group ? pair_after : pair_next;
      end
    end
  end

  // ==========================================================================
  // Issue
  // ==========================================================================

  logic [1:0] ready;
  logic       issue;
  logic       pop;
  logic       first_word;
  logic       last_word;

  assign first_word = word == 9'd0;
  assign last_word  = word == 9'(LAST_WORD);

  for (genvar g = 0; g < 2; g++) begin : g_ready
    assign ready[g] = (count[g] >= 2'd2) | (last_word & (count[g] != 2'd0)) | ((g == 1) & clamped);
  end

  assign issue = line_active & ~line_abort & ~cooldown & pixel_room_ok & (&ready);
  assign pop   = issue & (issue_index == 2'(ISSUES - 1));

  // ==========================================================================
  // Window registers
  // ==========================================================================

  // Per window row: the tail of word w - 1 (its last luma and chroma
  // samples), word w, and the two words after it as they arrive.
  // Each row of a word register has a gate of its own
  /* verilator lint_off MULTIDRIVEN */
  logic [3:0][29:0]  tail;
  logic [3:0][119:0] current;
  logic [3:0][119:0] next_word;
  logic [3:0][119:0] later_word;
  /* verilator lint_on MULTIDRIVEN */

  logic              arrive;
  logic              arrive_group_now;

  assign arrive           = arrive_valid[3];
  assign arrive_group_now = arrive_group[3];

  for (genvar g = 0; g < 2; g++) begin : g_count
    assign count_popped[g] = count[g] - 2'(pop & (count[g] != 2'd0));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_active <= 1'b0;
      pair_base   <= '0;
      clamped     <= 1'b0;
      row_clamped <= '0;
      word        <= '0;
      issue_index <= '0;
      cooldown    <= 1'b0;
      read_next   <= '0;
      count       <= '0;
      line_done   <= 1'b0;
    end else begin
      cooldown  <= issue;
      line_done <= pop & last_word;

      if (line_abort) begin
        line_active <= 1'b0;
        count       <= '0;
      end else if (line_go) begin
        line_active <= 1'b1;
        pair_base   <= line_pair_base;
        clamped     <= line_clamped;
        row_clamped <= {4{line_clamped}};
        word        <= '0;
        issue_index <= '0;
        read_next   <= '0;
        count       <= '0;
      end else begin
        if (pop & last_word) begin
          line_active <= 1'b0;
        end

        if (pop) begin
          word        <= word + 9'd1;
          issue_index <= '0;
        end else if (issue) begin
          issue_index <= issue_index + 2'd1;
        end

        if (read_go) begin
          read_next[pick_group] <= read_next[pick_group] + 9'd1;
        end

        for (int g = 0; g < 2; g++) begin
          count[g] <= count_popped[g] + 2'(arrive & (arrive_group_now == 1'(g)));
        end
      end
    end
  end

  // Data path. In the clamped line the three copies of the last row all
  // load from the odd half of the bus with group 0.
  // Each row reads its own copy of clamped, because one register driving
  // the selects of all four rows was the block's worst setup path.
  logic [3:0][119:0] incoming;
  logic [3:0][1:0]   position;
  logic [3:0]        load;
  logic [3:0]        load_current;
  logic [3:0]        load_next;
  logic [3:0]        load_later;

  for (genvar i = 0; i < 4; i++) begin : g_row_load
    assign incoming[i]     = ((i == 0) | ((i == 2) & ~row_clamped[i])) ? read_data[119:0] : read_data[239:120];
    assign position[i]     = row_clamped[i] ? count_popped[0] : count_popped[i/2];
    assign load[i]         = arrive & (row_clamped[i] | (arrive_group_now == 1'(i / 2)));
    assign load_current[i] = load[i] & (position[i] == 2'd0);
    assign load_next[i]    = load[i] & (position[i] == 2'd1);
    assign load_later[i]   = load[i] & (position[i] == 2'd2);
  end

  // Word clocks. A pop moves the words down, and an arriving word lands in
  // the first free place and takes precedence over the move. The conditions
  // stay in the registers too, because test_mode opens every gate and the
  // words must still hold while the core runs in test mode.
  logic              tail_clk;
  logic [3:0]        current_enable;
  logic [3:0]        current_clk;
  logic [3:0]        next_enable;
  logic [3:0]        next_clk;
  logic [3:0]        later_clk;

  clock_gate u_gate_tail (
    .clk         (clk),
    .enable      (pop),
    .test_enable (test_enable),
    .gclk        (tail_clk)
  );

  always_ff @(posedge tail_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= '0;
    end else if (pop) begin
      for (int i = 0; i < 4; i++) begin
        tail[i] <= {current[i][119:110], current[i][99:90], current[i][79:70]};
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_row_words
    assign current_enable[i] = pop | load_current[i];
    assign next_enable[i]    = pop | load_next[i];

    clock_gate u_gate_current (
      .clk         (clk),
      .enable      (current_enable[i]),
      .test_enable (test_enable),
      .gclk        (current_clk[i])
    );

    clock_gate u_gate_next (
      .clk         (clk),
      .enable      (next_enable[i]),
      .test_enable (test_enable),
      .gclk        (next_clk[i])
    );

    clock_gate u_gate_later (
      .clk         (clk),
      .enable      (load_later[i]),
      .test_enable (test_enable),
      .gclk        (later_clk[i])
    );

    always_ff @(posedge current_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        current[i] <= '0;
      end else if (load_current[i]) begin
        current[i] <= incoming[i];
      end else if (pop) begin
        current[i] <= next_word[i];
      end
    end

    always_ff @(posedge next_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        next_word[i] <= '0;
      end else if (load_next[i]) begin
        next_word[i] <= incoming[i];
      end else if (pop) begin
        next_word[i] <= later_word[i];
      end
    end

    always_ff @(posedge later_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        later_word[i] <= '0;
      end else if (load_later[i]) begin
        later_word[i] <= incoming[i];
      end
    end
  end

  // ==========================================================================
  // Windows
  // ==========================================================================

  // Extended sample rows with the column clamps applied: luma from column
  // 8w - 1 to 8w + 8, chroma from column 2w - 1 to 2w + 3.
  logic [3:0][9:0][9:0] luma_row;
  logic [3:0][4:0][9:0] cb_row;
  logic [3:0][4:0][9:0] cr_row;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      luma_row[i][0] = first_word ? current[i][9:0] : tail[i][9:0];
      for (int t = 0; t < 8; t++) begin
        luma_row[i][t+1] = current[i][10*t +: 10];
      end
      luma_row[i][9] = last_word ? current[i][79:70] : next_word[i][9:0];

      cb_row[i][0] = first_word ? current[i][89:80] : tail[i][19:10];
      cb_row[i][1] = current[i][89:80];
      cb_row[i][2] = current[i][99:90];
      cb_row[i][3] = last_word ? current[i][99:90] : next_word[i][89:80];
      cb_row[i][4] = last_word ? current[i][99:90] : next_word[i][99:90];

      cr_row[i][0] = first_word ? current[i][109:100] : tail[i][29:20];
      cr_row[i][1] = current[i][109:100];
      cr_row[i][2] = current[i][119:110];
      cr_row[i][3] = last_word ? current[i][119:110] : next_word[i][109:100];
      cr_row[i][4] = last_word ? current[i][119:110] : next_word[i][119:110];
    end
  end

  // Pixel 4w + k takes luma columns 2k - 1 .. 2k + 2 of the extended row and
  // chroma columns (k >> 1) - 1 .. (k >> 1) + 2, Cb for even k, Cr for odd k.
  logic [LANES-1:0][159:0] luma_window;
  logic [LANES-1:0][159:0] chroma_window;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [1:0] pixel;
      pixel = (LANES == 2) ? {issue_index[0], 1'(lane)} : issue_index;
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          luma_window[lane][10*(4*i+j) +: 10]   = luma_row[i][2*pixel+j];
          chroma_window[lane][10*(4*i+j) +: 10] = pixel[0] ? cr_row[i][pixel[1]+j] : cb_row[i][pixel[1]+j];
        end
      end
    end
  end

  // Tag
  logic [10:0] position_index;

  assign issue_pulse    = lane_in_valid;
  assign position_index = (LANES == 2) ? {1'b0, word, issue_index[0]} : {word, issue_index};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_in_valid <= 1'b0;
    end else begin
      lane_in_valid <= issue;
    end
  end

  logic lane_in_clk;

  clock_gate u_gate_lane_in (
    .clk         (clk),
    .enable      (issue),
    .test_enable (test_enable),
    .gclk        (lane_in_clk)
  );

  always_ff @(posedge lane_in_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_in_luma   <= '0;
      lane_in_chroma <= '0;
      lane_in_tag    <= '0;
    end else if (issue) begin
      lane_in_luma   <= luma_window;
      lane_in_chroma <= chroma_window;
      lane_in_tag    <= {first_word & (issue_index == 2'd0), pop & last_word, position_index, 3'b000};
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  /* verilator lint_off SYNCASYNCNET */

  arrival_finds_room : assert property (
    @(posedge clk) disable iff (!rst_n)
    ~arrive | (count_popped[arrive_group_now] != 2'd3)
  );

  issue_has_window : assert property (
    @(posedge clk) disable iff (!rst_n)
    ~issue | (count[0] != 2'd0)
  );

  /* verilator lint_on SYNCASYNCNET */

endmodule
