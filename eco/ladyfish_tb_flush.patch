# ============================================================================
# ladyfish_tb_flush.patch : flush_pending run, input flush as a held frame activates
# ============================================================================
--- a/tb/ladyfish_tb.sv
+++ b/tb/ladyfish_tb.sv
@@ -1656,6 +1656,266 @@
     wait_shown(frame[9]);
   endtask
 
+  // ==========================================================================
+  // flush_pending: input flush in the cycle in which a held frame activates
+  // ==========================================================================
+
+  typedef enum int {
+    NO_FLUSH,
+    VIN_RESET,
+    VIN_STOP
+  } flush_t;
+
+  localparam int  FLUSH_ROWS     = 12;
+  localparam int  HOLD_BURST     = 8;
+  localparam int  STEADY_FIRST   = 12;
+  localparam int  STEADY_LAST    = 35;
+  localparam int  RELEASE_CYCLES = 239;
+  localparam int  STOP_CYCLES    = 100;
+  localparam int  SWEEP_TRIALS   = 6;
+
+  // Start of each sweep in ns after the reference edge, a cycle or two
+  // before the activation cycle that the sweep finds
+  localparam real RESET_START    = 16767.5;
+  localparam real STOP_START     = 16427.3;
+
+  // clock edges as the bench drives them
+  realtime    core_edge = 0;
+  realtime    core_step = 0;
+  realtime    vin_edge  = 0;
+
+  always @(posedge core_clk) begin
+    if (core_edge > 0)
+      core_step = $realtime - core_edge;
+    core_edge = $realtime;
+  end
+
+  always @(posedge vin_clk)
+    vin_edge = $realtime;
+
+  // write bursts as the DRAM model takes them
+  bit         aw_watch = 0;
+  realtime    aw_time[$];
+  bit [31:0]  aw_address[$];
+  video_frame flushed[$];
+
+  always @(posedge mem_clk)
+    if (aw_watch && rst_mem_n && axi_awvalid === 1'b1 && axi_awready === 1'b1) begin
+      aw_time.push_back($realtime);
+      aw_address.push_back(axi_awaddr);
+    end
+
+  function automatic string flush_name(flush_t kind);
+    return (kind == VIN_RESET) ? "rst_vin_n" : "vin_clk stop";
+  endfunction
+
+  // One trial on a bottom field and the top field after it. The bottom
+  // field's last line is held at the write side, so that the next frame
+  // starts while it issues, and released so that it ends between rows 3
+  // and 4 of that frame. After the release the line takes one burst every
+  // 48 core cycles, and each AW time less 48 cycles a burst is late by
+  // under a mem_clk period. The earliest of them therefore lies a fixed
+  // part of a cycle after one core edge, the reference edge. sampled is
+  // the core edge, counted from it, that first sees the flush.
+  task automatic held_trial(flush_t kind, real offset, output int sampled, output bit complete);
+    video_frame  first       = new_frame(FLUSH_ROWS);
+    video_frame  held        = new_frame(FLUSH_ROWS);
+    int          last        = FLUSH_ROWS / 4 - 1;
+    int          burst       = STEADY_FIRST;
+    real         reference   = 1.0e12;
+    realtime     previous    = 0;
+    realtime     steady_from = 0;
+    realtime     flush_time;
+    field_record field;
+
+    sampled  = 0;
+    complete = 0;
+    if (kind != NO_FLUSH) begin
+      first.outcome = EITHER;
+      held.outcome  = MUST_CUT;
+      flushed.push_back(held);
+    end
+    send(first);
+    send(held);
+
+    // hold the last line
+    for (int waited = 0; waited < 40000 && first.field == null; waited++)
+      @(posedge core_clk);
+    if (first.field == null) begin
+      board.error($sformatf("no field from frame %0d", first.id));
+      finish_run();
+      return;
+    end
+    field = first.field;
+    u_dram.hold_writes_address = board.model.word_address(field.base, field.stride, field.buffer, last,
+                                                          16 * HOLD_BURST);
+    u_dram.hold_writes_at = 1;
+
+    // Without a flush the held frame's first line must end before row 6
+    // overwrites row 0, so the release comes a row earlier.
+    if (kind == NO_FLUSH)
+      wait_source(held, 1, 0);
+    else begin
+      wait_source(held, 2, 0);
+      wait_core(RELEASE_CYCLES);
+    end
+    if (!u_dram.hold_writes)
+      board.error($sformatf("writes of the field of frame %0d not held", first.id));
+    aw_time.delete();
+    aw_address.delete();
+    aw_watch           = 1;
+    u_dram.hold_writes = 0;
+
+    // reference edge
+    for (int waited = 0; waited < 4000 && burst <= STEADY_LAST; waited++) begin
+      @(posedge mem_clk);
+      while (aw_time.size() > 0) begin
+        if (aw_address[0] == board.model.word_address(field.base, field.stride, field.buffer, last,
+                                                      16 * burst)) begin
+          if (burst == STEADY_FIRST)
+            steady_from = aw_time[0];
+          else if (aw_time[0] - previous > 48 * core_step + mem_period
+                   || aw_time[0] - previous < 48 * core_step - mem_period)
+            board.error($sformatf("burst %0d of the last line of frame %0d taken %0.1f ns after the one before",
+                                  burst, first.id, aw_time[0] - previous));
+          if (aw_time[0] - 48 * burst * core_step < reference)
+            reference = aw_time[0] - 48 * burst * core_step;
+          previous = aw_time[0];
+          burst++;
+        end
+        void'(aw_time.pop_front());
+        void'(aw_address.pop_front());
+      end
+    end
+    aw_watch = 0;
+    if (burst <= STEADY_LAST) begin
+      board.error($sformatf("burst %0d of the last line of frame %0d not written", burst, first.id));
+      finish_run();
+      return;
+    end
+    if (held.sof_time == 0 || held.sof_time > steady_from)
+      board.error($sformatf("frame %0d did not start while the field of frame %0d was issuing", held.id, first.id));
+    reference = core_edge - core_step * $ceil((core_edge - reference) / core_step);
+
+    // The monitor counts from the last vin_clk edge, which must not fall
+    // on a core edge.
+    flush_time = reference + offset;
+    if (kind == VIN_STOP) begin
+      flush_time = vin_edge + vin_period * $ceil((flush_time - vin_edge) / vin_period);
+      if ((flush_time - reference) / core_step - $floor((flush_time - reference) / core_step) < 0.01)
+        flush_time = flush_time + vin_period;
+    end
+    if (kind != NO_FLUSH && flush_time < $realtime + vin_period) begin
+      board.error($sformatf("reference edge of frame %0d known too late for the flush", first.id));
+      finish_run();
+      return;
+    end
+    sampled = int'($ceil((flush_time - reference) / core_step));
+
+    // flush
+    case (kind)
+      VIN_RESET: begin
+        #(flush_time - $realtime);
+        board.add_break("rst_vin_n at a held frame's activation");
+        rst_vin_n = 0;
+        repeat (4)
+          @(posedge vin_clk);
+        #1;
+        rst_vin_n = 1;
+      end
+      VIN_STOP: begin
+        #(flush_time - vin_period / 2 - $realtime);
+        @(posedge vin_clk);
+        vin_run = 0;
+        if ($realtime > flush_time + 0.01 || $realtime < flush_time - 0.01)
+          board.error($sformatf("vin_clk edge at %0.3f ns, expected at %0.3f ns", $realtime, flush_time));
+        board.add_break("vin_clk stop at a held frame's activation");
+        #(STOP_CYCLES * core_period);
+        vin_run = 1;
+      end
+      default: ;
+    endcase
+    if (kind != NO_FLUSH)
+      if (!source_reached(held, 3, 479) || source_reached(held, 4, 0))
+        board.error($sformatf("%s not between rows 3 and 4 of frame %0d", flush_name(kind), held.id));
+
+    for (int waited = 0; waited < 800 && !scoreboard::frame_complete(first); waited++)
+      @(posedge core_clk);
+    complete = scoreboard::frame_complete(first);
+    if (kind == NO_FLUSH && !complete)
+      board.error($sformatf("field of frame %0d not complete", first.id));
+    if (kind != NO_FLUSH)
+      board.note($sformatf("%s %0.2f ns after the reference edge, seen on edge %0d, field of frame %0d %s",
+                           flush_name(kind), flush_time - reference, sampled, first.id,
+                           complete ? string'("complete") : string'("cut")));
+  endtask
+
+  // The bottom field completes only if its last pair was issued before the
+  // flush was seen, so the edge after the last one that cut it falls in the
+  // held frame's activation cycle. A stop can only follow a vin_clk edge,
+  // and a given core cycle holds one in about two trials of three.
+  task automatic flush_sweep(flush_t kind, real start);
+    int  cutting   = -1000000;
+    int  completed = 1000000;
+    real offset    = start;
+    int  sampled;
+    bit  complete;
+    int  trials;
+
+    for (trials = 0; trials < SWEEP_TRIALS && completed != cutting + 1; trials++) begin
+      held_trial(kind, offset, sampled, complete);
+      if (complete && sampled < completed)
+        completed = sampled;
+      if (!complete && sampled > cutting)
+        cutting = sampled;
+      if (cutting < -100000)
+        offset = offset - 3 * core_step;
+      else if (kind == VIN_STOP)
+        offset = cutting * core_step + 0.05;
+      else if (complete)
+        offset = (cutting + 0.25) * core_step;
+      else
+        offset = offset + core_step / 2;
+    end
+    if (completed != cutting + 1)
+      board.error($sformatf("no %s in the activation cycle after %0d trials", flush_name(kind), trials));
+    else
+      $display("flush_pending: %s seen on edge %0d, in the activation cycle, after %0d trials", flush_name(kind),
+               completed, trials);
+  endtask
+
+  task automatic run_flush_pending();
+    settings_t  s = default_settings(FLUSH_ROWS);
+    video_frame top;
+    video_frame ending;
+    int         sampled;
+    bit         complete;
+
+    watchdog(400000);
+    s.blend_en = 0;
+    start_up(s);
+    top = new_frame(FLUSH_ROWS);
+    send(top);
+
+    // held frame without a flush
+    held_trial(NO_FLUSH, 0, sampled, complete);
+
+    // sweeps
+    flush_sweep(VIN_RESET, RESET_START);
+    flush_sweep(VIN_STOP, STOP_START);
+    expect_status(VIN_LOST, 1, "VIN_LOST");
+
+    // recovery and dropped frames
+    ending = new_frame(FLUSH_ROWS);
+    send(ending);
+    wait_complete(ending, 60000);
+    expect_status(FIELD_DROPPED, 0, "FIELD_DROPPED");
+    foreach (flushed[i])
+      if (flushed[i].field != null)
+        board.error($sformatf("frame %0d, held pending at an input flush, wrote a field", flushed[i].id));
+    wait_shown(ending, 60000);
+  endtask
+
   string test_name = "workload";
 
   initial begin
@@ -1683,6 +1943,7 @@
       "axi_stress":    run_axi_stress();
       "frame_heights": run_frame_heights();
       "live_changes":  run_live_changes();
+      "flush_pending": run_flush_pending();
       default:         board.error($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
