The status clear as released in releases 1.0 to 1.2, in which a clearing
copy loads the events registered at the edge before it into the sticky
error bits (Nushagak-SLD integration, Erratum of releases 1.0 to 1.2). The
trial base of the metal-only ECO is laid out from the RTL with this patch,
and stands for silicon of release 2.0's kind that still carries the erratum.

--- a/rtl/config_control.sv
+++ b/rtl/config_control.sv
@@ -145,7 +145,7 @@
       line_count <= '0;
       hit_count <= '0;
     end else if (clear) begin
-      errors <= '0;
+      errors <= events;
       line_count <= 16'(line_start_event);
       hit_count <= 16'(hit_increment);
     end else begin
