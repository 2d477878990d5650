diff -ruN ta/tb/bench_runs.svh tb2/tb/bench_runs.svh
--- a/tb/bench_runs.svh
+++ b/tb/bench_runs.svh
@@ -2047,6 +2047,153 @@
       final_register_checks(1'b0);
     endtask
 
+    // Position across an end of its range
+    // The position is defined modulo 2^40, so a preset near an end and travel
+    // at speed carry it from 2^39 - 1 to -2^39, or back, after INVALID has
+    // cleared. check_beat holds every beat to the model plus the learned
+    // offset modulo 2^40, and the run requires that the crossing was seen
+    // with the offset learned.
+
+    // Timing of the preset and the crossing
+    localparam int WRAP_PRESET_CYCLE = 4200;
+    localparam int WRAP_WRITE_CYCLES = 40;
+    localparam int WRAP_DELAY_CYCLES = 54;
+    localparam int WRAP_CYCLES = 800;
+    localparam int WRAP_SLACK = 100;
+    localparam int CROSSING_BEATS = 64;
+
+    // Preset that brings the stream of axis k to the end of the range in the
+    // beat of cycle crossing, for copies loaded in cycle load. The stream
+    // shows the accumulator about WRAP_DELAY_CYCLES late.
+    function logic [39:0] wrap_preset(input int k, input int load, input int crossing);
+      logic [39:0] travel;
+      travel = beats_mem[(crossing - 2) / 4][68 * k +: 40] - beats_mem[(load + WRAP_DELAY_CYCLES - 2) / 4][68 * k +: 40];
+      return 40'h80_0000_0000 - travel;
+    endfunction
+
+    // The first unflagged beat across the end after an unflagged beat near
+    // it, followed by CROSSING_BEATS - 1 more unflagged beats across. A
+    // strobe beat can cross early, and the search then goes on.
+    function int find_crossing(input int k, input int from, input logic [1:0] near_bits, input logic [1:0] across_bits);
+      logic found;
+      for (int j = from + 1; j + CROSSING_BEATS <= history_count; j++) begin
+        found = history_data[k][(j - 1) % HISTORY][39:38] === near_bits && history_user[k][(j - 1) % HISTORY][1] === 1'b0;
+        for (int i = j; i < j + CROSSING_BEATS && found; i++)
+          if (history_data[k][i % HISTORY][39:38] !== across_bits || history_user[k][i % HISTORY][1] !== 1'b0)
+            found = 1'b0;
+        if (found) return j;
+      end
+      return -1;
+    endfunction
+
+    task run_position_wrap();
+      string       name;
+      logic [39:0] values       [AXES];
+      logic [39:0] offset0      [AXES];
+      int          learned_beat [AXES];
+      int          load_low     [AXES];
+      int          load_high    [AXES];
+      int          last_flagged [AXES];
+      logic [1:0]  near_bits;
+      logic [1:0]  across_bits;
+      int          load;
+      int          j0;
+      int          j_dev;
+      int          j_kept;
+      int          j_first;
+      int          j_last;
+      int          j_cross;
+      int          bus_low;
+      int          bus_high;
+      int          b_last;
+      int          crossing;
+
+      for (int direction = 0; direction < 2; direction++) begin
+        name = (direction == 0) ? "speed_pos" : "speed_neg";
+        near_bits = (direction == 0) ? 2'b01 : 2'b10;
+        across_bits = ~near_bits;
+        power_on(name);
+        check_reset_values();
+
+        // Presets near the end ahead
+        wait_core_cycle(WRAP_PRESET_CYCLE);
+        load = core_cycle + WRAP_WRITE_CYCLES;
+        for (int k = 0; k < AXES; k++) begin
+          values[k] = wrap_preset(k, load, load + WRAP_CYCLES);
+          offset0[k] = position_offset[k];
+          preset_begin(k, values[k]);
+        end
+        write_presets(values);
+        status_reads = 0;
+        j0 = history_count;
+        command_landed(command_preset(0) | command_preset(1) | command_preset(2));
+        bus_low = landing_min;
+        bus_high = landing_max + 1;
+        wait_core_cycles(12);
+        for (int k = 0; k < AXES; k++) begin
+          learn_begin(k);
+          learned_beat[k] = -1;
+          last_flagged[k] = -1;
+        end
+
+        // First beat compared with the offset
+        fork
+          poll_status(bus_high + 700);
+          while (core_cycle < bus_high + 700) begin
+            @(posedge core_clk);
+            for (int k = 0; k < AXES; k++)
+              if (learned_beat[k] < 0 && position_mode[k] == POSITION_OFFSET) learned_beat[k] = history_count;
+          end
+        join
+
+        // Landing, tuser[1] and AXIS_STATUS
+        for (int k = 0; k < AXES; k++) begin
+          find_deviation(k, j0, history_count - 1, offset0[k], j_kept, j_dev);
+          if (j_dev < 0) begin
+            fail($sformatf("case %s axis %0d: the position never shows the preset", name, k));
+            continue;
+          end
+          landing_from_position(k, j_kept, j_dev, bus_low, bus_high, "preset near an end", load_low[k], load_high[k]);
+          flag_run(k, j0 - 8, 1'b1, "preset near an end", j_first, j_last);
+          last_flagged[k] = j_last;
+          b_last = 2 + 4 * j_last;
+          if (b_last < load_low[k] + INVALID_CYCLES - 3 || b_last > load_high[k] + INVALID_CYCLES)
+            fail($sformatf("case %s axis %0d: preset loading the copies in cycle %0d to %0d, tuser[1] ends with the beat of cycle %0d",
+                           name, k, load_low[k], load_high[k], b_last));
+          check_status_reads(k, -1, -1, load_low[k], load_high[k], "preset near an end");
+          if (position_mode[k] == POSITION_OFFSET) check_preset_offset(k);
+          else fail($sformatf("case %s axis %0d: no constant offset after the preset", name, k));
+          flag_mode[k] = FLAG_CLEAR;
+          invalid_window[k] = 1'b0;
+        end
+
+        // Crossing of the end
+        wait_core_cycle(bus_high + WRAP_CYCLES + WRAP_SLACK + 4 * CROSSING_BEATS + 8);
+        for (int k = 0; k < AXES; k++) begin
+          j_cross = find_crossing(k, j0, near_bits, across_bits);
+          crossing = 2 + 4 * j_cross;
+          if (j_cross < 0)
+            fail($sformatf("case %s axis %0d: no unflagged beats crossing the end from top bits %b to %b", name, k,
+                           near_bits, across_bits));
+          else if (learned_beat[k] < 0 || learned_beat[k] > j_cross - 1)
+            fail($sformatf("case %s axis %0d: the offset was not learned before the crossing in the beat of cycle %0d",
+                           name, k, crossing));
+          else if (last_flagged[k] < 0 || j_cross - 1 <= last_flagged[k] || position_mode[k] != POSITION_OFFSET)
+            fail($sformatf("case %s axis %0d: the crossing in the beat of cycle %0d was not compared with INVALID clear",
+                           name, k, crossing));
+          else if (crossing < load_high[k] + WRAP_CYCLES - WRAP_SLACK || crossing > load_low[k] + WRAP_CYCLES + WRAP_SLACK)
+            fail($sformatf("case %s axis %0d: bench timing: the end was crossed in the beat of cycle %0d, after copies loaded in cycle %0d to %0d",
+                           name, k, crossing, load_low[k], load_high[k]));
+          else
+            $display("case %s axis %0d: preset %h loaded in cycle %0d to %0d, tuser[1] clear from the beat of cycle %0d, offset held from the beat of cycle %0d, end crossed in the beat of cycle %0d",
+                     name, k, values[k], load_low[k], load_high[k], 2 + 4 * (last_flagged[k] + 1),
+                     2 + 4 * learned_beat[k], crossing);
+        end
+        wait_irq_status(IRQ_STATUS_MASK, 32'h000, "IRQ_STATUS once INVALID has cleared");
+        final_register_checks(1'b0);
+      end
+    endtask
+
     // Fabric reset pulses against configuration transfers
     // Each step writes a COMMAND with an APPLY and a PRESET of one axis, and
     // asserts the fabric reset at a swept time around the edge that commits
@@ -2611,7 +2758,11 @@
         "full_scale":    run_case("full_scale", 1'b1);
         "resets":        run_resets();
         "inject":        run_inject();
-        "preset":        run_preset();
+        "preset": begin
+          run_preset();
+          run_position_wrap();
+        end
+        "position_wrap": run_position_wrap();
         "config":        run_config();
         "fabric_resets": run_fabric_resets();
         "table_capture": run_table_capture();
