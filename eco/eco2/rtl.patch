--- a/rtl/mtr_lane.sv
+++ b/rtl/mtr_lane.sv
@@ -558,7 +558,8 @@
     ac_tc <= clamped_tc;
     ac_tp <= clamped_tp;
     ac_count <= m2_count;
-    ac_aware <= m2_aware;
+    // Color 3 is exempt: seen as red by the take logic, it takes nothing.
+    ac_aware <= m2_aware | (m2_color == 2'd3);
   end
 
   assign ac_writes = ac_valid & ac_configured;
@@ -586,7 +587,8 @@
     up_epoch <= ac_epoch;
     up_tc <= new_tc;
     up_tp <= new_tp;
-    up_color <= result;
+    // An exempt request's red result is cleared to green.
+    up_color <= {result[1] & (ac_color != 2'd3), result[0]};
   end
 
   assign up_writes = up_valid & up_configured;
