`timescale 1ns/1ps

module threshold_compare_tb;

  import zuera_rg_pkg::*;

  logic clock = 1'b0;
  logic reset;

  always #0.5 clock = ~clock;

  // BANKS
  // Four banks of release 1.4, driven as at the top, give the threshold unit its increments,
  // results and rotation state.
  logic [BANKS-1:0]                      fill_valid;
  bank_fill_t [BANKS-1:0]                fill;
  logic [BANKS-1:0]                      fill_ready;
  logic [BANKS-1:0]                      op_valid;
  logic [1:0]                            op_kind;
  logic [5:0]                            op_entry;
  logic [2:0]                            op_word;
  logic [4:0]                            op_class;
  logic [BANKS-1:0]                      op_ready;
  logic [BANKS-1:0]                      op_done;
  logic [BANKS-1:0]                      init_done;
  logic                                  rotate_start;
  logic [BANKS-1:0]                      rotation_busy;
  logic [BANKS-1:0]                      inc_valid;
  logic [BANKS-1:0]                      inc_retire;
  logic [BANKS-1:0][FILLS_WIDTH-1:0]     inc_fills;
  logic [BANKS-1:0][CONTRACTS_WIDTH-1:0] inc_contracts;
  logic [BANKS-1:0][PRODUCT_WIDTH-1:0]   inc_delta;
  logic [BANKS-1:0]                      res_valid;
  logic [BANKS-1:0][2:0]                 res_kind;
  logic [BANKS-1:0][CLASS_WIDTH-1:0]     res_class;
  logic [BANKS-1:0][FILLS_WIDTH-1:0]     res_fills;
  logic [BANKS-1:0][CONTRACTS_WIDTH-1:0] res_contracts;
  logic [BANKS-1:0][DELTA_WIDTH-1:0]     res_delta;
  logic [BANKS-1:0]                      res_saturated;
  logic [BANKS-1:0][FILLS_WIDTH-1:0]     res_old_fills;
  logic [BANKS-1:0][CONTRACTS_WIDTH-1:0] res_old_contracts;
  logic [BANKS-1:0][DELTA_WIDTH-1:0]     res_old_delta;
  logic [BANKS-1:0]                      res_clear_all_last;

  bank_stimulus #(.BANK_COUNT(BANKS), .SEED_MIX(32'h7A3C_11E5)) u_stimulus (
    .clock        (clock),
    .reset        (reset),
    .fill_ready   (fill_ready),
    .fill_valid   (fill_valid),
    .fill         (fill),
    .op_valid     (op_valid),
    .op_kind      (op_kind),
    .op_entry     (op_entry),
    .op_word      (op_word),
    .op_class     (op_class),
    .op_ready     (op_ready),
    .op_done      (op_done),
    .init_done    (init_done),
    .rotate_start (rotate_start)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    // verilator lint_off PINCONNECTEMPTY
    ledger_bank u_bank (
      .clock              (clock),
      .reset              (reset),
      .test_mode          (1'b0),
      .fill_valid         (fill_valid[b]),
      .fill               (fill[b]),
      .fill_ready         (fill_ready[b]),
      .op_valid           (op_valid[b]),
      .op_kind            (op_kind),
      .op_entry           (op_entry),
      .op_word            (op_word),
      .op_class           (op_class),
      .op_ready           (op_ready[b]),
      .op_done            (op_done[b]),
      .op_rdata           (),
      .init_done          (init_done[b]),
      .rotate_start       (rotate_start),
      .rotation_busy      (rotation_busy[b]),
      .inc_valid          (inc_valid[b]),
      .inc_retire         (inc_retire[b]),
      .inc_fills          (inc_fills[b]),
      .inc_contracts      (inc_contracts[b]),
      .inc_delta          (inc_delta[b]),
      .res_valid          (res_valid[b]),
      .res_kind           (res_kind[b]),
      .res_class          (res_class[b]),
      .res_fills          (res_fills[b]),
      .res_contracts      (res_contracts[b]),
      .res_delta          (res_delta[b]),
      .res_saturated      (res_saturated[b]),
      .res_old_fills      (res_old_fills[b]),
      .res_old_contracts  (res_old_contracts[b]),
      .res_old_delta      (res_old_delta[b]),
      .res_clear_all_last (res_clear_all_last[b])
    );
    // verilator lint_on PINCONNECTEMPTY
  end

  // RANDOM NUMBERS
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
    random_state = {32'h51ED_270B, seed} ^ 64'h2545_F491_4F6C_DD1D;
  end

  // LANES, CONTROL AND LIMIT WRITES
  // Limits are written one word at a time, often low enough that windows and firm totals pass
  // them. Trip clears come now and then, and the configuration address also wanders through
  // other registers, as reads of the register port move it.
  logic [LANES-1:0] lane_gap = '0;
  logic [LANES-1:0] gap_enable = '0;
  logic             trip_arm = 1'b1;
  logic             trip_clear = 1'b0;
  logic             cfg_write = 1'b0;
  logic [11:0]      cfg_addr = '0;
  logic [31:0]      cfg_wdata = '0;
  int unsigned      write_rate = 20;
  int unsigned      clear_rate = 300;

  function automatic logic [31:0] limit_value(input int width);
    if (chance(6)) return '1;
    return random32() % (32'd1 << (random32() % width));
  endfunction

  always @(posedge clock) begin
    logic [11:0] address;
    int width;

    cycle <= cycle + 1;

    if (chance(2000)) begin
      write_rate <= 2 + random32() % 60;
      clear_rate <= 20 + random32() % 1000;
      gap_enable <= LANES'(random32());
      trip_arm <= !chance(6);
    end

    lane_gap <= LANES'(chance(50) ? random32() & random32() : 0);
    trip_clear <= !reset && chance(clear_rate);

    cfg_write <= 1'b0;
    if (!reset && chance(write_rate)) begin
      if (chance(3)) begin
        address = ADDR_FIRM_LIMIT + 12'(random32() % 4);
      end else if (chance(20)) begin
        address = 12'(random32());
      end else begin
        address = ADDR_CLASS_LIMIT + 12'(random32() % 128);
      end
      if (address[11:2] == ADDR_FIRM_LIMIT[11:2]) begin
        case (address[1:0])
          2'd0: width = FIRM_FILLS_WIDTH;
          2'd1: width = FIRM_CONTRACTS_WIDTH;
          default: width = 32;
        endcase
      end else begin
        case (address[1:0])
          2'd0: width = FILLS_WIDTH;
          2'd1: width = CONTRACTS_WIDTH;
          default: width = LONG_LIMIT_WIDTH;
        endcase
      end
      cfg_write <= 1'b1;
      cfg_addr <= address;
      cfg_wdata <= limit_value(width) | (chance(8) ? random32() << width : 32'd0);
    end else if (chance(10)) begin
      cfg_addr <= chance(2) ? 12'(random32()) : ADDR_CLASS_LIMIT + 12'(random32() % 128);
    end
  end

  // UNITS
  typedef struct packed {
    logic [31:0] cfg_rdata;
    logic trip_event;
    logic [15:0] trip_number;
    logic tripped;
    logic [3:0] trip_cause;
    logic [FIRM_FILLS_WIDTH-1:0] firm_fills;
    logic [FIRM_CONTRACTS_WIDTH-1:0] firm_contracts;
    logic [FIRM_DELTA_WIDTH-1:0] firm_delta;
    logic firm_saturated;
  } threshold_outputs_t;

  threshold_outputs_t new_out;
  threshold_outputs_t old_out;

  threshold_unit u_new (
    .clock              (clock),
    .reset              (reset),
    .inc_valid          (inc_valid),
    .inc_retire         (inc_retire),
    .inc_fills          (inc_fills),
    .inc_contracts      (inc_contracts),
    .inc_delta          (inc_delta),
    .res_valid          (res_valid),
    .res_kind           (res_kind),
    .res_class          (res_class),
    .res_fills          (res_fills),
    .res_contracts      (res_contracts),
    .res_delta          (res_delta),
    .res_saturated      (res_saturated),
    .res_old_fills      (res_old_fills),
    .res_old_contracts  (res_old_contracts),
    .res_old_delta      (res_old_delta),
    .res_clear_all_last (res_clear_all_last),
    .rotation_busy      (rotation_busy),
    .lane_gap           (lane_gap),
    .gap_enable         (gap_enable),
    .trip_arm           (trip_arm),
    .trip_clear         (trip_clear),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_rdata          (new_out.cfg_rdata),
    .trip_event         (new_out.trip_event),
    .trip_number        (new_out.trip_number),
    .tripped            (new_out.tripped),
    .trip_cause         (new_out.trip_cause),
    .firm_fills         (new_out.firm_fills),
    .firm_contracts     (new_out.firm_contracts),
    .firm_delta         (new_out.firm_delta),
    .firm_saturated     (new_out.firm_saturated)
  );

  threshold_unit_1_3 u_old (
    .clock              (clock),
    .reset              (reset),
    .inc_valid          (inc_valid),
    .inc_retire         (inc_retire),
    .inc_fills          (inc_fills),
    .inc_contracts      (inc_contracts),
    .inc_delta          (inc_delta),
    .res_valid          (res_valid),
    .res_kind           (res_kind),
    .res_class          (res_class),
    .res_fills          (res_fills),
    .res_contracts      (res_contracts),
    .res_delta          (res_delta),
    .res_saturated      (res_saturated),
    .res_old_fills      (res_old_fills),
    .res_old_contracts  (res_old_contracts),
    .res_old_delta      (res_old_delta),
    .res_clear_all_last (res_clear_all_last),
    .rotation_busy      (rotation_busy),
    .lane_gap           (lane_gap),
    .gap_enable         (gap_enable),
    .trip_arm           (trip_arm),
    .trip_clear         (trip_clear),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_rdata          (old_out.cfg_rdata),
    .trip_event         (old_out.trip_event),
    .trip_number        (old_out.trip_number),
    .tripped            (old_out.tripped),
    .trip_cause         (old_out.trip_cause),
    .firm_fills         (old_out.firm_fills),
    .firm_contracts     (old_out.firm_contracts),
    .firm_delta         (old_out.firm_delta),
    .firm_saturated     (old_out.firm_saturated)
  );

  // COMPARE
  // Every output is compared in every cycle.
  int unsigned mismatches = 0;
  int unsigned trips = 0;
  int unsigned closed_subtracted = 0;
  int unsigned cause_seen [4] = '{0, 0, 0, 0};

  task automatic check(input string port, input logic [63:0] new_value, input logic [63:0] old_value);
    if (new_value !== old_value || $isunknown(new_value)) begin
      mismatches++;
      $error("COMPARE FAIL: threshold cycle %0d %s: 1.4 %h, 1.3 %h", cycle, port, new_value, old_value);
    end
  endtask

  always @(negedge clock) begin
    if (cycle > 0) begin
      check("cfg_rdata", 64'(new_out.cfg_rdata), 64'(old_out.cfg_rdata));
      check("trip_event", 64'(new_out.trip_event), 64'(old_out.trip_event));
      check("trip_number", 64'(new_out.trip_number), 64'(old_out.trip_number));
      check("tripped", 64'(new_out.tripped), 64'(old_out.tripped));
      check("trip_cause", 64'(new_out.trip_cause), 64'(old_out.trip_cause));
      check("firm_fills", 64'(new_out.firm_fills), 64'(old_out.firm_fills));
      check("firm_contracts", 64'(new_out.firm_contracts), 64'(old_out.firm_contracts));
      check("firm_delta", 64'(new_out.firm_delta), 64'(old_out.firm_delta));
      check("firm_saturated", 64'(new_out.firm_saturated), 64'(old_out.firm_saturated));
    end
    for (int b = 0; b < BANKS; b++) begin
      if (inc_valid[b] && inc_retire[b] && inc_fills[b] != '0) closed_subtracted++;
    end
    if (new_out.trip_event) begin
      trips++;
      for (int i = 0; i < 4; i++) if (new_out.trip_cause[i]) cause_seen[i]++;
    end

    if (mismatches >= 10 || cycle >= cycles) begin
      if (mismatches == 0) begin
        $display("COMPARE PASS: threshold, %0d cycles, seed %0d, %0d fills, %0d register ops (%0d CLEAR ALL), %0d rotations, %0d RETIREs of a filled bucket, %0d trips (class %0d, firm %0d, saturation %0d, gap %0d), %0d resets",
                 cycle, seed, u_stimulus.fills, u_stimulus.ops, u_stimulus.clear_alls, u_stimulus.rotations,
                 closed_subtracted, trips,
                 cause_seen[0], cause_seen[1], cause_seen[2], cause_seen[3], u_stimulus.resets);
      end else begin
        $display("COMPARE FAIL: threshold, %0d mismatches by cycle %0d, seed %0d", mismatches, cycle, seed);
      end
      $finish;
    end
  end

endmodule
