--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -139,7 +139,7 @@
 
   always_ff @(posedge clock) begin
     if (reset) begin
-      control <= 3'b010;
+      control <= 3'b110;
       gap_enable <= '0;
       bucket_period <= MIN_BUCKET_PERIOD;
       venue_enable <= '1;
