--- a/tb/reference_model.sv
+++ b/tb/reference_model.sv
@@ -293,6 +293,7 @@
       bit [31:0] sequence_number = record[95:64];
       bit [15:0] underlying = record[63:48];
       bit side = record[47];
+      bit [14:0] reserved = record[46:32];
       bit [15:0] contracts = record[31:16];
       bit [15:0] delta = record[15:0];
       int b;
@@ -310,7 +311,7 @@
       sequence_seen[lane] = 1;
       sequence_expected[lane] = sequence_number + 1;
 
-      if (underlying > 255 || contracts == 0) begin
+      if (underlying > 255 || contracts == 0 || reserved != 0) begin
         if (lane_rejects[lane] < 16'hFFFF)
           lane_rejects[lane]++;
         raise_cause(causes);
