// ============================================================================
// load_count.sv : register group loads and SRAM accesses, simulation only
// ============================================================================

package load_count_pkg;

  string   group_names[$];
  longint  group_loads[$];
  longint  group_cycles[$];
  realtime group_last_load[$];
  realtime group_last_edge[$];
  int      group_index[string];

  string   memory_names[$];
  longint  memory_accesses[$];

  longint  field_lines = 0;
  longint  line_cycles = 0;
  longint  core_cycles = 0;

  // Scope of a counter below the design's top, with its own instance and
  // LEVELS more taken off, and then any generate block that ends the path
  function automatic string scope_of(string path, int levels);
    string parts[$];
    string scope;
    int    start;

    start = 0;
    for (int i = 0; i <= path.len(); i++) begin
      if (i == path.len() || path[i] == ".") begin
        parts.push_back(path.substr(start, i - 1));
        start = i + 1;
      end
    end

    repeat (levels + 1) void'(parts.pop_back());
    if (levels > 0) begin
      while (parts.size() > 2 && parts[$].substr(0, 1) == "g_") begin
        void'(parts.pop_back());
      end
    end

    scope = "";
    for (int i = 2; i < parts.size(); i++) begin
      scope = (scope == "") ? parts[i] : {scope, ".", parts[i]};
    end
    return scope;
  endfunction

  function automatic int enter_group(string name);
    if (!group_index.exists(name)) begin
      group_index[name] = group_names.size();
      group_names.push_back(name);
      group_loads.push_back(0);
      group_cycles.push_back(0);
      group_last_load.push_back(-1.0);
      group_last_edge.push_back(-1.0);
    end
    return group_index[name];
  endfunction

  function automatic int enter_memory(string name);
    memory_names.push_back(name);
    memory_accesses.push_back(0);
    return memory_names.size() - 1;
  endfunction

  // Members of one group share its clock, so an edge or a load is counted
  // once however many members see it at the same time.
  function automatic void note(int index, bit changed);
    if (group_last_edge[index] != $realtime) begin
      group_cycles[index]++;
      group_last_edge[index] = $realtime;
    end
    if (changed && group_last_load[index] != $realtime) begin
      group_loads[index]++;
      group_last_load[index] = $realtime;
    end
  endfunction

endpackage

// ============================================================================
// Counters
// ============================================================================

// Flops update after the edge, so the value read at an edge is the one the
// previous edge loaded
module load_count_group #(
  parameter int    WIDTH  = 1,
  parameter string NAME   = "",
  parameter int    LEVELS = 0
) (
  input logic             clk,
  input logic [WIDTH-1:0] value
);

  int               index;
  logic [WIDTH-1:0] previous;

  initial begin
    string scope;
    scope = load_count_pkg::scope_of($sformatf("%m"), LEVELS);
    index = load_count_pkg::enter_group((NAME == "") ? scope : {scope, ".", NAME});
  end

  always @(posedge clk) begin
    load_count_pkg::note(index, value !== previous);
    previous = value;
  end

endmodule

module fifo_storage_count #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 32
) (
  input logic                        wr_clk,
  input logic [DEPTH-1:0][WIDTH-1:0] storage
);

  logic [DEPTH*WIDTH-1:0] words;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      words[entry*WIDTH +: WIDTH] = storage[entry];
    end
  end

  load_count_group #(
    .WIDTH  (DEPTH * WIDTH),
    .NAME   ("storage"),
    .LEVELS (1)
  ) u_storage (
    .clk   (wr_clk),
    .value (words)
  );

endmodule

