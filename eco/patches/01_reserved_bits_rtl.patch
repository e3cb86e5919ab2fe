--- a/rtl/drop_copy_lane.sv
+++ b/rtl/drop_copy_lane.sv
@@ -8,10 +8,8 @@
   // SESSION ENGINE PORT
   input  logic        in_valid,
   output logic        in_ready,
-  // Reserved record bits [46:32] are ignored.
-  // verilator lint_off UNUSEDSIGNAL
+  // Release 1.2: a record with any of the reserved bits [46:32] set is rejected at decode.
   input  logic [95:0] in_data,
-  // verilator lint_on UNUSEDSIGNAL
   input  logic        ready_enable,
 
   // CROSSBAR SIDE
@@ -34,6 +32,7 @@
   logic        input_side;
   logic [15:0] input_contracts;
   logic [15:0] input_delta;
+  logic        input_reserved;        // release 1.2: any of the reserved bits [46:32] set
 
   assign input_valid_next = in_valid & in_ready;
 
@@ -52,6 +51,7 @@
     input_side <= in_data[47];
     input_contracts <= in_data[31:16];
     input_delta <= in_data[15:0];
+    input_reserved <= |in_data[46:32];
   end
 
   // SEQUENCE CHECK
@@ -81,7 +81,8 @@
   logic  decode_valid_next;
   fill_t decode_fill;
 
-  assign input_rejected = (input_underlying[15:8] != 8'd0) | (input_contracts == 16'd0);
+  // Release 1.1: an underlying above 255 or zero contracts. Release 1.2 adds the reserved bits.
+  assign input_rejected = (input_underlying[15:8] != 8'd0) | (input_contracts == 16'd0) | input_reserved;
   assign decode_valid_next = input_valid & ~input_rejected;
 
   always_ff @(posedge clock) begin
