diff -ruN a/rtl/pm_regs.sv b2/rtl/pm_regs.sv
--- a/rtl/pm_regs.sv
+++ b/rtl/pm_regs.sv
@@ -279,8 +279,8 @@
 
     assign held_preset_value[k] = {preset_hi, preset_lo};
 
-    // One gate for the whole field, so that a fabric reset at the commit
-    // edge leaves either the old or the new bit number, never a mix.
+    // One gate for the whole field. A fabric reset that meets the write's data
+    // phase can leave the bit number undefined, so software writes it again.
     pm_clock_gate u_inject_gate (
       .clk(clk),
       .enable(wr_commit && wr_kind == R_INJECT && wr_unit == 3'(k)),
@@ -303,9 +303,9 @@
   end
 
   // COMMAND starts a transfer when any bit is set
-  // The gated clock also toggles the request of the configuration crossing,
-  // so a fabric reset at the commit edge starts the transfer with its new
-  // bits or does neither.
+  // The gated clock also toggles the request of the configuration crossing. A
+  // fabric reset that meets the write's data phase can start the transfer with
+  // undefined bits.
   assign cfg_start = wr_commit && wr_kind == R_COMMAND && wr_data != 32'd0;
   assign cfg_busy_now = cfg_busy | cfg_start;
 
diff -ruN a/rtl/pm_unwrap.sv b2/rtl/pm_unwrap.sv
--- a/rtl/pm_unwrap.sv
+++ b/rtl/pm_unwrap.sv
@@ -54,6 +54,29 @@
   logic signed [43:0] z2_error;
   logic signed [43:0] z3_error;
   logic signed [43:0] z4_error;
+  logic               s4_round;
+  logic signed [39:0] s4_half;
+  logic               z1_round;
+  logic               z2_round;
+  logic               z3_round;
+  logic               z4_round;
+  logic signed [42:0] z1_half;
+  logic signed [42:0] z2_half;
+  logic signed [42:0] z3_half;
+  logic signed [42:0] z4_half;
+  logic signed [42:0] z1_in;
+  logic signed [42:0] z2_in;
+  logic signed [42:0] z3_in;
+  logic signed [42:0] z4_in;
+  logic signed [42:0] z1_own;
+  logic signed [42:0] z2_own;
+  logic signed [42:0] z3_own;
+  logic signed [42:0] z4_own;
+
+  // A value next to an end of its range, with top bits 01 or 10
+  function automatic logic near_end(input logic [1:0] top);
+    return top[1] ^ top[0];
+  endfunction
 
   // Relative phase and step
   assign rel_next = 16'((pm - pr) >> 16);
@@ -193,6 +216,13 @@
   assign u = a2 + 40'(corr);
 
   // Sum of four
+  // The position wraps at the ends of its range. Where the samples lie next to
+  // an end, as u1 shows, we add them half a range round, so that the end falls
+  // on zero, and turn the sum back by half of its own range. Away from the ends
+  // both ways give the same sum.
+  assign s4_round = near_end(u1[39:38]);
+  assign s4_half = {s4_round, 39'd0};
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       u1 <= '0;
@@ -203,15 +233,36 @@
       u1 <= u;
       u2 <= u1;
       u3 <= u2;
-      s4 <= 42'(u) + 42'(u1) + 42'(u2) + 42'(u3);
+      s4 <= (42'(u ^ s4_half) + 42'(u1 ^ s4_half) + 42'(u2 ^ s4_half) + 42'(u3 ^ s4_half)) ^ {s4_round, 41'd0};
     end
   end
 
   // Four one-pole stages
-  assign z1_error = (44'(s4) <<< 1) - 44'(z1);
-  assign z2_error = 44'(z1) - 44'(z2);
-  assign z3_error = 44'(z2) - 44'(z3);
-  assign z4_error = 44'(z3) - 44'(z4);
+  // Each stage wraps like the position. Where its own register lies next to an
+  // end, its input and register are taken half a range round, and the result
+  // is turned back.
+  assign z1_round = near_end(z1[42:41]);
+  assign z2_round = near_end(z2[42:41]);
+  assign z3_round = near_end(z3[42:41]);
+  assign z4_round = near_end(z4[42:41]);
+  assign z1_half = {z1_round, 42'd0};
+  assign z2_half = {z2_round, 42'd0};
+  assign z3_half = {z3_round, 42'd0};
+  assign z4_half = {z4_round, 42'd0};
+
+  assign z1_in = (43'(s4) <<< 1) ^ z1_half;
+  assign z2_in = z1 ^ z2_half;
+  assign z3_in = z2 ^ z3_half;
+  assign z4_in = z3 ^ z4_half;
+  assign z1_own = z1 ^ z1_half;
+  assign z2_own = z2 ^ z2_half;
+  assign z3_own = z3 ^ z3_half;
+  assign z4_own = z4 ^ z4_half;
+
+  assign z1_error = 44'(z1_in) - 44'(z1_own);
+  assign z2_error = 44'(z2_in) - 44'(z2_own);
+  assign z3_error = 44'(z3_in) - 44'(z3_own);
+  assign z4_error = 44'(z4_in) - 44'(z4_own);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -220,10 +271,10 @@
       z3 <= '0;
       z4 <= '0;
     end else begin
-      z1 <= z1 + 43'(z1_error >>> 3);
-      z2 <= z2 + 43'(z2_error >>> 3);
-      z3 <= z3 + 43'(z3_error >>> 3);
-      z4 <= z4 + 43'(z4_error >>> 3);
+      z1 <= (z1_own + 43'(z1_error >>> 3)) ^ z1_half;
+      z2 <= (z2_own + 43'(z2_error >>> 3)) ^ z2_half;
+      z3 <= (z3_own + 43'(z3_error >>> 3)) ^ z3_half;
+      z4 <= (z4_own + 43'(z4_error >>> 3)) ^ z4_half;
     end
   end
 
