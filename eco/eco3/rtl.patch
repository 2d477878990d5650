diff -ruN a/rtl/pm_axis.sv b/rtl/pm_axis.sv
--- a/rtl/pm_axis.sv
+++ b/rtl/pm_axis.sv
@@ -50,6 +50,9 @@
   logic [15:0]        meas_res;
   logic [31:0]        pr;
   logic [31:0]        pm;
+  logic               pr_top_twin;
+  logic               pm_top_twin;
+  logic               entry_error;
   logic [31:0]        ir;
   logic [31:0]        im;
   logic [15:0]        rr;
@@ -93,6 +96,8 @@
     if (!rst_n) begin
       pr <= '0;
       pm <= '0;
+      pr_top_twin <= 1'b0;
+      pm_top_twin <= 1'b0;
       ir <= '0;
       im <= '0;
       rr <= '0;
@@ -100,6 +105,8 @@
     end else begin
       pr <= ref_phase;
       pm <= meas_phase;
+      pr_top_twin <= ref_phase[31];
+      pm_top_twin <= meas_phase[31];
       ir <= ref_integ;
       im <= meas_integ;
       rr <= ref_res;
@@ -107,12 +114,17 @@
     end
   end
 
+  // An upset of either sign bit would wrap the next two steps alike in both
+  // position copies, so each sign bit has a twin that is compared with it.
+  assign entry_error = (pr[31] ^ pr_top_twin) | (pm[31] ^ pm_top_twin);
+
   pm_unwrap u_unwrap (
     .clk(clk),
     .rst_n(rst_n),
     .scan_en(scan_en),
     .pm(pm),
     .pr(pr),
+    .entry_error(entry_error),
     .cmd_preset(cmd_preset),
     .cmd_preset_value(cmd_preset_value),
     .cmd_inject(cmd_inject),
diff -ruN a/rtl/pm_unwrap.sv b/rtl/pm_unwrap.sv
--- a/rtl/pm_unwrap.sv
+++ b/rtl/pm_unwrap.sv
@@ -1,8 +1,10 @@
 // Position unwrap of one axis. We take the measurement phase against the
 // reference, truncate it to 16 fractional bits and add its change in every
 // cycle to two 40-bit accumulators, copy A and copy B, each with its own adder,
-// and a comparator flags any difference between them. A step of more than a
-// quarter fringe in one cycle sets the sticky lost-fringe flag. Copy A's fringe
+// and a comparator flags any difference between them. Both copies add the same
+// step, so the registers of the step path carry parity and twins, and an error
+// there counts as a mismatch and marks the position invalid. A step of more
+// than a quarter fringe in one cycle sets the sticky lost-fringe flag. Copy A's fringe
 // phase addresses the correction table, and the correction read for it comes
 // back two cycles later and is added at the input of a low-pass of the same
 // response as the channels' I and Q path.
@@ -12,6 +14,7 @@
   input  logic               scan_en,
   input  logic [31:0]        pm,
   input  logic [31:0]        pr,
+  input  logic               entry_error,
   input  logic               cmd_preset,
   input  logic [39:0]        cmd_preset_value,
   input  logic               cmd_inject,
@@ -29,6 +32,14 @@
   logic [15:0]        rel;
   logic [15:0]        rel_prev;
   logic [15:0]        step;
+  logic [15:0]        step_next;
+  logic               rel_prev_parity;
+  logic               step_parity;
+  logic               rel_top_twin;
+  logic               check_inject;
+  logic               check_error;
+  logic [1:0]         check_history;
+  logic               count_stop;
   logic signed [39:0] step_wide;
   logic               preset_clk;
   logic [39:0]        preset;
@@ -60,6 +71,7 @@
 
   // Relative phase and step
   assign rel_next = 16'((pm - pr) >> 16);
+  assign step_next = rel - rel_prev;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -69,7 +81,7 @@
     end else begin
       rel <= rel_next;
       rel_prev <= rel;
-      step <= rel - rel_prev;
+      step <= step_next;
     end
   end
 
@@ -118,6 +130,40 @@
     end
   end
 
+  // Step path checks
+  // Parity of rel_prev and of step is formed from each register's input and
+  // checked at its output, and rel[15] has a twin. INJECT.BIT 63 flips the
+  // step's parity flop for one cycle, which the field test uses to reach the
+  // checks.
+  assign check_inject = inject_pending & (inject_bit == 6'd63);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      rel_prev_parity <= 1'b0;
+      step_parity <= 1'b0;
+      rel_top_twin <= 1'b0;
+    end else begin
+      rel_prev_parity <= ^rel;
+      step_parity <= (^step_next) ^ check_inject;
+      rel_top_twin <= rel_next[15];
+    end
+  end
+
+  assign check_error = (^{rel_prev, rel_prev_parity}) | (^{step, step_parity}) | (rel[15] ^ rel_top_twin)
+                     | entry_error;
+
+  // A twin error shows up to two cycles before its wrong steps reach the
+  // copies, so a preset in those cycles must not start the settle count.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      check_history <= '0;
+    end else begin
+      check_history <= {check_history[0], check_error};
+    end
+  end
+
+  assign count_stop = check_error | (|check_history);
+
   // Copy A
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -151,7 +197,7 @@
     if (!rst_n) begin
       mismatch <= 1'b0;
     end else begin
-      mismatch <= (mismatch & ~sticky_clear) | mismatch_now;
+      mismatch <= (mismatch & ~sticky_clear) | mismatch_now | check_error;
     end
   end
 
@@ -170,10 +216,14 @@
   // The flag is set by reset, which clears both copies alike where the
   // comparator cannot see it, and by every preset. It clears 512 cycles after
   // the last preset, once the output filter has settled on the new position
-  // (at most 277 cycles after a full-scale jump).
+  // (at most 277 cycles after a full-scale jump). A step path error leaves
+  // the same wrong step in both copies, so it sets the flag too and stops the
+  // count, against a preset in the same cycle or in the two cycles after.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       settle <= '0;
+    end else if (count_stop) begin
+      settle <= '0;
     end else if (preset_load) begin
       settle <= 9'd511;
     end else if (settle != 9'd0) begin
@@ -184,7 +234,7 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       invalid <= 1'b1;
-    end else if (preset_load) begin
+    end else if (preset_load || check_error) begin
       invalid <= 1'b1;
     end else if (settle == 9'd1) begin
       invalid <= 1'b0;