module sram_access_count (
  input logic clk,
  input logic request
);

  int index;

  initial index = load_count_pkg::enter_memory(load_count_pkg::scope_of($sformatf("%m"), 0));

  always @(posedge clk) begin
    if (request === 1'b1) begin
      load_count_pkg::memory_accesses[index]++;
    end
  end

endmodule

module field_line_count (
  input logic clk,
  input logic rst_n,
  input logic line_go,
  input logic line_abort,
  input logic line_active
);

  always @(posedge clk) begin
    load_count_pkg::core_cycles++;
    if (rst_n === 1'b1 && line_go === 1'b1 && line_abort !== 1'b1) begin
      load_count_pkg::field_lines++;
    end
    if (line_active === 1'b1) begin
      load_count_pkg::line_cycles++;
    end
  end

endmodule

module load_count_report;

  final begin
    string names[$];
    int    index;
    real   per_line;

    names = load_count_pkg::group_names;
    names.sort();
    foreach (names[i]) begin
      index = load_count_pkg::group_index[names[i]];
      $display("load_count %s %0d of %0d %.2f", names[i], load_count_pkg::group_loads[index],
               load_count_pkg::group_cycles[index],
               100.0 * load_count_pkg::group_loads[index] / ((load_count_pkg::group_cycles[index] > 0) ?
                                                             load_count_pkg::group_cycles[index] : 1));
    end

    foreach (load_count_pkg::memory_names[i]) begin
      per_line = (load_count_pkg::field_lines > 0) ?
                 real'(load_count_pkg::memory_accesses[i]) / load_count_pkg::field_lines : 0.0;
      $display("sram_access %s %0d %.1f", load_count_pkg::memory_names[i], load_count_pkg::memory_accesses[i],
               per_line);
    end

    $display("field_lines %0d %0d of %0d %.2f", load_count_pkg::field_lines, load_count_pkg::line_cycles,
             load_count_pkg::core_cycles,
             100.0 * load_count_pkg::line_cycles / ((load_count_pkg::core_cycles > 0) ?
                                                    load_count_pkg::core_cycles : 1));
  end

endmodule

// ============================================================================
// Binds
// ============================================================================

bind ladyfish_dnc load_count_report u_load_count_report ();

// Crossing FIFOs
bind async_fifo fifo_storage_count #(
  .WIDTH (WIDTH),
  .DEPTH (DEPTH)
) u_load_count (
  .wr_clk  (wr_clk),
  .storage (storage)
);

// Steered filter lanes
bind steer_lane load_count_group #(
  .WIDTH ($bits({luma_q, chroma_q})),
  .NAME  ("input_window")
) u_load_input_window (
  .clk   (clk),
  .value ({luma_q, chroma_q})
);

bind steer_lane load_count_group #(
  .WIDTH ($bits({luma_pair_hold, chroma_pair_hold, luma_tap5_hold, chroma_tap5_hold})),
  .NAME  ("pair_holds")
) u_load_pair_holds (
  .clk   (clk),
  .value ({luma_pair_hold, chroma_pair_hold, luma_tap5_hold, chroma_tap5_hold})
);

bind structure_tensor load_count_group #(
  .WIDTH ($bits({square_q, cross_x_q, cross_y_q, squares_d1, cross_sum_d1}))
) u_load_count (
  .clk   (clk),
  .value ({square_q, cross_x_q, cross_y_q, squares_d1, cross_sum_d1})
);

bind steering_vector load_count_group #(
  .WIDTH ($bits({trace_q, difference_q, cross_q, reciprocal_q, difference_d1, cross_d1, scale_delay, flat_delay,
                 steer_u, steer_v}))
) u_load_count (
  .clk   (clk),
  .value ({trace_q, difference_q, cross_q, reciprocal_q, difference_d1, cross_d1, scale_delay, flat_delay,
           steer_u, steer_v})
);

// weight and coefficient are the taps' own registers, wired out
bind tap_weights load_count_group #(
  .WIDTH ($bits({s0_selected, s1_selected, weight}))
) u_load_count (
  .clk   (clk),
  .value ({s0_selected, s1_selected, weight})
);

bind tap_weights load_count_group #(
  .WIDTH (8 * 14)
) u_load_shape (
  .clk   (clk),
  .value ({g_tap[7].shape_q, g_tap[6].shape_q, g_tap[5].shape_q, g_tap[4].shape_q,
           g_tap[3].shape_q, g_tap[2].shape_q, g_tap[1].shape_q, g_tap[0].shape_q})
);

