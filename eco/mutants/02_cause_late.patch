--- a/rtl/threshold_unit.sv
+++ b/rtl/threshold_unit.sv
@@ -438,6 +438,7 @@
   logic                  saturation_cause;
   logic                  gap_cause;
   logic                  reject_cause;
+  logic                  reject_seen;
 
   localparam int CONTRACTS_LOWER_WIDTH = CONTRACTS_WIDTH / 2;
   localparam int DELTA_LOWER_WIDTH = CHECK_DELTA_WIDTH / 2;
@@ -508,12 +509,14 @@
       saturation_cause <= 1'b0;
       gap_cause <= 1'b0;
       reject_cause <= 1'b0;
+      reject_seen <= 1'b0;
     end else begin
       class_causes <= class_over;
       firm_causes <= firm_over;
       saturation_cause <= (|check_saturated) || firm_clipped;
       gap_cause <= |(lane_gap & gap_enable);
-      reject_cause <= reject_trip & (|lane_reject);
+      reject_seen <= reject_trip & (|lane_reject);
+      reject_cause <= reject_seen;
     end
   end
 
