--- a/rtl/threshold_unit.sv
+++ b/rtl/threshold_unit.sv
@@ -521,7 +521,7 @@
   logic [4:0] cause;
   logic       new_trip;
 
-  assign cause = {reject_cause, gap_cause, saturation_cause, |firm_causes, |class_causes} & {5{trip_arm}};
+  assign cause = {reject_trip & (|lane_reject), gap_cause, saturation_cause, |firm_causes, |class_causes} & {5{trip_arm}};
   assign new_trip = (|cause) && (!tripped || trip_clear);
 
   always_ff @(posedge clock) begin