bind tap_normalize load_count_group #(
  .WIDTH ($bits({half_sum_q, reciprocal_q, scale_delay, weight_d1, weight_d2, coefficient}))
) u_load_count (
  .clk   (clk),
  .value ({half_sum_q, reciprocal_q, scale_delay, weight_d1, weight_d2, coefficient})
);

bind lane_filter load_count_group #(
  .WIDTH ($bits({offset_q, tap5_q}))
) u_load_count (
  .clk   (clk),
  .value ({offset_q, tap5_q})
);

// The multipliers' pipeline registers count with the stage around them
bind booth_multiplier load_count_group #(
  .WIDTH  (3 * RESULT_WIDTH),
  .LEVELS (1)
) u_load_count (
  .clk   (clk),
  .value ({sum_q, carry_q, result})
);

// Window feed
bind window_feed load_count_group #(
  .WIDTH ($bits({tail, current, next_word, later_word})),
  .NAME  ("words")
) u_load_words (
  .clk   (clk),
  .value ({tail, current, next_word, later_word})
);

bind window_feed load_count_group #(
  .WIDTH ($bits({lane_in_luma, lane_in_chroma})),
  .NAME  ("lane_in")
) u_load_lane_in (
  .clk   (clk),
  .value ({lane_in_luma, lane_in_chroma})
);

bind window_feed field_line_count u_field_line_count (
  .clk         (clk),
  .rst_n       (rst_n),
  .line_go     (line_go),
  .line_abort  (line_abort),
  .line_active (line_active)
);

// Temporal stage
bind temporal_blend load_count_group #(
  .WIDTH ($bits(queue)),
  .NAME  ("queue")
) u_load_queue (
  .clk   (clk),
  .value (queue)
);

bind temporal_blend load_count_group #(
  .WIDTH ($bits({shift_luma, shift_chroma})),
  .NAME  ("shift")
) u_load_shift (
  .clk   (clk),
  .value ({shift_luma, shift_chroma})
);

bind temporal_blend load_count_group #(
  .WIDTH ($bits({delay_valid, delay_bank, delay_last, delay_pair})),
  .NAME  ("delay")
) u_load_delay (
  .clk   (clk),
  .value ({delay_valid, delay_bank, delay_last, delay_pair})
);

bind temporal_blend load_count_group #(
  .WIDTH ($bits({result_ready, stored_weight, stored_luma_index, stored_chroma_index, operand_valid,
                 operand_weight, operand_luma, operand_chroma, operand_prev_luma, operand_prev_chroma,
                 product_valid, product_luma, product_chroma, product_prev_luma, product_prev_chroma,
                 blend_valid, blend_y, blend_c})),
  .NAME  ("blend")
) u_load_blend (
  .clk   (clk),
  .value ({result_ready, stored_weight, stored_luma_index, stored_chroma_index, operand_valid,
           operand_weight, operand_luma, operand_chroma, operand_prev_luma, operand_prev_chroma,
           product_valid, product_luma, product_chroma, product_prev_luma, product_prev_chroma,
           blend_valid, blend_y, blend_c})
);

bind block_match load_count_group #(
  .WIDTH ($bits({pair_sad, valid_1, first_1, last_1, blend_1, bank_1, block_sad, score, valid_2, blend_2, bank_2,
                 stage_3_score, stage_3_index, valid_3, blend_3, bank_3,
                 stage_4_score, stage_4_index, valid_4, blend_4, bank_4}))
) u_load_count (
  .clk   (clk),
  .value ({pair_sad, valid_1, first_1, last_1, blend_1, bank_1, block_sad, score, valid_2, blend_2, bank_2,
           stage_3_score, stage_3_index, valid_3, blend_3, bank_3,
           stage_4_score, stage_4_index, valid_4, blend_4, bank_4})
);

