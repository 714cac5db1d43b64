# Variant of ECO 2's register file for the unit test, which must fail on it: a boundary at T + 1 or T + 2
# is not remembered, so the buffer waits for the next boundary after E.
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -197,7 +197,7 @@
       if (!window_answered) begin
         window_age <= window_age + 2'd1;
       end
-      window_seen <= window_seen | window_boundary;
+      window_seen <= 1'b0;
     end
   end
 
