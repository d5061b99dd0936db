--- a/rtl/mtr_update.sv
+++ b/rtl/mtr_update.sv
@@ -30,7 +30,6 @@
   logic   takes_peak;
   logic   takes_committed;
   color_t meter_color;
-  color_t input_color;
 
   tokens_t     committed_base;
   logic [24:0] committed_kept_sum;
@@ -54,8 +53,8 @@
   assign new_tp = takes_peak ? tp - {9'd0, count} : tp;
   assign new_tc = takes_committed ? tc - {9'd0, count} : tc;
   assign meter_color = takes_committed ? COLOR_GREEN : (takes_peak ? COLOR_YELLOW : COLOR_RED);
-  assign input_color = color[1] ? COLOR_RED : color;
-  assign result = configured ? meter_color : input_color;
+  // A request to an unconfigured meter is marked red, whatever its input color.
+  assign result = configured ? meter_color : COLOR_RED;
 
   // COMMITTED BUCKET
   // Behind a same-meter operation both candidates are formed, and that operation's own outcome picks one in the same cycle.
