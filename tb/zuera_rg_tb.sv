module zuera_rg_tb;

  import zuera_rg_pkg::*;
  import zuera_rg_model_pkg::*;

  // Minimum reset lengths of the specification, in cycles of each reset's own clock
  localparam int CORE_RESET_MIN = 40;
  localparam int REG_RESET_MIN = 4;

  // Reg_clk edges from the release of reg_rst_n to csr_ack for a request held across the reset. The reset
  // synchronizer takes two edges and the acknowledge synchronizer, which resets to 1, two more to show the
  // core side idle, so the request is taken at the fifth. An ID read is answered within the next reg_clk
  // period, and csr_ack rises at the edge after the two of the acknowledge synchronizer.
  localparam int REG_RELEASE_TO_ACK = 8;

  // PORTS
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [LANES-1:0] lane_valid = '0;
  logic [95:0] lane_data [LANES];
  wire [LANES-1:0] lane_ready;
  wire [LINKS-1:0] link_valid;
  wire [LINKS-1:0] link_last;
  wire [63:0] link_data [LINKS];
  logic [LINKS-1:0] link_credit = '0;
  logic csr_req = 1'b0;
  logic csr_write = 1'b0;
  logic [11:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  wire csr_ack;
  wire [31:0] csr_rdata;
  wire csr_error;
  logic sw_off_req = 1'b0;
  wire sw_off_ack;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  zuera_rg dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .lane0_valid  (lane_valid[0]),
    .lane0_ready  (lane_ready[0]),
    .lane0_data   (lane_data[0]),
    .lane1_valid  (lane_valid[1]),
    .lane1_ready  (lane_ready[1]),
    .lane1_data   (lane_data[1]),
    .lane2_valid  (lane_valid[2]),
    .lane2_ready  (lane_ready[2]),
    .lane2_data   (lane_data[2]),
    .lane3_valid  (lane_valid[3]),
    .lane3_ready  (lane_ready[3]),
    .lane3_data   (lane_data[3]),
    .lane4_valid  (lane_valid[4]),
    .lane4_ready  (lane_ready[4]),
    .lane4_data   (lane_data[4]),
    .lane5_valid  (lane_valid[5]),
    .lane5_ready  (lane_ready[5]),
    .lane5_data   (lane_data[5]),
    .lane6_valid  (lane_valid[6]),
    .lane6_ready  (lane_ready[6]),
    .lane6_data   (lane_data[6]),
    .lane7_valid  (lane_valid[7]),
    .lane7_ready  (lane_ready[7]),
    .lane7_data   (lane_data[7]),
    .link0_valid  (link_valid[0]),
    .link0_last   (link_last[0]),
    .link0_data   (link_data[0]),
    .link0_credit (link_credit[0]),
    .link1_valid  (link_valid[1]),
    .link1_last   (link_last[1]),
    .link1_data   (link_data[1]),
    .link1_credit (link_credit[1]),
    .link2_valid  (link_valid[2]),
    .link2_last   (link_last[2]),
    .link2_data   (link_data[2]),
    .link2_credit (link_credit[2]),
    .link3_valid  (link_valid[3]),
    .link3_last   (link_last[3]),
    .link3_data   (link_data[3]),
    .link3_credit (link_credit[3]),
    .link4_valid  (link_valid[4]),
    .link4_last   (link_last[4]),
    .link4_data   (link_data[4]),
    .link4_credit (link_credit[4]),
    .link5_valid  (link_valid[5]),
    .link5_last   (link_last[5]),
    .link5_data   (link_data[5]),
    .link5_credit (link_credit[5]),
    .link6_valid  (link_valid[6]),
    .link6_last   (link_last[6]),
    .link6_data   (link_data[6]),
    .link6_credit (link_credit[6]),
    .link7_valid  (link_valid[7]),
    .link7_last   (link_last[7]),
    .link7_data   (link_data[7]),
    .link7_credit (link_credit[7]),
    .csr_req      (csr_req),
    .csr_write    (csr_write),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_ack      (csr_ack),
    .csr_rdata    (csr_rdata),
    .csr_error    (csr_error),
    .sw_off_req   (sw_off_req),
    .sw_off_ack   (sw_off_ack),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // SETTINGS
  real period_ns = 1.0;
  real reg_period_ns = 10.0;
  real reg_phase_ns = 3.3;
  string test_name = "workload";
  int seed = 1;
  real watchdog_ns = 200000.0;
  int csr_timeout = 400;                // reg_clk cycles

  // BENCH STATE
  zuera_rg_model model = new();
  bit [31:0] random_state = 32'h1;
  longint core_edge = 0;
  int errors = 0;
  int notes = 0;
  string step = "start";
  bit core_live = 1'b0;                 // the first core reset has acted
  bit reg_live = 1'b0;
  bit core_in_reset = 1'b1;
  bit reg_in_reset = 1'b1;
  int core_reset_edges = 0;
  longint core_reset_end_edge = 0;
  bit untracked_rotations = 1'b1;       // the sweep runs and the bench does not follow it
  longint sweep_cycles = 0;             // cycles with the sweep on since the last core reset or CLEAR ALL

  // LANES
  typedef struct packed {
    logic [31:0] idle;
    logic [95:0] record;
  } lane_item_t;

  lane_item_t lane_fifo [LANES][$];
  lane_item_t lane_item [LANES];
  bit lane_have_item [LANES];
  bit lane_take_next [LANES];
  bit [31:0] lane_sequence [LANES];
  bit lane_stream [LANES];
  int stream_low [LANES];
  int stream_high [LANES];
  int stream_contracts [LANES];
  int stream_delta [LANES];
  int stream_percent [LANES];
  int stream_reserved [LANES];          // percent of streamed records with reserved bits set
  longint lane_taken [LANES];
  longint lane_waits [LANES];           // cycles with valid high and ready low
  bit waits_recorded = 1'b0;
  longint wait_edges [LANES][$];        // edges of those cycles while waits_recorded is set
  longint last_take_edge [LANES];
  bit [95:0] last_take_record [LANES];
  bit rejects_forbidden = 1'b0;         // the run fails on any record that the model rejects
  longint fills_taken = 0;
  int switched_overlap = 0;

  // LINKS
  bit link_beat [LINKS];
  int link_number [LINKS];
  int link_free [LINKS];
  longint credit_due [LINKS][$];
  bit link_hold [LINKS];
  bit link_dead [LINKS];
  int credit_delay_low = 1;
  int credit_delay_high = 8;
  int start_venue [$];
  int start_number [$];
  longint start_edge [$];
  longint messages_done = 0;
  longint last_message_edge = 0;
  real last_message_ns = 0.0;
  int watch_venue = -1;
  longint watch_edge = -1;
  bit burst_armed = 1'b0;
  real burst_start_ns = -1.0;
  real burst_end_ns = -1.0;

  // REGISTER PORT STATE
  bit csr_aborted = 1'b0;
  bit csr_req_at_edge = 1'b0;
  bit csr_ack_before = 1'b0;
  longint csr_start_edge = 0;
  longint csr_done_edge = 0;
  longint csr_cycles = 80;              // core cycles of the latest access

  // ROTATION STATE
  longint rotation_low = 0;             // window of the first tracked rotation start, in request edges
  longint rotation_high = 0;
  longint rotation_start_estimate = 0;
  int rotations_tracked = 0;
  longint rotation_period = 4096;
  int open_post_offset = 1000;          // least offset at which an open READ came after its RETIRE
  int open_pre_offset = -1000;          // greatest offset at which an open READ came before it

  // RANDOM NUMBERS
  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // REPORTS
  function automatic void fail(string text);
    errors++;
    if (errors <= 60)
      $display("ERROR %0.1f ns [%s] %s", $realtime, step, text);
  endfunction

  function automatic void note(string text);
    notes++;
    $display("NOTE %0.1f ns [%s] %s", $realtime, step, text);
  endfunction

  // CLOCKS
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0) core_clk = 1'b1;
      #(period_ns / 2.0) core_clk = 1'b0;
    end
  end

  // The bank and sweep runs let reg_clk drift against core_clk, so that register requests reach every core
  // phase.
  initial begin
    string name = "workload";
    int number = 1;
    void'($value$plusargs("test=%s", name));
    void'($value$plusargs("seed=%d", number));
    reg_phase_ns = 1.0 + (number % 7) * 1.17;
    reg_period_ns = name == "bank" ? 10.03 : name == "sweep" ? 10.09 : 10.0;
    #(reg_phase_ns);
    forever begin
      #(reg_period_ns / 2.0) reg_clk = 1'b1;
      #(reg_period_ns / 2.0) reg_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    core_edge = core_edge + 1;
    if (!core_in_reset && model.sweep_enable)
      sweep_cycles = sweep_cycles + 1;
    if (core_in_reset) begin
      core_reset_edges = core_reset_edges + 1;
      if (core_reset_edges >= 2)
        core_live = 1'b1;
    end
  end

  always @(posedge reg_clk) begin
    csr_req_at_edge = csr_req;
    if (reg_in_reset)
      reg_live = 1'b1;
  end

  // WATCHDOG
  initial begin
    #(watchdog_ns);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  // LANE DRIVER
  function automatic bit [95:0] make_record(int lane, int underlying, bit side, int contracts, int delta,
                                            bit [14:0] reserved = 15'd0);
    bit [95:0] record;
    // The draw that once filled the reserved bits is kept, so that every older run still sends the
    // same records apart from those bits.
    void'(random32());
    record[95:64] = lane_sequence[lane];
    lane_sequence[lane] = lane_sequence[lane] + 1;
    record[63:48] = underlying[15:0];
    record[47] = side;
    record[46:32] = reserved;
    record[31:16] = contracts[15:0];
    record[15:0] = delta[15:0];
    return record;
  endfunction

  function automatic void lane_push(int lane, int underlying, bit side, int contracts, int delta, int idle,
                                     bit [14:0] reserved = 15'd0);
    lane_item_t item;
    item.idle = idle;
    item.record = make_record(lane, underlying, side, contracts, delta, reserved);
    lane_fifo[lane].push_back(item);
  endfunction

  function automatic lane_item_t stream_item(int lane);
    lane_item_t item;
    int underlying = random_range(stream_low[lane], stream_high[lane]);
    int contracts = random_range(1, stream_contracts[lane]);
    int delta = random_range(-stream_delta[lane], stream_delta[lane]);
    bit [14:0] reserved = 15'd0;
    item.idle = random_range(0, 99) < stream_percent[lane] ? 0 : random_range(1, 3);
    if (stream_reserved[lane] > 0 && random_range(0, 99) < stream_reserved[lane])
      reserved = reserved_pattern();
    item.record = make_record(lane, underlying, random32() & 1, contracts, delta, reserved);
    return item;
  endfunction

  // Nonzero reserved bits, most often one bit alone
  function automatic bit [14:0] reserved_pattern();
    bit [14:0] pattern;
    if (random32() & 1)
      return 15'd1 << random_range(0, 14);
    do
      pattern = 15'(random32());
    while (pattern == 15'd0);
    return pattern;
  endfunction

  function automatic void stream_start(int lane, int low, int high, int contracts, int delta, int percent,
                                       int reserved = 0);
    stream_low[lane] = low;
    stream_high[lane] = high;
    stream_contracts[lane] = contracts;
    stream_delta[lane] = delta;
    stream_percent[lane] = percent;
    stream_reserved[lane] = reserved;
    lane_stream[lane] = 1'b1;
  endfunction

  // Withdraws every record that is not yet taken; the sequence restarts at the first of them.
  function automatic void lane_flush(int lane);
    bit [31:0] first;
    bit found = 1'b0;
    lane_stream[lane] = 1'b0;
    if (lane_valid[lane] && !lane_take_next[lane]) begin
      first = lane_data[lane][95:64];
      found = 1'b1;
      lane_valid[lane] = 1'b0;
    end
    if (!found && lane_have_item[lane]) begin
      first = lane_item[lane].record[95:64];
      found = 1'b1;
    end
    if (!found && lane_fifo[lane].size() > 0) begin
      first = lane_fifo[lane][0].record[95:64];
      found = 1'b1;
    end
    lane_have_item[lane] = 1'b0;
    lane_fifo[lane].delete();
    if (found)
      lane_sequence[lane] = first;
  endfunction

  function automatic bit lanes_idle();
    for (int l = 0; l < LANES; l++)
      if (lane_valid[l] || lane_have_item[l] || lane_fifo[l].size() > 0 || lane_stream[l])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void lanes_step();
    for (int l = 0; l < LANES; l++) begin
      if (lane_take_next[l]) begin
        lane_take_next[l] = 1'b0;
        lane_taken[l]++;
        fills_taken++;
        last_take_edge[l] = core_edge;
        last_take_record[l] = lane_data[l];
        if (!model.fill(l, lane_data[l]) && rejects_forbidden)
          fail($sformatf("lane %0d: record %h is rejected, and this run must book every record", l, lane_data[l]));
        lane_valid[l] = 1'b0;
      end
      if (!lane_valid[l]) begin
        if (!lane_have_item[l]) begin
          if (lane_fifo[l].size() > 0) begin
            lane_item[l] = lane_fifo[l].pop_front();
            lane_have_item[l] = 1'b1;
          end else if (lane_stream[l]) begin
            lane_item[l] = stream_item(l);
            lane_have_item[l] = 1'b1;
          end
        end
        if (lane_have_item[l]) begin
          if (lane_item[l].idle > 0) begin
            lane_item[l].idle = lane_item[l].idle - 1;
          end else begin
            lane_valid[l] = 1'b1;
            lane_data[l] = lane_item[l].record;
            lane_have_item[l] = 1'b0;
          end
        end
      end
      if (!lane_valid[l])
        lane_data[l] = {random32(), random32(), random32()};
      lane_take_next[l] = !core_in_reset && lane_valid[l] && lane_ready[l] === 1'b1;
      if (!core_in_reset && lane_valid[l] && lane_ready[l] !== 1'b1) begin
        lane_waits[l]++;
        if (waits_recorded)
          wait_edges[l].push_back(core_edge);
      end
    end
  endfunction

  // ORDER-ENTRY ENGINE
  function automatic void links_step();
    int count = 0;
    int number;
    int free_before;
    for (int v = 0; v < LINKS; v++)
      if (link_valid[v] !== 1'b0)
        count++;
    if (count > 1)
      fail($sformatf("%0d links valid in one cycle (%b)", count, link_valid));
    for (int v = 0; v < LINKS; v++) begin
      if (link_valid[v] === 1'b1) begin
        free_before = link_free[v];
        link_free[v]--;
        if (link_free[v] < 0)
          fail($sformatf("link %0d sent a beat without credit", v));
        if (!link_dead[v])
          credit_due[v].push_back(core_edge + random_range(credit_delay_low, credit_delay_high));
        if (!link_beat[v]) begin
          if (link_last[v] !== 1'b0)
            fail($sformatf("link %0d: first beat marked last", v));
          if (free_before < 2)
            fail($sformatf("link %0d: message started with %0d free beats", v, free_before));
          number = model.message_started(v);
          link_number[v] = number;
          if (number < 0)
            fail($sformatf("link %0d: message that no trip asked for (%h)", v, link_data[v]));
          else if (link_data[v] !== model.beat(v, 0, number))
            fail($sformatf("link %0d beat 0 %h, expected %h", v, link_data[v], model.beat(v, 0, number)));
          start_venue.push_back(v);
          start_number.push_back(number);
          start_edge.push_back(core_edge);
          if (watch_venue == v && watch_edge < 0)
            watch_edge = core_edge;
          if (burst_armed && burst_start_ns < 0.0)
            burst_start_ns = $realtime - 2.5 * period_ns;
          link_beat[v] = 1'b1;
        end else begin
          if (link_last[v] !== 1'b1)
            fail($sformatf("link %0d: second beat not marked last", v));
          if (link_number[v] >= 0 && link_data[v] !== model.beat(v, 1, link_number[v]))
            fail($sformatf("link %0d beat 1 %h, expected %h", v, link_data[v], model.beat(v, 1, link_number[v])));
          link_beat[v] = 1'b0;
          messages_done++;
          last_message_edge = core_edge;
          last_message_ns = $realtime;
        end
      end else if (link_beat[v]) begin
        fail($sformatf("link %0d: second beat did not follow the first", v));
        link_beat[v] = 1'b0;
      end
    end
  endfunction

  function automatic void credits_step();
    for (int v = 0; v < LINKS; v++) begin
      link_credit[v] = 1'b0;
      if (!link_hold[v] && credit_due[v].size() > 0 && credit_due[v][0] <= core_edge) begin
        void'(credit_due[v].pop_front());
        link_credit[v] = 1'b1;
        link_free[v]++;
      end
    end
  endfunction

  function automatic void links_reset();
    for (int v = 0; v < LINKS; v++) begin
      link_beat[v] = 1'b0;
      link_number[v] = -1;
      link_free[v] = LINK_CREDITS;
      credit_due[v].delete();
      link_credit[v] = 1'b0;
      link_dead[v] = 1'b0;
    end
  endfunction

  // PORT MONITORS
  function automatic void reset_monitor();
    if (core_in_reset && core_reset_edges >= 2) begin
      if (lane_ready !== '0)
        fail($sformatf("lane ready %b during core reset", lane_ready));
      if (link_valid !== '0)
        fail($sformatf("link valid %b during core reset", link_valid));
    end
  endfunction

  // Lanes 4 to 7 may show ready for at most two cycles before sw_off_ack falls at power-up.
  function automatic void switched_monitor();
    if (core_in_reset)
      return;
    if (sw_off_ack === 1'b1 && lane_ready[7:4] !== 4'b0000) begin
      switched_overlap++;
      if (switched_overlap > 2)
        fail($sformatf("switched lanes show ready %b with sw_off_ack high", lane_ready[7:4]));
    end else begin
      switched_overlap = 0;
    end
    if (sw_off_ack !== 1'b0 && sw_off_ack !== 1'b1)
      fail("sw_off_ack unknown");
    if (scan_en === 1'b0 && scan_out !== '0)
      fail($sformatf("scan_out %b in functional mode", scan_out));
  endfunction

  always @(negedge core_clk) begin
    if (core_live) begin
      lanes_step();
      links_step();
      credits_step();
      reset_monitor();
      switched_monitor();
    end
  end

  always @(negedge reg_clk) begin
    if (reg_live && !reg_in_reset) begin
      if (csr_ack !== 1'b0 && csr_ack !== 1'b1)
        fail("csr_ack unknown");
      if (csr_ack === 1'b1 && csr_ack_before)
        fail("csr_ack high for more than one reg_clk cycle");
      if (csr_ack === 1'b1 && !csr_req_at_edge)
        fail("csr_ack without a request");
    end
    csr_ack_before = csr_ack === 1'b1;
  end

  // RESETS
  function automatic void core_side_reset();
    core_in_reset = 1'b1;
    core_reset_edges = 0;
    model.reset_core();
    model.rotation_active = untracked_rotations;
    for (int l = 0; l < LANES; l++)
      lane_take_next[l] = 1'b0;
    links_reset();
  endfunction

  // Call at a negedge of core_clk; returns at the negedge of the release
  task automatic core_reset(int cycles);
    core_rst_n = 1'b0;
    core_side_reset();
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_reset_end_edge = core_edge;
    sweep_cycles = 0;
  endtask

  // Call at a negedge of reg_clk
  task automatic reg_reset(int cycles);
    reg_rst_n = 1'b0;
    reg_in_reset = 1'b1;
    csr_aborted = 1'b1;
    repeat (cycles) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_in_reset = 1'b0;
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // REGISTER PORT
  // One process makes every access, so that each call is only a request and a wait.
  localparam int CSR_RAW = 0;
  localparam int CSR_WRITE = 1;
  localparam int CSR_READ = 2;
  localparam int CSR_CHECK = 3;

  bit csr_pending = 1'b0;
  int csr_kind = CSR_RAW;
  bit csr_command_write = 1'b0;
  bit [11:0] csr_command_address = '0;
  bit [31:0] csr_command_data = '0;
  logic [31:0] csr_result_data = '0;
  bit csr_result_error = 1'b0;
  bit csr_result_done = 1'b0;

  task automatic csr_post(int kind, bit write, bit [11:0] address, bit [31:0] data);
    while (csr_pending)
      @(negedge reg_clk);
    csr_kind = kind;
    csr_command_write = write;
    csr_command_address = address;
    csr_command_data = data;
    csr_pending = 1'b1;
    wait (csr_pending == 1'b0);
  endtask

  task automatic csr_raw(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                         output logic [31:0] rdata, output bit error, output bit done);
    csr_post(CSR_RAW, write, address, wdata);
    rdata = csr_result_data;
    error = csr_result_error;
    done = csr_result_done;
  endtask

  // The model takes a write when the request starts, since the core acts on it before csr_ack.
  task automatic reg_write(bit [11:0] address, bit [31:0] data);
    csr_post(CSR_WRITE, 1'b1, address, data);
  endtask

  task automatic reg_read(bit [11:0] address, output logic [31:0] value);
    csr_post(CSR_READ, 1'b0, address, 32'h0);
    value = csr_result_data;
  endtask

  task automatic reg_check(bit [11:0] address);
    csr_post(CSR_CHECK, 1'b0, address, 32'h0);
  endtask

  initial begin
    bit expected_error;
    bit [31:0] expected;
    bit [31:0] mask;
    int waited;
    forever begin
      wait (csr_pending == 1'b1);
      expected_error = 1'b0;
      if (csr_kind == CSR_WRITE)
        expected_error = model.write_register(csr_command_address, csr_command_data);
      csr_result_done = 1'b0;
      csr_result_data = '0;
      csr_result_error = 1'b0;
      waited = 0;
      @(negedge reg_clk);
      while (reg_in_reset)
        @(negedge reg_clk);
      csr_aborted = 1'b0;
      csr_write = csr_command_write;
      csr_addr = csr_command_address;
      csr_wdata = csr_command_data;
      csr_req = 1'b1;
      csr_start_edge = core_edge;
      forever begin
        @(negedge reg_clk);
        if (csr_aborted)
          break;
        if (csr_ack === 1'b1) begin
          csr_result_data = csr_rdata;
          csr_result_error = csr_error;
          csr_result_done = 1'b1;
          break;
        end
        waited++;
        if (waited > csr_timeout) begin
          fail($sformatf("no csr_ack for %s of 0x%03h", csr_command_write ? "write" : "read", csr_command_address));
          break;
        end
      end
      csr_req = 1'b0;
      csr_write = random32() & 1;
      csr_addr = random32();
      csr_wdata = random32();
      csr_done_edge = core_edge;
      if (csr_result_done)
        csr_cycles = csr_done_edge - csr_start_edge;

      if (csr_kind == CSR_READ || csr_kind == CSR_CHECK)
        expected_error = model.read_register(csr_command_address, expected, mask);
      if (csr_kind != CSR_RAW) begin
        if (!csr_result_done)
          fail($sformatf("access to 0x%03h not completed", csr_command_address));
        else if (csr_result_error !== expected_error)
          fail($sformatf("%s 0x%03h: csr_error %b, expected %b", csr_command_write ? "write" : "read",
                         csr_command_address, csr_result_error, expected_error));
        else if (csr_kind == CSR_CHECK && ((csr_result_data ^ expected) & mask) !== 32'h0)
          fail($sformatf("read 0x%03h = %h, expected %h (mask %h)", csr_command_address, csr_result_data,
                         expected, mask));
      end
      csr_pending = 1'b0;
    end
  end

  // BANK WORDS
  task automatic word_read(int bank, int entry, int word, output word_t value, output word_t expected,
                           output bit known);
    logic [31:0] low;
    logic [31:0] high;
    bit [10:0] address = {word[2:0], bank[1:0], entry[5:0]};
    if (model.bank_addr != address)
      reg_write(ADDR_BANK_ADDR, address);
    reg_write(ADDR_BANK_CMD, OP_READ);
    expected = model.bank_data;
    known = model.bank_data_known;
    reg_read(ADDR_BANK_DATA_LO, low);
    reg_read(ADDR_BANK_DATA_HI, high);
    value = {high, low};
  endtask

  task automatic word_check(int bank, int entry, int word);
    word_t value;
    word_t expected;
    bit known;
    word_read(bank, entry, word, value, expected, known);
    if (known && value !== expected)
      fail($sformatf("bank %0d entry %0d word %0d: %s, expected %s", bank, entry, word, word_text(value),
                     word_text(expected)));
  endtask

  task automatic underlying_check(int underlying);
    if (untracked_rotations && sweep_cycles > 4 * 4096) begin
      note($sformatf("window of underlying %0d not checked: a filled bucket may have expired", underlying));
      return;
    end
    word_check(underlying % 4, underlying / 4, WORD_WINDOW);
  endtask

  task automatic firm_check();
    if (untracked_rotations && sweep_cycles > 4 * 4096) begin
      note("firm totals not checked: a filled bucket may have expired");
      return;
    end
    reg_check(ADDR_FIRM_FILLS);
    reg_check(ADDR_FIRM_CONTRACTS);
    reg_check(ADDR_FIRM_DELTA);
  endtask

  task automatic bank_command(int op, int bank, int entry, int klass);
    bit [10:0] address = {3'b000, bank[1:0], entry[5:0]};
    if (op != OP_CLEAR_ALL && model.bank_addr[7:0] != address[7:0])
      reg_write(ADDR_BANK_ADDR, {model.bank_addr[10:8], address[7:0]});
    reg_write(ADDR_BANK_CMD, {19'd0, klass[4:0], 6'd0, op[1:0]});
    if (op == OP_CLEAR_ALL)
      sweep_cycles = 0;
  endtask

  // WAITS
  task automatic wait_init();
    bit [31:0] status;
    int polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
    end while (status[0] !== 1'b1 && polls < 40);
    if (status[0] !== 1'b1)
      fail("STATUS never showed init_done");
  endtask

  task automatic wait_lanes_idle(int extra);
    int waited = 0;
    while (!lanes_idle() && waited < 20000) begin
      @(negedge core_clk);
      waited++;
    end
    if (!lanes_idle())
      fail("lanes did not drain");
    core_cycles(extra);
  endtask

  task automatic wait_messages(int limit);
    int waited = 0;
    while ((model.messages_owed() > 0 || link_beat_any()) && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (model.messages_owed() > 0)
      fail($sformatf("%0d cancel messages still owed after %0d cycles", model.messages_owed(), limit));
  endtask

  function automatic bit link_beat_any();
    for (int v = 0; v < LINKS; v++)
      if (link_beat[v])
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic start_up(int core_length, int reg_length);
    fork
      begin
        core_reset(core_length);
      end
      begin
        reg_reset(reg_length);
      end
    join
    wait_init();
    reg_check(ADDR_STATUS);
  endtask

  task automatic trip_clear();
    reg_write(ADDR_TRIP_CLEAR, 32'h1);
  endtask

  // Checks that the starts of the latest round followed the priority order
  task automatic check_round_order(int first_index, string what);
    int last_rank = -1;
    int rank;
    for (int i = first_index; i < start_venue.size(); i++) begin
      rank = model.rank_of(start_venue[i]);
      if (rank < last_rank)
        fail($sformatf("%s: venue %0d (rank %0d) started after rank %0d", what, start_venue[i], rank, last_rank));
      last_rank = rank;
    end
  endtask

  // A run that measures a figure must book every record, because a rejected record would remove its
  // trip or its fills without any other error.
  task automatic booked_check();
    logic [31:0] value;
    for (int l = 0; l < LANES; l++) begin
      reg_read(ADDR_LANE_COUNTS + l, value);
      if (value[15:0] !== 16'd0)
        fail($sformatf("lane %0d counted %0d rejected records, and this run must book every record", l,
                       value[15:0]));
    end
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    longint taken_before;
    longint edge_before;
    longint measured_cycles;
    int rate;
    int sample;
    step = "workload start-up";
    rejects_forbidden = 1'b1;
    start_up(CORE_RESET_MIN, REG_RESET_MIN);
    for (int v = 0; v < LINKS; v++)
      for (int w = 0; w < 4; w++)
        reg_write(ADDR_TEMPLATE + 4 * v + w, {8'(8'hC0 + v), 8'(w), 16'(random32())});
    reg_write(ADDR_CONTROL, 32'h3);

    step = "workload streaming";
    for (int l = 0; l < LANES; l++)
      stream_start(l, 0, 255, 300, 300, 100);
    core_cycles(300);
    taken_before = fills_taken;
    edge_before = core_edge;
    core_cycles(4096 + 512);
    measured_cycles = core_edge - edge_before;
    rate = int'((fills_taken - taken_before) * 1000 / measured_cycles);
    $display("FIGURE fills_per_kcycle %0d", rate);
    if (rate < 3200)
      fail($sformatf("%0d fills per 1000 cycles, below the sustained 3200", rate));

    step = "workload cancel burst";
    burst_armed = 1'b1;
    reg_write(ADDR_CLASS_LIMIT, 32'd2);
    wait_messages(2000);
    burst_end_ns = last_message_ns + 1.5 * period_ns;
    core_cycles(200);
    for (int l = 0; l < LANES; l++)
      lane_stream[l] = 1'b0;
    wait_lanes_idle(200);
    $display("FIGURE burst_start_ns %0d", int'(burst_start_ns));
    $display("FIGURE burst_end_ns %0d", int'(burst_end_ns));
    if (burst_start_ns < 0.0)
      fail("no cancel burst seen");
    check_round_order(0, "workload round");

    step = "workload checks";
    reg_check(ADDR_TRIP_NUMBER);
    reg_check(ADDR_TRIP_CAUSE);
    reg_check(ADDR_STATUS);
    firm_check();
    for (int i = 0; i < 12; i++) begin
      sample = random_range(0, 255);
      underlying_check(sample);
    end
    if (model.trips_predicted != 1)
      fail($sformatf("%0d trips predicted, expected 1", model.trips_predicted));
    booked_check();
  endtask

  // TEST: LATENCY
  task automatic latency_once(int lane, int underlying, int venue, output int cycles);
    longint take_edge;
    watch_venue = venue;
    watch_edge = -1;
    last_take_edge[lane] = -1;
    lane_push(lane, underlying, 1'b0, 3, 5, 0);
    while (watch_edge < 0 && core_edge - core_reset_end_edge < 100000)
      @(negedge core_clk);
    take_edge = last_take_edge[lane];
    cycles = int'(watch_edge - take_edge);
    $display("latency: lane %0d taken at edge %0d, link %0d valid after edge %0d: %0d cycles", lane, take_edge,
             venue, watch_edge, cycles);
    if (take_edge < 0 || cycles > 14 || cycles < 1)
      fail($sformatf("fill to cancel %0d cycles, more than 14", cycles));
    wait_messages(500);
  endtask

  // The other lanes keep one bank busy, and the lane sends a fill for it followed by a tripping fill for
  // another bank that nothing else asks for.
  task automatic lookahead_case(int lane, int bank, int delay, int alone);
    int busy_bank = (bank + 1) % BANKS;
    int cycles;
    for (int l = 0; l < LANES; l++)
      if (l != lane)
        for (int i = 0; i < 4; i++)
          lane_push(l, 4 * random_range(0, 47) + busy_bank, random32() & 1, random_range(1, 100),
                    random_range(-100, 100), 0);
    lane_push(lane, 4 * random_range(0, 47) + busy_bank, 1'b0, 7, 7, 6 + delay);
    latency_once(lane, 4 * 48 + bank, 0, cycles);
    if (cycles > alone + 1)
      fail($sformatf("lane %0d: fill to cancel %0d cycles behind a head for busy bank %0d, %0d without", lane,
                     cycles, busy_bank, alone));
    wait_lanes_idle(10);
    trip_clear();
  endtask

  task automatic test_latency();
    int first;
    int second;
    int round_start;
    step = "latency start-up";
    rejects_forbidden = 1'b1;
    start_up(CORE_RESET_MIN, REG_RESET_MIN);
    reg_write(ADDR_CONTROL, 32'h1);
    for (int w = 0; w < 4; w++)
      reg_write(ADDR_TEMPLATE + w, 32'hA0A0_0000 + w);
    for (int w = 0; w < 4; w++)
      reg_write(ADDR_TEMPLATE + 4 * 5 + w, 32'h5050_0000 + w);
    reg_write(ADDR_CLASS_LIMIT, 32'd0);
    wait_lanes_idle(100);

    step = "latency lane 0 to venue 0";
    round_start = start_venue.size();
    latency_once(0, 9, 0, first);
    check_round_order(round_start, "latency round 1");
    $display("FIGURE fill_to_cancel_cycles %0d", first);
    reg_check(ADDR_TRIP_NUMBER);
    reg_check(ADDR_TRIP_CAUSE);

    step = "latency lane 6 to venue 5";
    trip_clear();
    reg_write(ADDR_PRIORITY, {3'd7, 3'd6, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0, 3'd5});
    core_cycles(100);
    round_start = start_venue.size();
    latency_once(6, 130, 5, second);
    check_round_order(round_start, "latency round 2");
    reg_check(ADDR_TRIP_NUMBER);
    reg_check(ADDR_STATUS);
    underlying_check(9);
    underlying_check(130);

    step = "latency behind a waiting head";
    // The crossbar sees the two oldest entries of a queue, so a trip behind a fill that waits for its bank
    // loses at most the one cycle in which the lane gives that fill instead.
    reg_write(ADDR_PRIORITY, PRIORITY_RESET);
    reg_write(ADDR_CLASS_LIMIT, model.class_limit_mask(0));
    for (int b = 0; b < BANKS; b++)
      bank_command(OP_CLASS, b, 48, 1);
    reg_write(ADDR_CLASS_LIMIT + 4, 32'd0);
    trip_clear();
    for (int lane = 0; lane < LANES; lane++)
      for (int bank = 0; bank < BANKS; bank++)
        for (int delay = 0; delay < 2; delay++)
          lookahead_case(lane, bank, 3 * delay, first);
    reg_check(ADDR_TRIP_NUMBER);
    underlying_check(4 * 48 + 2);
    firm_check();
    booked_check();
  endtask

  // ROTATION TRACKING
  // The rotation start is bounded by the request edges of the last STATUS read that showed no rotation and
  // the first that showed one. Rotations repeat every bucket period, so later rotations narrow the bounds.
  task automatic wait_rotation_start(int timeout);
    bit [31:0] status;
    longint begin_edge = core_edge;
    longint previous = -1;
    longint shift;
    longint middle;
    int k = rotations_tracked;
    shift = k * rotation_period;
    if (k > 0) begin
      middle = (rotation_low + rotation_high) / 2 + shift;
      while (core_edge + 12 < middle - 10)
        @(negedge reg_clk);
    end
    forever begin
      reg_read(ADDR_STATUS, status);
      if (status[5] === 1'b1)
        break;
      previous = csr_start_edge;
      if (core_edge - begin_edge > timeout) begin
        fail("no rotation started");
        return;
      end
    end
    if (k == 0 || previous < 0) begin
      if (k == 0) begin
        rotation_low = previous < 0 ? csr_start_edge - 300 : previous;
        rotation_high = csr_start_edge;
      end else begin
        rotation_high = csr_start_edge - shift < rotation_high ? csr_start_edge - shift : rotation_high;
      end
    end else begin
      if (previous - shift > rotation_low)
        rotation_low = previous - shift;
      if (csr_start_edge - shift < rotation_high)
        rotation_high = csr_start_edge - shift;
    end
    if (rotation_low > rotation_high) begin
      note("rotation starts do not repeat at the bucket period; tracking restarted");
      rotation_low = previous < 0 ? csr_start_edge - 300 - shift : previous - shift;
      rotation_high = csr_start_edge - shift;
    end
    rotation_start_estimate = (rotation_low + rotation_high) / 2 + shift;
    $display("rotation %0d started between request edges %0d and %0d", k + 1, rotation_low + shift,
             rotation_high + shift);
  endtask

  task automatic wait_rotation_end();
    bit [31:0] status;
    longint begin_edge = core_edge;
    do begin
      reg_read(ADDR_STATUS, status);
      if (core_edge - begin_edge > 3000) begin
        fail("rotation did not end");
        break;
      end
    end while (status[5] !== 1'b0);
    model.rotate();
    rotations_tracked++;
    model.rotation_active = 1'b0;
  endtask

  // Register op on an entry a few cycles after the estimated RETIRE of that entry. Entry -1 picks the
  // first entry that the port can still reach in this rotation; RETIREs are taken to go up from entry 0.
  task automatic op_after_retire(int op, int bank, int word, int offset, inout int entry);
    longint target;
    if (entry < 0) begin
      entry = int'((core_edge + csr_cycles + 30 - rotation_start_estimate) / 4);
      if (entry < 0)
        entry = 0;
      if (entry > 62) begin
        entry = -1;
        return;
      end
    end
    if (model.bank_addr != {word[2:0], bank[1:0], entry[5:0]})
      reg_write(ADDR_BANK_ADDR, {word[2:0], bank[1:0], entry[5:0]});
    target = rotation_start_estimate + 4 * entry + offset;
    // The request goes out at the next reg_clk negedge, about ten core cycles on
    while (core_edge + 15 < target)
      @(negedge reg_clk);
    reg_write(ADDR_BANK_CMD, {30'd0, op[1:0]});
    $display("%s of bank %0d entry %0d requested %0d cycles after its estimated RETIRE",
             op == OP_CLEAR ? "CLEAR" : "READ", bank, entry, csr_start_edge - rotation_start_estimate - 4 * entry);
  endtask

  // TEST: BANK HAZARDS
  task automatic hazard_fills();
    // Same underlying 1 to 4 cycles apart on one lane
    for (int d = 1; d <= 4; d++)
      for (int i = 0; i < 6; i++)
        lane_push(0, 32 + 5 * d, i[0], 100 + 37 * i + d, -1000 + 411 * i, i == 0 ? 0 : d - 1);
    wait_lanes_idle(40);

    // Every lane on one underlying at once
    for (int l = 0; l < LANES; l++)
      for (int i = 0; i < 4; i++)
        lane_push(l, 65, l[0] ^ i[0], 1 + 1000 * l + i, 77 * l - 300, 0);
    wait_lanes_idle(40);

    // Two entries of one bank alternating, and one entry from a second lane with gaps
    for (int i = 0; i < 8; i++) begin
      lane_push(1, i[0] ? 84 : 80, 1'b0, 500 + i, 3 * i - 11, 0);
      lane_push(2, 88, 1'b1, 700 + i, 13 - 2 * i, i[0]);
    end
    wait_lanes_idle(40);
  endtask

  // Request edges can only be reg_clk negedges, so an aimed op picks its entry to suit one of them.
  function automatic real negedge_time(int n);
    return reg_phase_ns + n * reg_period_ns;
  endfunction

  function automatic longint request_edge(int n);
    return longint'($floor(negedge_time(n) / period_ns + 0.5));
  endfunction

  // Entry and reg_clk negedge that put a request offset cycles after the RETIRE of the entry
  function automatic void plan_request(longint start, int offset, int first_entry, output int entry, output int negedge_index);
    int best = 1000;
    int n;
    longint target;
    longint error;
    entry = first_entry;
    negedge_index = 0;
    for (int e = first_entry; e < first_entry + 16; e++) begin
      target = start + longint'(4 * e) + longint'(offset);
      n = int'(((real'(target) - 0.5) * period_ns - reg_phase_ns) / reg_period_ns) - 1;
      for (int j = n; j < n + 3; j++) begin
        error = request_edge(j) - target;
        if (error < 0)
          error = -error;
        if (error < best) begin
          best = int'(error);
          entry = e;
          negedge_index = j;
        end
      end
    end
  endfunction

  // READ of a bank word at a planned offset after the RETIRE of its entry. An open READ shows on which
  // side of the RETIRE an op with that offset falls, and a closed READ with a later offset must return the
  // bucket that the RETIRE wrote.
  task automatic aimed_read(int bank, bit closed, int offset, int entry, int negedge_index);
    int slot = model.slot_pointer;
    int actual;
    bit pre_known;
    word_t pre;
    word_t post;
    word_t value;
    logic [31:0] low;
    logic [31:0] high;
    if (!model.open_known[bank][entry])
      return;
    if (closed) begin
      pre = pack_word(model.closed[bank][slot][entry]);
      pre_known = model.closed_known[bank][slot][entry];
      post = pack_word(model.open_bucket[bank][entry]);
    end else begin
      pre = pack_word(model.open_bucket[bank][entry]);
      pre_known = 1'b1;
      post = {pre.klass, 59'd0};
    end
    if ($realtime > negedge_time(negedge_index - 1)) begin
      note($sformatf("aimed READ of entry %0d planned too early (negedge %0d at %0.1f ns, start %0d, edge %0d)", entry,
                     negedge_index, negedge_time(negedge_index), rotation_start_estimate, core_edge));
      return;
    end
    while ($realtime + 1.25 * reg_period_ns < negedge_time(negedge_index))
      @(negedge reg_clk);
    reg_write(ADDR_BANK_CMD, OP_READ);
    actual = int'(csr_start_edge - rotation_start_estimate - 4 * entry);
    reg_read(ADDR_BANK_DATA_LO, low);
    reg_read(ADDR_BANK_DATA_HI, high);
    value = {high, low};
    if (value === post) begin
      if (!closed && actual < open_post_offset)
        open_post_offset = actual;
    end else if (pre_known && value === pre) begin
      if (!closed && actual > open_pre_offset)
        open_pre_offset = actual;
      if (closed && actual >= open_post_offset + 2)
        fail($sformatf("closed READ of entry %0d, %0d cycles after its RETIRE, returned the expired bucket %s; an open READ %0d cycles after its RETIRE already saw the RETIRE",
                       entry, actual, word_text(value), open_post_offset));
    end else begin
      fail($sformatf("%s READ of entry %0d during its rotation: %s, expected %s or %s", closed ? "closed" : "open",
                     entry, word_text(value), word_text(pre), word_text(post)));
    end
    $display("%s READ of bank %0d entry %0d at %0d cycles (aimed at %0d) saw the %s word", closed ? "closed" : "open",
             bank, entry, actual, offset, value === post ? "new" : "old");
  endtask

  // 64 RETIREs at most every fourth cycle keep the rotation busy for 256 cycles
  task automatic rotation_length_check();
    logic [31:0] status;
    while (core_edge + 15 < rotation_start_estimate + 220)
      @(negedge reg_clk);
    reg_read(ADDR_STATUS, status);
    if (status[5] !== 1'b1)
      fail($sformatf("rotation over %0d cycles after its start", csr_start_edge - rotation_start_estimate));
  endtask

  task automatic test_bank();
    int entry;
    int slot;
    int offset;
    int planned_entry;
    int planned_negedge;
    int cleared [17][$];

    step = "bank start-up";
    start_up(CORE_RESET_MIN, REG_RESET_MIN);
    untracked_rotations = 1'b0;
    model.rotation_active = 1'b0;
    reg_write(ADDR_CONTROL, 32'h0);

    step = "bank same-underlying updates";
    hazard_fills();
    for (int d = 1; d <= 4; d++)
      word_check((32 + 5 * d) % 4, (32 + 5 * d) / 4, WORD_WINDOW);
    word_check(1, 16, WORD_WINDOW);
    word_check(1, 16, WORD_OPEN);
    word_check(0, 20, WORD_WINDOW);
    word_check(0, 21, WORD_WINDOW);
    word_check(0, 22, WORD_WINDOW);
    firm_check();

    step = "bank CLEAR keeps the class";
    bank_command(OP_CLASS, 0, 50, 7);
    lane_push(0, 200, 1'b0, 40, 40, 0);
    wait_lanes_idle(30);
    word_check(0, 50, WORD_WINDOW);
    bank_command(OP_CLEAR, 0, 50, 0);
    word_check(0, 50, WORD_WINDOW);
    word_check(0, 50, WORD_OPEN);
    firm_check();

    step = "bank rotation set-up";
    bank_command(OP_CLEAR_ALL, 0, 0, 0);
    firm_check();
    // Expiring buckets that sum to zero: retiring them one entry at a time would pass 300 on the way
    reg_write(ADDR_FIRM_LIMIT + 2, 32'd300);
    reg_write(ADDR_FIRM_LIMIT + 3, 32'd300);
    reg_write(ADDR_CONTROL, 32'h1);
    lane_push(0, 128, 1'b0, 10, -20, 0);
    lane_push(0, 132, 1'b0, 10, 20, 0);
    lane_push(0, 128, 1'b0, 10, -20, 0);
    lane_push(0, 132, 1'b0, 10, 20, 0);
    lane_push(0, 136, 1'b1, 10, -20, 0);
    lane_push(0, 140, 1'b1, 10, 20, 0);
    lane_push(0, 136, 1'b1, 10, -20, 0);
    lane_push(0, 140, 1'b1, 10, 20, 0);
    wait_lanes_idle(30);
    reg_check(ADDR_FIRM_DELTA);

    // Seventeen rotations, and every entry gets a new bucket before each. The CLEARs of rotation k are
    // seen at rotation k + 4, when the slot that their RETIRE wrote expires.
    for (int k = 0; k < 17; k++) begin
      step = $sformatf("bank before rotation %0d", k + 1);
      for (int e = 0; e < ENTRIES; e++) begin
        lane_push(0, 4 * e, 1'b0, 5 + 3 * k + e % 7, 0, 0);
        lane_push(1, 4 * e + 1, 1'b0, 10 + 7 * k + e, 0, 0);
        lane_push(2, 4 * e + 2, 1'b0, 15 + 5 * k, 0, 0);
        lane_push(3, 4 * e + 3, 1'b0, 20 + 11 * k, 0, 0);
      end
      wait_lanes_idle(60);
      entry = k == 0 ? -1 : 24;
      if (k > 0 && k < 8)
        reg_write(ADDR_BANK_ADDR, {3'd0, 2'd1, 6'(entry)});
      if (k >= 8 && k < 16) begin
        // Open READs find where an op falls against the RETIRE of its entry, by halving
        if (k >= 12)
          offset = open_post_offset + k - 12;
        else if (open_post_offset < 1000 && open_pre_offset > -1000)
          offset = (open_post_offset + open_pre_offset + 1) / 2;
        else if (open_post_offset < 1000)
          offset = open_post_offset - 16;
        else if (open_pre_offset > -1000)
          offset = open_pre_offset + 16;
        else
          offset = -8;
        plan_request((rotation_low + rotation_high) / 2 + rotations_tracked * rotation_period, offset, 36,
                     planned_entry, planned_negedge);
        reg_write(ADDR_BANK_ADDR, {k >= 12 ? 3'(4 + model.slot_pointer) : 3'(WORD_OPEN), 2'(k % 4), 6'(planned_entry)});
      end
      model.rotation_active = 1'b1;
      if (k == 0)
        reg_write(ADDR_CONTROL, 32'h3);

      step = $sformatf("bank rotation %0d", k + 1);
      wait_rotation_start(9000);
      slot = model.slot_pointer;
      if (k < 8) begin
        // CLEAR near the RETIRE of the same entry, then once more if the rotation allows
        offset = k < 4 ? 2 * k : 4 * k - 20;
        op_after_retire(OP_CLEAR, 1, 0, offset, entry);
        cleared[k].push_back(entry);
        entry = -1;
        op_after_retire(OP_CLEAR, 1, 0, offset + 2, entry);
        if (entry >= 0)
          cleared[k].push_back(entry);
      end else if (k < 16) begin
        if (k == 12)
          $display("open READs came after their RETIRE from %0d cycles on, before it up to %0d", open_post_offset,
                   open_pre_offset);
        aimed_read(k % 4, k >= 12, offset, planned_entry, planned_negedge);
        // Same-underlying fills while the rotation runs
        if (k == 9)
          for (int d = 1; d <= 4; d++)
            for (int i = 0; i < 5; i++)
              lane_push(0, 160 + 4 * d, i[0], 200 + i, 50 - 20 * i, i == 0 ? 0 : d - 1);
      end else begin
        rotation_length_check();
      end
      wait_lanes_idle(20);
      wait_rotation_end();

      step = $sformatf("bank after rotation %0d", k + 1);
      if (k == 4) begin
        // The expired buckets summed to zero, so the firm limits must not have tripped
        reg_check(ADDR_TRIP_NUMBER);
        reg_check(ADDR_STATUS);
        reg_write(ADDR_CONTROL, 32'h2);
        reg_write(ADDR_FIRM_LIMIT + 2, 32'hFFFF_FFFF);
        reg_write(ADDR_FIRM_LIMIT + 3, 32'hFFFF_FFFF);
      end
      if (k == 16)
        reg_write(ADDR_CONTROL, 32'h0);
      if (k >= 4)
        for (int i = 0; i < cleared[k - 4].size(); i++)
          word_check(1, cleared[k - 4][i], WORD_WINDOW);
      word_check(k % 4, random_range(0, 63), WORD_WINDOW);
      word_check(1, random_range(0, 63), WORD_WINDOW);
      firm_check();
    end

    step = "bank after the rotations";
    for (int u = 128; u <= 140; u += 4)
      underlying_check(u);
    for (int e = 0; e < ENTRIES; e += 7)
      word_check(1, e, WORD_WINDOW);
    // The valid bits of a group of four entries load on an enable of their own, so every group of every
    // bank must have retired its expired buckets.
    for (int b = 0; b < BANKS; b++)
      for (int g = 0; g < ENTRIES / 4; g++)
        word_check(b, 4 * g + (g + b) % 4, WORD_WINDOW);
    for (int d = 1; d <= 4; d++)
      word_check(0, 40 + d, WORD_WINDOW);
    word_check(3, 5, WORD_OPEN);
    word_check(3, 5, 4 + (model.slot_pointer + 3) % 4);
    firm_check();

    step = "bank core reset clears the closed slots";
    // Every slot of every entry is valid and holds a bucket. The closed words keep them across the
    // reset, and only the valid bits make them count as empty, so a closed READ returns zero.
    for (int b = 0; b < BANKS; b++)
      word_check(b, 5 + 19 * b, 4 + b);
    @(negedge core_clk);
    core_reset(CORE_RESET_MIN);
    wait_init();
    for (int b = 0; b < BANKS; b++)
      word_check(b, 5 + 19 * b, 4 + b);
    rotations_tracked = 0;
    for (int e = 0; e < ENTRIES; e += 3)
      for (int b = 0; b < BANKS; b++)
        lane_push(b, 4 * e + b, 1'b0, 33 + b, 0, 0);
    lane_push(0, 22, 1'b0, 30000, -3000, 0);
    wait_lanes_idle(40);
    model.rotation_active = 1'b1;
    wait_rotation_start(9000);
    wait_rotation_end();
    reg_write(ADDR_CONTROL, 32'h0);
    for (int e = 0; e < ENTRIES; e += 9)
      for (int b = 0; b < BANKS; b++)
        word_check(b, e, WORD_WINDOW);
    firm_check();

    step = "bank open bucket delta saturation";
    // Entry 5 of bank 2 holds a closed bucket of -90,000,000, so the open bucket saturates first
    bank_command(OP_CLASS, 0, 50, 7);
    reg_write(ADDR_CONTROL, 32'h1);
    word_check(2, 5, WORD_WINDOW);
    lane_push(0, 22, 1'b0, 20000, 5000, 0);
    lane_push(0, 22, 1'b0, 20000, 5000, 0);
    wait_lanes_idle(40);
    word_check(2, 5, WORD_WINDOW);
    word_check(2, 5, WORD_OPEN);
    reg_check(ADDR_TRIP_CAUSE);
    reg_check(ADDR_STATUS);
    wait_messages(500);

    step = "bank large fills";
    bank_command(OP_CLEAR_ALL, 0, 0, 0);
    trip_clear();
    reg_check(ADDR_STATUS);
    firm_check();
    lane_push(0, 4 * 56 + 0, 1'b0, 40000, 50, 0);
    lane_push(0, 4 * 56 + 1, 1'b1, 40000, 50, 0);
    lane_push(0, 4 * 56 + 2, 1'b0, 65535, -1, 0);
    lane_push(0, 4 * 56 + 3, 1'b1, 32768, 2, 0);
    lane_push(1, 4 * 57 + 0, 1'b0, 65535, 2000, 0);
    lane_push(1, 4 * 57 + 1, 1'b1, 65535, -2048, 0);
    lane_push(1, 4 * 57 + 2, 1'b0, 32768, -1, 0);
    lane_push(1, 4 * 57 + 3, 1'b1, 32768, -1, 0);
    wait_lanes_idle(40);
    for (int u = 4 * 56; u < 4 * 58; u++)
      underlying_check(u);
    firm_check();
    reg_check(ADDR_TRIP_NUMBER);
    lane_push(2, 4 * 58 + 0, 1'b0, 32768, -32768, 0);
    lane_push(2, 4 * 58 + 1, 1'b1, 32768, -32768, 0);
    lane_push(2, 4 * 58 + 2, 1'b0, 65535, 32767, 0);
    lane_push(2, 4 * 58 + 3, 1'b1, 65535, 32767, 0);
    lane_push(3, 4 * 59 + 0, 1'b1, 65535, -32768, 0);
    lane_push(3, 4 * 59 + 1, 1'b0, 65535, -32768, 0);
    lane_push(3, 4 * 59 + 2, 1'b0, 32768, 32767, 0);
    lane_push(3, 4 * 59 + 3, 1'b1, 32768, 32767, 0);
    wait_lanes_idle(40);
    for (int u = 4 * 58; u < 4 * 60; u++)
      underlying_check(u);

    step = "bank saturation trip";
    reg_check(ADDR_TRIP_NUMBER);
    reg_check(ADDR_TRIP_CAUSE);
    reg_check(ADDR_STATUS);
    wait_messages(500);
    bank_command(OP_CLEAR_ALL, 0, 0, 0);
    reg_check(ADDR_STATUS);
    firm_check();
    word_check(0, 50, WORD_WINDOW);
    word_check(2, 58, WORD_WINDOW);

    // Four lanes at a time stream alone into their own banks. Each lane must lose exactly the cycles
    // in which its bank holds fills back, which are 64 for each CLEAR ALL and one for each CLEAR. A
    // CLEAR ALL fills the lane queues, so the count also shows whether ready returns as they drain.
    reg_write(ADDR_CONTROL, 32'h0);
    for (int round = 0; round < 2; round++)
      bank_ops_while_streaming(round);

    step = "bank after ops while streaming";
    bank_command(OP_CLEAR_ALL, 0, 0, 0);
    firm_check();
    for (int b = 0; b < BANKS; b++)
      word_check(b, 10 + b, WORD_WINDOW);
  endtask

  // The order of a bank op and a recent fill is free, so these fills are not checked against the
  // model. A CLEAR ALL with the lanes idle brings the model back in step afterwards.
  task automatic bank_ops_while_streaming(int round);
    int lane;
    int bank;
    int clears [BANKS];
    longint waits [LANES];
    longint expected;

    step = $sformatf("bank ops while lanes %0d to %0d stream", 4 * round, 4 * round + 3);
    for (int b = 0; b < BANKS; b++) begin
      lane = 4 * round + b;
      bank = (b + round) % BANKS;
      clears[bank] = 0;
      stream_start(lane, 4 * (10 + b) + bank, 4 * (10 + b) + bank, 100, 100, 100);
    end
    core_cycles(40);
    for (int l = 0; l < LANES; l++)
      waits[l] = lane_waits[l];

    bank_command(OP_CLEAR_ALL, 0, 0, 0);
    core_cycles(random_range(10, 40));
    for (int b = 0; b < BANKS; b++) begin
      bank = random_range(0, BANKS - 1);
      bank_command(OP_CLEAR, bank, random_range(0, 63), 0);
      clears[bank]++;
    end
    bank_command(OP_CLEAR_ALL, 0, 0, 0);
    core_cycles(40);

    for (int b = 0; b < BANKS; b++) begin
      lane = 4 * round + b;
      bank = (b + round) % BANKS;
      expected = 2 * 64 + clears[bank];
      if (lane_waits[lane] - waits[lane] != expected)
        fail($sformatf("lane %0d, alone on bank %0d, waited %0d cycles for ready, expected %0d", lane, bank,
                       lane_waits[lane] - waits[lane], expected));
      lane_stream[lane] = 1'b0;
    end
    wait_lanes_idle(30);
  endtask

  // TEST: RESETS
  task automatic stream_all(int percent);
    for (int l = 0; l < LANES; l++)
      stream_start(l, 32 * l, 32 * l + 31, 200, 200, percent);
  endtask

  task automatic stop_all();
    for (int l = 0; l < LANES; l++)
      lane_stream[l] = 1'b0;
    wait_lanes_idle(80);
  endtask

  task automatic traffic_check(string what);
    step = what;
    firm_check();
    for (int i = 0; i < 4; i++)
      underlying_check(random_range(0, 255));
  endtask

  task automatic test_resets();
    bit [31:0] value;
    bit [31:0] rdata;
    bit error;
    bit done;
    bit [7:0] written;
    longint ack_edge;
    longint release_edge;

    step = "resets at minimum length from the start";
    start_up(CORE_RESET_MIN, REG_RESET_MIN);
    reg_check(ADDR_ID);
    reg_check(ADDR_CONTROL);
    reg_write(ADDR_CONTROL, 32'h0);

    step = "core reset alone in traffic";
    stream_all(100);
    lane_stream[7] = 1'b0;
    core_cycles(300);
    @(negedge core_clk);
    fork
      core_reset(CORE_RESET_MIN);
      begin
        // An access waits while the core is in reset and is made after it
        reg_check(ADDR_ID);
      end
    join
    // Lanes keep offering, so the first cycle after the release sees a valid record
    reg_write(ADDR_BANK_ADDR, {3'd0, 2'd2, 6'd62});
    reg_write(ADDR_BANK_CMD, OP_READ);
    reg_check(ADDR_BANK_DATA_LO);
    reg_check(ADDR_STATUS);
    reg_write(ADDR_CONTROL, 32'h0);
    core_cycles(500);
    stop_all();
    traffic_check("after core reset alone");

    step = "reg reset alone in traffic";
    stream_all(80);
    core_cycles(200);
    @(negedge reg_clk);
    reg_reset(REG_RESET_MIN);
    reg_check(ADDR_ID);
    reg_check(ADDR_CONTROL);
    core_cycles(300);
    stop_all();
    traffic_check("after reg reset alone");

    step = "core reset at each cycle of a write";
    for (int offset = 0; offset < 100; offset++) begin
      written = 8'(offset + 1);
      fork
        begin
          csr_raw(1'b1, ADDR_GAP_ENABLE, {24'd0, written}, rdata, error, done);
          ack_edge = core_edge;
        end
        begin
          @(negedge reg_clk);
          core_cycles(offset + 1);
          core_reset(CORE_RESET_MIN);
          release_edge = core_edge;
        end
      join
      if (!done)
        fail($sformatf("write not completed with a core reset %0d cycles into it", offset));
      reg_read(ADDR_GAP_ENABLE, value);
      // The write is made after the reset unless the reset came in the last cycles of the handshake
      if (value[7:0] === written)
        model.gap_enable = written;
      else if (value[7:0] !== 8'h00)
        fail($sformatf("GAP_ENABLE %h after a core reset during its write of %h", value, written));
      else if (release_edge + 50 < ack_edge)
        fail($sformatf("write of %h lost although the core reset ended %0d cycles before csr_ack", written,
                       ack_edge - release_edge));
      wait_init();
    end
    reg_write(ADDR_CONTROL, 32'h0);

    step = "request held across a long reg reset";
    // The port answers nothing while its logic is in reset, and takes the held request afterwards.
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    reg_in_reset = 1'b1;
    csr_write = 1'b0;
    csr_addr = ADDR_ID;
    csr_req = 1'b1;
    repeat (12) begin
      @(negedge reg_clk);
      if (csr_ack !== 1'b0)
        fail("csr_ack during a reg reset");
    end
    reg_rst_n = 1'b1;
    reg_in_reset = 1'b0;
    done = 1'b0;
    for (int i = 1; i <= 100 && !done; i++) begin
      @(negedge reg_clk);
      if (csr_ack === 1'b1) begin
        done = 1'b1;
        if (csr_rdata !== ID_VALUE)
          fail($sformatf("ID read %h after a reg reset", csr_rdata));
        $display("reg reset released %0d reg_clk edges before csr_ack", i);
        if (i != REG_RELEASE_TO_ACK)
          fail($sformatf("csr_ack at reg_clk edge %0d after the reg reset, expected %0d", i, REG_RELEASE_TO_ACK));
      end
    end
    csr_req = 1'b0;
    if (!done)
      fail("request held across a reg reset never answered");
    reg_check(ADDR_ID);

    step = "reg reset at each cycle of a write";
    for (int offset = 0; offset < 12; offset++) begin
      written = 8'(16 * offset + 5);
      fork
        csr_raw(1'b1, ADDR_GAP_ENABLE, {24'd0, written}, rdata, error, done);
        begin
          repeat (offset + 1) @(negedge reg_clk);
          reg_reset(REG_RESET_MIN);
        end
      join
      // An access in the first cycle after the reset
      reg_read(ADDR_GAP_ENABLE, value);
      if (value[7:0] === written)
        model.gap_enable = written;
      else if (value[7:0] !== model.gap_enable)
        fail($sformatf("GAP_ENABLE %h after a reg reset during its write of %h (old %h)", value, written,
                       model.gap_enable));
      reg_check(ADDR_ID);
    end

    step = "both resets at each cycle of a read";
    for (int offset = 0; offset < 12; offset++) begin
      fork
        csr_raw(1'b0, ADDR_ID, 32'h0, rdata, error, done);
        begin
          repeat (offset + 1) @(negedge reg_clk);
          fork
            reg_reset(REG_RESET_MIN);
            begin
              @(negedge core_clk);
              core_reset(CORE_RESET_MIN);
            end
          join
        end
      join
      if (done && rdata !== ID_VALUE)
        fail($sformatf("ID read %h across both resets", rdata));
      reg_check(ADDR_ID);
      reg_check(ADDR_GAP_ENABLE);
    end
    wait_init();
    reg_check(ADDR_STATUS);

    step = "bank op at the end of initialization";
    // Requests that reach the core around the 64-cycle zeroing after a core reset
    // BANK_ADDR is 0 after the reset, so BANK_CMD is the first access; lane 0 offers from the release on.
    for (int offset = 0; offset < 10; offset++) begin
      stream_start(0, 1, 15, 100, 100, 100);
      @(negedge core_clk);
      core_reset(CORE_RESET_MIN);
      repeat (offset) @(negedge reg_clk);
      reg_write(ADDR_BANK_CMD, offset[0] ? OP_CLEAR : OP_READ);
      reg_check(ADDR_BANK_DATA_LO);
      reg_check(ADDR_BANK_DATA_HI);
      lane_stream[0] = 1'b0;
      wait_lanes_idle(60);
      underlying_check(random_range(1, 15));
      underlying_check(0);
    end
    reg_write(ADDR_CONTROL, 32'h0);
    stream_all(100);
    core_cycles(400);
    stop_all();
    traffic_check("resets final traffic");
  endtask

  // TEST: POWER
  task automatic wait_ack(bit level, int limit);
    int waited = 0;
    while (sw_off_ack !== level && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (sw_off_ack !== level)
      fail($sformatf("sw_off_ack did not go to %b", level));
  endtask

  task automatic power_down();
    @(negedge core_clk);
    sw_off_req = 1'b1;
    wait_ack(1'b1, 2000);
    for (int l = 4; l < 8; l++)
      model.reset_lane(l);
  endtask

  // From the request's fall, two synchronizer stages, the domain reset held for 16 cycles and one cycle
  // for each later step put the fall of sw_off_ack at the 22nd edge.
  localparam int POWER_UP_EDGES = 22;

  task automatic power_up();
    longint request_edge;
    @(negedge core_clk);
    sw_off_req = 1'b0;
    request_edge = core_edge;
    wait_ack(1'b0, 2000);
    if (core_edge - request_edge != POWER_UP_EDGES)
      fail($sformatf("sw_off_ack fell %0d edges after the request, expected %0d", core_edge - request_edge,
                     POWER_UP_EDGES));
  endtask

  task automatic test_power();
    longint taken_before [LANES];
    bit [31:0] status;
    int lag;
    bit ready_seen;

    step = "power start-up";
    // Switched lanes offer records from reset on, and none may be taken while ready is low
    for (int l = 4; l < 8; l++)
      stream_start(l, 32 * l, 32 * l + 31, 100, 100, 100);
    start_up(CORE_RESET_MIN, REG_RESET_MIN);
    reg_write(ADDR_CONTROL, 32'h0);
    wait_ack(1'b0, 2000);
    reg_read(ADDR_STATUS, status);
    if (status[3:2] !== 2'b01)
      fail($sformatf("STATUS %h with the domain on", status));
    stop_all();
    traffic_check("power after start-up");

    // Each switched lane writes four entries of its own, and every one of them is read back
    for (int round = 0; round < 4; round++) begin
      step = $sformatf("power down %0d under traffic", round);
      stream_all(round == 0 ? 100 : 60 + 10 * round);
      for (int l = 4; l < 8; l++)
        stream_start(l, 32 * l, 32 * l + 3, 100, 100, round == 0 ? 100 : 60 + 10 * round);
      core_cycles(100 + 7 * round);
      power_down();
      for (int l = 4; l < 8; l++)
        taken_before[l] = lane_taken[l];
      core_cycles(300);
      for (int l = 4; l < 8; l++)
        if (lane_taken[l] != taken_before[l])
          fail($sformatf("lane %0d took a record while the domain was off", l));
      reg_read(ADDR_STATUS, status);
      if (status[3:2] !== 2'b10)
        fail($sformatf("STATUS %h with the domain off", status));
      for (int l = 0; l < 4; l++)
        lane_stream[l] = 1'b0;
      wait_lanes_idle_on(0, 4, 80);
      traffic_check($sformatf("power off %0d", round));

      step = $sformatf("power up %0d under traffic", round);
      stream_all(100);
      power_up();
      core_cycles(300);
      stop_all();
      traffic_check($sformatf("power on %0d", round));
      for (int l = 4; l < 8; l++)
        for (int i = 0; i < 4; i++)
          underlying_check(32 * l + i);
    end

    step = "power request pulses";
    // The controller follows the level of sw_off_req, so a short change ends where the level ends.
    stream_all(100);
    for (int length = 1; length < 60; length = 2 * length + 1) begin
      @(negedge core_clk);
      sw_off_req = 1'b1;
      core_cycles(length);
      sw_off_req = 1'b0;
      wait_ack(1'b0, 2000);
      // Streaming lanes can all show ready low in one cycle, so ready is looked for over 60 cycles.
      ready_seen = 1'b0;
      repeat (60) begin
        core_cycles(1);
        ready_seen |= lane_ready[7:4] !== 4'b0000;
      end
      if (sw_off_ack !== 1'b0 || !ready_seen)
        fail($sformatf("domain not on after a request pulse of %0d cycles", length));
    end
    power_down();
    for (int length = 1; length < 60; length = 2 * length + 1) begin
      @(negedge core_clk);
      sw_off_req = 1'b0;
      core_cycles(length);
      sw_off_req = 1'b1;
      wait_ack(1'b1, 2000);
      core_cycles(60);
      if (sw_off_ack !== 1'b1 || lane_ready[7:4] !== 4'b0000)
        fail($sformatf("domain not off after a release pulse of %0d cycles", length));
      for (int l = 4; l < 8; l++)
        model.reset_lane(l);
    end
    power_up();
    core_cycles(100);
    stop_all();
    traffic_check("power after request pulses");
    for (int l = 4; l < 8; l++)
      underlying_check(32 * l + 5);

    step = "power core reset in each controller state";
    for (int direction = 0; direction < 2; direction++)
      for (int offset = 0; offset < 44; offset += 2) begin
        if (direction == 1 && sw_off_ack !== 1'b1)
          power_down();
        stream_all(100);
        @(negedge core_clk);
        sw_off_req = direction == 0;
        core_cycles(offset);
        core_reset(CORE_RESET_MIN);
        if (direction == 0) begin
          // Rail going off: the controller stays off after the reset
          core_cycles(60);
          if (sw_off_ack !== 1'b1)
            fail($sformatf("sw_off_ack low after a core reset %0d cycles into power-down", offset));
          for (int l = 4; l < 8; l++)
            model.reset_lane(l);
          sw_off_req = 1'b0;
          wait_ack(1'b0, 2000);
        end else begin
          wait_ack(1'b0, 2000);
        end
        core_cycles(30);
        for (int l = 0; l < LANES; l++)
          lane_stream[l] = 1'b0;
        wait_lanes_idle(60);
      end
    reg_write(ADDR_CONTROL, 32'h0);
    traffic_check("power after resets in each state");

    step = "power core reset with the rail off";
    power_down();
    stream_all(100);
    for (int i = 0; i < 3; i++) begin
      @(negedge core_clk);
      core_reset(4 + 3 * i);
      core_cycles(200);
      if (sw_off_ack !== 1'b1)
        fail("sw_off_ack low after a core reset with the rail off");
      for (int l = 4; l < 8; l++)
        model.reset_lane(l);
    end
    stop_all_lanes_off();
    reg_write(ADDR_CONTROL, 32'h0);
    reg_read(ADDR_STATUS, status);
    if (status[3:2] !== 2'b10)
      fail($sformatf("STATUS %h after core resets with the rail off", status));
    traffic_check("power rail off after resets");
    power_up();
    stream_all(100);
    core_cycles(200);
    stop_all();
    traffic_check("power final");
  endtask

  task automatic wait_lanes_idle_on(int first, int count, int extra);
    int waited = 0;
    bit busy;
    do begin
      busy = 1'b0;
      for (int l = first; l < first + count; l++)
        if (lane_valid[l] || lane_have_item[l] || lane_fifo[l].size() > 0 || lane_stream[l])
          busy = 1'b1;
      if (busy)
        @(negedge core_clk);
      waited++;
    end while (busy && waited < 20000);
    core_cycles(extra);
  endtask

  // Switched lanes that are off never take their records, which are withdrawn.
  task automatic stop_all_lanes_off();
    for (int l = 0; l < 4; l++)
      lane_stream[l] = 1'b0;
    wait_lanes_idle_on(0, 4, 80);
    for (int l = 4; l < 8; l++)
      lane_flush(l);
    core_cycles(20);
  endtask

  // TEST: ERRORS
  task automatic trip_by_fill(int lane, int underlying);
    lane_push(lane, underlying, 1'b0, 1, 1, 0);
    wait_lanes_idle(40);
  endtask

  task automatic test_errors();
    int round_start;
    bit [31:0] status;

    step = "errors start-up";
    start_up(CORE_RESET_MIN, REG_RESET_MIN);
    reg_write(ADDR_CONTROL, 32'h1);

    step = "errors sequence gaps without gap trip";
    lane_sequence[2] = 32'h1234_5678;
    lane_push(2, 10, 1'b0, 5, 5, 0);
    lane_push(2, 10, 1'b0, 5, 5, 0);
    lane_sequence[2] = lane_sequence[2] + 3;
    lane_push(2, 10, 1'b0, 5, 5, 0);
    lane_push(2, 10, 1'b0, 5, 5, 2);
    lane_sequence[2] = lane_sequence[2] - 1;
    lane_push(2, 10, 1'b0, 5, 5, 0);
    lane_push(2, 14, 1'b1, 6, -5, 1);
    wait_lanes_idle(40);
    reg_check(ADDR_GAP_STATUS);
    reg_check(ADDR_LANE_COUNTS + 2);
    reg_check(ADDR_TRIP_NUMBER);
    underlying_check(10);
    reg_write(ADDR_GAP_STATUS, 32'h0);
    reg_check(ADDR_GAP_STATUS);
    reg_write(ADDR_GAP_STATUS, 32'h4);
    reg_check(ADDR_GAP_STATUS);

    step = "errors rejected records";
    lane_push(5, 256, 1'b0, 5, 5, 0);
    lane_push(5, 65535, 1'b0, 5, 5, 0);
    lane_push(5, 11, 1'b0, 0, 5, 0);
    lane_push(5, 11, 1'b0, 9, 9, 0);
    lane_sequence[5] = lane_sequence[5] + 10;
    lane_push(5, 300, 1'b1, 0, 5, 0);
    lane_push(5, 11, 1'b0, 9, 9, 0);
    wait_lanes_idle(40);
    reg_check(ADDR_LANE_COUNTS + 5);
    reg_check(ADDR_GAP_STATUS);
    underlying_check(11);
    firm_check();
    reg_write(ADDR_LANE_COUNTS + 5, 32'h0);
    reg_check(ADDR_LANE_COUNTS + 5);
    reg_check(ADDR_LANE_COUNTS + 2);

    step = "errors gap trip";
    reg_write(ADDR_GAP_ENABLE, 32'h08);
    lane_push(3, 12, 1'b0, 1, 1, 0);
    lane_sequence[3] = lane_sequence[3] + 5;
    lane_push(3, 12, 1'b0, 1, 1, 0);
    wait_lanes_idle(40);
    wait_messages(500);
    reg_check(ADDR_TRIP_NUMBER);
    reg_check(ADDR_TRIP_CAUSE);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_LANE_COUNTS + 3);
    trip_clear();
    reg_check(ADDR_STATUS);
    reg_check(ADDR_TRIP_CAUSE);

    step = "errors priority order";
    reg_write(ADDR_PRIORITY, {3'd4, 3'd5, 3'd2, 3'd6, 3'd0, 3'd1, 3'd7, 3'd3});
    reg_write(ADDR_VENUE_ENABLE, 32'hEF);
    reg_write(ADDR_CLASS_LIMIT, 32'd0);
    core_cycles(50);
    round_start = start_venue.size();
    trip_by_fill(0, 20);
    wait_messages(500);
    check_round_order(round_start, "priority round");
    if (start_venue.size() - round_start != 7)
      fail($sformatf("%0d messages in a round with seven venues enabled", start_venue.size() - round_start));
    reg_write(ADDR_VENUE_ENABLE, 32'hFF);
    trip_clear();

    step = "errors credit starvation";
    for (int v = 0; v < LINKS; v++)
      link_hold[v] = 1'b1;
    for (int i = 0; i < 5; i++) begin
      trip_by_fill(i % 4, 24 + i);
      core_cycles(60);
      reg_check(ADDR_TRIP_NUMBER);
      trip_clear();
    end
    // Two messages per venue fit the four credits; the third waits with one follow-on
    core_cycles(200);
    if (link_beat_any() || link_valid !== '0)
      fail("beats sent without credit");
    reg_read(ADDR_STATUS, status);
    if (status[4] !== 1'b1)
      fail("STATUS shows no cancel busy with messages waiting for credit");
    round_start = start_venue.size();
    for (int v = 0; v < LINKS; v++)
      link_hold[v] = 1'b0;
    wait_messages(1000);
    if (start_venue.size() - round_start != 16)
      fail($sformatf("%0d messages after credit returned, expected 16", start_venue.size() - round_start));
    core_cycles(100);
    reg_read(ADDR_STATUS, status);
    if (status[4] !== 1'b0)
      fail("STATUS shows cancel busy after every message went");

    step = "errors trip clear with a cause present";
    // Venue 1 gets no credit back, so its third message is unsent when the clear meets a cause
    link_hold[1] = 1'b1;
    for (int i = 0; i < 3; i++) begin
      trip_by_fill(i, 28 + i);
      wait_messages_except(1, 500);
      if (i < 2)
        trip_clear();
    end
    stream_start(0, 0, 63, 10, 10, 100);
    core_cycles(100);
    trip_clear();
    core_cycles(200);
    lane_stream[0] = 1'b0;
    wait_lanes_idle(40);
    if (model.message_queue[1].size() != 2)
      fail($sformatf("venue 1 owes %0d messages, expected 2", model.message_queue[1].size()));
    link_hold[1] = 1'b0;
    wait_messages(1000);
    reg_check(ADDR_TRIP_NUMBER);
    reg_check(ADDR_TRIP_CAUSE);
    reg_check(ADDR_STATUS);
    trip_clear();

    follow_on_steps(5);

    step = "errors dead link";
    link_dead[6] = 1'b1;
    model.link_dead[6] = 1;
    for (int i = 0; i < 4; i++) begin
      trip_by_fill(i, 40 + i);
      wait_messages(500);
      trip_clear();
      core_cycles(50);
    end
    if (model.message_queue[6].size() != 2)
      fail($sformatf("dead link owes %0d messages, expected 2", model.message_queue[6].size()));
    reg_check(ADDR_TRIP_NUMBER);
    firm_check();

    step = "errors first record after reset";
    @(negedge core_clk);
    core_reset(CORE_RESET_MIN);
    wait_init();
    reg_write(ADDR_CONTROL, 32'h1);
    reg_write(ADDR_GAP_ENABLE, 32'hFF);
    for (int l = 0; l < LANES; l++) begin
      lane_sequence[l] = random32();
      lane_push(l, 4 * l, 1'b0, 1, 1, 0);
      lane_push(l, 4 * l, 1'b0, 1, 1, 0);
    end
    wait_lanes_idle(60);
    reg_check(ADDR_GAP_STATUS);
    reg_check(ADDR_TRIP_NUMBER);
    reg_check(ADDR_STATUS);

    step = "errors firm limits at their boundary";
    bank_command(OP_CLEAR_ALL, 0, 0, 0);
    firm_check();
    for (int kind = 0; kind < 4; kind++)
      firm_limit_case(kind);
  endtask

  // The entry is cleared before and after, so that its window starts at zero and the firm totals stay small.
  // A delta limit is met twice, with a bit pattern and its complement, so that every bit of the limit that
  // the bank's result selects is both 0 and 1 in some case.
  task automatic limit_case(int bank, int kind, int klass, int entry, bit inverted = 1'b0);
    int limit;
    int contracts;
    int delta;
    int trips;
    step = $sformatf("limit %0d of class %0d, bank %0d entry %0d", kind, klass, bank, entry);
    if (inverted)
      step = {step, ", inverted"};
    bank_command(OP_CLEAR, bank, entry, 0);
    bank_command(OP_CLASS, bank, entry, klass);
    contracts = random_range(1, 65535);
    delta = random_range(1, 2047);
    case (kind)
      0: limit = random_range(1, 6);
      1: limit = contracts;
      default: begin
        limit = klass % 2 == 0 ? 27'h555_5555 : 27'h333_3333;
        if (inverted)
          limit = limit ^ 27'h7FF_FFFF;
        contracts = limit / 32767;
        delta = limit % 32767;
      end
    endcase
    reg_write(ADDR_CLASS_LIMIT + 4 * klass + kind, limit);
    trips = model.trip_number;
    if (kind == 0) begin
      for (int i = 0; i < limit; i++)
        lane_push(bank, 4 * entry + bank, 1'b0, 1, 0, 0);
    end else if (kind == 1) begin
      lane_push(bank, 4 * entry + bank, 1'b0, contracts, 0, 0);
    end else begin
      lane_push(bank, 4 * entry + bank, kind == 3, contracts, 32767, 0);
      if (delta > 0)
        lane_push(bank, 4 * entry + bank, kind == 3, delta, 1, 0);
    end
    wait_lanes_idle(30);
    reg_check(ADDR_TRIP_NUMBER);
    lane_push(bank, 4 * entry + bank, kind == 3, 1, kind == 0 || kind == 1 ? 0 : 1, 0);
    wait_lanes_idle(30);
    reg_check(ADDR_TRIP_CAUSE);
    if (model.trip_number == trips)
      fail($sformatf("no trip for limit %0d of class %0d", kind, klass));
    wait_messages(500);
    trip_clear();
    bank_command(OP_CLEAR, bank, entry, 0);
  endtask

  // Call with small firm totals, so that one fill reaches each limit
  task automatic firm_limit_case(int kind);
    longint limit;
    int trips;
    logic [31:0] value;
    case (kind)
      0: limit = model.firm_fills + 3;
      1: limit = model.firm_contracts + 5000;
      default: limit = 7000;
    endcase
    reg_write(ADDR_FIRM_LIMIT + kind, limit);
    trips = model.trip_number;
    case (kind)
      0: for (int i = 0; i < 3; i++) lane_push(i, 200 + i, 1'b0, 1, 0, 0);
      1: lane_push(1, 201, 1'b0, 5000, 0, 0);
      2: lane_push(2, 202, 1'b0, 1, limit - model.firm_delta, 0);
      default: lane_push(2, 202, 1'b1, 1, limit + model.firm_delta, 0);
    endcase
    wait_lanes_idle(40);
    firm_check();
    // A trip here is reported once; the model then follows it, so that the rest of the case still checks.
    reg_read(ADDR_TRIP_NUMBER, value);
    if (value !== model.trip_number) begin
      fail($sformatf("firm limit %0d tripped with the total equal to the limit %0d", kind, limit));
      model.follow_trip(value, 4'b0010);
    end
    lane_push(3, 203, kind == 3, 1, kind >= 2 ? 1 : 0, 0);
    wait_lanes_idle(40);
    reg_check(ADDR_TRIP_NUMBER);
    reg_check(ADDR_TRIP_CAUSE);
    if (model.trip_number == trips)
      fail($sformatf("no trip for firm limit %0d", kind));
    wait_messages(500);
    // The firm compare runs in every cycle, so the limit is raised before the trip is cleared.
    reg_write(ADDR_FIRM_LIMIT + kind, model.firm_limit_mask(kind));
    trip_clear();
  endtask

  task automatic wait_messages_except(int venue, int limit);
    int waited = 0;
    while ((model.messages_owed() > model.message_queue[venue].size() || link_beat_any()) && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
  endtask

  // FOLLOW-ON MESSAGES
  // One venue is enabled, and its receiver frees no beat until the bench plants the credit pulses. Two
  // trips use the four credits and two more leave a waiting message with a follow-on behind it. A trip
  // that reaches the trip register from one edge before to one edge after the choice of the waiting
  // message only renews the follow-on, so one message with that trip's number follows and no third.
  localparam int GAP_TO_TRIP = 3;       // edges from the take of a record with a gap to the trip register
  localparam int CREDIT_LEAD = 8;       // edges from planting credit to its first pulse
  localparam int FOLLOW_ON_WATCH = 40;  // cycles with credit back in which no further message may start
  localparam int NO_LATER_TRIP = 99;    // offset of the round that sends no later trip

  int credit_to_beat = -1;              // edges from the first credit pulse to the first beat

  // A record with a sequence gap on lane 3, offered after idle cycles
  function automatic void gap_record(int index, int idle);
    lane_sequence[3] = lane_sequence[3] + 1;
    lane_push(3, 4 * (32 + index) + 3, 1'b0, 1, 1, idle);
  endfunction

  function automatic void credit_plant(int venue, int count, longint due_edge);
    for (int i = 0; i < count; i++)
      credit_due[venue].push_back(due_edge);
  endfunction

  task automatic follow_on_round(int venue, int offset);
    int first;
    int idle;
    longint due_edge;
    longint choice_edge;
    longint trip_edge;

    for (int i = 0; i < 4; i++) begin
      gap_record(i, 0);
      wait_lanes_idle(20);
      if (i < 2)
        wait_messages(500);
      trip_clear();
    end
    core_cycles(20);
    if (model.message_queue[venue].size() != 2 || link_free[venue] != 0)
      fail($sformatf("venue %0d owes %0d messages with %0d credits, expected 2 with none", venue,
                     model.message_queue[venue].size(), link_free[venue]));
    first = start_venue.size();

    // Credit and the later trip are planned in one high phase, clear of the falling edge at which the lane
    // and credit drivers act. The record is then taken idle + 1 edges on.
    @(posedge core_clk);
    #(period_ns / 4.0);
    due_edge = core_edge + CREDIT_LEAD;
    credit_plant(venue, LINK_CREDITS, due_edge);
    if (offset != NO_LATER_TRIP) begin
      idle = CREDIT_LEAD + credit_to_beat - 1 + offset - GAP_TO_TRIP - 1;
      gap_record(4, idle);
    end
    wait_lanes_idle(20);
    wait_messages(200);

    // The choice is one edge before the first beat is in the link register
    if (start_venue.size() == first) begin
      fail("no message after credit returned");
    end else if (offset == NO_LATER_TRIP) begin
      credit_to_beat = int'(start_edge[first] - due_edge);
      $display("first beat %0d edges after the first credit pulse", credit_to_beat);
    end else begin
      choice_edge = start_edge[first] - 1;
      trip_edge = last_take_edge[3] + GAP_TO_TRIP;
      if (trip_edge - choice_edge != offset)
        fail($sformatf("trip at the trip register %0d edges from the choice, planned %0d", trip_edge - choice_edge,
                       offset));
    end

    credit_plant(venue, LINK_CREDITS, core_edge + 1);
    core_cycles(FOLLOW_ON_WATCH);
    if (start_venue.size() - first != 2)
      fail($sformatf("%0d messages after credit returned, expected the waiting one and one follow-on",
                     start_venue.size() - first));

    // Beats of any extra message get their credit too, so that the next round starts with four
    credit_plant(venue, LINK_CREDITS - link_free[venue], core_edge + 1);
    core_cycles(10);
    if (model.tripped)
      trip_clear();
  endtask

  task automatic follow_on_steps(int venue);
    step = "errors follow-on set-up";
    reg_write(ADDR_VENUE_ENABLE, 32'(1) << venue);
    reg_write(ADDR_GAP_ENABLE, 32'h08);
    core_cycles(20);
    if (link_free[venue] != LINK_CREDITS || credit_due[venue].size() != 0)
      fail($sformatf("link %0d holds %0d credits with %0d due, expected %0d", venue, link_free[venue],
                     credit_due[venue].size(), LINK_CREDITS));
    link_dead[venue] = 1'b1;

    step = "errors follow-on with no later trip";
    follow_on_round(venue, NO_LATER_TRIP);
    if (credit_to_beat < 0)
      return;
    for (int offset = -1; offset <= 1; offset++) begin
      step = $sformatf("errors follow-on, trip %s the choice",
                       offset < 0 ? "one edge before" : offset == 0 ? "at" : "one edge after");
      follow_on_round(venue, offset);
    end

    link_dead[venue] = 1'b0;
    reg_write(ADDR_VENUE_ENABLE, 32'hFF);
    reg_check(ADDR_TRIP_NUMBER);
    reg_check(ADDR_STATUS);
  endtask

  // TEST: REGISTERS
  task automatic test_registers();
    bit [11:0] unmapped [$];
    bit [31:0] value;
    int c;

    step = "registers reset values";
    start_up(CORE_RESET_MIN, REG_RESET_MIN);
    reg_check(ADDR_ID);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_CONTROL);
    reg_check(ADDR_TRIP_NUMBER);
    reg_check(ADDR_TRIP_CAUSE);
    reg_check(ADDR_GAP_ENABLE);
    reg_check(ADDR_GAP_STATUS);
    reg_check(ADDR_BUCKET_PERIOD);
    reg_check(ADDR_VENUE_ENABLE);
    reg_check(ADDR_PRIORITY);
    for (int l = 0; l < LANES; l++)
      reg_check(ADDR_LANE_COUNTS + l);
    reg_check(ADDR_BANK_ADDR);
    reg_check(ADDR_FIRM_FILLS);
    reg_check(ADDR_FIRM_CONTRACTS);
    reg_check(ADDR_FIRM_DELTA);
    for (int k = 0; k < 4; k++)
      reg_check(ADDR_FIRM_LIMIT + k);
    for (int a = 0; a < 4 * CLASS_COUNT; a++)
      reg_check(ADDR_CLASS_LIMIT + a);
    for (int a = 0; a < 4 * LINKS; a++)
      reg_check(ADDR_TEMPLATE + a);
    reg_write(ADDR_CONTROL, 32'h0);

    step = "registers read-write";
    reg_write(ADDR_GAP_ENABLE, 32'hFFFF_FF5A);
    reg_check(ADDR_GAP_ENABLE);
    reg_write(ADDR_VENUE_ENABLE, 32'h1234_56A5);
    reg_check(ADDR_VENUE_ENABLE);
    reg_write(ADDR_VENUE_ENABLE, 32'hFF);
    reg_write(ADDR_BANK_ADDR, 32'hFFFF_FFFF);
    reg_check(ADDR_BANK_ADDR);
    reg_write(ADDR_BANK_ADDR, 32'h0000_0155);
    reg_check(ADDR_BANK_ADDR);
    for (int k = 0; k < 4; k++) begin
      reg_write(ADDR_FIRM_LIMIT + k, 32'hA5A5_5A5A);
      reg_check(ADDR_FIRM_LIMIT + k);
      reg_write(ADDR_FIRM_LIMIT + k, 32'hFFFF_FFFF);
      reg_check(ADDR_FIRM_LIMIT + k);
    end
    // Every word of every class gets its own value before any is read back
    for (int a = 0; a < 4 * CLASS_COUNT; a++)
      reg_write(ADDR_CLASS_LIMIT + a, random32());
    for (int a = 0; a < 4 * CLASS_COUNT; a++)
      reg_check(ADDR_CLASS_LIMIT + a);
    for (int k = 3; k >= 0; k--)
      reg_write(ADDR_FIRM_LIMIT + k, 32'h1357_9BDF >> k);
    for (int k = 0; k < 4; k++)
      reg_check(ADDR_FIRM_LIMIT + k);

    step = "registers bucket period";
    reg_write(ADDR_BUCKET_PERIOD, 32'd100);
    reg_check(ADDR_BUCKET_PERIOD);
    reg_write(ADDR_BUCKET_PERIOD, 32'd4095);
    reg_check(ADDR_BUCKET_PERIOD);
    reg_write(ADDR_BUCKET_PERIOD, 32'd4097);
    reg_check(ADDR_BUCKET_PERIOD);
    reg_write(ADDR_BUCKET_PERIOD, 32'hFFFF_FFFF);
    reg_check(ADDR_BUCKET_PERIOD);
    reg_write(ADDR_BUCKET_PERIOD, 32'd0);
    reg_check(ADDR_BUCKET_PERIOD);

    step = "registers read-only writes";
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_TRIP_NUMBER, 32'hFFFF_FFFF);
    reg_write(ADDR_TRIP_CAUSE, 32'hFFFF_FFFF);
    reg_write(ADDR_BANK_DATA_LO, 32'hFFFF_FFFF);
    reg_write(ADDR_BANK_DATA_HI, 32'hFFFF_FFFF);
    reg_write(ADDR_FIRM_FILLS, 32'hFFFF_FFFF);
    reg_write(ADDR_FIRM_CONTRACTS, 32'hFFFF_FFFF);
    reg_write(ADDR_FIRM_DELTA, 32'hFFFF_FFFF);
    reg_write(ADDR_TRIP_CLEAR, 32'h0);
    reg_check(ADDR_ID);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_TRIP_NUMBER);
    reg_check(ADDR_TRIP_CAUSE);
    reg_check(ADDR_FIRM_FILLS);
    reg_check(ADDR_FIRM_CONTRACTS);
    reg_check(ADDR_FIRM_DELTA);

    step = "registers lane counts and gap status";
    // Every lane rejects an underlying with each upper bit set and a fill of no contracts, and shows
    // a different number of gaps; the low byte of each rejected underlying names a real entry.
    for (int l = 0; l < LANES; l++) begin
      for (int b = 8; b < 16; b++)
        lane_push(l, (1 << b) | (4 * l + 1), 1'b0, 7, 7, 0);
      lane_push(l, 4 * l + 1, 1'b0, 0, 7, 0);
      for (int g = 0; g <= l; g++) begin
        lane_sequence[l] = lane_sequence[l] + 2 + g;
        lane_push(l, 4 * l + 2, 1'b1, 3, 3, 0);
      end
    end
    wait_lanes_idle(40);
    for (int l = 0; l < LANES; l++)
      reg_check(ADDR_LANE_COUNTS + l);
    reg_check(ADDR_GAP_STATUS);
    for (int l = 0; l < LANES; l += 3)
      underlying_check(4 * l + 1);
    reg_write(ADDR_GAP_STATUS, 32'h5A);
    reg_check(ADDR_GAP_STATUS);
    reg_write(ADDR_LANE_COUNTS + 3, 32'h0);
    reg_write(ADDR_BANK_ADDR, 32'h0);
    reg_write(ADDR_GAP_ENABLE, 32'h0);
    for (int l = 0; l < LANES; l++)
      reg_check(ADDR_LANE_COUNTS + l);
    for (int l = 0; l < LANES; l++)
      reg_write(ADDR_LANE_COUNTS + l, 32'hFFFF_FFFF);
    reg_check(ADDR_LANE_COUNTS + 7);
    reg_write(ADDR_GAP_STATUS, 32'hFF);
    reg_check(ADDR_GAP_STATUS);

    step = "registers unmapped addresses";
    unmapped = '{12'h00B, 12'h00F, 12'h018, 12'h01F, 12'h024, 12'h02F, 12'h033, 12'h037, 12'h03C, 12'h0FF,
                 12'h100 + 4 * CLASS_COUNT, 12'h1FF, 12'h220, 12'h2FF, 12'h300, 12'h800, 12'hFFF};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_check(unmapped[i]);
    end
    reg_check(ADDR_CONTROL);
    reg_check(ADDR_GAP_ENABLE);
    reg_check(ADDR_PRIORITY);
    reg_check(ADDR_FIRM_LIMIT);

    step = "registers invalid class";
    bank_command(OP_CLASS, 2, 17, CLASS_COUNT - 1);
    bank_command(OP_CLASS, 2, 17, CLASS_COUNT);
    bank_command(OP_CLASS, 2, 17, 31);
    word_check(2, 17, WORD_WINDOW);
    word_check(2, 17, WORD_OPEN);

    step = "registers priority permutation";
    reg_write(ADDR_PRIORITY, 32'h0);
    reg_check(ADDR_PRIORITY);
    reg_write(ADDR_PRIORITY, 32'h00FA_C680);
    reg_check(ADDR_PRIORITY);
    reg_write(ADDR_PRIORITY, {8'hFF, 3'd0, 3'd1, 3'd2, 3'd3, 3'd4, 3'd5, 3'd6, 3'd7});
    reg_check(ADDR_PRIORITY);

    step = "registers template staging";
    // Writes elsewhere whose word index is 3 do not make the staged words active
    for (int w = 0; w < 3; w++) begin
      reg_write(ADDR_TEMPLATE + 12 + w, 32'hBEEF_0000 + w);
      reg_check(ADDR_TEMPLATE + 12 + w);
    end
    reg_write(ADDR_FIRM_LIMIT + 3, 32'hFFFF_FFFF);
    reg_write(ADDR_CLASS_LIMIT + 4 * 2 + 3, 32'h7FF_FFFF);
    reg_write(ADDR_BANK_ADDR, 32'h3);
    reg_write(ADDR_BANK_DATA_HI, 32'h3);
    for (int w = 0; w < 4; w++)
      reg_check(ADDR_TEMPLATE + 12 + w);
    reg_write(ADDR_TEMPLATE + 12 + 3, 32'hBEEF_0003);
    for (int w = 0; w < 4; w++)
      reg_check(ADDR_TEMPLATE + 12 + w);
    reg_write(ADDR_TEMPLATE + 4 * 7, 32'h7777_0000);
    reg_check(ADDR_TEMPLATE + 4 * 7);

    step = "registers template in a message";
    reg_write(ADDR_CONTROL, 32'h1);
    reg_write(ADDR_CLASS_LIMIT + 4 * 0 + 1, 32'd5);
    lane_push(0, 0, 1'b0, 6, 1, 0);
    wait_lanes_idle(40);
    wait_messages(500);
    reg_check(ADDR_TRIP_NUMBER);
    reg_check(ADDR_TRIP_CAUSE);

    step = "registers class limits at their boundary";
    // A fill brings an entry exactly to a limit, which must not trip, and one more unit must trip.
    for (int a = 0; a < 4 * CLASS_COUNT; a++)
      reg_write(ADDR_CLASS_LIMIT + a, model.class_limit_mask(a % 4));
    for (int k = 0; k < 4; k++)
      reg_write(ADDR_FIRM_LIMIT + k, model.firm_limit_mask(k));
    reg_write(ADDR_CONTROL, 32'h1);
    trip_clear();
    // Each class meets its four limits in the order short, long, contracts, fills, so that a limit
    // already lowered never holds a later case.
    for (int c = 0; c < CLASS_COUNT; c++)
      for (int kind = 3; kind >= 0; kind--) begin
        limit_case((c + kind) % BANKS, kind, c, (4 * c + kind) % ENTRIES);
        if (kind >= 2)
          limit_case((c + kind) % BANKS, kind, c, (4 * c + kind) % ENTRIES, 1'b1);
      end
    reg_write(ADDR_CONTROL, 32'h0);

    step = "registers meetings";
    // BANK_CMD while fills reach other entries of the same bank
    stream_start(2, 128, 191, 100, 100, 100);
    bank_command(OP_CLASS, 0, 3, 4);
    bank_command(OP_CLEAR, 0, 3, 0);
    word_check(0, 3, WORD_WINDOW);
    lane_stream[2] = 1'b0;
    wait_lanes_idle(60);
    reg_check(ADDR_FIRM_FILLS);
    // TRIP_CLEAR twice in a row, then CONTROL while tripped
    trip_clear();
    trip_clear();
    reg_check(ADDR_STATUS);
    reg_write(ADDR_CONTROL, 32'h3);
    reg_check(ADDR_CONTROL);
    reg_write(ADDR_CONTROL, 32'h0);
    bank_command(OP_CLEAR_ALL, 0, 0, 0);
    reg_check(ADDR_FIRM_FILLS);
    word_check(0, 3, WORD_WINDOW);
    word_check(2, 17, WORD_WINDOW);
  endtask

  // BUCKET PERIOD WRITES
  // A write restarts the timer with the written period, at least 4,096, so the next rotation comes a whole
  // new period after the write. The write and the STATUS reads cross the same synchronizers, so their
  // request edges are compared, within SWEEP_EDGE_SLACK.
  localparam int SWEEP_NEW_PERIOD = 4608;
  localparam int SWEEP_EDGE_SLACK = 24;

  // Request edges of the last STATUS read that showed no rotation and of the first that showed one
  task automatic rotation_bounds(int timeout, output longint low, output longint high);
    bit [31:0] status;
    longint begin_edge = core_edge;
    low = core_edge;
    forever begin
      reg_read(ADDR_STATUS, status);
      if (status[5] === 1'b1)
        break;
      low = csr_start_edge;
      if (core_edge - begin_edge > timeout) begin
        fail("no rotation started");
        break;
      end
    end
    high = csr_start_edge;
  endtask

  task automatic period_write_check(bit [31:0] value, int period, bit check_next);
    longint write_edge;
    longint low;
    longint high;
    longint next_low;
    longint next_high;
    reg_write(ADDR_BUCKET_PERIOD, value);
    write_edge = csr_start_edge;
    model.rotation_active = 1'b1;
    rotation_bounds(period + 1000, low, high);
    $display("rotation %0d to %0d cycles after a BUCKET_PERIOD write of %0d", low - write_edge, high - write_edge,
             value);
    if (low - write_edge > period + SWEEP_EDGE_SLACK || high - write_edge < period - SWEEP_EDGE_SLACK)
      fail($sformatf("rotation %0d to %0d cycles after a BUCKET_PERIOD write of %0d, expected %0d",
                     low - write_edge, high - write_edge, value, period));
    wait_rotation_end();
    if (!check_next)
      return;

    model.rotation_active = 1'b1;
    rotation_bounds(period + 1000, next_low, next_high);
    $display("next rotation %0d to %0d cycles later", next_low - high, next_high - low);
    if (next_low - high > period + SWEEP_EDGE_SLACK || next_high - low < period - SWEEP_EDGE_SLACK)
      fail($sformatf("next rotation %0d to %0d cycles later, expected %0d", next_low - high, next_high - low,
                     period));
    wait_rotation_end();
  endtask

  // TEST: SWEEP
  // Each late rotation expires two buckets whose deltas cancel, in entry 63 of bank 0 and of a bank that
  // register ops hold back, so that its last RETIRE comes after those of the other banks. The firm totals
  // take the pair only as a whole, and a firm limit below either delta shows any part taken alone.
  // The ops are closed-word READs. One that would issue at a RETIRE's write edge waits and then takes the
  // next RETIRE's cycle, so these hold the bank back about twice as often as other ops.
  task automatic test_sweep();
    logic [31:0] rdata;
    bit error;
    bit done;
    int held_bank;
    int contracts;
    longint start_estimate;

    step = "sweep start-up";
    start_up(CORE_RESET_MIN, REG_RESET_MIN);
    untracked_rotations = 1'b0;
    model.rotation_active = 1'b0;
    reg_write(ADDR_CONTROL, 32'h0);
    reg_write(ADDR_FIRM_LIMIT + 2, 32'd4000);
    reg_write(ADDR_FIRM_LIMIT + 3, 32'd4000);

    for (int k = 0; k < 10; k++) begin
      step = $sformatf("sweep before rotation %0d", k + 1);
      held_bank = k % 2 == 0 ? 2 : 3;
      if (k < 6) begin
        contracts = 100 + 7 * k;
        lane_push(0, 4 * 63, 1'b0, contracts, 100, 0);
        lane_push(1, 4 * 63 + held_bank, 1'b1, contracts, 100, 0);
        wait_lanes_idle(40);
        firm_check();
      end
      reg_write(ADDR_BANK_ADDR, {3'(4 + random_range(0, 3)), 2'(held_bank), 6'(random_range(0, 63))});
      model.rotation_active = 1'b1;
      if (k == 0) begin
        reg_write(ADDR_CONTROL, 32'h2);
        wait_rotation_start(9000);
        wait_rotation_end();
        continue;
      end
      if (k >= 4)
        reg_write(ADDR_CONTROL, 32'h3);

      step = $sformatf("sweep rotation %0d, bank %0d held", k + 1, held_bank);
      start_estimate = (rotation_low + rotation_high) / 2 + rotations_tracked * rotation_period;
      while (core_edge + 15 < start_estimate - 150)
        @(negedge reg_clk);
      while (core_edge < start_estimate + 360)
        csr_raw(1'b1, ADDR_BANK_CMD, {30'd0, OP_READ}, rdata, error, done);
      model.bank_data_known = 1'b0;
      wait_rotation_end();

      step = $sformatf("sweep after rotation %0d", k + 1);
      reg_check(ADDR_TRIP_NUMBER);
      reg_check(ADDR_TRIP_CAUSE);
      if (k >= 4)
        reg_write(ADDR_CONTROL, 32'h2);
      firm_check();
      word_check(0, 63, WORD_WINDOW);
      word_check(held_bank, 63, WORD_WINDOW);
    end

    // Lanes 0 to 3 stream alone into their own banks through one rotation. A bank holds fills back only in
    // its 64 RETIRE cycles, at most one in four, so each lane waits exactly 64 cycles and never twice
    // within four.
    step = "sweep fills beside a rotation";
    start_estimate = (rotation_low + rotation_high) / 2 + rotations_tracked * rotation_period;
    while (core_edge + 15 < start_estimate - 100)
      @(negedge reg_clk);
    for (int b = 0; b < BANKS; b++) begin
      wait_edges[b].delete();
      stream_start(b, 4 * (40 + b) + b, 4 * (40 + b) + b, 100, 100, 100);
    end
    waits_recorded = 1'b1;
    model.rotation_active = 1'b1;
    wait_rotation_start(9000);
    wait_rotation_end();
    core_cycles(20);
    waits_recorded = 1'b0;
    for (int b = 0; b < BANKS; b++)
      retire_waits_check(b);
    stop_all();
    firm_check();

    step = "sweep period written within a bucket";
    period_write_check(SWEEP_NEW_PERIOD, SWEEP_NEW_PERIOD, 1'b1);
    step = "sweep period below the floor written within a bucket";
    period_write_check(1000, 4096, 1'b0);
    reg_write(ADDR_CONTROL, 32'h0);
  endtask

  task automatic retire_waits_check(int lane);
    longint gap = 1000;
    for (int i = 1; i < wait_edges[lane].size(); i++)
      if (wait_edges[lane][i] - wait_edges[lane][i - 1] < gap)
        gap = wait_edges[lane][i] - wait_edges[lane][i - 1];
    $display("lane %0d waited %0d cycles, from edge %0d to %0d, at least %0d apart", lane, wait_edges[lane].size(),
             wait_edges[lane].size() > 0 ? wait_edges[lane][0] : -1,
             wait_edges[lane].size() > 0 ? wait_edges[lane][$] : -1, gap);
    if (wait_edges[lane].size() != ENTRIES)
      fail($sformatf("lane %0d, alone on bank %0d, waited %0d cycles in a rotation, expected %0d", lane, lane,
                     wait_edges[lane].size(), ENTRIES));
    if (gap < 4)
      fail($sformatf("lane %0d, alone on bank %0d, waited twice within %0d cycles: RETIREs closer than every fourth",
                     lane, lane, gap));
  endtask

  // TEST: RESERVED BITS
  task automatic reject_count_check(int lane);
    logic [31:0] value;
    reg_read(ADDR_LANE_COUNTS + lane, value);
    if (value[15:0] !== 16'(model.lane_rejects[lane]))
      fail($sformatf("lane %0d: %0d rejected records counted, expected %0d", lane, value[15:0],
                     model.lane_rejects[lane]));
    if (value[31:16] !== 16'(model.lane_gaps[lane]))
      fail($sformatf("lane %0d: %0d sequence gaps counted, expected %0d", lane, value[31:16],
                     model.lane_gaps[lane]));
  endtask

  task automatic reject_counts_check();
    for (int l = 0; l < LANES; l++)
      reject_count_check(l);
  endtask

  // Each lane streams on its own 32 underlyings, with a share of reserved-bit records
  task automatic stream_reserved_all(int percent, int reserved);
    for (int l = 0; l < LANES; l++)
      stream_start(l, 32 * l, 32 * l + 31, 100, 100, percent, reserved);
  endtask

  task automatic test_reserved();
    int underlying;
    int lane;
    int trips;
    int waited;
    bit busy;
    bit [14:0] pattern;

    step = "reserved start-up";
    start_up(CORE_RESET_MIN, REG_RESET_MIN);
    reg_write(ADDR_CONTROL, 32'h1);

    // Every lane sends a record with one reserved bit set between two that are booked, back to back
    for (int b = 0; b < 15; b++) begin
      step = $sformatf("reserved bit %0d alone", b);
      for (int l = 0; l < LANES; l++) begin
        underlying = 32 * l + (b + 3 * l) % 32;
        lane_push(l, underlying, 1'b0, 10 + b, 3 + l, 0);
        lane_push(l, underlying, b[0], 20 + l, -7 - b, 0, 15'd1 << b);
        lane_push(l, underlying, 1'b1, 5 + l, 11, 0);
      end
      wait_lanes_idle(30);
      reject_counts_check();
      firm_check();
    end
    for (int l = 0; l < LANES; l++)
      underlying_check(32 * l + random_range(0, 31));

    step = "reserved bits with other reject causes";
    lane_push(3, 300, 1'b0, 5, 5, 0, 15'h0001);
    lane_push(3, 10, 1'b0, 0, 5, 0, 15'h4000);
    lane_push(3, 16'h01FF, 1'b1, 0, -5, 0, 15'h7FFF);
    lane_push(3, 10, 1'b0, 5, 5, 0, 15'h2A55);
    lane_push(3, 10, 1'b0, 5, 5, 0);
    wait_lanes_idle(30);
    reject_count_check(3);
    underlying_check(10);

    step = "reserved in back-to-back traffic";
    stream_reserved_all(100, 30);
    core_cycles(600);
    step = "reserved in sparse traffic";
    stream_reserved_all(40, 50);
    core_cycles(400);
    stop_all();
    reject_counts_check();
    reg_check(ADDR_GAP_STATUS);
    traffic_check("reserved after mixed traffic");

    // The gap counts and trips, and the next expected number is the rejected record's own plus one
    for (int i = 0; i < 3; i++) begin
      lane = i == 0 ? 5 : i == 1 ? 2 : 6;
      step = $sformatf("reserved record with a sequence gap on lane %0d", lane);
      reg_write(ADDR_GAP_ENABLE, 32'h24);
      trips = model.trip_number;
      lane_push(lane, 40 + lane, 1'b0, 10, 50, 0);
      lane_sequence[lane] = lane_sequence[lane] + 1;
      lane_push(lane, 40 + lane, 1'b0, 10, 50, 0, 15'h0002);
      lane_push(lane, 40 + lane, 1'b1, 4, 50, 0);
      wait_lanes_idle(40);
      wait_messages(500);
      reg_check(ADDR_TRIP_NUMBER);
      reg_check(ADDR_TRIP_CAUSE);
      reg_check(ADDR_GAP_STATUS);
      reject_count_check(lane);
      underlying_check(40 + lane);
      if (lane != 6 && model.trip_number == trips)
        fail($sformatf("lane %0d: no trip predicted for a gap with its gap trip enabled", lane));
      trip_clear();
      reg_write(ADDR_GAP_STATUS, 32'hFF);
      reg_check(ADDR_STATUS);
    end
    reg_write(ADDR_GAP_ENABLE, 32'h0);

    // Once each switched lane has taken a reserved-bit record, all its records carry reserved bits, so
    // the one taken at the last ready edge before power-down has them too.
    for (int round = 0; round < 2; round++) begin
      step = $sformatf("reserved record before power-down %0d", round);
      if (round == 0)
        stream_reserved_all(100, 20);
      for (int l = 4; l < 8; l++)
        stream_start(l, 32 * l, 32 * l + 31, 100, 100, 100, 20);
      core_cycles(150 + 7 * round);
      for (int l = 4; l < 8; l++)
        stream_reserved[l] = 100;
      waited = 0;
      do begin
        core_cycles(1);
        waited++;
        busy = 1'b0;
        for (int l = 4; l < 8; l++)
          if (last_take_record[l][46:32] == 15'd0)
            busy = 1'b1;
      end while (busy && waited < 2000);
      power_down();
      for (int l = 4; l < 8; l++) begin
        if (last_take_record[l][46:32] == 15'd0)
          fail($sformatf("lane %0d: the last record taken before power-down has no reserved bits", l));
        lane_flush(l);
      end
      for (int l = 0; l < 4; l++)
        lane_stream[l] = 1'b0;
      wait_lanes_idle(40);
      reject_counts_check();
      traffic_check($sformatf("reserved power off %0d", round));

      // The first record after power-up is rejected and still sets the expected sequence number, so the
      // next one shows a gap only in the second round, where it skips a number.
      step = $sformatf("reserved power up %0d", round);
      power_up();
      for (int l = 4; l < 8; l++) begin
        lane_push(l, 32 * l + 5, 1'b0, 7, 7, 0, 15'd1 << (l + 7 * round));
        lane_sequence[l] = lane_sequence[l] + round;
        lane_push(l, 32 * l + 5, 1'b0, 7, 7, 0);
      end
      wait_lanes_idle(40);
      reject_counts_check();
      reg_check(ADDR_GAP_STATUS);
      reg_write(ADDR_GAP_STATUS, 32'hFF);
      for (int l = 4; l < 8; l++)
        underlying_check(32 * l + 5);
    end

    // About 65,400 rejects on every lane from reserved-bit streams, then each counter is brought to its
    // maximum one record at a time.
    step = "reserved reject counters to saturation";
    stream_reserved_all(100, 97);
    waited = 0;
    do begin
      core_cycles(64);
      waited += 64;
      busy = 1'b0;
      for (int l = 0; l < LANES; l++)
        if (lane_stream[l]) begin
          if (model.lane_rejects[l] >= 65400)
            lane_stream[l] = 1'b0;
          else
            busy = 1'b1;
        end
    end while (busy && waited < 100000);
    wait_lanes_idle(30);
    reject_counts_check();
    for (int l = 0; l < LANES; l++)
      for (int i = model.lane_rejects[l]; i < 16'hFFFE; i++)
        lane_push(l, 32 * l + i % 32, i % 2, 1 + i % 50, 9, 0, reserved_pattern());
    wait_lanes_idle(30);
    reject_counts_check();
    for (int l = 0; l < LANES; l++)
      lane_push(l, 32 * l + 9, 1'b0, 3, 3, 0, 15'd1 << (l + 1));
    wait_lanes_idle(30);
    reject_counts_check();
    for (int l = 0; l < LANES; l++)
      if (model.lane_rejects[l] != 16'hFFFF)
        fail($sformatf("lane %0d: model count %0d, the counter was not brought to its maximum", l,
                       model.lane_rejects[l]));

    step = "reserved reject counters held at their maximum";
    for (int l = 0; l < LANES; l++) begin
      pattern = reserved_pattern();
      lane_push(l, 32 * l + 9, 1'b0, 3, 3, 0, pattern);
      lane_push(l, 32 * l + 9, 1'b1, 3, 3, 0, pattern);
      lane_sequence[l] = lane_sequence[l] + 2;
      lane_push(l, 32 * l + 9, 1'b0, 3, 3, 0, 15'h7FFF);
      lane_push(l, 32 * l + 9, 1'b0, 3, 3, 0);
    end
    wait_lanes_idle(30);
    reject_counts_check();
    reg_write(ADDR_LANE_COUNTS + 2, 32'h0);
    lane_push(2, 75, 1'b0, 3, 3, 0, 15'h0100);
    wait_lanes_idle(30);
    reject_count_check(2);
    traffic_check("reserved final");
    for (int l = 0; l < LANES; l++)
      underlying_check(32 * l + 9);
  endtask

  // TEST: CROSSBAR
  // From reset each arbiter starts at lane 0, so with heads for bank A on lanes 0, 1 and 2, bank A grants
  // lane 0 and then lane 1. Lane 2 sends its fill for bank B one cycle after its head, so the fill is shown
  // while the head loses the first round to lane 1, and no other lane asks for bank B. The fill must then go
  // in the second round of that cycle, and it trips as early as the same fill sent alone.
  task automatic second_round_case(int bank);
    int other = (bank + 1) % BANKS;
    int alone;
    int cycles;
    step = $sformatf("crossbar second round to bank %0d", bank);
    @(negedge core_clk);
    core_reset(CORE_RESET_MIN);
    wait_init();
    reg_write(ADDR_CONTROL, 32'h1);
    reg_write(ADDR_CLASS_LIMIT + 4, 32'd0);
    bank_command(OP_CLASS, bank, 48, 1);
    latency_once(2, 4 * 48 + bank, 0, alone);
    trip_clear();
    for (int l = 0; l < 3; l++)
      lane_push(l, 4 * (10 + l) + other, 1'b0, 5 + l, 3, 0);
    latency_once(2, 4 * 48 + bank, 0, cycles);
    if (cycles > alone)
      fail($sformatf("lane 2: fill for bank %0d trips after %0d cycles behind a head that lost bank %0d, %0d alone",
                     bank, cycles, other, alone));
    wait_lanes_idle(10);
    for (int l = 0; l < 3; l++)
      underlying_check(4 * (10 + l) + other);
    underlying_check(4 * 48 + bank);
    reg_check(ADDR_TRIP_NUMBER);
    firm_check();
  endtask

  task automatic test_crossbar();
    step = "crossbar start-up";
    rejects_forbidden = 1'b1;
    start_up(CORE_RESET_MIN, REG_RESET_MIN);
    for (int b = 0; b < BANKS; b++)
      second_round_case(b);
    booked_check();
  endtask

  // RUN
  task automatic finish_run();
    if (model.messages_owed() > 0 && errors == 0)
      fail($sformatf("%0d cancel messages never sent", model.messages_owed()));
    $display("bench: test %s, %0d fills taken, %0d messages, %0d notes, %0d errors", test_name, fills_taken,
             messages_done, notes, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0111);
    if (random_state == 0)
      random_state = 32'h1;
    for (int l = 0; l < LANES; l++) begin
      lane_data[l] = '0;
      lane_have_item[l] = 1'b0;
      lane_take_next[l] = 1'b0;
      lane_sequence[l] = random32();
      lane_stream[l] = 1'b0;
      stream_low[l] = 0;
      stream_high[l] = 0;
      stream_contracts[l] = 1;
      stream_delta[l] = 0;
      stream_percent[l] = 100;
      lane_taken[l] = 0;
      lane_waits[l] = 0;
      last_take_edge[l] = -1;
      lane_fifo[l].delete();
    end
    for (int v = 0; v < LINKS; v++)
      link_hold[v] = 1'b0;
    links_reset();
    core_side_reset();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "bank": test_bank();
      "resets": test_resets();
      "power": test_power();
      "errors": test_errors();
      "registers": test_registers();
      "sweep": test_sweep();
      "reserved": test_reserved();
      "crossbar": test_crossbar();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    core_cycles(50);
    finish_run();
  end

endmodule
