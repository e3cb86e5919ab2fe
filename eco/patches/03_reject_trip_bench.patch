diff -u a/tb/zuera_rg_tb.sv b/tb/zuera_rg_tb.sv
--- a/tb/zuera_rg_tb.sv
+++ b/tb/zuera_rg_tb.sv
@@ -13,6 +13,11 @@
   // period, and csr_ack rises at the edge after the two of the acknowledge synchronizer.
   localparam int REG_RELEASE_TO_ACK = 8;
 
+  // A rejected record reaches the trip register at the third edge after its lane takes it, as a gap on that
+  // record would, and the top-priority venue's first beat is in its link register two edges later.
+  localparam int REJECT_TO_TRIP = 3;
+  localparam int TRIP_TO_BEAT = 2;
+
   // PORTS
   logic core_clk = 1'b0;
   logic reg_clk = 1'b0;
@@ -196,6 +201,7 @@
   longint csr_start_edge = 0;
   longint csr_done_edge = 0;
   longint csr_cycles = 80;              // core cycles of the latest access
+  longint csr_request_edge = 0;         // core edge at the first reg_clk edge that saw the latest request
 
   // ROTATION STATE
   longint rotation_low = 0;             // window of the first tracked rotation start, in request edges
@@ -268,6 +274,8 @@
   end
 
   always @(posedge reg_clk) begin
+    if (csr_req && !csr_req_at_edge)
+      csr_request_edge = core_edge;
     csr_req_at_edge = csr_req;
     if (reg_in_reset)
       reg_live = 1'b1;
@@ -1832,6 +1840,7 @@
     core_cycles(200);
     stop_all();
     traffic_check("power final");
+    power_reject_trip();
   endtask
 
   task automatic wait_lanes_idle_on(int first, int count, int extra);
@@ -2636,6 +2645,497 @@
     traffic_check("reserved final");
     for (int l = 0; l < LANES; l++)
       underlying_check(32 * l + 9);
