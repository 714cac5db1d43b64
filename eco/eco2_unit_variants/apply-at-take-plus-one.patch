# Variant of ECO 2's register file for the unit test, which must fail on it: the buffer is applied at T + 1
# when a boundary comes there, before its answer edge E.
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -182,7 +182,7 @@
   logic window_answered;
 
   assign window_boundary = blk_sync | extractor_idle;
-  assign window_at_answer = (window_age == 2'd2);
+  assign window_at_answer = (window_age == 2'd0);
   assign window_answered = (window_age == 2'd3);
   assign apply_window = window_pending
                       & ((window_at_answer & (window_seen | window_boundary) & rst_n_sync)
