`timescale 1ns/1ps

module lane_compare_tb;

  import zuera_rg_pkg::*;

  logic        clock = 1'b0;
  logic        reset = 1'b1;
  logic        in_valid = 1'b0;
  logic [95:0] in_data = '0;
  logic        ready_enable = 1'b1;
  logic [1:0]  queue_take;

  logic        new_in_ready;
  logic [1:0]  new_queue_valid;
  fill_t       new_queue_entry0;
  fill_t       new_queue_entry1;
  logic        new_gap;
  logic        new_reject;
  logic        new_idle;

  logic        old_in_ready;
  logic [1:0]  old_queue_valid;
  fill_t       old_queue_entry0;
  fill_t       old_queue_entry1;
  logic        old_gap;
  logic        old_reject;
  logic        old_idle;

  always #0.5 clock = ~clock;

  // UNITS
  drop_copy_lane u_new (
    .clock        (clock),
    .reset        (reset),
    .in_valid     (in_valid),
    .in_ready     (new_in_ready),
    .in_data      (in_data),
    .ready_enable (ready_enable),
    .queue_valid  (new_queue_valid),
    .queue_entry0 (new_queue_entry0),
    .queue_entry1 (new_queue_entry1),
    .queue_take   (queue_take),
    .gap          (new_gap),
    .reject       (new_reject),
    .idle         (new_idle)
  );

  drop_copy_lane_1_3 u_old (
    .clock        (clock),
    .reset        (reset),
    .in_valid     (in_valid),
    .in_ready     (old_in_ready),
    .in_data      (in_data),
    .ready_enable (ready_enable),
    .queue_valid  (old_queue_valid),
    .queue_entry0 (old_queue_entry0),
    .queue_entry1 (old_queue_entry1),
    .queue_take   (queue_take),
    .gap          (old_gap),
    .reject       (old_reject),
    .idle         (old_idle)
  );

  // RANDOM NUMBERS
  // A generator of the bench's own, so that a seed gives the same run in any simulator.
  logic [63:0] random_state;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic logic chance(input int unsigned one_in);
    return random32() % one_in == 0;
  endfunction

  // RUN LENGTH AND SEED
  int unsigned cycles;
  int unsigned seed;
  int unsigned cycle = 0;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 100000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = {32'h9E37_79B9, seed} ^ 64'h2545_F491_4F6C_DD1D;
  end

  // CROSSBAR TAKES
  // The crossbar takes at most one shown entry a cycle, never in reset, and its take is
  // combinational from the queue outputs.
  logic [1:0] take_choice = '0;      // 0 none, 1 position 0, 2 position 1

  assign queue_take = reset ? 2'b00
    : {take_choice == 2'd2 && new_queue_valid[1], take_choice == 2'd1 && new_queue_valid[0]};

  // SESSION ENGINE AND CONTROL
  // The sender holds valid and data until the record is taken. Some records are rejected or
  // out of sequence. Ready enable drops as the power controller drops it before a power-down,
  // and the domain reset follows once the lane is idle, as at the top.
  logic [31:0] next_sequence = '0;
  int unsigned valid_rate = 2;
  int unsigned take_rate = 2;
  int unsigned reset_left = 4;
  int unsigned power_down_left = 0;
  int unsigned records = 0;
  int unsigned takes = 0;
  int unsigned rejects = 0;
  int unsigned gaps = 0;
  int unsigned full_cycles = 0;
  int unsigned resets = 1;

  function automatic logic [95:0] make_record();
    logic [95:0] record;
    record = {random32(), random32(), random32()};
    record[95:64] = chance(40) ? random32() : next_sequence;
    if (!chance(30)) record[63:56] = '0;
    if (!chance(30)) record[46:32] = '0;
    if (chance(30)) record[31:16] = '0;
    return record;
  endfunction

  always @(posedge clock) begin
    cycle <= cycle + 1;

    // rates change now and then, so the queue runs empty, full and in between
    if (chance(500)) begin
      valid_rate <= 1 + random32() % 4;
      take_rate <= 1 + random32() % 6;
    end
    take_choice <= chance(take_rate) ? (chance(2) ? 2'd1 : 2'd2) : 2'd0;

    // record handshake
    if (in_valid && new_in_ready && !reset) begin
      records <= records + 1;
      next_sequence = in_data[95:64] + 32'd1;
    end
    if ((!in_valid || (new_in_ready && !reset)) && chance(valid_rate)) begin
      in_valid <= 1'b1;
      in_data <= make_record();
    end else if (!in_valid || (new_in_ready && !reset)) begin
      in_valid <= 1'b0;
      in_data <= {random32(), random32(), random32()};
    end

    // resets and power-downs
    if (reset_left > 1) begin
      reset_left <= reset_left - 1;
    end else if (reset_left == 1) begin
      reset_left <= 0;
      reset <= 1'b0;
      ready_enable <= 1'b1;
    end else if (power_down_left > 0) begin
      ready_enable <= 1'b0;
      power_down_left <= power_down_left - 1;
      if (power_down_left == 1 && new_idle && chance(2)) begin
        reset <= 1'b1;
        reset_left <= 2 + random32() % 40;
        resets <= resets + 1;
      end else if (power_down_left == 1) begin
        ready_enable <= 1'b1;
      end
    end else if (chance(20000)) begin
      reset <= 1'b1;
      reset_left <= 1 + random32() % 8;
      resets <= resets + 1;
    end else if (chance(3000)) begin
      power_down_left <= 8 + random32() % 64;
    end
  end

  // COMPARE
  // Outputs are compared in the middle of every cycle. A queue entry is compared only at a
  // position whose valid bit is set, because the crossbar reads an entry only then, and release
  // 1.3 shifts entries where 1.4 leaves them in their slots, so empty positions show other data.
  int unsigned mismatches = 0;

  task automatic check(input string port, input logic [63:0] new_value, input logic [63:0] old_value);
    if (new_value !== old_value || $isunknown(new_value)) begin
      mismatches++;
      $error("COMPARE FAIL: lanes cycle %0d %s: 1.4 %h, 1.3 %h", cycle, port, new_value, old_value);
    end
  endtask

  always @(negedge clock) begin
    if (cycle > 0) begin
      check("in_ready", 64'(new_in_ready), 64'(old_in_ready));
      check("queue_valid", 64'(new_queue_valid), 64'(old_queue_valid));
      check("gap", 64'(new_gap), 64'(old_gap));
      check("reject", 64'(new_reject), 64'(old_reject));
      check("idle", 64'(new_idle), 64'(old_idle));
      if (new_queue_valid[0]) check("queue_entry0", 64'(new_queue_entry0), 64'(old_queue_entry0));
      if (new_queue_valid[1]) check("queue_entry1", 64'(new_queue_entry1), 64'(old_queue_entry1));
    end
    if (|queue_take) takes++;
    if (new_reject) rejects++;
    if (new_gap) gaps++;
    if (!new_in_ready && ready_enable && !reset) full_cycles++;

    if (mismatches >= 10 || cycle >= cycles) begin
      if (mismatches == 0) begin
        $display("COMPARE PASS: lanes, %0d cycles, seed %0d, %0d records, %0d takes, %0d rejects, %0d gaps, %0d cycles without ready, %0d resets",
                 cycle, seed, records, takes, rejects, gaps, full_cycles, resets);
      end else begin
        $display("COMPARE FAIL: lanes, %0d mismatches by cycle %0d, seed %0d", mismatches, cycle, seed);
      end
      $finish;
    end
  end

endmodule
