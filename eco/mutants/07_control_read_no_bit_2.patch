--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -302,7 +302,7 @@
       case (request_addr)
         ADDR_ID: local_rdata = ID_VALUE;
         ADDR_STATUS: local_rdata = status;
-        ADDR_CONTROL: local_rdata = {29'd0, control};
+        ADDR_CONTROL: local_rdata = {30'd0, control[1:0]};
         ADDR_TRIP_NUMBER: local_rdata = {16'd0, trip_number};
         ADDR_TRIP_CAUSE: local_rdata = {27'd0, trip_cause};
         ADDR_GAP_ENABLE: local_rdata = {24'd0, gap_enable};
