// Firm datapath of the threshold unit held to a model in wide integers.
module firm_datapath_proof
  import zuera_rg_pkg::*;
(
  input  logic                                  clock,
  input  logic                                  reset,

  // BANKS
  input  logic [BANKS-1:0]                      inc_valid,
  input  logic [BANKS-1:0]                      inc_retire,
  input  logic [BANKS-1:0][FILLS_WIDTH-1:0]     inc_fills,
  input  logic [BANKS-1:0][CONTRACTS_WIDTH-1:0] inc_contracts,
  input  logic [BANKS-1:0][PRODUCT_WIDTH-1:0]   inc_delta,
  input  logic [BANKS-1:0]                      res_valid,
  input  logic [BANKS-1:0][2:0]                 res_kind,
  input  logic [BANKS-1:0][CLASS_WIDTH-1:0]     res_class,
  input  logic [BANKS-1:0][FILLS_WIDTH-1:0]     res_fills,
  input  logic [BANKS-1:0][CONTRACTS_WIDTH-1:0] res_contracts,
  input  logic [BANKS-1:0][DELTA_WIDTH-1:0]     res_delta,
  input  logic [BANKS-1:0]                      res_saturated,
  input  logic [BANKS-1:0][FILLS_WIDTH-1:0]     res_old_fills,
  input  logic [BANKS-1:0][CONTRACTS_WIDTH-1:0] res_old_contracts,
  input  logic [BANKS-1:0][DELTA_WIDTH-1:0]     res_old_delta,
  input  logic [BANKS-1:0]                      res_clear_all_last,
  input  logic [BANKS-1:0]                      rotation_busy,

  // LANES AND CONTROL
  input  logic [LANES-1:0]                      lane_gap,
  input  logic [LANES-1:0]                      gap_enable,
  input  logic [LANES-1:0]                      lane_reject,
  input  logic                                  reject_trip,
  input  logic                                  trip_arm,
  input  logic                                  trip_clear,
  input  logic                                  cfg_write,
  input  logic [11:0]                           cfg_addr,
  input  logic [31:0]                           cfg_wdata,

  // REGISTER FILE
  input  logic                                  access_valid,
  input  logic                                  access_write,
  input  logic [11:0]                           access_addr,
  input  logic [31:0]                           access_wdata,
  input  logic [31:0]                           sequencer_cfg_rdata,
  input  logic [BANKS-1:0]                      op_ready,
  input  logic [BANKS-1:0]                      op_done,
  input  logic [BANKS-1:0][63:0]                op_rdata,
  input  logic [BANKS-1:0]                      init_done,
  input  logic                                  cancel_busy,
  input  logic                                  domain_on,
  input  logic                                  sw_off_ack
);

  // UNITS UNDER PROOF
  logic                                 trip_event;
  logic [15:0]                          trip_number;
  logic                                 tripped;
  logic [4:0]                           trip_cause;
  logic [FIRM_FILLS_WIDTH-1:0]          firm_fills;
  logic [FIRM_CONTRACTS_WIDTH-1:0]      firm_contracts;
  logic signed [FIRM_DELTA_WIDTH-1:0]   firm_delta;
  logic                                 firm_saturated;
  logic [31:0]                          threshold_cfg_rdata;

  threshold_unit u_threshold (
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
    .lane_reject        (lane_reject),
    .reject_trip        (reject_trip),
    .trip_arm           (trip_arm),
    .trip_clear         (trip_clear),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_rdata          (threshold_cfg_rdata),
    .trip_event         (trip_event),
    .trip_number        (trip_number),
    .tripped            (tripped),
    .trip_cause         (trip_cause),
    .firm_fills         (firm_fills),
    .firm_contracts     (firm_contracts),
    .firm_delta         (firm_delta),
    .firm_saturated     (firm_saturated)
  );

  // The register file is here for its read words of the firm totals alone. Its configuration
  // bus and trip controls are left open, and the threshold unit takes free ones instead.
  register_file u_registers (
    .clock               (clock),
    .reset               (reset),
    .access_valid        (access_valid),
    .access_write        (access_write),
    .access_addr         (access_addr),
    .access_wdata        (access_wdata),
    .access_done         (),
    .access_rdata        (),
    .access_error        (),
    .cfg_write           (),
    .cfg_addr            (),
    .cfg_wdata           (),
    .threshold_cfg_rdata (threshold_cfg_rdata),
    .sequencer_cfg_rdata (sequencer_cfg_rdata),
    .op_valid            (),
    .op_kind             (),
    .op_entry            (),
    .op_word             (),
    .op_class            (),
    .op_ready            (op_ready),
    .op_done             (op_done),
    .op_rdata            (op_rdata),
    .init_done           (init_done),
    .rotate_start        (),
    .rotation_busy       (rotation_busy),
    .trip_arm            (),
    .trip_clear          (),
    .reject_trip         (),
    .tripped             (tripped),
    .trip_number         (trip_number),
    .trip_cause          (trip_cause),
    .firm_fills          (firm_fills),
    .firm_contracts      (firm_contracts),
    .firm_delta          (firm_delta),
    .firm_saturated      (firm_saturated),
    .gap_enable          (),
    .lane_gap            (lane_gap),
    .lane_reject         (lane_reject),
    .venue_enable        (),
    .venue_priority      (),
    .cancel_busy         (cancel_busy),
    .domain_on           (domain_on),
    .sw_off_ack          (sw_off_ack)
  );

  // SIZES
  // A rotation retires at most one bucket of every window, and CLEAR ALL is the only way back from
  // a saturated total, so the totals of a whole ledger at its window limits must never clip.
  localparam longint UNDERLYINGS = longint'(BANKS) * longint'(ENTRIES);
  localparam longint FILLS_SUM = UNDERLYINGS * ((longint'(1) << FILLS_WIDTH) - 1);
  localparam longint CONTRACTS_SUM = UNDERLYINGS * ((longint'(1) << CONTRACTS_WIDTH) - 1);
  localparam longint DELTA_SUM = UNDERLYINGS * (longint'(1) << (DELTA_WIDTH - 1));   // most negative, as a magnitude

  if (FILLS_SUM >= (longint'(1) << FIRM_FILLS_WIDTH)) begin : g_fills_size
    $error("%0d windows overflow %0d bits of firm fills", UNDERLYINGS, FIRM_FILLS_WIDTH);
  end
  if (CONTRACTS_SUM >= (longint'(1) << FIRM_CONTRACTS_WIDTH)) begin : g_contracts_size
    $error("%0d windows overflow %0d bits of firm contracts", UNDERLYINGS, FIRM_CONTRACTS_WIDTH);
  end
  if (DELTA_SUM > (longint'(1) << (FIRM_DELTA_WIDTH - 1))) begin : g_delta_size
    $error("%0d windows overflow %0d bits of firm delta", UNDERLYINGS, FIRM_DELTA_WIDTH);
  end

  // NUMBERS
  // Each model value is a signed integer four bits wider than its total. A sum of the model takes a
  // total, the four banks' increments and a decrement of at most a total, which two more bits hold.
  localparam int HEADROOM = 4;

  typedef logic signed [FIRM_FILLS_WIDTH+HEADROOM-1:0]     fills_t;
  typedef logic signed [FIRM_CONTRACTS_WIDTH+HEADROOM-1:0] contracts_t;
  typedef logic signed [FIRM_DELTA_WIDTH+HEADROOM-1:0]     delta_t;
  typedef logic signed [DELTA_WIDTH+HEADROOM-1:0]          window_t;

  localparam fills_t     FILLS_MAX = (fills_t'(1) <<< FIRM_FILLS_WIDTH) - 1;
  localparam contracts_t CONTRACTS_MAX = (contracts_t'(1) <<< FIRM_CONTRACTS_WIDTH) - 1;
  localparam delta_t     DELTA_MAX = (delta_t'(1) <<< (FIRM_DELTA_WIDTH - 1)) - 1;
  localparam delta_t     DELTA_MIN = -DELTA_MAX - 1;
  localparam delta_t     LIMIT_MAX = (delta_t'(1) <<< 32) - 1;
  localparam delta_t     READ_MAX = (delta_t'(1) <<< 31) - 1;
  localparam delta_t     READ_MIN = -READ_MAX - 1;
  localparam window_t    CLASS_FILLS_LIMIT = (window_t'(1) <<< FILLS_WIDTH) - 1;
  localparam window_t    CLASS_CONTRACTS_LIMIT = (window_t'(1) <<< CONTRACTS_WIDTH) - 1;
  localparam window_t    CLASS_LONG_LIMIT = (window_t'(1) <<< LONG_LIMIT_WIDTH) - 1;
  localparam window_t    CLASS_SHORT_LIMIT = (window_t'(1) <<< SHORT_LIMIT_WIDTH) - 1;

  // START
  logic started = 1'b0;

  always_ff @(posedge clock) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      reset_first: assume (reset);
    end
  end

  // INPUTS AS NUMBERS
  fills_t     fills_added_now;
  contracts_t contracts_added_now;
  delta_t     delta_added_now;
  fills_t     fills_retired_now;
  contracts_t contracts_retired_now;
  delta_t     delta_retired_now;
  logic       banks_idle_now;
  logic       window_saturated_now;
  logic       class_over_now;

  // A class at or above CLASS_COUNT has no limits and is checked against zero.
  function automatic logic over_class_limits(input logic [CLASS_WIDTH-1:0] class_number,
                                             input window_t fills, input window_t contracts,
                                             input window_t delta);
    logic limited;
    limited = class_number < CLASS_WIDTH'(CLASS_COUNT);
    return fills > (limited ? CLASS_FILLS_LIMIT : window_t'(0))
        || contracts > (limited ? CLASS_CONTRACTS_LIMIT : window_t'(0))
        || delta > (limited ? CLASS_LONG_LIMIT : window_t'(0))
        || -delta > (limited ? CLASS_SHORT_LIMIT : window_t'(0));
  endfunction

  always_comb begin
    fills_added_now = 0;
    contracts_added_now = 0;
    delta_added_now = 0;
    fills_retired_now = 0;
    contracts_retired_now = 0;
    delta_retired_now = 0;
    window_saturated_now = 1'b0;
    class_over_now = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      if (inc_valid[b] && !inc_retire[b]) begin
        fills_added_now += fills_t'(inc_fills[b]);
        contracts_added_now += contracts_t'(inc_contracts[b]);
        delta_added_now += delta_t'($signed(inc_delta[b]));
      end
      if (inc_valid[b] && inc_retire[b]) begin
        fills_retired_now += fills_t'(inc_fills[b]);
        contracts_retired_now += contracts_t'(inc_contracts[b]);
        delta_retired_now += delta_t'($signed(inc_delta[b]));
      end
      if (res_valid[b] && (res_kind[b] == RES_FILL || res_kind[b] == RES_RETIRE
          || res_kind[b] == RES_CLASS)) begin
        window_saturated_now |= res_saturated[b];
        class_over_now |= over_class_limits(res_class[b], window_t'(res_fills[b]),
                                            window_t'(res_contracts[b]), window_t'($signed(res_delta[b])));
      end
    end
  end

  // MODEL STATE
  fills_t           model_fills;
  contracts_t       model_contracts;
  delta_t           model_delta;
  logic             model_saturated;
  logic             model_clipped;
  fills_t           model_fills_added;
  contracts_t       model_contracts_added;
  delta_t           model_delta_added;
  fills_t           model_fills_retired;
  contracts_t       model_contracts_retired;
  delta_t           model_delta_retired;
  fills_t           model_fills_pending;
  contracts_t       model_contracts_pending;
  delta_t           model_delta_pending;
  fills_t           model_fills_removed;
  contracts_t       model_contracts_removed;
  delta_t           model_delta_removed;
  logic [BANKS-1:0] model_clear_all_seen;
  logic [1:0]       model_idle_history;            // banks idle one and two cycles ago

  // FIRM LIMITS
  fills_t     model_fills_limit;
  contracts_t model_contracts_limit;
  delta_t     model_long_limit;
  delta_t     model_short_limit;
  logic       firm_limit_write;
  logic       class_limit_write;
  logic [1:0] limit_field;

  assign limit_field = 2'(cfg_addr - ADDR_FIRM_LIMIT);
  assign firm_limit_write = cfg_write && cfg_addr >= ADDR_FIRM_LIMIT && cfg_addr <= ADDR_FIRM_LIMIT + 12'd3;
  assign class_limit_write = cfg_write && cfg_addr >= ADDR_CLASS_LIMIT
      && cfg_addr < ADDR_CLASS_LIMIT + 12'(4 * CLASS_COUNT);

  always_ff @(posedge clock) begin
    if (reset) begin
      model_fills_limit <= FILLS_MAX;
      model_contracts_limit <= CONTRACTS_MAX;
      model_long_limit <= LIMIT_MAX;
      model_short_limit <= LIMIT_MAX;
    end else if (firm_limit_write) begin
      case (limit_field)
        2'd0: model_fills_limit <= fills_t'(cfg_wdata) & FILLS_MAX;
        2'd1: model_contracts_limit <= contracts_t'(cfg_wdata) & CONTRACTS_MAX;
        2'd2: model_long_limit <= delta_t'(cfg_wdata);
        default: model_short_limit <= delta_t'(cfg_wdata);
      endcase
    end
  end

  // NEXT TOTALS
  // The retires of a rotation are taken off in one step once the banks have been idle for three
  // cycles, and the end of CLEAR ALL restarts everything from the FILL increments then in hand.
  logic       clear_all_done;
  logic       pending_due;
  fills_t     fills_removed_next;
  contracts_t contracts_removed_next;
  delta_t     delta_removed_next;
  fills_t     fills_pending_next;
  contracts_t contracts_pending_next;
  delta_t     delta_pending_next;
  fills_t     fills_exact;
  contracts_t contracts_exact;
  delta_t     delta_exact;
  fills_t     fills_next;
  contracts_t contracts_next;
  delta_t     delta_next;
  logic       fills_clipped;
  logic       contracts_clipped;
  logic       delta_clipped;
  logic       clipped_next;

  assign clear_all_done = &(model_clear_all_seen | (res_valid & res_clear_all_last));
  assign banks_idle_now = rotation_busy == '0;
  assign pending_due = banks_idle_now && model_idle_history == 2'b11;

  always_comb begin
    fills_removed_next = pending_due ? model_fills_pending : fills_t'(0);
    contracts_removed_next = pending_due ? model_contracts_pending : contracts_t'(0);
    delta_removed_next = pending_due ? model_delta_pending : delta_t'(0);
    for (int b = 0; b < BANKS; b++) begin
      if (res_valid[b] && res_kind[b] == RES_CLEAR) begin
        fills_removed_next += fills_t'(res_old_fills[b]);
        contracts_removed_next += contracts_t'(res_old_contracts[b]);
        delta_removed_next += delta_t'($signed(res_old_delta[b]));
      end
    end
    fills_pending_next = (pending_due ? fills_t'(0) : model_fills_pending) + model_fills_retired;
    contracts_pending_next = (pending_due ? contracts_t'(0) : model_contracts_pending)
        + model_contracts_retired;
    delta_pending_next = (pending_due ? delta_t'(0) : model_delta_pending) + model_delta_retired;

    fills_exact = model_fills + model_fills_added - model_fills_removed;
    contracts_exact = model_contracts + model_contracts_added - model_contracts_removed;
    delta_exact = model_delta + model_delta_added - model_delta_removed;

    fills_clipped = fills_exact < 0 || fills_exact > FILLS_MAX;
    contracts_clipped = contracts_exact < 0 || contracts_exact > CONTRACTS_MAX;
    delta_clipped = delta_exact < DELTA_MIN || delta_exact > DELTA_MAX;
    clipped_next = fills_clipped || contracts_clipped || delta_clipped;

    fills_next = fills_exact < 0 ? fills_t'(0) : fills_exact > FILLS_MAX ? FILLS_MAX : fills_exact;
    contracts_next = contracts_exact < 0 ? contracts_t'(0) : contracts_exact > CONTRACTS_MAX ? CONTRACTS_MAX
        : contracts_exact;
    delta_next = delta_exact < DELTA_MIN ? DELTA_MIN : delta_exact > DELTA_MAX ? DELTA_MAX : delta_exact;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      model_fills <= '0;
      model_contracts <= '0;
      model_delta <= '0;
      model_saturated <= 1'b0;
      model_clipped <= 1'b0;
      model_fills_added <= '0;
      model_contracts_added <= '0;
      model_delta_added <= '0;
      model_fills_retired <= '0;
      model_contracts_retired <= '0;
      model_delta_retired <= '0;
      model_fills_pending <= '0;
      model_contracts_pending <= '0;
      model_delta_pending <= '0;
      model_fills_removed <= '0;
      model_contracts_removed <= '0;
      model_delta_removed <= '0;
      model_clear_all_seen <= '0;
      model_idle_history <= '0;
    end else begin
      model_fills_added <= fills_added_now;
      model_contracts_added <= contracts_added_now;
      model_delta_added <= delta_added_now;
      model_fills_retired <= fills_retired_now;
      model_contracts_retired <= contracts_retired_now;
      model_delta_retired <= delta_retired_now;
      model_idle_history <= {model_idle_history[0], banks_idle_now};
      if (clear_all_done) begin
        model_fills <= model_fills_added;
        model_contracts <= model_contracts_added;
        model_delta <= model_delta_added;
        model_saturated <= 1'b0;
        model_clipped <= 1'b0;
        model_fills_pending <= '0;
        model_contracts_pending <= '0;
        model_delta_pending <= '0;
        model_fills_removed <= '0;
        model_contracts_removed <= '0;
        model_delta_removed <= '0;
        model_clear_all_seen <= '0;
      end else begin
        model_fills <= fills_next;
        model_contracts <= contracts_next;
        model_delta <= delta_next;
        model_saturated <= model_saturated || window_saturated_now || clipped_next;
        model_clipped <= clipped_next;
        model_fills_pending <= fills_pending_next;
        model_contracts_pending <= contracts_pending_next;
        model_delta_pending <= delta_pending_next;
        model_fills_removed <= fills_removed_next;
        model_contracts_removed <= contracts_removed_next;
        model_delta_removed <= delta_removed_next;
        model_clear_all_seen <= model_clear_all_seen | (res_valid & res_clear_all_last);
      end
    end
  end

  // TRIP
  // Causes are registered at edge 9 and the trip at edge 10. With the class limits at reset, a
  // window is over them only at the negative saturation value of its delta, or in a class past
  // CLASS_COUNT.
  logic        model_checked_over;
  logic        model_checked_saturated;
  logic [4:0]  model_cause_registers;          // reject, gap, saturation, firm, class
  logic        model_tripped;
  logic        model_trip_event;
  logic [4:0]  model_trip_cause;
  logic [15:0] model_trip_number;
  logic        firm_over;
  logic [4:0]  armed_causes;
  logic        new_trip;

  assign firm_over = model_fills > model_fills_limit || model_contracts > model_contracts_limit
      || model_delta > model_long_limit || -model_delta > model_short_limit;
  assign armed_causes = trip_arm ? model_cause_registers : 5'b00000;
  assign new_trip = armed_causes != '0 && (!model_tripped || trip_clear);

  always_ff @(posedge clock) begin
    if (reset) begin
      model_checked_over <= 1'b0;
      model_checked_saturated <= 1'b0;
      model_cause_registers <= '0;
      model_tripped <= 1'b0;
      model_trip_event <= 1'b0;
      model_trip_cause <= '0;
      model_trip_number <= '0;
    end else begin
      model_checked_over <= class_over_now;
      model_checked_saturated <= window_saturated_now;
      model_cause_registers[0] <= model_checked_over;
      model_cause_registers[1] <= firm_over;
      model_cause_registers[2] <= model_checked_saturated || model_clipped;
      model_cause_registers[3] <= (lane_gap & gap_enable) != '0;
      model_cause_registers[4] <= reject_trip && lane_reject != '0;
      model_tripped <= armed_causes != '0 || (model_tripped && !trip_clear);
      model_trip_event <= new_trip;
      model_trip_cause <= armed_causes | (trip_clear ? 5'b00000 : model_trip_cause);
      model_trip_number <= model_trip_number + (new_trip ? 16'd1 : 16'd0);
    end
  end

  // ASSUMPTIONS
  // The class limits stay at reset, which keeps the class selects and compares out of the proof.
  // The retires that wait for the end of a rotation sum to at most one bucket of every window, which
  // the firm widths hold.
  always_comb begin
    class_limits_idle: assume (!class_limit_write);
    if (started && !reset && !clear_all_done) begin
      fills_pending_bound: assume (fills_pending_next >= 0 && fills_pending_next <= FILLS_MAX);
      contracts_pending_bound: assume (contracts_pending_next >= 0
          && contracts_pending_next <= CONTRACTS_MAX);
      delta_pending_bound: assume (delta_pending_next >= DELTA_MIN && delta_pending_next <= DELTA_MAX);
    end
  end

  // FIRM TOTALS
  always_comb begin
    if (started) begin
      fills_total: assert (fills_t'(firm_fills) == model_fills);
      contracts_total: assert (contracts_t'(firm_contracts) == model_contracts);
      delta_total: assert (delta_t'(firm_delta) == model_delta);
      saturated_flag: assert (firm_saturated == model_saturated);
    end
  end

  // LIMITS AND TRIP
  always_comb begin
    if (started) begin
      case (cfg_addr)
        ADDR_FIRM_LIMIT: limit_fills_read: assert (threshold_cfg_rdata == 32'(model_fills_limit));
        ADDR_FIRM_LIMIT + 12'd1:
          limit_contracts_read: assert (threshold_cfg_rdata == 32'(model_contracts_limit));
        ADDR_FIRM_LIMIT + 12'd2: limit_long_read: assert (threshold_cfg_rdata == 32'(model_long_limit));
        ADDR_FIRM_LIMIT + 12'd3: limit_short_read: assert (threshold_cfg_rdata == 32'(model_short_limit));
        default: ;
      endcase
      trip_state: assert (tripped == model_tripped);
      trip_pulse: assert (trip_event == model_trip_event);
      trip_count: assert (trip_number == model_trip_number);
      trip_causes: assert (trip_cause == model_trip_cause);
    end
  end

  // READ WORDS
  // The register file reads the totals combinationally at the address it holds.
  delta_t delta_word;

  assign delta_word = model_delta > READ_MAX ? READ_MAX : model_delta < READ_MIN ? READ_MIN : model_delta;

  always_comb begin
    if (started) begin
      case (u_registers.request_addr)
        ADDR_FIRM_FILLS: fills_read: assert (u_registers.local_rdata == 32'(model_fills));
        ADDR_FIRM_CONTRACTS: contracts_read: assert (u_registers.local_rdata == 32'(model_contracts));
        ADDR_FIRM_DELTA: delta_read: assert (u_registers.local_rdata == 32'(delta_word));
        default: ;
      endcase
    end
  end

  // INDUCTION LEMMAS
  // The unit's registers on the firm path equal their counterparts in the model, so every property
  // is inductive over one cycle. Without them the pending retires, which can wait for any number of
  // cycles, would start the induction step from a value that the unit never holds.
  always_comb begin
    if (started) begin
      class_limits_held: assert (&u_threshold.class_fills_limit && &u_threshold.class_contracts_limit
          && &u_threshold.class_long_limit && &u_threshold.class_short_limit);
      limits_held: assert (fills_t'(u_threshold.firm_fills_limit) == model_fills_limit
          && contracts_t'(u_threshold.firm_contracts_limit) == model_contracts_limit
          && delta_t'(u_threshold.firm_long_limit) == model_long_limit
          && delta_t'(u_threshold.firm_short_limit) == model_short_limit);
      clear_all_held: assert (u_threshold.clear_all_seen == model_clear_all_seen);
      idle_held: assert (u_threshold.rotation_idle[2:1] == model_idle_history);
      fills_pending_held: assert (fills_t'(u_threshold.pending_fills) == model_fills_pending);
      contracts_pending_held: assert (contracts_t'(u_threshold.pending_contracts) == model_contracts_pending);
      delta_pending_held: assert (delta_t'(u_threshold.pending_delta) == model_delta_pending);
      fills_added_held: assert (fills_t'(u_threshold.added_fills) == model_fills_added);
      contracts_added_held: assert (contracts_t'(u_threshold.added_contracts) == model_contracts_added);
      delta_added_held: assert (delta_t'(u_threshold.added_delta) == model_delta_added);
      fills_retired_held: assert (fills_t'(u_threshold.retired_fills) == model_fills_retired);
      contracts_retired_held: assert (contracts_t'(u_threshold.retired_contracts) == model_contracts_retired);
      delta_retired_held: assert (delta_t'(u_threshold.retired_delta) == model_delta_retired);
      fills_removed_held: assert (fills_t'(u_threshold.decrement_fills) == model_fills_removed);
      contracts_removed_held:
          assert (contracts_t'(u_threshold.decrement_contracts) == model_contracts_removed);
      delta_removed_held: assert (delta_t'(u_threshold.decrement_delta) == model_delta_removed);
      fills_clip_held: assert (u_threshold.sum_clipped[0] == fills_clipped);
      contracts_clip_held: assert (u_threshold.sum_clipped[1] == contracts_clipped);
      delta_clip_held: assert (u_threshold.sum_clipped[2] == delta_clipped);
      clipped_held: assert (u_threshold.firm_clipped == model_clipped);
      checked_held: assert ((|u_threshold.class_over) == model_checked_over
          && (|u_threshold.check_saturated) == model_checked_saturated);
      causes_held: assert ({u_threshold.reject_cause, u_threshold.gap_cause, u_threshold.saturation_cause,
          |u_threshold.firm_causes, |u_threshold.class_causes} == model_cause_registers);
    end
  end

endmodule