+    reserved_reject_trip();
+  endtask
+
+  // TEST: REJECT TRIP
+  // Edges from the first reg_clk edge that sees a write's request to the edge that ends its access, for
+  // CONTROL, and to the edge at which a TRIP_CLEAR acts. A standing firm cause shows both at the ports.
+  int control_offset = -1;
+  int clear_offset = -1;
+
+  // Waits for the high phase after edge take_edge - 1. A record pushed then on an idle lane is offered at
+  // the next falling edge and taken at take_edge.
+  task automatic wait_push_time(longint take_edge);
+    if (core_edge > take_edge - 2)
+      fail($sformatf("record planned for edge %0d at edge %0d, too late", take_edge, core_edge));
+    while (core_edge < take_edge - 1) begin
+      @(posedge core_clk);
+      #(period_ns / 4.0);
+    end
+  endtask
+
+  function automatic string edges_text(int offset);
+    if (offset == 0)
+      return "at";
+    return $sformatf("%0d edge%s %s", offset < 0 ? -offset : offset, offset == 1 || offset == -1 ? "" : "s",
+                     offset < 0 ? "before" : "after");
+  endfunction
+
+  function automatic string reject_name(int cause);
+    return cause == 0 ? "underlying above 255" : cause == 1 ? "zero contracts" : "reserved bits";
+  endfunction
+
+  // A record of the lane's own underlyings, rejected for one cause: 0 underlying, 1 contracts, 2 reserved
+  function automatic void push_reject(int lane, int cause, int index);
+    int underlying = 32 * lane + index % 32;
+    case (cause)
+      0: lane_push(lane, underlying | (1 << (8 + index % 8)), index % 2, 1 + index, 9, 0);
+      1: lane_push(lane, underlying, index % 2, 0, 9, 0);
+      default: lane_push(lane, underlying, index % 2, 1 + index, 9, 0, 15'd1 << (index % 15));
+    endcase
+  endfunction
+
+  function automatic void beat_watch();
+    watch_venue = model.priority_order[2:0];
+    watch_edge = -1;
+  endfunction
+
+  // Each lane in lanes must have taken its record at take_edge. A trip that the model predicts for those
+  // records shows as the top-priority venue's first beat exactly REJECT_TO_TRIP + TRIP_TO_BEAT edges
+  // later, and no beat may come without one.
+  task automatic trip_edge_check(bit [LANES-1:0] lanes, longint take_edge, int trips_before);
+    int expected = REJECT_TO_TRIP + TRIP_TO_BEAT;
+    while (core_edge < take_edge + expected + 8)
+      @(negedge core_clk);
+    for (int l = 0; l < LANES; l++)
+      if (lanes[l] && last_take_edge[l] != take_edge)
+        fail($sformatf("lane %0d took its record at edge %0d, planned for edge %0d", l, last_take_edge[l],
+                       take_edge));
+    if (model.trips_predicted != trips_before) begin
+      if (watch_edge < 0)
+        fail($sformatf("no trip, expected the first cancel beat %0d cycles after the take", expected));
+      else if (watch_edge - take_edge != expected)
+        fail($sformatf("first cancel beat %0d cycles after the take, expected %0d", watch_edge - take_edge,
+                       expected));
+    end else if (watch_edge >= 0) begin
+      fail($sformatf("cancel beat %0d cycles after the take, and the model predicts no trip",
+                     watch_edge - take_edge));
+    end
+  endtask
+
+  // No cause in these steps is uncertain, so TRIP_CAUSE holds exactly the causes that the model saw since
+  // the last clear.
+  task automatic trip_cause_check();
+    logic [31:0] value;
+    reg_read(ADDR_TRIP_CAUSE, value);
+    if (value !== {27'd0, model.cause_allowed})
+      fail($sformatf("TRIP_CAUSE %h, expected %h", value, {27'd0, model.cause_allowed}));
+  endtask
+
+  task automatic trip_round_check(int round_start, int trips_before);
+    int expected = model.trips_predicted != trips_before ? $countones(model.venue_enable) : 0;
+    wait_messages(500);
+    check_round_order(round_start, step);
+    if (start_venue.size() - round_start != expected)
+      fail($sformatf("%0d cancel messages, expected %0d", start_venue.size() - round_start, expected));
+    reg_check(ADDR_TRIP_NUMBER);
+    trip_cause_check();
+    reg_check(ADDR_STATUS);
+  endtask
+
+  // One record on one lane, taken at a planned edge right after a booked record. A cause below 0 sends a
+  // booked record instead.
+  task automatic reject_case(int lane, int cause, int index, int skip = 0);
+    longint take_edge;
+    int trips = model.trips_predicted;
+    int round_start = start_venue.size();
+    beat_watch();
+    take_edge = core_edge + 4;
+    wait_push_time(take_edge - 1);
+    lane_push(lane, 32 * lane + (index + 7) % 32, 1'b0, 5, 5, 0);
+    lane_sequence[lane] = lane_sequence[lane] + skip;
+    if (cause < 0)
+      lane_push(lane, 32 * lane + index % 32, index % 2, 4, 4, 0);
+    else
+      push_reject(lane, cause, index);
+    trip_edge_check(LANES'(1) << lane, take_edge, trips);
+    trip_round_check(round_start, trips);
+    reject_count_check(lane);
+  endtask
+
+  // A firm fills limit below the firm total is a cause in every cycle. Armed by a CONTROL write, it trips
+  // at the edge after the access, and a TRIP_CLEAR then trips again at the edge at which the clear acts.
+  task automatic write_timing();
+    logic [31:0] rdata;
+    bit error;
+    bit done;
+    int round_start;
+    step = "reject trip write timing";
+    if (model.firm_fills == 0 || !model.firm_known || model.firm_saturated)
+      fail("no known firm fills total to hold a firm limit under");
+    reg_write(ADDR_CONTROL, 32'h4);
+    reg_write(ADDR_FIRM_LIMIT, model.firm_fills - 1);
+    core_cycles(20);
+
+    repeat (3) @(negedge reg_clk);
+    round_start = start_venue.size();
+    beat_watch();
+    void'(model.write_register(ADDR_CONTROL, 32'h5));
+    model.raise_cause(5'b00010);
+    csr_raw(1'b1, ADDR_CONTROL, 32'h5, rdata, error, done);
+    while (watch_edge < 0 && core_edge < csr_request_edge + 200)
+      @(negedge core_clk);
+    control_offset = int'(watch_edge - TRIP_TO_BEAT - 1 - csr_request_edge);
+    if (!done || error || watch_edge < 0)
+      fail("no trip when a CONTROL write armed a standing firm cause");
+    trip_round_check(round_start, model.trips_predicted - 1);
+
+    repeat (3) @(negedge reg_clk);
+    round_start = start_venue.size();
+    beat_watch();
+    model.trip_clear();
+    model.raise_cause(5'b00010);
+    csr_raw(1'b1, ADDR_TRIP_CLEAR, 32'h1, rdata, error, done);
+    while (watch_edge < 0 && core_edge < csr_request_edge + 200)
+      @(negedge core_clk);
+    clear_offset = int'(watch_edge - TRIP_TO_BEAT - csr_request_edge);
+    if (!done || error || watch_edge < 0)
+      fail("no new trip when a TRIP_CLEAR met a standing firm cause");
+    trip_round_check(round_start, model.trips_predicted - 1);
+
+    $display("CONTROL access ends %0d edges after the request is first seen, TRIP_CLEAR acts after %0d",
+             control_offset, clear_offset);
+    if (control_offset < 4 || control_offset > 40 || clear_offset < 4 || clear_offset > 40)
+      fail($sformatf("write timing %0d and %0d edges, outside 4 to 40", control_offset, clear_offset));
+    reg_write(ADDR_FIRM_LIMIT, model.firm_limit_mask(0));
+    trip_clear();
+    trip_cause_check();
+    reg_check(ADDR_STATUS);
+  endtask
+
+  // A CONTROL write whose access ends at edge access_edge meets a reject taken at access_edge + offset. The
+  // new value is in force from the cycle after the access. The reject meets reject_trip as it reaches the
+  // threshold unit's reject cause register, REJECT_TO_TRIP - 1 edges after the take, and trip_arm at the
+  // trip register.
+  task automatic control_meets_reject(bit [2:0] previous, bit [2:0] written, int lane, int cause, int offset);
+    logic [31:0] rdata;
+    bit error;
+    bit done;
+    bit [2:0] seen_value;
+    longint seen;
+    longint access_edge;
+    longint take_edge;
+    int trips;
+    int round_start;
+    step = $sformatf("CONTROL %0h to %0h, %s on lane %0d taken %s the edge that ends the access", previous,
+                     written, reject_name(cause), lane, edges_text(offset));
+    reg_write(ADDR_CONTROL, previous);
+    wait_messages(500);
+    repeat (3) @(negedge reg_clk);
+    trips = model.trips_predicted;
+    round_start = start_venue.size();
+    beat_watch();
+    seen = csr_request_edge;
+    fork
+      csr_raw(1'b1, ADDR_CONTROL, {29'd0, written}, rdata, error, done);
+      begin
+        wait (csr_request_edge != seen);
+        access_edge = csr_request_edge + control_offset;
+        take_edge = access_edge + offset;
+        wait_push_time(take_edge);
+        seen_value = written;
+        if (take_edge + REJECT_TO_TRIP - 1 <= access_edge)
+          seen_value[2] = previous[2];
+        if (take_edge + REJECT_TO_TRIP <= access_edge)
+          seen_value[0] = previous[0];
+        void'(model.write_register(ADDR_CONTROL, {29'd0, seen_value}));
+        push_reject(lane, cause, 40 + offset);
+        while (core_edge <= take_edge)
+          @(negedge core_clk);
+        void'(model.write_register(ADDR_CONTROL, {29'd0, written}));
+      end
+    join
+    if (!done || error)
+      fail("CONTROL write not completed");
+    trip_edge_check(LANES'(1) << lane, take_edge, trips);
+    trip_round_check(round_start, trips);
+    reg_check(ADDR_CONTROL);
+    if (model.tripped)
+      trip_clear();
+  endtask
+
+  // A TRIP_CLEAR that acts at edge clear_edge meets a reject that reaches the trip register at
+  // clear_edge + offset, while a gap on another lane holds the trip.
+  task automatic clear_meets_reject(int lane, int cause, int offset);
+    logic [31:0] rdata;
+    bit error;
+    bit done;
+    longint seen;
+    longint clear_edge;
+    longint take_edge;
+    int gap_lane = (lane + 3) % LANES;
+    int trips;
+    int round_start;
+    step = $sformatf("TRIP_CLEAR and %s on lane %0d, at the trip register %s the clear", reject_name(cause),
+                     lane, edges_text(offset));
+    reg_write(ADDR_GAP_ENABLE, 32'(1) << gap_lane);
+    lane_sequence[gap_lane] = lane_sequence[gap_lane] + 1;
+    lane_push(gap_lane, 32 * gap_lane + 3, 1'b0, 5, 5, 0);
+    wait_lanes_idle(20);
+    wait_messages(500);
+    if (!model.tripped)
+      fail("no gap trip ahead of the TRIP_CLEAR");
+    repeat (3) @(negedge reg_clk);
+    trips = model.trips_predicted;
+    round_start = start_venue.size();
+    beat_watch();
+    seen = csr_request_edge;
+    fork
+      csr_raw(1'b1, ADDR_TRIP_CLEAR, 32'h1, rdata, error, done);
+      begin
+        wait (csr_request_edge != seen);
+        clear_edge = csr_request_edge + clear_offset;
+        take_edge = clear_edge + offset - REJECT_TO_TRIP;
+        wait_push_time(take_edge);
+        if (take_edge + REJECT_TO_TRIP >= clear_edge)
+          model.trip_clear();
+        push_reject(lane, cause, 50 + offset);
+        while (core_edge <= take_edge)
+          @(negedge core_clk);
+        if (take_edge + REJECT_TO_TRIP < clear_edge)
+          model.trip_clear();
+      end
+    join
+    if (!done || error)
+      fail("TRIP_CLEAR write not completed");
+    trip_edge_check(LANES'(1) << lane, take_edge, trips);
+    trip_round_check(round_start, trips);
+    reject_count_check(lane);
+    if (model.tripped)
+      trip_clear();
+    reg_write(ADDR_GAP_ENABLE, 32'h0);
+    reg_write(ADDR_GAP_STATUS, 32'hFF);
+  endtask
+
+  task automatic reserved_reject_trip();
+    longint take_edge;
+    int trips;
+    int round_start;
+
+    step = "reject trip set-up";
+    wait_messages(500);
+    trip_clear();
+    reg_write(ADDR_GAP_ENABLE, 32'h0);
+    reg_write(ADDR_GAP_STATUS, 32'hFF);
+    for (int l = 0; l < LANES; l++)
+      reg_write(ADDR_LANE_COUNTS + l, 32'h0);
+    reg_write(ADDR_CONTROL, 32'h5);
+
+    // Every cause on every lane, each right behind a booked record
+    for (int cause = 0; cause < 3; cause++)
+      for (int l = 0; l < LANES; l++) begin
+        step = $sformatf("reject trip, %s on lane %0d", reject_name(cause), l);
+        reject_case(l, cause, 3 * l + cause);
+        trip_clear();
+        trip_cause_check();
+        reg_check(ADDR_STATUS);
+      end
+
+    step = "reject trip read-back";
+    reg_check(ADDR_CONTROL);
+    reg_write(ADDR_CONTROL, 32'hFFFF_FFFF);
+    reg_check(ADDR_CONTROL);
+    reg_write(ADDR_CONTROL, 32'h5);
+    reg_check(ADDR_CONTROL);
+
+    step = "reject trip on every lane at once";
+    trips = model.trips_predicted;
+    round_start = start_venue.size();
+    beat_watch();
+    take_edge = core_edge + 3;
+    wait_push_time(take_edge);
+    for (int l = 0; l < LANES; l++)
+      push_reject(l, (l + 1) % 3, 20 + l);
+    trip_edge_check('1, take_edge, trips);
+    trip_round_check(round_start, trips);
+    reject_counts_check();
+    // The cause bit holds until the clear
+    core_cycles(300);
+    trip_cause_check();
+    trip_clear();
+    trip_cause_check();
+
+    // A gap and a reject on one record trip once with both bits, at the same edge
+    for (int i = 0; i < 3; i++) begin
+      step = $sformatf("reject and gap on one record, %s on lane %0d", reject_name(i), 1 + 3 * i);
+      reg_write(ADDR_GAP_ENABLE, 32'(1) << (1 + 3 * i));
+      reject_case(1 + 3 * i, i, 30 + i, 1);
+      reg_check(ADDR_GAP_STATUS);
+      trip_clear();
+      trip_cause_check();
+      reg_write(ADDR_GAP_STATUS, 32'hFF);
+    end
+    step = "reject with a gap, gap trip off";
+    reg_write(ADDR_GAP_ENABLE, 32'h0);
+    reject_case(3, 2, 33, 2);
+    trip_clear();
+
+    step = "gap alone with reject_trip set";
+    reg_write(ADDR_GAP_ENABLE, 32'h04);
+    reject_case(2, -1, 34, 1);
+    step = "reject while tripped by a gap";
+    reject_case(5, 1, 35);
+    core_cycles(200);
+    trip_cause_check();
+    trip_clear();
+    trip_cause_check();
+    reg_check(ADDR_STATUS);
+    reg_write(ADDR_GAP_ENABLE, 32'h0);
+    reg_write(ADDR_GAP_STATUS, 32'hFF);
+
+    // Unarmed, a reject trips nothing now or once the trip is armed
+    reg_write(ADDR_CONTROL, 32'h4);
+    reg_check(ADDR_CONTROL);
+    for (int l = 0; l < LANES; l++) begin
+      step = $sformatf("reject unarmed, %s on lane %0d", reject_name((l + 2) % 3), l);
+      reject_case(l, (l + 2) % 3, 40 + l);
+    end
+    step = "armed after unarmed rejects";
+    beat_watch();
+    reg_write(ADDR_CONTROL, 32'h5);
+    core_cycles(40);
+    if (watch_edge >= 0)
+      fail("cancel beat after arming, with no cause since the unarmed rejects");
+    reg_check(ADDR_TRIP_NUMBER);
+    trip_cause_check();
+
+    // With reject_trip clear a reject trips nothing, as in release 1.5
+    reg_write(ADDR_CONTROL, 32'h1);
+    reg_check(ADDR_CONTROL);
+    for (int l = 0; l < LANES; l++) begin
+      step = $sformatf("reject_trip clear, %s on lane %0d", reject_name(l % 3), l);
+      reject_case(l, l % 3, 50 + l);
+    end
+
+    write_timing();
+    for (int offset = -3; offset <= -1; offset++) begin
+      control_meets_reject(3'b101, 3'b001, 6 + offset, offset + 3, offset);
+      control_meets_reject(3'b001, 3'b101, 3 - offset, offset + 3, offset);
+    end
+    for (int offset = -4; offset <= -2; offset++)
+      control_meets_reject(3'b101, 3'b100, offset + 6, offset + 4, offset);
+    reg_write(ADDR_CONTROL, 32'h5);
+    for (int offset = -1; offset <= 1; offset++)
+      clear_meets_reject(3 + 2 * offset, offset + 1, offset);
+
+    step = "reject trip end";
+    reg_write(ADDR_CONTROL, 32'h1);
+    reg_check(ADDR_CONTROL);
+    reject_counts_check();
+    firm_check();
+  endtask
+
+  // Records offered on lanes 4 to 7 are taken only while their domain is on. A reject taken at the last
+  // ready edge before power-down still trips, and none trips while the domain is off or coming up.
+  task automatic power_reject_trip();
+    longint request_edge;
+    longint take_edge;
+    longint ack_edge;
+    longint taken [LANES];
+    int ready_offset = 0;
+    int trips;
+    int round_start;
+
+    step = "power reject trip set-up";
+    reg_write(ADDR_CONTROL, 32'h5);
+    reg_check(ADDR_CONTROL);
+    for (int l = 4; l < 8; l++) begin
+      step = $sformatf("power reject trip, %s on lane %0d", reject_name(l % 3), l);
+      reject_case(l, l % 3, l);
+      trip_clear();
+      trip_cause_check();
+    end
+
+    step = "power ready falls under booked records";
+    for (int l = 4; l < 8; l++)
+      stream_start(l, 4 * (40 + l) + l - 4, 4 * (40 + l) + l - 4, 100, 100, 100);
+    core_cycles(20);
+    @(negedge core_clk);
+    sw_off_req = 1'b1;
+    request_edge = core_edge;
+    wait_ack(1'b1, 2000);
+    for (int l = 4; l < 8; l++) begin
+      if (l == 4)
+        ready_offset = int'(last_take_edge[l] - request_edge);
+      else if (last_take_edge[l] - request_edge != ready_offset)
+        fail($sformatf("lane %0d took its last record at edge %0d, lane 4 at %0d", l, last_take_edge[l],
+                       request_edge + ready_offset));
+      lane_flush(l);
+      model.reset_lane(l);
+    end
+    $display("switched lanes took their last record %0d edges after sw_off_req rose", ready_offset);
+    if (ready_offset < 2)
+      fail($sformatf("switched lanes took their last record %0d edges after sw_off_req rose", ready_offset));
+    power_up();
+
+    step = "power reject taken at the last ready edge";
+    for (int l = 4; l < 8; l++)
+      stream_start(l, 4 * (40 + l) + l - 4, 4 * (40 + l) + l - 4, 100, 100, 100);
+    core_cycles(20);
+    trips = model.trips_predicted;
+    round_start = start_venue.size();
+    beat_watch();
+    @(posedge core_clk);
+    #(period_ns / 4.0);
+    for (int l = 4; l < 8; l++) begin
+      lane_stream[l] = 1'b0;
+      for (int i = 1; i < ready_offset; i++)
+        lane_push(l, 4 * (40 + l) + l - 4, 1'b0, 100, 7, 0);
+      push_reject(l, (l + 1) % 3, 60 + l);
+    end
+    @(negedge core_clk);
+    sw_off_req = 1'b1;
+    request_edge = core_edge;
+    take_edge = request_edge + ready_offset;
+    trip_edge_check(8'hF0, take_edge, trips);
+    wait_ack(1'b1, 2000);
+    for (int l = 4; l < 8; l++)
+      model.reset_lane(l);
+    if (model.trips_predicted == trips)
+      fail("the records taken at the last ready edge are not rejected");
+    trip_round_check(round_start, trips);
+    reject_counts_check();
+    trip_clear();
+    trip_cause_check();
+
+    step = "power rejects offered with the domain off";
+    trips = model.trips_predicted;
+    round_start = start_venue.size();
+    beat_watch();
+    for (int l = 4; l < 8; l++) begin
+      taken[l] = lane_taken[l];
+      push_reject(l, (l + 2) % 3, 70 + l);
+    end
+    core_cycles(200);
+    for (int l = 4; l < 8; l++)
+      if (lane_taken[l] != taken[l])
+        fail($sformatf("lane %0d took a record with its domain off", l));
+    if (watch_edge >= 0)
+      fail("cancel beat with the switched domain off");
+    reg_check(ADDR_TRIP_NUMBER);
+    trip_cause_check();
+    reg_check(ADDR_STATUS);
+
+    step = "power rejects offered while the domain comes up";
+    power_up();
+    ack_edge = core_edge;
+    core_cycles(20);
+    take_edge = last_take_edge[4];
+    for (int l = 4; l < 8; l++) begin
+      if (lane_taken[l] != taken[l] + 1)
+        fail($sformatf("lane %0d took %0d records after power-up, expected 1", l, lane_taken[l] - taken[l]));
+      if (last_take_edge[l] < take_edge)
+        take_edge = last_take_edge[l];
+    end
+    if (take_edge < ack_edge - 2)
+      fail($sformatf("a switched lane took a record %0d edges before sw_off_ack fell", ack_edge - take_edge));
+    trip_edge_check(8'h00, take_edge, trips);
+    trip_round_check(round_start, trips);
+    reject_counts_check();
+    trip_clear();
+    reg_write(ADDR_CONTROL, 32'h0);
+    reg_check(ADDR_STATUS);
   endtask
 
   // TEST: CROSSBAR
