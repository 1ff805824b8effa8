# ============================================================================
# field_control_flush.patch : input FIFO flush drops the activating frame
# ============================================================================
--- a/rtl/field_control.sv
+++ b/rtl/field_control.sv
@@ -249,8 +249,10 @@
   assign slot_needed = (current | frame_begin) ? slot_current[write_slot] : slot_previous[write_slot];
   assign overrun     = row_begin & active & slot_needed & (slot_row[write_slot] >= need_row);
 
+  // A flush of the input FIFO drops a pending frame also in the cycle in
+  // which it would be activated.
   assign cut      = active & (flush_break | stale | overrun | (early_end & current));
-  assign activate = ~active & frame_pending & ~frame_begin;
+  assign activate = ~active & frame_pending & ~frame_begin & ~input_lost;
 
   // Window rows of the next line. Only the last line of a bottom field is
   // clamped, to rows FRAME_ROWS - 2 and three copies of FRAME_ROWS - 1.
@@ -302,9 +304,11 @@
       prev_parity    <= 1'b0;
       notice_seen    <= 1'b0;
     end else begin
-      if (frame_begin) begin
+      if (input_lost) begin
+        frame_pending <= 1'b0;
+      end else if (frame_begin) begin
         frame_pending <= 1'b1;
-      end else if (activate | input_lost) begin
+      end else if (activate) begin
         frame_pending <= 1'b0;
       end
 
