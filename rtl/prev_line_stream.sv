// ============================================================================
// prev_line_stream.sv : interpolated previous-field line for the match
// ============================================================================

module prev_line_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        clear,

  // line descriptor
  input  logic        line_start,
  input  logic [9:0]  line_number,
  input  logic        line_parity,
  input  logic        line_blend,
  input  logic [9:0]  line_count,

  // previous-field store
  output logic        read_request,
  output logic [9:0]  read_address,
  input  logic [63:0] read_even,
  input  logic [63:0] read_odd,
  output logic        line_released,

  // entries {pc_odd, pc_even, py_odd, py_even}, positions 2e and 2e + 1
  output logic        entry_valid,
  output logic [39:0] entry,
  input  logic        entry_take
);

  // ==========================================================================
  // Constants and helpers
  // ==========================================================================

  localparam logic [8:0] DATA_GROUPS = 9'd320;
  localparam logic [8:0] LAST_GROUP  = 9'd321;

  function automatic logic [1:0] modulo_three(input logic [9:0] value);
    logic [3:0] digits;
    logic [2:0] folded;
    digits = 4'(value[1:0]) + 4'(value[3:2]) + 4'(value[5:4]) + 4'(value[7:6]) + 4'(value[9:8]);
    folded = 3'(digits[1:0]) + 3'(digits[3:2]);
    case (folded)
      3'd1, 3'd4: modulo_three = 2'd1;
      3'd2, 3'd5: modulo_three = 2'd2;
      default:    modulo_three = 2'd0;
    endcase
  endfunction

  function automatic logic [9:0] slot_base(input logic [1:0] slot);
    case (slot)
      2'd1:    slot_base = 10'd320;
      2'd2:    slot_base = 10'd640;
      default: slot_base = 10'd0;
    endcase
  endfunction

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    next_slot = (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  endfunction

  // ==========================================================================
  // Lines A and B of the next blended line
  // ==========================================================================

  logic [9:0] last_line;
  logic [9:0] line_a;
  logic [9:0] line_b;
  logic       pending_valid;
  logic [9:0] pending_a;
  logic [9:0] pending_b;

  assign last_line = line_count - 10'd1;

  always_comb begin
    if (line_parity) begin
      line_a = line_number;
      line_b = (line_number >= last_line) ? last_line : line_number + 10'd1;
    end else begin
      line_a = (line_number == 10'd0) ? 10'd0 : line_number - 10'd1;
      line_b = line_number;
    end
  end

  // ==========================================================================
  // Read schedule
  // ==========================================================================

  // A group is the word pair 2g, 2g + 1 of lines A and B, six positions. The
  // two reads of a group go out in consecutive cycles, A first. Groups 320 and
  // 321 repeat the last pixel of the line for the right-hand clamp.
  logic       active;
  logic [8:0] group;
  logic       phase_b;
  logic [9:0] base_a;
  logic [9:0] base_b;
  logic [1:0] in_flight;
  logic [1:0] stored;
  logic [2:0] committed;
  logic       issue_a;
  logic       issue_b;
  logic       issue_pad;
  logic       request_is_b;
  logic       return_valid_1;
  logic       return_is_b_1;
  logic       return_valid_2;
  logic       return_is_b_2;
  logic       return_valid_3;
  logic       return_is_b_3;
  logic       push_data;
  logic       push;
  logic       pop;
  logic       line_enable;
  logic       line_clk;

  assign committed = 3'(stored) + 3'(in_flight);
  assign issue_a   = active & ~phase_b & (group < DATA_GROUPS) & (committed < 3'd3);
  assign issue_b   = active & phase_b;
  assign issue_pad = active & (group >= DATA_GROUPS) & (in_flight == 2'd0) & (stored < 2'd3);
  assign push_data = return_valid_3 & return_is_b_3;
  assign push      = push_data | issue_pad;

  // Gated blocks keep their load conditions, because test mode opens every
  // gate while a line may still be in progress.

  // Line numbers and slot bases
  assign line_enable = (line_start & line_blend) | (~active & pending_valid);

  clock_gate u_gate_line (
    .clk         (clk),
    .enable      (line_enable),
    .test_enable (test_enable),
    .gclk        (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_a <= '0;
      pending_b <= '0;
      base_a    <= '0;
      base_b    <= '0;
    end else if (!clear) begin
      if (!active && pending_valid) begin
        base_a <= slot_base(modulo_three(pending_a));
        base_b <= slot_base(modulo_three(pending_b));
      end
      if (line_start && line_blend) begin
        pending_a <= line_a;
        pending_b <= line_b;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      active        <= 1'b0;
      group         <= '0;
      phase_b       <= 1'b0;
      in_flight     <= '0;
      line_released <= 1'b0;
    end else if (clear) begin
      pending_valid <= 1'b0;
      active        <= 1'b0;
      phase_b       <= 1'b0;
      in_flight     <= '0;
      line_released <= 1'b0;
    end else begin
      line_released <= issue_b & (group == DATA_GROUPS - 9'd1);

      if (!active && pending_valid) begin
        active        <= 1'b1;
        group         <= '0;
        phase_b       <= 1'b0;
        pending_valid <= 1'b0;
      end else if (issue_a) begin
        phase_b <= 1'b1;
      end else if (issue_b) begin
        phase_b <= 1'b0;
        group   <= group + 9'd1;
      end else if (issue_pad) begin
        group <= group + 9'd1;
        if (group == LAST_GROUP) begin
          active <= 1'b0;
        end
      end

      if (line_start && line_blend) begin
        pending_valid <= 1'b1;
      end

      in_flight <= in_flight + 2'(issue_a) - 2'(push_data);
    end
  end

  // Read port and return pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_request   <= 1'b0;
      read_address   <= '0;
      request_is_b   <= 1'b0;
      return_valid_1 <= 1'b0;
      return_is_b_1  <= 1'b0;
      return_valid_2 <= 1'b0;
      return_is_b_2  <= 1'b0;
      return_valid_3 <= 1'b0;
      return_is_b_3  <= 1'b0;
    end else if (clear) begin
      read_request   <= 1'b0;
      return_valid_1 <= 1'b0;
      return_valid_2 <= 1'b0;
      return_valid_3 <= 1'b0;
    end else begin
      read_request   <= issue_a | issue_b;
      read_address   <= (issue_b ? base_b : base_a) + 10'(group);
      request_is_b   <= issue_b;
      return_valid_1 <= read_request;
      return_is_b_1  <= request_is_b;
      return_valid_2 <= return_valid_1;
      return_is_b_2  <= return_is_b_1;
      return_valid_3 <= return_valid_2;
      return_is_b_3  <= return_is_b_2;
    end
  end

  // ==========================================================================
  // Interpolation
  // ==========================================================================

  logic [5:0][9:0] read_luma;
  logic [5:0][9:0] read_chroma;
  logic [5:0][9:0] hold_luma;
  logic [5:0][9:0] hold_chroma;
  logic [5:0][9:0] mean_luma;
  logic [5:0][9:0] mean_chroma;
  logic [9:0]      pad_luma;
  logic [9:0]      pad_chroma_even;
  logic [9:0]      pad_chroma_odd;
  logic            hold_enable;
  logic            hold_clk;
  logic            pad_clk;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      read_luma[k]     = read_even[20*k +: 10];
      read_chroma[k]   = read_even[20*k + 10 +: 10];
      read_luma[k+3]   = read_odd[20*k +: 10];
      read_chroma[k+3] = read_odd[20*k + 10 +: 10];
    end
    for (int k = 0; k < 6; k++) begin
      mean_luma[k]   = 10'((11'(hold_luma[k]) + 11'(read_luma[k]) + 11'd1) >> 1);
      mean_chroma[k] = 10'((11'(hold_chroma[k]) + 11'(read_chroma[k]) + 11'd1) >> 1);
    end
  end

  assign hold_enable = return_valid_3 & ~return_is_b_3;

  clock_gate u_gate_hold (
    .clk         (clk),
    .enable      (hold_enable),
    .test_enable (test_enable),
    .gclk        (hold_clk)
  );

  clock_gate u_gate_pad (
    .clk         (clk),
    .enable      (push_data),
    .test_enable (test_enable),
    .gclk        (pad_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_luma   <= '0;
      hold_chroma <= '0;
    end else if (hold_enable) begin
      hold_luma   <= read_luma;
      hold_chroma <= read_chroma;
    end
  end

  always_ff @(posedge pad_clk or negedge rst_n) begin
    if (!rst_n) begin
      pad_luma        <= '0;
      pad_chroma_even <= '0;
      pad_chroma_odd  <= '0;
    end else if (push_data) begin
      pad_luma        <= mean_luma[5];
      pad_chroma_even <= mean_chroma[4];
      pad_chroma_odd  <= mean_chroma[5];
    end
  end

  // ==========================================================================
  // Group buffer
  // ==========================================================================

  // Each slot has a gated clock of its own, which lint reports as multiple
  // drivers
  /* verilator lint_off MULTIDRIVEN */
  logic [2:0][5:0][9:0] buffer_luma;
  logic [2:0][5:0][9:0] buffer_chroma;
  /* verilator lint_on MULTIDRIVEN */
  logic [1:0]           write_slot;
  logic [1:0]           read_slot;
  logic [1:0]           read_entry;
  logic [2:0]           slot_enable;
  logic [2:0]           slot_clk;

  assign pop = entry_take & (read_entry == 2'd2);

  // Slots
  for (genvar s = 0; s < 3; s++) begin : g_slot
    assign slot_enable[s] = push & (write_slot == 2'(s));

    clock_gate u_gate_slot (
      .clk         (clk),
      .enable      (slot_enable[s]),
      .test_enable (test_enable),
      .gclk        (slot_clk[s])
    );

    always_ff @(posedge slot_clk[s] or negedge rst_n) begin
      if (!rst_n) begin
        buffer_luma[s]   <= '0;
        buffer_chroma[s] <= '0;
      end else if (!clear && write_slot == 2'(s)) begin
        if (push_data) begin
          buffer_luma[s]   <= mean_luma;
          buffer_chroma[s] <= mean_chroma;
        end else if (issue_pad) begin
          for (int k = 0; k < 6; k++) begin
            buffer_luma[s][k]   <= pad_luma;
            buffer_chroma[s][k] <= k[0] ? pad_chroma_odd : pad_chroma_even;
          end
        end
      end
    end
  end

  // Pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot  <= '0;
      read_entry <= '0;
      stored     <= '0;
    end else if (clear) begin
      write_slot <= '0;
      read_slot  <= '0;
      read_entry <= '0;
      stored     <= '0;
    end else begin
      if (push) begin
        write_slot <= next_slot(write_slot);
      end

      if (entry_take) begin
        read_entry <= (read_entry == 2'd2) ? 2'd0 : read_entry + 2'd1;
      end
      if (pop) begin
        read_slot <= next_slot(read_slot);
      end

      stored <= stored + 2'(push) - 2'(pop);
    end
  end

  logic [5:0][9:0] head_luma;
  logic [5:0][9:0] head_chroma;

  always_comb begin
    case (read_slot)
      2'd1: begin
        head_luma   = buffer_luma[1];
        head_chroma = buffer_chroma[1];
      end
      2'd2: begin
        head_luma   = buffer_luma[2];
        head_chroma = buffer_chroma[2];
      end
      default: begin
        head_luma   = buffer_luma[0];
        head_chroma = buffer_chroma[0];
      end
    endcase
    case (read_entry)
      2'd1:    entry = {head_chroma[3], head_chroma[2], head_luma[3], head_luma[2]};
      2'd2:    entry = {head_chroma[5], head_chroma[4], head_luma[5], head_luma[4]};
      default: entry = {head_chroma[1], head_chroma[0], head_luma[1], head_luma[0]};
    endcase
  end

  assign entry_valid = stored != 2'd0;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The checks sample the reset, which lint reports as a reset used both ways.
  /* verilator lint_off SYNCASYNCNET */

  descriptor_taken_in_time : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(line_start && line_blend && pending_valid && active)
  );

  entry_taken_only_when_present : assert property (
    @(posedge clk) disable iff (!rst_n)
    !entry_take || entry_valid
  );

  /* verilator lint_on SYNCASYNCNET */

endmodule
