diff -ruN a/rtl/atrium_pm.sv b/rtl/atrium_pm.sv
--- a/rtl/atrium_pm.sv
+++ b/rtl/atrium_pm.sv
@@ -63,7 +63,8 @@
   logic [AXES-1:0]       st_invalid;
   logic [AXES-1:0]       st_frozen;
   logic [AXES-1:0]       st_corr_stopped;
-  logic [AXES-1:0][3:0]  axis_status;
+  logic [AXES-1:0]       st_lost_fringe;
+  logic [AXES-1:0][4:0]  axis_status;
   logic [AXES-1:0]       cmd_preset;
   logic [AXES-1:0]       cmd_inject;
   logic [AXES-1:0]       cmd_clear;
@@ -238,6 +239,7 @@
       .st_invalid(st_invalid[k]),
       .st_frozen(st_frozen[k]),
       .st_corr_stopped(st_corr_stopped[k]),
+      .st_lost_fringe(st_lost_fringe[k]),
       .cap_rd_req(cap_rd_req[k]),
       .cap_rd_index(cap_rd_index),
       .cap_rd_done(cap_rd_done[k]),
@@ -254,7 +256,7 @@
       .tab_rdata(tab_rdata[k])
     );
 
-    assign axis_status[k] = {st_corr_stopped[k], st_frozen[k], st_invalid[k], st_mismatch[k]};
+    assign axis_status[k] = {st_lost_fringe[k], st_corr_stopped[k], st_frozen[k], st_invalid[k], st_mismatch[k]};
   end
 
   // Applied configuration and commands
diff -ruN a/rtl/pm_axis.sv b/rtl/pm_axis.sv
--- a/rtl/pm_axis.sv
+++ b/rtl/pm_axis.sv
@@ -30,6 +30,7 @@
   output logic        st_invalid,
   output logic        st_frozen,
   output logic        st_corr_stopped,
+  output logic        st_lost_fringe,
   input  logic        cap_rd_req,
   input  logic [7:0]  cap_rd_index,
   output logic        cap_rd_done,
@@ -121,7 +122,8 @@
     .corr(corr),
     .z4(z4),
     .mismatch(mismatch),
-    .invalid(invalid)
+    .invalid(invalid),
+    .lost_fringe(st_lost_fringe)
   );
 
   pm_nonlin_corr u_nonlin_corr (
diff -ruN a/rtl/pm_readback_select.sv b/rtl/pm_readback_select.sv
--- a/rtl/pm_readback_select.sv
+++ b/rtl/pm_readback_select.sv
@@ -7,7 +7,7 @@
   input  logic [12:2]           sel,
   input  logic [AXES:0][31:0]   channel_phase,
   input  logic [AXES:0][31:0]   channel_integ,
-  input  logic [AXES-1:0][3:0]  axis_status,
+  input  logic [AXES-1:0][4:0]  axis_status,
   input  logic [AXES-1:0][63:0] axis_out_word,
   output logic [AXES-1:0]       cap_rd_req,
   output logic [7:0]            cap_rd_index,
@@ -27,7 +27,7 @@
   logic        odd_offset;
   logic [31:0] phase;
   logic [31:0] integ;
-  logic [3:0]  status;
+  logic [4:0]  status;
   logic [63:0] out_word;
   logic        entry_done;
   logic        entry_error;
@@ -90,7 +90,7 @@
       error = 1'b0;
     end else begin
       valid = arrive;
-      value = odd_offset ? out_word : {60'd0, status};
+      value = odd_offset ? out_word : {59'd0, status};
       error = 1'b0;
     end
   end
diff -ruN a/rtl/pm_unwrap.sv b/rtl/pm_unwrap.sv
--- a/rtl/pm_unwrap.sv
+++ b/rtl/pm_unwrap.sv
@@ -1,10 +1,11 @@
 // Position unwrap of one axis. We take the measurement phase against the
 // reference, truncate it to 16 fractional bits and add its change in every
 // cycle to two 40-bit accumulators, copy A and copy B, each with its own adder,
-// and a comparator flags any difference between them. Copy A's fringe phase
-// addresses the correction table, and the correction read for it comes back two
-// cycles later and is added at the input of a low-pass of the same response as
-// the channels' I and Q path.
+// and a comparator flags any difference between them. A step of more than a
+// quarter fringe in one cycle sets the sticky lost-fringe flag. Copy A's fringe
+// phase addresses the correction table, and the correction read for it comes
+// back two cycles later and is added at the input of a low-pass of the same
+// response as the channels' I and Q path.
 module pm_unwrap (
   input  logic               clk,
   input  logic               rst_n,
@@ -20,7 +21,8 @@
   input  logic signed [15:0] corr,
   output logic signed [42:0] z4,
   output logic               mismatch,
-  output logic               invalid
+  output logic               invalid,
+  output logic               lost_fringe
 );
 
   logic [15:0]        rel_next;
@@ -38,6 +40,7 @@
   logic [39:0]        mask;
   logic               mismatch_now;
   (* keep *) logic    sticky_clear;
+  logic               step_jump;
   logic signed [39:0] acc_a;
   logic signed [39:0] acc_b;
   logic signed [39:0] a1;
@@ -152,6 +155,18 @@
     end
   end
 
+  // Lost fringe, a quarter fringe being 16,384 in the units of step. A set wins
+  // over a clear in the same cycle.
+  assign step_jump = (signed'(step) > 16'sd16384) | (signed'(step) < -16'sd16384);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      lost_fringe <= 1'b0;
+    end else begin
+      lost_fringe <= (lost_fringe & ~sticky_clear) | step_jump;
+    end
+  end
+
   // The flag is set by reset, which clears both copies alike where the
   // comparator cannot see it, and by every preset. It clears 512 cycles after
   // the last preset, once the output filter has settled on the new position
