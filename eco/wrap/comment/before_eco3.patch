--- a/rtl/pm_unwrap.sv
+++ b/rtl/pm_unwrap.sv
@@ -155,7 +155,7 @@
   // The flag is set by reset, which clears both copies alike where the
   // comparator cannot see it, and by every preset. It clears 512 cycles after
   // the last preset, once the output filter has settled on the new position
-  // (at most 277 cycles after a full-scale jump).
+  // (under 300 cycles after any preset in the model).
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       settle <= '0;
