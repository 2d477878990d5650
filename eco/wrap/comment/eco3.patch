--- a/rtl/pm_unwrap.sv
+++ b/rtl/pm_unwrap.sv
@@ -216,7 +216,7 @@
   // The flag is set by reset, which clears both copies alike where the
   // comparator cannot see it, and by every preset. It clears 512 cycles after
   // the last preset, once the output filter has settled on the new position
-  // (at most 277 cycles after a full-scale jump). A step path error leaves
+  // (under 300 cycles after any preset in the model). A step path error leaves
   // the same wrong step in both copies, so it sets the flag too and stops the
   // count, against a preset in the same cycle or in the two cycles after.
   always_ff @(posedge clk or negedge rst_n) begin
