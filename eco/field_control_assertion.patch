# ============================================================================
# field_control_assertion.patch : checks of a frame kept through an input flush
# ============================================================================
--- a/rtl/field_control.sv
+++ b/rtl/field_control.sv
@@ -432,4 +432,41 @@
     end
   end
 
+  // ==========================================================================
+  // Checks
+  // ==========================================================================
+
+`ifndef SYNTHESIS
+
+  // A flush of the input FIFO drops a frame that waits to start, so no
+  // frame is activated in a cycle of input_lost and none is pending after it.
+  flush_no_activation : assert property (@(posedge clk) disable iff (!rst_n) input_lost |-> !activate)
+    else $error("field_control: frame activated in a cycle of input_lost");
+
+  flush_no_pending : assert property (@(posedge clk) disable iff (!rst_n) input_lost |=> !frame_pending)
+    else $error("field_control: frame still pending after a cycle of input_lost");
+
+  // Flushes that meet a held frame in the cycle in which it would be
+  // activated, or in the cycle of its frame start
+  int flush_at_activation  = 0;
+  int flush_at_frame_start = 0;
+
+  always @(posedge clk) begin
+    if (rst_n && input_lost) begin
+      if (!active && frame_pending && !frame_begin) begin
+        flush_at_activation = flush_at_activation + 1;
+      end
+      if (frame_begin) begin
+        flush_at_frame_start = flush_at_frame_start + 1;
+      end
+    end
+  end
+
+  final begin
+    $display("field_control: input flush at a held frame's activation %0d, at a frame start %0d",
+             flush_at_activation, flush_at_frame_start);
+  end
+
+`endif
+
 endmodule
