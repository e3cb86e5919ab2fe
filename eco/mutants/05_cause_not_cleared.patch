--- a/rtl/threshold_unit.sv
+++ b/rtl/threshold_unit.sv
@@ -532,7 +532,7 @@
       trip_number <= '0;
     end else begin
       tripped <= (|cause) || (tripped && !trip_clear);
-      trip_cause <= cause | (trip_clear ? 5'b00000 : trip_cause);
+      trip_cause <= cause | (trip_clear ? {trip_cause[4], 4'b0000} : trip_cause);
       trip_event <= new_trip;
       trip_number <= trip_number + 16'(new_trip);
     end
