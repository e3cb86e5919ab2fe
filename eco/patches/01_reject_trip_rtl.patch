diff -ru a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -37,9 +37,10 @@
   // TRIP
   output logic                            trip_arm,
   output logic                            trip_clear,
+  output logic                            reject_trip,
   input  logic                            tripped,
   input  logic [15:0]                     trip_number,
-  input  logic [3:0]                      trip_cause,
+  input  logic [4:0]                      trip_cause,
   input  logic [FIRM_FILLS_WIDTH-1:0]     firm_fills,
   input  logic [FIRM_CONTRACTS_WIDTH-1:0] firm_contracts,
   input  logic [FIRM_DELTA_WIDTH-1:0]     firm_delta,
@@ -124,7 +125,7 @@
   assign write_enable = (access_state == ACCESS_EXECUTE) & request_write & ~request_error;
 
   // CONTROL REGISTERS
-  logic [1:0]  control;
+  logic [2:0]  control;
   logic [31:0] bucket_period;
   logic [10:0] bank_addr;
   logic [7:0]  gap_status;
@@ -133,13 +134,14 @@
   logic [31:0] period_written;
 
   assign trip_arm = control[0];
+  assign reject_trip = control[2];
   assign period_write = write_enable & (request_addr == ADDR_BUCKET_PERIOD);
   assign period_written = (request_wdata < MIN_BUCKET_PERIOD) ? MIN_BUCKET_PERIOD : request_wdata;
   assign gap_status_clear = (write_enable & (request_addr == ADDR_GAP_STATUS)) ? request_wdata[7:0] : 8'd0;
 
   always_ff @(posedge clock) begin
     if (reset) begin
-      control <= 2'b10;
+      control <= 3'b010;
       gap_enable <= '0;
       bucket_period <= MIN_BUCKET_PERIOD;
       venue_enable <= '1;
@@ -152,7 +154,7 @@
       gap_status <= (gap_status & ~gap_status_clear) | lane_gap;
       if (write_enable) begin
         case (request_addr)
-          ADDR_CONTROL: control <= request_wdata[1:0];
+          ADDR_CONTROL: control <= request_wdata[2:0];
           ADDR_GAP_ENABLE: gap_enable <= request_wdata[LANES-1:0];
           ADDR_VENUE_ENABLE: venue_enable <= request_wdata[LINKS-1:0];
           ADDR_PRIORITY: venue_priority <= request_wdata[23:0];
@@ -301,9 +303,9 @@
       case (request_addr)
         ADDR_ID: local_rdata = ID_VALUE;
         ADDR_STATUS: local_rdata = status;
-        ADDR_CONTROL: local_rdata = {30'd0, control};
+        ADDR_CONTROL: local_rdata = {29'd0, control};
         ADDR_TRIP_NUMBER: local_rdata = {16'd0, trip_number};
-        ADDR_TRIP_CAUSE: local_rdata = {28'd0, trip_cause};
+        ADDR_TRIP_CAUSE: local_rdata = {27'd0, trip_cause};
         ADDR_GAP_ENABLE: local_rdata = {24'd0, gap_enable};
         ADDR_GAP_STATUS: local_rdata = {24'd0, gap_status};
         ADDR_BUCKET_PERIOD: local_rdata = bucket_period;
diff -ru a/rtl/threshold_unit.sv b/rtl/threshold_unit.sv
--- a/rtl/threshold_unit.sv
+++ b/rtl/threshold_unit.sv
@@ -29,6 +29,8 @@
   // LANES AND CONTROL
   input  logic [LANES-1:0]                        lane_gap,
   input  logic [LANES-1:0]                        gap_enable,
+  input  logic [LANES-1:0]                        lane_reject,
+  input  logic                                    reject_trip,
   input  logic                                    trip_arm,
   input  logic                                    trip_clear,
 
@@ -42,7 +44,7 @@
   output logic                                    trip_event,
   output logic [15:0]                             trip_number,
   output logic                                    tripped,
-  output logic [3:0]                              trip_cause,
+  output logic [4:0]                              trip_cause,
 
   // FIRM TOTALS
   output logic [FIRM_FILLS_WIDTH-1:0]             firm_fills,
@@ -435,6 +437,7 @@
   logic [3:0]            firm_causes;
   logic                  saturation_cause;
   logic                  gap_cause;
+  logic                  reject_cause;
 
   localparam int CONTRACTS_LOWER_WIDTH = CONTRACTS_WIDTH / 2;
   localparam int DELTA_LOWER_WIDTH = CHECK_DELTA_WIDTH / 2;
@@ -504,19 +507,21 @@
       firm_causes <= '0;
       saturation_cause <= 1'b0;
       gap_cause <= 1'b0;
+      reject_cause <= 1'b0;
     end else begin
       class_causes <= class_over;
       firm_causes <= firm_over;
       saturation_cause <= (|check_saturated) || firm_clipped;
       gap_cause <= |(lane_gap & gap_enable);
+      reject_cause <= reject_trip & (|lane_reject);
     end
   end
 
   // TRIP REGISTER, EDGE 10
-  logic [3:0] cause;
+  logic [4:0] cause;
   logic       new_trip;
 
-  assign cause = {gap_cause, saturation_cause, |firm_causes, |class_causes} & {4{trip_arm}};
+  assign cause = {reject_cause, gap_cause, saturation_cause, |firm_causes, |class_causes} & {5{trip_arm}};
   assign new_trip = (|cause) && (!tripped || trip_clear);
 
   always_ff @(posedge clock) begin
@@ -527,7 +532,7 @@
       trip_number <= '0;
     end else begin
       tripped <= (|cause) || (tripped && !trip_clear);
-      trip_cause <= cause | (trip_clear ? 4'b0000 : trip_cause);
+      trip_cause <= cause | (trip_clear ? 5'b00000 : trip_cause);
       trip_event <= new_trip;
       trip_number <= trip_number + 16'(new_trip);
     end
diff -ru a/rtl/zuera_rg.sv b/rtl/zuera_rg.sv
--- a/rtl/zuera_rg.sv
+++ b/rtl/zuera_rg.sv
@@ -496,7 +496,8 @@
   logic                                   trip_event;
   logic [15:0]                            trip_number;
   logic                                   tripped;
-  logic [3:0]                             trip_cause;
+  logic [4:0]                             trip_cause;
+  logic                                   reject_trip;
   logic [FIRM_FILLS_WIDTH-1:0]            firm_fills;
   logic [FIRM_CONTRACTS_WIDTH-1:0]        firm_contracts;
   logic signed [FIRM_DELTA_WIDTH-1:0]     firm_delta;
@@ -524,6 +525,8 @@
     .rotation_busy      (rotation_busy),
     .lane_gap           (lane_gap),
     .gap_enable         (gap_enable),
+    .lane_reject        (lane_reject),
+    .reject_trip        (reject_trip),
     .trip_arm           (trip_arm),
     .trip_clear         (trip_clear),
     .cfg_write          (cfg_write),
@@ -624,6 +627,7 @@
     .rotation_busy       (rotation_busy),
     .trip_arm            (trip_arm),
     .trip_clear          (trip_clear),
+    .reject_trip         (reject_trip),
     .tripped             (tripped),
     .trip_number         (trip_number),
     .trip_cause          (trip_cause),
