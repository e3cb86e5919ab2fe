// Threshold unit: class and firm-wide limits, firm totals and the trip register.
module threshold_unit
  import zuera_rg_pkg::*;
(
  input  logic                                    clock,
  input  logic                                    reset,

  // BANK INCREMENTS
  input  logic [BANKS-1:0]                        inc_valid,
  input  logic [BANKS-1:0]                        inc_retire,
  input  logic [BANKS-1:0][FILLS_WIDTH-1:0]       inc_fills,
  input  logic [BANKS-1:0][CONTRACTS_WIDTH-1:0]   inc_contracts,
  input  logic [BANKS-1:0][PRODUCT_WIDTH-1:0]     inc_delta,

  // BANK RESULTS
  input  logic [BANKS-1:0]                        res_valid,
  input  logic [BANKS-1:0][2:0]                   res_kind,
  input  logic [BANKS-1:0][CLASS_WIDTH-1:0]       res_class,
  input  logic [BANKS-1:0][FILLS_WIDTH-1:0]       res_fills,
  input  logic [BANKS-1:0][CONTRACTS_WIDTH-1:0]   res_contracts,
  input  logic [BANKS-1:0][DELTA_WIDTH-1:0]       res_delta,
  input  logic [BANKS-1:0]                        res_saturated,
  input  logic [BANKS-1:0][FILLS_WIDTH-1:0]       res_old_fills,
  input  logic [BANKS-1:0][CONTRACTS_WIDTH-1:0]   res_old_contracts,
  input  logic [BANKS-1:0][DELTA_WIDTH-1:0]       res_old_delta,
  input  logic [BANKS-1:0]                        res_clear_all_last,
  input  logic [BANKS-1:0]                        rotation_busy,

  // LANES AND CONTROL
  input  logic [LANES-1:0]                        lane_gap,
  input  logic [LANES-1:0]                        gap_enable,
  input  logic                                    trip_arm,
  input  logic                                    trip_clear,

  // CONFIGURATION
  input  logic                                    cfg_write,
  input  logic [11:0]                             cfg_addr,
  input  logic [31:0]                             cfg_wdata,
  output logic [31:0]                             cfg_rdata,

  // TRIP
  output logic                                    trip_event,
  output logic [15:0]                             trip_number,
  output logic                                    tripped,
  output logic [3:0]                              trip_cause,

  // FIRM TOTALS
  output logic [FIRM_FILLS_WIDTH-1:0]             firm_fills,
  output logic [FIRM_CONTRACTS_WIDTH-1:0]         firm_contracts,
  output logic signed [FIRM_DELTA_WIDTH-1:0]      firm_delta,
  output logic                                    firm_saturated
);

  localparam int FIRM_LONG_WIDTH = 32;
  localparam int FIRM_SHORT_WIDTH = 32;

  // Sums of the four banks
  localparam int FILL_SUM_WIDTH = FILLS_WIDTH + 2;
  localparam int CONTRACT_SUM_WIDTH = CONTRACTS_WIDTH + 2;
  localparam int DELTA_SUM_WIDTH = PRODUCT_WIDTH + 2;

  // Pending retires plus cleared windows
  localparam int DECREMENT_FILLS_WIDTH = FIRM_FILLS_WIDTH + 1;
  localparam int DECREMENT_CONTRACTS_WIDTH = FIRM_CONTRACTS_WIDTH + 1;
  localparam int DECREMENT_DELTA_WIDTH = FIRM_DELTA_WIDTH + 1;

  // Firm totals before saturation, signed
  localparam int WIDE_FILLS_WIDTH = FIRM_FILLS_WIDTH + 3;
  localparam int WIDE_CONTRACTS_WIDTH = FIRM_CONTRACTS_WIDTH + 3;
  localparam int WIDE_DELTA_WIDTH = FIRM_DELTA_WIDTH + 3;

  localparam int CHECK_DELTA_WIDTH = DELTA_WIDTH + 1;
  localparam int FIRM_CHECK_WIDTH = FIRM_DELTA_WIDTH + 1;

  // LIMIT REGISTERS
  logic [CLASS_COUNT-1:0][FILLS_WIDTH-1:0]       class_fills_limit;
  logic [CLASS_COUNT-1:0][CONTRACTS_WIDTH-1:0]   class_contracts_limit;
  logic [CLASS_COUNT-1:0][LONG_LIMIT_WIDTH-1:0]  class_long_limit;
  logic [CLASS_COUNT-1:0][SHORT_LIMIT_WIDTH-1:0] class_short_limit;
  logic [FIRM_FILLS_WIDTH-1:0]                   firm_fills_limit;
  logic [FIRM_CONTRACTS_WIDTH-1:0]               firm_contracts_limit;
  logic [FIRM_LONG_WIDTH-1:0]                    firm_long_limit;
  logic [FIRM_SHORT_WIDTH-1:0]                   firm_short_limit;

  logic       firm_limit_hit;
  logic       class_limit_hit;
  logic [5:0] class_index;
  logic [1:0] limit_field;

  assign firm_limit_hit = cfg_addr[11:2] == ADDR_FIRM_LIMIT[11:2];
  assign class_index = cfg_addr[7:2];
  assign limit_field = cfg_addr[1:0];
  assign class_limit_hit = (cfg_addr[11:8] == ADDR_CLASS_LIMIT[11:8]) && (class_index < 6'(CLASS_COUNT));

  always_ff @(posedge clock) begin
    if (reset) begin
      firm_fills_limit <= '1;
      firm_contracts_limit <= '1;
      firm_long_limit <= '1;
      firm_short_limit <= '1;
    end else if (cfg_write && firm_limit_hit) begin
      case (limit_field)
        2'd0: firm_fills_limit <= cfg_wdata[FIRM_FILLS_WIDTH-1:0];
        2'd1: firm_contracts_limit <= cfg_wdata[FIRM_CONTRACTS_WIDTH-1:0];
        2'd2: firm_long_limit <= cfg_wdata[FIRM_LONG_WIDTH-1:0];
        default: firm_short_limit <= cfg_wdata[FIRM_SHORT_WIDTH-1:0];
      endcase
    end
  end

  for (genvar c = 0; c < CLASS_COUNT; c++) begin : g_class_limit
    logic selected;

    assign selected = cfg_write && class_limit_hit && (class_index == 6'(c));

    always_ff @(posedge clock) begin
      if (reset) begin
        class_fills_limit[c] <= '1;
        class_contracts_limit[c] <= '1;
        class_long_limit[c] <= '1;
        class_short_limit[c] <= '1;
      end else if (selected) begin
        case (limit_field)
          2'd0: class_fills_limit[c] <= cfg_wdata[FILLS_WIDTH-1:0];
          2'd1: class_contracts_limit[c] <= cfg_wdata[CONTRACTS_WIDTH-1:0];
          2'd2: class_long_limit[c] <= cfg_wdata[LONG_LIMIT_WIDTH-1:0];
          default: class_short_limit[c] <= cfg_wdata[SHORT_LIMIT_WIDTH-1:0];
        endcase
      end
    end
  end

  // REGISTER READ
  always_comb begin
    cfg_rdata = '0;
    if (firm_limit_hit) begin
      case (limit_field)
        2'd0: cfg_rdata = 32'(firm_fills_limit);
        2'd1: cfg_rdata = 32'(firm_contracts_limit);
        2'd2: cfg_rdata = firm_long_limit;
        default: cfg_rdata = firm_short_limit;
      endcase
    end
    for (int c = 0; c < CLASS_COUNT; c++) begin
      if (class_limit_hit && (class_index == 6'(c))) begin
        case (limit_field)
          2'd0: cfg_rdata = 32'(class_fills_limit[c]);
          2'd1: cfg_rdata = 32'(class_contracts_limit[c]);
          2'd2: cfg_rdata = 32'(class_long_limit[c]);
          default: cfg_rdata = 32'(class_short_limit[c]);
        endcase
      end
    end
  end

  // RESULTS REGISTERED, EDGE 8
  // The bank results are registered with their class before the limits are selected, so the wires from
  // the banks have a cycle of their own and the limit multiplexers sit next to the compares. The class is
  // registered one-hot, so that its decode stays out of the compare stage. A class of CLASS_COUNT or
  // above selects no limits and reads zero, as a binary select does.
  logic [BANKS-1:0]                      check_valid;
  logic [BANKS-1:0]                      check_saturated;
  logic [BANKS-1:0][CLASS_COUNT-1:0]     check_class_select;
  logic [BANKS-1:0][FILLS_WIDTH-1:0]     check_fills;
  logic [BANKS-1:0][CONTRACTS_WIDTH-1:0] check_contracts;
  logic [BANKS-1:0][DELTA_WIDTH-1:0]     check_delta;
  logic [BANKS-1:0]                      window_checked;

  // Windows are checked after FILL, RETIRE and CLASS. READ and CLEAR leave nothing new to check.
  for (genvar b = 0; b < BANKS; b++) begin : g_result
    assign window_checked[b] = res_valid[b]
        && (res_kind[b] == RES_FILL || res_kind[b] == RES_RETIRE || res_kind[b] == RES_CLASS);

    always_ff @(posedge clock) begin
      if (reset) begin
        check_valid[b] <= 1'b0;
        check_saturated[b] <= 1'b0;
      end else begin
        check_valid[b] <= window_checked[b];
        check_saturated[b] <= window_checked[b] && res_saturated[b];
      end
    end

    always_ff @(posedge clock) begin
      for (int c = 0; c < CLASS_COUNT; c++) begin
        check_class_select[b][c] <= res_class[b] == CLASS_WIDTH'(c);
      end
      check_fills[b] <= res_fills[b];
      check_contracts[b] <= res_contracts[b];
      check_delta[b] <= res_delta[b];
    end
  end

  // FIRM INCREMENTS SUMMED, EDGE 7
  logic [FILL_SUM_WIDTH-1:0]                added_fills;
  logic [CONTRACT_SUM_WIDTH-1:0]            added_contracts;
  logic signed [DELTA_SUM_WIDTH-1:0]        added_delta;
  logic [FILL_SUM_WIDTH-1:0]                retired_fills;
  logic [CONTRACT_SUM_WIDTH-1:0]            retired_contracts;
  logic signed [DELTA_SUM_WIDTH-1:0]        retired_delta;
  logic [FILL_SUM_WIDTH-1:0]                added_fills_next;
  logic [CONTRACT_SUM_WIDTH-1:0]            added_contracts_next;
  logic signed [DELTA_SUM_WIDTH-1:0]        added_delta_next;
  logic [FILL_SUM_WIDTH-1:0]                retired_fills_next;
  logic [CONTRACT_SUM_WIDTH-1:0]            retired_contracts_next;
  logic signed [DELTA_SUM_WIDTH-1:0]        retired_delta_next;

  // Increments are masked rather than chosen, so that each field of the four banks is one adder tree
  // with one carry network.
  logic [BANKS-1:0] inc_added;
  logic [BANKS-1:0] inc_retired;

  assign inc_added = inc_valid & ~inc_retire;
  assign inc_retired = inc_valid & inc_retire;

  always_comb begin
    added_fills_next = '0;
    added_contracts_next = '0;
    added_delta_next = '0;
    retired_fills_next = '0;
    retired_contracts_next = '0;
    retired_delta_next = '0;
    for (int b = 0; b < BANKS; b++) begin
      added_fills_next += FILL_SUM_WIDTH'(inc_fills[b] & {FILLS_WIDTH{inc_added[b]}});
      added_contracts_next += CONTRACT_SUM_WIDTH'(inc_contracts[b] & {CONTRACTS_WIDTH{inc_added[b]}});
      added_delta_next += DELTA_SUM_WIDTH'($signed(inc_delta[b] & {PRODUCT_WIDTH{inc_added[b]}}));
      retired_fills_next += FILL_SUM_WIDTH'(inc_fills[b] & {FILLS_WIDTH{inc_retired[b]}});
      retired_contracts_next += CONTRACT_SUM_WIDTH'(inc_contracts[b] & {CONTRACTS_WIDTH{inc_retired[b]}});
      retired_delta_next += DELTA_SUM_WIDTH'($signed(inc_delta[b] & {PRODUCT_WIDTH{inc_retired[b]}}));
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      added_fills <= '0;
      added_contracts <= '0;
      added_delta <= '0;
      retired_fills <= '0;
      retired_contracts <= '0;
      retired_delta <= '0;
    end else begin
      added_fills <= added_fills_next;
      added_contracts <= added_contracts_next;
      added_delta <= added_delta_next;
      retired_fills <= retired_fills_next;
      retired_contracts <= retired_contracts_next;
      retired_delta <= retired_delta_next;
    end
  end

  // END OF CLEAR ALL
  // Banks run CLEAR ALL in step. The totals restart when the last bank has sent its last entry.
  logic [BANKS-1:0] clear_all_seen;
  logic [BANKS-1:0] clear_all_last;
  logic             clear_all_done;

  assign clear_all_last = res_valid & res_clear_all_last;
  assign clear_all_done = &(clear_all_seen | clear_all_last);

  always_ff @(posedge clock) begin
    if (reset || clear_all_done) begin
      clear_all_seen <= '0;
    end else begin
      clear_all_seen <= clear_all_seen | clear_all_last;
    end
  end

  // PENDING RETIRES
  // Rotation decrements are held until every bank is idle for three cycles, so the last
  // increment of a rotation has passed the sum register before the pending value is applied.
  logic [2:0]                             rotation_idle;
  logic                                   pending_apply;
  logic [FIRM_FILLS_WIDTH-1:0]            pending_fills;
  logic [FIRM_CONTRACTS_WIDTH-1:0]        pending_contracts;
  logic signed [FIRM_DELTA_WIDTH-1:0]     pending_delta;
  logic [FIRM_FILLS_WIDTH-1:0]            pending_fills_held;
  logic [FIRM_CONTRACTS_WIDTH-1:0]        pending_contracts_held;
  logic signed [FIRM_DELTA_WIDTH-1:0]     pending_delta_held;

  assign rotation_idle[0] = ~|rotation_busy;
  assign pending_apply = &rotation_idle;
  assign pending_fills_held = pending_apply ? '0 : pending_fills;
  assign pending_contracts_held = pending_apply ? '0 : pending_contracts;
  assign pending_delta_held = pending_apply ? '0 : pending_delta;

  always_ff @(posedge clock) begin
    if (reset) begin
      rotation_idle[2:1] <= '0;
    end else begin
      rotation_idle[2:1] <= rotation_idle[1:0];
    end
  end

  always_ff @(posedge clock) begin
    if (reset || clear_all_done) begin
      pending_fills <= '0;
      pending_contracts <= '0;
      pending_delta <= '0;
    end else begin
      pending_fills <= pending_fills_held + FIRM_FILLS_WIDTH'(retired_fills);
      pending_contracts <= pending_contracts_held + FIRM_CONTRACTS_WIDTH'(retired_contracts);
      pending_delta <= pending_delta_held + FIRM_DELTA_WIDTH'(retired_delta);
    end
  end

  // DECREMENT REGISTER
  // The old windows of CLEAR and, once the banks are idle, the pending retires are masked into one adder
  // tree, so that the select on the result kind meets the tree at its leaves.
  logic [BANKS-1:0]                         res_cleared;
  logic [DECREMENT_FILLS_WIDTH-1:0]         decrement_fills;
  logic [DECREMENT_CONTRACTS_WIDTH-1:0]     decrement_contracts;
  logic signed [DECREMENT_DELTA_WIDTH-1:0]  decrement_delta;
  logic [DECREMENT_FILLS_WIDTH-1:0]         decrement_fills_next;
  logic [DECREMENT_CONTRACTS_WIDTH-1:0]     decrement_contracts_next;
  logic signed [DECREMENT_DELTA_WIDTH-1:0]  decrement_delta_next;

  for (genvar b = 0; b < BANKS; b++) begin : g_cleared
    assign res_cleared[b] = res_valid[b] && res_kind[b] == RES_CLEAR;
  end

  always_comb begin
    decrement_fills_next = DECREMENT_FILLS_WIDTH'(pending_fills & {FIRM_FILLS_WIDTH{pending_apply}});
    decrement_contracts_next =
        DECREMENT_CONTRACTS_WIDTH'(pending_contracts & {FIRM_CONTRACTS_WIDTH{pending_apply}});
    decrement_delta_next = DECREMENT_DELTA_WIDTH'($signed(pending_delta & {FIRM_DELTA_WIDTH{pending_apply}}));
    for (int b = 0; b < BANKS; b++) begin
      decrement_fills_next += DECREMENT_FILLS_WIDTH'(res_old_fills[b] & {FILLS_WIDTH{res_cleared[b]}});
      decrement_contracts_next +=
          DECREMENT_CONTRACTS_WIDTH'(res_old_contracts[b] & {CONTRACTS_WIDTH{res_cleared[b]}});
      decrement_delta_next +=
          DECREMENT_DELTA_WIDTH'($signed(res_old_delta[b] & {DELTA_WIDTH{res_cleared[b]}}));
    end
  end

  always_ff @(posedge clock) begin
    if (reset || clear_all_done) begin
      decrement_fills <= '0;
      decrement_contracts <= '0;
      decrement_delta <= '0;
    end else begin
      decrement_fills <= decrement_fills_next;
      decrement_contracts <= decrement_contracts_next;
      decrement_delta <= decrement_delta_next;
    end
  end

  // FIRM TOTALS, EDGE 8
  logic signed [WIDE_FILLS_WIDTH-1:0]     wide_fills;
  logic signed [WIDE_CONTRACTS_WIDTH-1:0] wide_contracts;
  logic signed [WIDE_DELTA_WIDTH-1:0]     wide_delta;
  logic [FIRM_FILLS_WIDTH-1:0]            sum_fills;
  logic [FIRM_CONTRACTS_WIDTH-1:0]        sum_contracts;
  logic signed [FIRM_DELTA_WIDTH-1:0]     sum_delta;
  logic [2:0]                             sum_clipped;
  logic                                   firm_clipped;
  logic                                   window_saturated;

  localparam logic signed [WIDE_DELTA_WIDTH-1:0] WIDE_DELTA_MAX =
      WIDE_DELTA_WIDTH'({1'b0, {(FIRM_DELTA_WIDTH-1){1'b1}}});
  localparam logic signed [WIDE_DELTA_WIDTH-1:0] WIDE_DELTA_MIN = -WIDE_DELTA_MAX - 1;

  assign wide_fills = $signed(WIDE_FILLS_WIDTH'(firm_fills)) + $signed(WIDE_FILLS_WIDTH'(added_fills))
      - $signed(WIDE_FILLS_WIDTH'(decrement_fills));
  assign wide_contracts = $signed(WIDE_CONTRACTS_WIDTH'(firm_contracts))
      + $signed(WIDE_CONTRACTS_WIDTH'(added_contracts)) - $signed(WIDE_CONTRACTS_WIDTH'(decrement_contracts));
  assign wide_delta = WIDE_DELTA_WIDTH'(firm_delta) + WIDE_DELTA_WIDTH'(added_delta)
      - WIDE_DELTA_WIDTH'(decrement_delta);

  // Saturate each total to its field
  always_comb begin
    sum_clipped = '0;
    if (wide_fills < 0) begin
      sum_fills = '0;
      sum_clipped[0] = 1'b1;
    end else if (wide_fills[WIDE_FILLS_WIDTH-2:FIRM_FILLS_WIDTH] != '0) begin
      sum_fills = '1;
      sum_clipped[0] = 1'b1;
    end else begin
      sum_fills = wide_fills[FIRM_FILLS_WIDTH-1:0];
    end

    if (wide_contracts < 0) begin
      sum_contracts = '0;
      sum_clipped[1] = 1'b1;
    end else if (wide_contracts[WIDE_CONTRACTS_WIDTH-2:FIRM_CONTRACTS_WIDTH] != '0) begin
      sum_contracts = '1;
      sum_clipped[1] = 1'b1;
    end else begin
      sum_contracts = wide_contracts[FIRM_CONTRACTS_WIDTH-1:0];
    end

    if (wide_delta > WIDE_DELTA_MAX) begin
      sum_delta = WIDE_DELTA_MAX[FIRM_DELTA_WIDTH-1:0];
      sum_clipped[2] = 1'b1;
    end else if (wide_delta < WIDE_DELTA_MIN) begin
      sum_delta = WIDE_DELTA_MIN[FIRM_DELTA_WIDTH-1:0];
      sum_clipped[2] = 1'b1;
    end else begin
      sum_delta = wide_delta[FIRM_DELTA_WIDTH-1:0];
    end
  end

  assign window_saturated = |(window_checked & res_saturated);

  always_ff @(posedge clock) begin
    if (reset) begin
      firm_fills <= '0;
      firm_contracts <= '0;
      firm_delta <= '0;
      firm_saturated <= 1'b0;
      firm_clipped <= 1'b0;
    end else if (clear_all_done) begin
      firm_fills <= FIRM_FILLS_WIDTH'(added_fills);
      firm_contracts <= FIRM_CONTRACTS_WIDTH'(added_contracts);
      firm_delta <= FIRM_DELTA_WIDTH'(added_delta);
      firm_saturated <= 1'b0;
      firm_clipped <= 1'b0;
    end else begin
      firm_fills <= sum_fills;
      firm_contracts <= sum_contracts;
      firm_delta <= sum_delta;
      firm_saturated <= firm_saturated | window_saturated | (|sum_clipped);
      firm_clipped <= |sum_clipped;
    end
  end

  // LIMITS SELECTED AND COMPARED, EDGE 9
  // Each compare has its own cause register, and they are ORed in the trip stage, which has time to
  // spare. The wide class compares are cut in halves, so that no carry chain spans the word. A short
  // check, the negated delta above the limit, is taken as the delta not above the inverted limit, and
  // the firm one as the sign of the delta plus the limit, so that no negation comes first.
  logic [BANKS-1:0][3:0] class_over;          // short, long, contracts, fills
  logic [3:0]            firm_over;
  logic [BANKS-1:0][3:0] class_causes;
  logic [3:0]            firm_causes;
  logic                  saturation_cause;
  logic                  gap_cause;

  localparam int CONTRACTS_LOWER_WIDTH = CONTRACTS_WIDTH / 2;
  localparam int DELTA_LOWER_WIDTH = CHECK_DELTA_WIDTH / 2;

  function automatic logic contracts_greater(input logic [CONTRACTS_WIDTH-1:0] value,
                                             input logic [CONTRACTS_WIDTH-1:0] limit);
    logic [CONTRACTS_WIDTH-CONTRACTS_LOWER_WIDTH-1:0] value_upper;
    logic [CONTRACTS_WIDTH-CONTRACTS_LOWER_WIDTH-1:0] limit_upper;
    value_upper = value[CONTRACTS_WIDTH-1:CONTRACTS_LOWER_WIDTH];
    limit_upper = limit[CONTRACTS_WIDTH-1:CONTRACTS_LOWER_WIDTH];
    return value_upper > limit_upper
        || (value_upper == limit_upper
         && value[CONTRACTS_LOWER_WIDTH-1:0] > limit[CONTRACTS_LOWER_WIDTH-1:0]);
  endfunction

  function automatic logic delta_greater(input logic signed [CHECK_DELTA_WIDTH-1:0] value,
                                         input logic signed [CHECK_DELTA_WIDTH-1:0] limit);
    logic signed [CHECK_DELTA_WIDTH-DELTA_LOWER_WIDTH-1:0] value_upper;
    logic signed [CHECK_DELTA_WIDTH-DELTA_LOWER_WIDTH-1:0] limit_upper;
    value_upper = value[CHECK_DELTA_WIDTH-1:DELTA_LOWER_WIDTH];
    limit_upper = limit[CHECK_DELTA_WIDTH-1:DELTA_LOWER_WIDTH];
    return value_upper > limit_upper
        || (value_upper == limit_upper
         && value[DELTA_LOWER_WIDTH-1:0] > limit[DELTA_LOWER_WIDTH-1:0]);
  endfunction

  for (genvar b = 0; b < BANKS; b++) begin : g_class_compare
    logic [FILLS_WIDTH-1:0]              fills_limit;
    logic [CONTRACTS_WIDTH-1:0]          contracts_limit;
    logic [LONG_LIMIT_WIDTH-1:0]         long_limit;
    logic [SHORT_LIMIT_WIDTH-1:0]        short_limit;
    logic signed [CHECK_DELTA_WIDTH-1:0] delta;

    always_comb begin
      fills_limit = '0;
      contracts_limit = '0;
      long_limit = '0;
      short_limit = '0;
      for (int c = 0; c < CLASS_COUNT; c++) begin
        fills_limit |= class_fills_limit[c] & {FILLS_WIDTH{check_class_select[b][c]}};
        contracts_limit |= class_contracts_limit[c] & {CONTRACTS_WIDTH{check_class_select[b][c]}};
        long_limit |= class_long_limit[c] & {LONG_LIMIT_WIDTH{check_class_select[b][c]}};
        short_limit |= class_short_limit[c] & {SHORT_LIMIT_WIDTH{check_class_select[b][c]}};
      end
    end

    assign delta = CHECK_DELTA_WIDTH'($signed(check_delta[b]));
    assign class_over[b][0] = check_valid[b] && check_fills[b] > fills_limit;
    assign class_over[b][1] = check_valid[b] && contracts_greater(check_contracts[b], contracts_limit);
    assign class_over[b][2] = check_valid[b] && delta_greater(delta, CHECK_DELTA_WIDTH'(long_limit));
    assign class_over[b][3] = check_valid[b] && !delta_greater(delta, ~CHECK_DELTA_WIDTH'(short_limit));
  end

  logic signed [FIRM_CHECK_WIDTH-1:0] firm_check_delta;
  logic signed [FIRM_CHECK_WIDTH-1:0] firm_short_sum;

  assign firm_check_delta = FIRM_CHECK_WIDTH'(firm_delta);
  assign firm_short_sum = firm_check_delta + $signed(FIRM_CHECK_WIDTH'(firm_short_limit));
  assign firm_over[0] = firm_fills > firm_fills_limit;
  assign firm_over[1] = firm_contracts > firm_contracts_limit;
  assign firm_over[2] = firm_check_delta > $signed(FIRM_CHECK_WIDTH'(firm_long_limit));
  assign firm_over[3] = firm_short_sum < 0;

  always_ff @(posedge clock) begin
    if (reset) begin
      class_causes <= '0;
      firm_causes <= '0;
      saturation_cause <= 1'b0;
      gap_cause <= 1'b0;
    end else begin
      class_causes <= class_over;
      firm_causes <= firm_over;
      saturation_cause <= (|check_saturated) || firm_clipped;
      gap_cause <= |(lane_gap & gap_enable);
    end
  end

  // TRIP REGISTER, EDGE 10
  logic [3:0] cause;
  logic       new_trip;

  assign cause = {gap_cause, saturation_cause, |firm_causes, |class_causes} & {4{trip_arm}};
  assign new_trip = (|cause) && (!tripped || trip_clear);

  always_ff @(posedge clock) begin
    if (reset) begin
      tripped <= 1'b0;
      trip_cause <= '0;
      trip_event <= 1'b0;
      trip_number <= '0;
    end else begin
      tripped <= (|cause) || (tripped && !trip_clear);
      trip_cause <= cause | (trip_clear ? 4'b0000 : trip_cause);
      trip_event <= new_trip;
      trip_number <= trip_number + 16'(new_trip);
    end
  end

endmodule
