--- a/rtl/threshold_unit.sv
+++ b/rtl/threshold_unit.sv
@@ -522,7 +522,7 @@
   logic       new_trip;
 
   assign cause = {reject_cause, gap_cause, saturation_cause, |firm_causes, |class_causes} & {5{trip_arm}};
-  assign new_trip = (|cause) && (!tripped || trip_clear);
+  assign new_trip = (|cause[3:0]) && (!tripped || trip_clear);
 
   always_ff @(posedge clock) begin
     if (reset) begin
@@ -531,7 +531,7 @@
       trip_event <= 1'b0;
       trip_number <= '0;
     end else begin
-      tripped <= (|cause) || (tripped && !trip_clear);
+      tripped <= (|cause[3:0]) || (tripped && !trip_clear);
       trip_cause <= cause | (trip_clear ? 5'b00000 : trip_cause);
       trip_event <= new_trip;
       trip_number <= trip_number + 16'(new_trip);
