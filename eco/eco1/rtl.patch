diff -ruN a/rtl/pm_nco.sv b/rtl/pm_nco.sv
--- a/rtl/pm_nco.sv
+++ b/rtl/pm_nco.sv
@@ -1,6 +1,7 @@
 // PI loop filter and phase accumulator of the channel oscillator.
-// The proportional term and the integrator saturate at their limits, so that a loss of
-// signal never wraps them. The integrator (L6) and the phase (L7) are one-cycle
+// The proportional term and the integrator saturate at the loop clamp, 2.2254 m/s of
+// Doppler either way, so that a loss of signal never wraps them and the loop frequency
+// stays near the stage's speed range. The integrator (L6) and the phase (L7) are one-cycle
 // recurrences that keep a timing reserve for a lower limit, so we compare against the
 // limits beside the adders, from the registered operands, and only the load select waits.
 
@@ -18,6 +19,9 @@
   localparam logic signed [31:0] PROP_LIMIT  = 32'sd2147483647;
   localparam logic signed [31:0] INTEG_LIMIT = 32'sd2147483647;
 
+  // Loop clamp, 2.2254 m/s of Doppler. The low limit is ~CLAMP, one below -CLAMP.
+  localparam logic signed [31:0] CLAMP = 32'sh1AFF_FFFF;
+
   localparam int SUM_WIDTH = 37;
 
   // Adding this to integ + (e << ki) gives a negative result unless the sum exceeds the limit.
@@ -44,6 +48,13 @@
   (* keep *) logic             integ_over;
   (* keep *) logic             integ_under;
 
+  // Where neither full-scale compare fires, integ_sum and prop_shifted are exact, so the
+  // clamp needs only their sign and bits 30:24.
+  logic                        prop_over_clamp;
+  logic                        prop_under_clamp;
+  logic                        integ_over_clamp;
+  logic                        integ_under_clamp;
+
   logic [31:0]                 drive_save;
   logic [31:0]                 drive_carry;
   logic [31:0]                 phase_save;
@@ -73,24 +84,30 @@
   assign integ_over  = !over_total[SUM_WIDTH-1];
   assign integ_under = under_total[SUM_WIDTH-1];
 
+  // Clamp compares
+  assign prop_over_clamp   = prop_over | (!prop_under & !prop_shifted[31] & (prop_shifted[30:24] >= 7'h1B));
+  assign prop_under_clamp  = prop_under | (!prop_over & prop_shifted[31] & (prop_shifted[30:24] <= 7'h64));
+  assign integ_over_clamp  = integ_over | (!integ_under & !integ_sum[31] & (integ_sum[30:24] >= 7'h1B));
+  assign integ_under_clamp = integ_under | (!integ_over & integ_sum[31] & (integ_sum[30:24] <= 7'h64));
+
   // L6 proportional term and integrator
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       prop  <= '0;
       integ <= '0;
     end else begin
-      if (prop_over) begin
-        prop <= PROP_LIMIT;
-      end else if (prop_under) begin
-        prop <= -PROP_LIMIT;
+      if (prop_over_clamp) begin
+        prop <= CLAMP;
+      end else if (prop_under_clamp) begin
+        prop <= ~CLAMP;
       end else begin
         prop <= prop_shifted;
       end
 
-      if (integ_over) begin
-        integ <= INTEG_LIMIT;
-      end else if (integ_under) begin
-        integ <= -INTEG_LIMIT;
+      if (integ_over_clamp) begin
+        integ <= CLAMP;
+      end else if (integ_under_clamp) begin
+        integ <= ~CLAMP;
       end else begin
         integ <= integ_sum;
       end
