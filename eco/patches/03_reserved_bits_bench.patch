--- a/tb/zuera_rg_tb.sv
+++ b/tb/zuera_rg_tb.sv
@@ -157,8 +157,12 @@
   int stream_contracts [LANES];
   int stream_delta [LANES];
   int stream_percent [LANES];
+  int stream_reserved [LANES];          // percent of streamed records with reserved bits set
   longint lane_taken [LANES];
+  longint lane_waits [LANES];           // cycles with valid high and ready low
   longint last_take_edge [LANES];
+  bit [95:0] last_take_record [LANES];
+  bit rejects_forbidden = 1'b0;         // the run fails on any record that the model rejects
   longint fills_taken = 0;
   int switched_overlap = 0;
 
@@ -275,24 +279,27 @@
   end
 
   // LANE DRIVER
-  function automatic bit [95:0] make_record(int lane, int underlying, bit side, int contracts, int delta);
+  function automatic bit [95:0] make_record(int lane, int underlying, bit side, int contracts, int delta,
+                                            bit [14:0] reserved = 15'd0);
     bit [95:0] record;
-    bit [31:0] filler;
-    filler = random32();
+    // The draw that once filled the reserved bits is kept, so that every older run still sends the
+    // same records apart from those bits.
+    void'(random32());
     record[95:64] = lane_sequence[lane];
     lane_sequence[lane] = lane_sequence[lane] + 1;
     record[63:48] = underlying[15:0];
     record[47] = side;
-    record[46:32] = filler[14:0];
+    record[46:32] = reserved;
     record[31:16] = contracts[15:0];
     record[15:0] = delta[15:0];
     return record;
   endfunction
 
-  function automatic void lane_push(int lane, int underlying, bit side, int contracts, int delta, int idle);
+  function automatic void lane_push(int lane, int underlying, bit side, int contracts, int delta, int idle,
+                                     bit [14:0] reserved = 15'd0);
     lane_item_t item;
     item.idle = idle;
-    item.record = make_record(lane, underlying, side, contracts, delta);
+    item.record = make_record(lane, underlying, side, contracts, delta, reserved);
     lane_fifo[lane].push_back(item);
   endfunction
 
@@ -301,17 +308,33 @@
     int underlying = random_range(stream_low[lane], stream_high[lane]);
     int contracts = random_range(1, stream_contracts[lane]);
     int delta = random_range(-stream_delta[lane], stream_delta[lane]);
+    bit [14:0] reserved = 15'd0;
     item.idle = random_range(0, 99) < stream_percent[lane] ? 0 : random_range(1, 3);
-    item.record = make_record(lane, underlying, random32() & 1, contracts, delta);
+    if (stream_reserved[lane] > 0 && random_range(0, 99) < stream_reserved[lane])
+      reserved = reserved_pattern();
+    item.record = make_record(lane, underlying, random32() & 1, contracts, delta, reserved);
     return item;
   endfunction
 
-  function automatic void stream_start(int lane, int low, int high, int contracts, int delta, int percent);
+  // Nonzero reserved bits, most often one bit alone
+  function automatic bit [14:0] reserved_pattern();
+    bit [14:0] pattern;
+    if (random32() & 1)
+      return 15'd1 << random_range(0, 14);
+    do
+      pattern = 15'(random32());
+    while (pattern == 15'd0);
+    return pattern;
+  endfunction
+
+  function automatic void stream_start(int lane, int low, int high, int contracts, int delta, int percent,
+                                       int reserved = 0);
     stream_low[lane] = low;
     stream_high[lane] = high;
     stream_contracts[lane] = contracts;
     stream_delta[lane] = delta;
     stream_percent[lane] = percent;
+    stream_reserved[lane] = reserved;
     lane_stream[lane] = 1'b1;
   endfunction
 
@@ -353,7 +376,9 @@
         lane_taken[l]++;
         fills_taken++;
         last_take_edge[l] = core_edge;
-        void'(model.fill(l, lane_data[l]));
+        last_take_record[l] = lane_data[l];
+        if (!model.fill(l, lane_data[l]) && rejects_forbidden)
+          fail($sformatf("lane %0d: record %h is rejected, and this run must book every record", l, lane_data[l]));
         lane_valid[l] = 1'b0;
       end
       if (!lane_valid[l]) begin
@@ -379,6 +404,8 @@
       if (!lane_valid[l])
         lane_data[l] = {random32(), random32(), random32()};
       lane_take_next[l] = !core_in_reset && lane_valid[l] && lane_ready[l] === 1'b1;
+      if (!core_in_reset && lane_valid[l] && lane_ready[l] !== 1'b1)
+        lane_waits[l]++;
     end
   endfunction
 
@@ -777,6 +804,18 @@
     end
   endtask
 
+  // A run that measures a figure must book every record, because a rejected record would remove its
+  // trip or its fills without any other error.
+  task automatic booked_check();
+    logic [31:0] value;
+    for (int l = 0; l < LANES; l++) begin
+      reg_read(ADDR_LANE_COUNTS + l, value);
+      if (value[15:0] !== 16'd0)
+        fail($sformatf("lane %0d counted %0d rejected records, and this run must book every record", l,
+                       value[15:0]));
+    end
+  endtask
+
   // TEST: WORKLOAD
   task automatic test_workload();
     longint taken_before;
@@ -785,6 +824,7 @@
     int rate;
     int sample;
     step = "workload start-up";
+    rejects_forbidden = 1'b1;
     start_up(CORE_RESET_MIN, REG_RESET_MIN);
     for (int v = 0; v < LINKS; v++)
       for (int w = 0; w < 4; w++)
@@ -830,6 +870,7 @@
     end
     if (model.trips_predicted != 1)
       fail($sformatf("%0d trips predicted, expected 1", model.trips_predicted));
+    booked_check();
   endtask
 
   // TEST: LATENCY
@@ -874,6 +915,7 @@
     int second;
     int round_start;
     step = "latency start-up";
+    rejects_forbidden = 1'b1;
     start_up(CORE_RESET_MIN, REG_RESET_MIN);
     reg_write(ADDR_CONTROL, 32'h1);
     for (int w = 0; w < 4; w++)
@@ -919,6 +961,7 @@
     reg_check(ADDR_TRIP_NUMBER);
     underlying_check(4 * 48 + 2);
     firm_check();
+    booked_check();
   endtask
 
   // ROTATION TRACKING
@@ -1351,6 +1394,60 @@
     word_check(0, 50, WORD_WINDOW);
     word_check(2, 58, WORD_WINDOW);
 
+    // Four lanes at a time stream alone into their own banks. Each lane must lose exactly the cycles
+    // in which its bank holds fills back, which are 64 for each CLEAR ALL and one for each CLEAR. A
+    // CLEAR ALL fills the lane queues, so the count also shows whether ready returns as they drain.
+    reg_write(ADDR_CONTROL, 32'h0);
+    for (int round = 0; round < 2; round++)
+      bank_ops_while_streaming(round);
+
+    step = "bank after ops while streaming";
+    bank_command(OP_CLEAR_ALL, 0, 0, 0);
+    firm_check();
+    for (int b = 0; b < BANKS; b++)
+      word_check(b, 10 + b, WORD_WINDOW);
+  endtask
+
+  // The order of a bank op and a recent fill is free, so these fills are not checked against the
+  // model. A CLEAR ALL with the lanes idle brings the model back in step afterwards.
+  task automatic bank_ops_while_streaming(int round);
+    int lane;
+    int bank;
+    int clears [BANKS];
+    longint waits [LANES];
+    longint expected;
+
+    step = $sformatf("bank ops while lanes %0d to %0d stream", 4 * round, 4 * round + 3);
+    for (int b = 0; b < BANKS; b++) begin
+      lane = 4 * round + b;
+      bank = (b + round) % BANKS;
+      clears[bank] = 0;
+      stream_start(lane, 4 * (10 + b) + bank, 4 * (10 + b) + bank, 100, 100, 100);
+    end
+    core_cycles(40);
+    for (int l = 0; l < LANES; l++)
+      waits[l] = lane_waits[l];
+
+    bank_command(OP_CLEAR_ALL, 0, 0, 0);
+    core_cycles(random_range(10, 40));
+    for (int b = 0; b < BANKS; b++) begin
+      bank = random_range(0, BANKS - 1);
+      bank_command(OP_CLEAR, bank, random_range(0, 63), 0);
+      clears[bank]++;
+    end
+    bank_command(OP_CLEAR_ALL, 0, 0, 0);
+    core_cycles(40);
+
+    for (int b = 0; b < BANKS; b++) begin
+      lane = 4 * round + b;
+      bank = (b + round) % BANKS;
+      expected = 2 * 64 + clears[bank];
+      if (lane_waits[lane] - waits[lane] != expected)
+        fail($sformatf("lane %0d, alone on bank %0d, waited %0d cycles for ready, expected %0d", lane, bank,
+                       lane_waits[lane] - waits[lane], expected));
+      lane_stream[lane] = 1'b0;
+    end
+    wait_lanes_idle(30);
   endtask
 
   // TEST: RESETS
@@ -2292,6 +2389,205 @@
     reg_write(ADDR_CONTROL, 32'h0);
   endtask
 
+  // TEST: RESERVED BITS
+  task automatic reject_count_check(int lane);
+    logic [31:0] value;
+    reg_read(ADDR_LANE_COUNTS + lane, value);
+    if (value[15:0] !== 16'(model.lane_rejects[lane]))
+      fail($sformatf("lane %0d: %0d rejected records counted, expected %0d", lane, value[15:0],
+                     model.lane_rejects[lane]));
+    if (value[31:16] !== 16'(model.lane_gaps[lane]))
+      fail($sformatf("lane %0d: %0d sequence gaps counted, expected %0d", lane, value[31:16],
+                     model.lane_gaps[lane]));
+  endtask
+
+  task automatic reject_counts_check();
+    for (int l = 0; l < LANES; l++)
+      reject_count_check(l);
+  endtask
+
+  // Each lane streams on its own 32 underlyings, with a share of reserved-bit records
+  task automatic stream_reserved_all(int percent, int reserved);
+    for (int l = 0; l < LANES; l++)
+      stream_start(l, 32 * l, 32 * l + 31, 100, 100, percent, reserved);
+  endtask
+
+  task automatic test_reserved();
+    int underlying;
+    int lane;
+    int trips;
+    int waited;
+    bit busy;
+    bit [14:0] pattern;
+
+    step = "reserved start-up";
+    start_up(CORE_RESET_MIN, REG_RESET_MIN);
+    reg_write(ADDR_CONTROL, 32'h1);
+
+    // Every lane sends a record with one reserved bit set between two that are booked, back to back
+    for (int b = 0; b < 15; b++) begin
+      step = $sformatf("reserved bit %0d alone", b);
+      for (int l = 0; l < LANES; l++) begin
+        underlying = 32 * l + (b + 3 * l) % 32;
+        lane_push(l, underlying, 1'b0, 10 + b, 3 + l, 0);
+        lane_push(l, underlying, b[0], 20 + l, -7 - b, 0, 15'd1 << b);
+        lane_push(l, underlying, 1'b1, 5 + l, 11, 0);
+      end
+      wait_lanes_idle(30);
+      reject_counts_check();
+      firm_check();
+    end
+    for (int l = 0; l < LANES; l++)
+      underlying_check(32 * l + random_range(0, 31));
+
+    step = "reserved bits with other reject causes";
+    lane_push(3, 300, 1'b0, 5, 5, 0, 15'h0001);
+    lane_push(3, 10, 1'b0, 0, 5, 0, 15'h4000);
+    lane_push(3, 16'h01FF, 1'b1, 0, -5, 0, 15'h7FFF);
+    lane_push(3, 10, 1'b0, 5, 5, 0, 15'h2A55);
+    lane_push(3, 10, 1'b0, 5, 5, 0);
+    wait_lanes_idle(30);
+    reject_count_check(3);
+    underlying_check(10);
+
+    step = "reserved in back-to-back traffic";
+    stream_reserved_all(100, 30);
+    core_cycles(600);
+    step = "reserved in sparse traffic";
+    stream_reserved_all(40, 50);
+    core_cycles(400);
+    stop_all();
+    reject_counts_check();
+    reg_check(ADDR_GAP_STATUS);
+    traffic_check("reserved after mixed traffic");
+
+    // The gap counts and trips, and the next expected number is the rejected record's own plus one
+    for (int i = 0; i < 3; i++) begin
+      lane = i == 0 ? 5 : i == 1 ? 2 : 6;
+      step = $sformatf("reserved record with a sequence gap on lane %0d", lane);
+      reg_write(ADDR_GAP_ENABLE, 32'h24);
+      trips = model.trip_number;
+      lane_push(lane, 40 + lane, 1'b0, 10, 50, 0);
+      lane_sequence[lane] = lane_sequence[lane] + 1;
+      lane_push(lane, 40 + lane, 1'b0, 10, 50, 0, 15'h0002);
+      lane_push(lane, 40 + lane, 1'b1, 4, 50, 0);
+      wait_lanes_idle(40);
+      wait_messages(500);
+      reg_check(ADDR_TRIP_NUMBER);
+      reg_check(ADDR_TRIP_CAUSE);
+      reg_check(ADDR_GAP_STATUS);
+      reject_count_check(lane);
+      underlying_check(40 + lane);
+      if (lane != 6 && model.trip_number == trips)
+        fail($sformatf("lane %0d: no trip predicted for a gap with its gap trip enabled", lane));
+      trip_clear();
+      reg_write(ADDR_GAP_STATUS, 32'hFF);
+      reg_check(ADDR_STATUS);
+    end
+    reg_write(ADDR_GAP_ENABLE, 32'h0);
+
+    // Once each switched lane has taken a reserved-bit record, all its records carry reserved bits, so
+    // the one taken at the last ready edge before power-down has them too.
+    for (int round = 0; round < 2; round++) begin
+      step = $sformatf("reserved record before power-down %0d", round);
+      if (round == 0)
+        stream_reserved_all(100, 20);
+      for (int l = 4; l < 8; l++)
+        stream_start(l, 32 * l, 32 * l + 31, 100, 100, 100, 20);
+      core_cycles(150 + 7 * round);
+      for (int l = 4; l < 8; l++)
+        stream_reserved[l] = 100;
+      waited = 0;
+      do begin
+        core_cycles(1);
+        waited++;
+        busy = 1'b0;
+        for (int l = 4; l < 8; l++)
+          if (last_take_record[l][46:32] == 15'd0)
+            busy = 1'b1;
+      end while (busy && waited < 2000);
+      power_down();
+      for (int l = 4; l < 8; l++) begin
+        if (last_take_record[l][46:32] == 15'd0)
+          fail($sformatf("lane %0d: the last record taken before power-down has no reserved bits", l));
+        lane_flush(l);
+      end
+      for (int l = 0; l < 4; l++)
+        lane_stream[l] = 1'b0;
+      wait_lanes_idle(40);
+      reject_counts_check();
+      traffic_check($sformatf("reserved power off %0d", round));
+
+      // The first record after power-up is rejected and still sets the expected sequence number, so the
+      // next one shows a gap only in the second round, where it skips a number.
+      step = $sformatf("reserved power up %0d", round);
+      power_up();
+      for (int l = 4; l < 8; l++) begin
+        lane_push(l, 32 * l + 5, 1'b0, 7, 7, 0, 15'd1 << (l + 7 * round));
+        lane_sequence[l] = lane_sequence[l] + round;
+        lane_push(l, 32 * l + 5, 1'b0, 7, 7, 0);
+      end
+      wait_lanes_idle(40);
+      reject_counts_check();
+      reg_check(ADDR_GAP_STATUS);
+      reg_write(ADDR_GAP_STATUS, 32'hFF);
+      for (int l = 4; l < 8; l++)
+        underlying_check(32 * l + 5);
+    end
+
+    // About 65,400 rejects on every lane from reserved-bit streams, then each counter is brought to its
+    // maximum one record at a time.
+    step = "reserved reject counters to saturation";
+    stream_reserved_all(100, 97);
+    waited = 0;
+    do begin
+      core_cycles(64);
+      waited += 64;
+      busy = 1'b0;
+      for (int l = 0; l < LANES; l++)
+        if (lane_stream[l]) begin
+          if (model.lane_rejects[l] >= 65400)
+            lane_stream[l] = 1'b0;
+          else
+            busy = 1'b1;
+        end
+    end while (busy && waited < 100000);
+    wait_lanes_idle(30);
+    reject_counts_check();
+    for (int l = 0; l < LANES; l++)
+      for (int i = model.lane_rejects[l]; i < 16'hFFFE; i++)
+        lane_push(l, 32 * l + i % 32, i % 2, 1 + i % 50, 9, 0, reserved_pattern());
+    wait_lanes_idle(30);
+    reject_counts_check();
+    for (int l = 0; l < LANES; l++)
+      lane_push(l, 32 * l + 9, 1'b0, 3, 3, 0, 15'd1 << (l + 1));
+    wait_lanes_idle(30);
+    reject_counts_check();
+    for (int l = 0; l < LANES; l++)
+      if (model.lane_rejects[l] != 16'hFFFF)
+        fail($sformatf("lane %0d: model count %0d, the counter was not brought to its maximum", l,
+                       model.lane_rejects[l]));
+
+    step = "reserved reject counters held at their maximum";
+    for (int l = 0; l < LANES; l++) begin
+      pattern = reserved_pattern();
+      lane_push(l, 32 * l + 9, 1'b0, 3, 3, 0, pattern);
+      lane_push(l, 32 * l + 9, 1'b1, 3, 3, 0, pattern);
+      lane_sequence[l] = lane_sequence[l] + 2;
+      lane_push(l, 32 * l + 9, 1'b0, 3, 3, 0, 15'h7FFF);
+      lane_push(l, 32 * l + 9, 1'b0, 3, 3, 0);
+    end
+    wait_lanes_idle(30);
+    reject_counts_check();
+    reg_write(ADDR_LANE_COUNTS + 2, 32'h0);
+    lane_push(2, 75, 1'b0, 3, 3, 0, 15'h0100);
+    wait_lanes_idle(30);
+    reject_count_check(2);
+    traffic_check("reserved final");
+    for (int l = 0; l < LANES; l++)
+      underlying_check(32 * l + 9);
+  endtask
+
   // RUN
   task automatic finish_run();
     if (model.messages_owed() > 0 && errors == 0)
@@ -2323,6 +2619,7 @@
       stream_delta[l] = 0;
       stream_percent[l] = 100;
       lane_taken[l] = 0;
+      lane_waits[l] = 0;
       last_take_edge[l] = -1;
       lane_fifo[l].delete();
     end
@@ -2339,6 +2636,7 @@
       "errors": test_errors();
       "registers": test_registers();
       "sweep": test_sweep();
+      "reserved": test_reserved();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     core_cycles(50);
