--- a/rtl/threshold_unit.sv
+++ b/rtl/threshold_unit.sv
@@ -513,7 +513,7 @@
       firm_causes <= firm_over;
       saturation_cause <= (|check_saturated) || firm_clipped;
       gap_cause <= |(lane_gap & gap_enable);
-      reject_cause <= reject_trip & (|lane_reject);
+      reject_cause <= reject_trip & (|lane_reject[3:0]);
     end
   end
 
