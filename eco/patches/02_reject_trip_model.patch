diff -u a/tb/reference_model.sv b/tb/reference_model.sv
--- a/tb/reference_model.sv
+++ b/tb/reference_model.sv
@@ -17,6 +17,8 @@
   localparam int CAUSE_FIRM = 1;
   localparam int CAUSE_SATURATION = 2;
   localparam int CAUSE_GAP = 3;
+  localparam int CAUSE_REJECT = 4;
+  localparam int CAUSES = 5;
 
   typedef struct packed {
     logic [4:0] klass;
@@ -93,6 +95,7 @@
     // REGISTERS
     bit trip_arm;
     bit sweep_enable;
+    bit reject_trip;
     bit [7:0] gap_enable;
     bit [7:0] gap_status;
     bit [31:0] bucket_period;
@@ -109,8 +112,8 @@
     // TRIP
     bit tripped;
     int trip_number;
-    bit [3:0] cause_required;          // causes of the trip that set the flag
-    bit [3:0] cause_allowed;           // every cause seen since the last clear
+    bit [CAUSES-1:0] cause_required;   // causes of the trip that set the flag
+    bit [CAUSES-1:0] cause_allowed;    // every cause seen since the last clear
     int trips_predicted;
 
     // LANES
@@ -159,6 +162,7 @@
       firm_limit[3] = 64'hFFFF_FFFF;
       trip_arm = 0;
       sweep_enable = 1;
+      reject_trip = 0;
       gap_enable = '0;
       gap_status = '0;
       bucket_period = 32'd4096;
@@ -195,7 +199,7 @@
 
     // TRIP
     // maybe holds causes that the hardware may or may not see, such as a firm limit on saturated totals
-    function void raise_cause(bit [3:0] causes, bit [3:0] maybe = '0);
+    function void raise_cause(bit [CAUSES-1:0] causes, bit [CAUSES-1:0] maybe = '0);
       if (!trip_arm)
         return;
       cause_allowed |= maybe;
@@ -222,7 +226,7 @@
     endfunction
 
     // Takes a trip that the bench did not predict, without owing its messages again
-    function void follow_trip(int number, bit [3:0] causes);
+    function void follow_trip(int number, bit [CAUSES-1:0] causes);
       if (!tripped)
         cause_required = causes;
       tripped = 1;
@@ -266,8 +270,8 @@
     endfunction
 
     // COMPARES
-    function bit [3:0] window_causes(totals_t t);
-      bit [3:0] causes = '0;
+    function bit [CAUSES-1:0] window_causes(totals_t t);
+      bit [CAUSES-1:0] causes = '0;
       int c = t.klass;
       if (c < CLASS_COUNT) begin
         if (t.fills > class_limit[c][0] || t.contracts > class_limit[c][1] || t.delta > class_limit[c][2] ||
@@ -279,8 +283,8 @@
       return causes;
     endfunction
 
-    function bit [3:0] firm_causes();
-      bit [3:0] causes = '0;
+    function bit [CAUSES-1:0] firm_causes();
+      bit [CAUSES-1:0] causes = '0;
       if (firm_fills > firm_limit[0] || firm_contracts > firm_limit[1] || firm_delta > firm_limit[2] ||
           -firm_delta > firm_limit[3])
         causes[CAUSE_FIRM] = 1;
@@ -299,7 +303,7 @@
       int b;
       int e;
       longint product;
-      bit [3:0] causes = '0;
+      bit [CAUSES-1:0] causes = '0;
 
       if (sequence_seen[lane] && sequence_number != sequence_expected[lane]) begin
         gap_status[lane] = 1;
@@ -314,6 +318,8 @@
       if (underlying > 255 || contracts == 0 || reserved != 0) begin
         if (lane_rejects[lane] < 16'hFFFF)
           lane_rejects[lane]++;
+        if (reject_trip)
+          causes[CAUSE_REJECT] = 1;
         raise_cause(causes);
         return 0;
       end
@@ -338,7 +344,7 @@
 
       causes |= window_causes(window[b][e]);
       if (firm_saturated) begin
-        raise_cause(causes, 4'b0010);
+        raise_cause(causes, 5'b00010);
         return 1;
       end
       causes |= firm_causes();
@@ -499,6 +505,7 @@
       if (address == ADDR_CONTROL) begin
         trip_arm = data[0];
         sweep_enable = data[1];
+        reject_trip = data[2];
         return 0;
       end
       if (address == ADDR_TRIP_CLEAR) begin
@@ -628,7 +635,7 @@
         return 0;
       end
       if (address == ADDR_CONTROL) begin
-        data = {30'd0, sweep_enable, trip_arm};
+        data = {29'd0, reject_trip, sweep_enable, trip_arm};
         return 0;
       end
       if (address == ADDR_TRIP_CLEAR || address == ADDR_BANK_CMD) begin
@@ -640,8 +647,8 @@
         return 0;
       end
       if (address == ADDR_TRIP_CAUSE) begin
-        data = {28'd0, cause_required};
-        mask = {28'hFFF_FFFF, ~cause_allowed | cause_required};
+        data = {27'd0, cause_required};
+        mask = {27'h7FF_FFFF, ~cause_allowed | cause_required};
         return 0;
       end
       if (address == ADDR_GAP_ENABLE) begin
