--- a/rtl/stw_regs.sv
+++ b/rtl/stw_regs.sv
@@ -87,6 +87,7 @@
   logic [2:0]  flag_engine;              // refused, underrun, line_overrun
   logic [15:0] flag_sensor;              // row_overrun, short, long, missing
   logic [15:0] line_count;
+  logic        underrun_seen;            // sticky underrun, cleared by reset only
 
   // ADDRESS DECODE
 
@@ -235,7 +236,7 @@
     if (hit_control) begin
       read_value[0] = enable;
     end else if (hit_status) begin
-      read_value[5:0] = {bist_done, bist_busy, table_loaded, line_active, idle};
+      read_value[6:0] = {underrun_seen, bist_done, bist_busy, table_loaded, line_active, idle};
     end else if (hit_flags) begin
       read_value[19:0] = {flag_sensor, 1'b0, flag_engine};
     end else if (hit_stagger) begin
@@ -337,6 +338,15 @@
     end
   end
 
+  // A window underrun stays visible in STATUS until reset, also after FLAGS is cleared.
+  always_ff @(posedge pclk or negedge reset_n) begin
+    if (!reset_n) begin
+      underrun_seen <= 1'b0;
+    end else if (window_underrun) begin
+      underrun_seen <= 1'b1;
+    end
+  end
+
   // FLAGS
   // An event in the cycle of a clearing write sets its bit, so that no event is lost.
 
