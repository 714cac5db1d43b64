# Variant of ECO 2's register file for the unit test, which must fail on it: a buffer whose write was
# answered OKAY is dropped at the first edge of a core reset (C3) unless a boundary comes there.
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -186,7 +186,7 @@
   assign window_answered = (window_age == 2'd3);
   assign apply_window = window_pending
                       & ((window_at_answer & (window_seen | window_boundary) & rst_n_sync)
-                       | (window_answered & (window_boundary | ~rst_n_sync)));
+                       | (window_answered & window_boundary));
 
   // count the edges since the take, up to E and past it
   always_ff @(posedge clk) begin