bind prev_line_stream load_count_group #(
  .WIDTH ($bits({pending_valid, pending_a, pending_b, active, group, phase_b, base_a, base_b, in_flight,
                 line_released, read_request, read_address, request_is_b, return_valid_1, return_is_b_1,
                 return_valid_2, return_is_b_2, return_valid_3, return_is_b_3, hold_luma, hold_chroma,
                 pad_luma, pad_chroma_even, pad_chroma_odd, buffer_luma, buffer_chroma, write_slot, read_slot,
                 read_entry, stored}))
) u_load_count (
  .clk   (clk),
  .value ({pending_valid, pending_a, pending_b, active, group, phase_b, base_a, base_b, in_flight,
           line_released, read_request, read_address, request_is_b, return_valid_1, return_is_b_1,
           return_valid_2, return_is_b_2, return_valid_3, return_is_b_3, hold_luma, hold_chroma,
           pad_luma, pad_chroma_even, pad_chroma_odd, buffer_luma, buffer_chroma, write_slot, read_slot,
           read_entry, stored})
);

// Field writer
bind field_writer load_count_group #(
  .WIDTH ($bits({current_valid, current_number, current_parity, current_buffer, current_last,
                 next_valid, next_number, next_parity, next_buffer, next_last,
                 held_count, held_first, held_second, word_index,
                 end_pending, end_parity, end_buffer, end_line, pixel_room_ok,
                 wdata_write, wdata, wdata_publish, wdata_discard, wcmd_write, wcmd_data}))
) u_load_count (
  .clk   (clk),
  .value ({current_valid, current_number, current_parity, current_buffer, current_last,
           next_valid, next_number, next_parity, next_buffer, next_last,
           held_count, held_first, held_second, word_index,
           end_pending, end_parity, end_buffer, end_line, pixel_room_ok,
           wdata_write, wdata, wdata_publish, wdata_discard, wcmd_write, wcmd_data})
);

// SRAM wrappers
bind sram_1024x64 load_count_group #(
  .WIDTH ($bits(address_q)),
  .NAME  ("address_q")
) u_load_address (
  .clk   (clk),
  .value (address_q)
);

bind sram_1024x64 load_count_group #(
  .WIDTH ($bits(write_data_q)),
  .NAME  ("write_data_q")
) u_load_write_data (
  .clk   (clk),
  .value (write_data_q)
);

bind sram_1024x64 load_count_group #(
  .WIDTH ($bits(read_register)),
  .NAME  ("read_register")
) u_load_read_register (
  .clk   (clk),
  .value (read_register)
);

bind sram_1024x64 sram_access_count u_access_count (
  .clk     (clk),
  .request (request)
);

// Configuration copies and input capture
bind config_load load_count_group #(
  .WIDTH ($bits({capture, config_data}))
) u_load_count (
  .clk   (clk),
  .value ({capture, config_data})
);

bind vin_capture load_count_group #(
  .WIDTH ($bits(data_q)),
  .NAME  ("data_q")
) u_load_data (
  .clk   (clk),
  .value (data_q)
);

bind chroma_halfband load_count_group #(
  .WIDTH ($bits({pending_valid, pending_last, pending_row_start, pending_frame_start, pending_luma, pending_cb,
                 pending_cr, pending_left_cb, pending_left_cr, sum_valid, sum_row_start, sum_frame_start,
                 sum_luma, sum_cb_even, sum_cb_odd, sum_cr_even, sum_cr_odd,
                 out_valid, out_word, out_row_start, out_frame_start}))
) u_load_count (
  .clk   (clk),
  .value ({pending_valid, pending_last, pending_row_start, pending_frame_start, pending_luma, pending_cb,
           pending_cr, pending_left_cb, pending_left_cr, sum_valid, sum_row_start, sum_frame_start,
           sum_luma, sum_cb_even, sum_cb_odd, sum_cr_even, sum_cr_odd,
           out_valid, out_word, out_row_start, out_frame_start})
);
