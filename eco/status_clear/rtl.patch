The status clear loads 0 into the sticky error bits, so that an event
registered at the edge before the copy does not survive it, and the drift
lane checks in simulation that its clock gate closes only on an idle lane.

--- a/rtl/config_control.sv
+++ b/rtl/config_control.sv
@@ -128,7 +128,11 @@
   assign active_config.lane_enable = MAX_LANES'(lane_enable);
   assign active_config.slope = (MAX_LANES * 8)'(slope);
 
-  // sticky errors and counts, cleared before the events of the same edge
+  // sticky errors and counts, cleared at the copying edge
+  // The events arrive one edge after they were sampled, so the clear drops
+  // those of the edge before the copy, and events sampled at the copying
+  // edge join at the next edge. No line start or hit arrives at a copy,
+  // which comes 25 edges or more after the last active beat.
   assign clear = config_copy & shadow_clear_status;
 
   assign events = {outside_beat_event, long_line_event, gap_event, short_line_event, early_line_event};
@@ -141,7 +145,7 @@
       line_count <= '0;
       hit_count <= '0;
     end else if (clear) begin
-      errors <= events;
+      errors <= '0;
       line_count <= 16'(line_start_event);
       hit_count <= 16'(hit_increment);
     end else begin
--- a/rtl/drift_lane.sv
+++ b/rtl/drift_lane.sv
@@ -257,4 +257,29 @@
       .s19_candidate (s19_candidate)
   );
 
+`ifndef SYNTHESIS
+  // checks
+  // The lane clock stops only at a copy 25 edges or more after the last
+  // active beat. Stages 7 to 25 then hold a score of 0 and no candidate, so
+  // the stopped lane looks at the ports like one that sees every edge.
+  logic lane_running;
+  logic stages_idle;
+
+  always_comb begin
+    stages_idle = s7_score == '0 && s19_candidate == '0;
+    stages_idle &= u_cfar.right_window == '0 && u_cfar.left_window == '0;
+    for (int stage = 8; stage <= 25; stage++) begin
+      stages_idle &= u_cfar.score[stage] == '0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    lane_running <= lane_enable;
+    if (reset_n & ~test_mode & lane_running & ~lane_enable) begin
+      assert (stages_idle)
+      else $error("lane %0d: clock gate closed with a score or a candidate in stages 7 to 25", LANE);
+    end
+  end
+`endif
+
 endmodule
