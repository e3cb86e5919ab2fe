--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -134,7 +134,7 @@
   logic [31:0] period_written;
 
   assign trip_arm = control[0];
-  assign reject_trip = control[2];
+  assign reject_trip = 1'b0;
   assign period_write = write_enable & (request_addr == ADDR_BUCKET_PERIOD);
   assign period_written = (request_wdata < MIN_BUCKET_PERIOD) ? MIN_BUCKET_PERIOD : request_wdata;
   assign gap_status_clear = (write_enable & (request_addr == ADDR_GAP_STATUS)) ? request_wdata[7:0] : 8'd0;
