// Ledger bank holding the window, open and closed buckets of 64 underlyings.
module ledger_bank
  import zuera_rg_pkg::*;
(
  input  logic clock,
  input  logic reset,
  input  logic test_mode,

  // FILLS
  input  logic fill_valid,
  input  bank_fill_t fill,
  output logic fill_ready,

  // REGISTER OPS
  input  logic op_valid,
  input  logic [1:0] op_kind,
  input  logic [5:0] op_entry,
  input  logic [2:0] op_word,
  input  logic [CLASS_WIDTH-1:0] op_class,
  output logic op_ready,
  output logic op_done,
  output logic [63:0] op_rdata,
  output logic init_done,

  // ROTATION
  input  logic rotate_start,
  output logic rotation_busy,

  // INCREMENTS
  output logic inc_valid,
  output logic inc_retire,
  output logic [FILLS_WIDTH-1:0] inc_fills,
  output logic [CONTRACTS_WIDTH-1:0] inc_contracts,
  output logic [PRODUCT_WIDTH-1:0] inc_delta,

  // RESULTS
  output logic res_valid,
  output logic [2:0] res_kind,
  output logic [CLASS_WIDTH-1:0] res_class,
  output logic [FILLS_WIDTH-1:0] res_fills,
  output logic [CONTRACTS_WIDTH-1:0] res_contracts,
  output logic [DELTA_WIDTH-1:0] res_delta,
  output logic res_saturated,
  output logic [FILLS_WIDTH-1:0] res_old_fills,
  output logic [CONTRACTS_WIDTH-1:0] res_old_contracts,
  output logic [DELTA_WIDTH-1:0] res_old_delta,
  output logic res_clear_all_last
);

  typedef struct packed {
    logic [CLASS_WIDTH-1:0] class_code;
    logic [FILLS_WIDTH-1:0] fills;
    logic [CONTRACTS_WIDTH-1:0] contracts;
    logic [DELTA_WIDTH-1:0] delta;
  } word_t;

  localparam logic [FILLS_WIDTH-1:0] FILLS_MAX = '1;
  localparam logic [CONTRACTS_WIDTH-1:0] CONTRACTS_MAX = '1;
  localparam logic [DELTA_WIDTH-1:0] DELTA_MAX = {1'b0, {(DELTA_WIDTH - 1){1'b1}}};
  localparam logic [DELTA_WIDTH-1:0] DELTA_MIN = {1'b1, {(DELTA_WIDTH - 1){1'b0}}};
  localparam logic [2:0] KIND_INIT = 3'd7;    // zeroing after reset, never shown on the results

  // ISSUE STAGE
  logic init_active;
  logic init_active_next;
  logic clear_all_active;
  logic clear_all_active_next;
  logic [5:0] sequence_entry;
  logic [5:0] sequence_entry_next;
  logic sequence_last;
  logic closed_read;
  logic op_take;
  logic op_pending;
  logic [1:0] pending_kind;
  logic [5:0] pending_entry;
  logic [2:0] pending_word;
  logic [CLASS_WIDTH-1:0] pending_class;
  logic clear_all_start;
  logic sequence_op;
  logic issue_register;
  logic issue_register_next;
  logic issue_retire;                   // flop, decided a cycle ahead
  logic issue_retire_next;
  logic issue_fill;
  logic issue_valid;                    // flop, decided a cycle ahead
  logic issue_clear;
  logic issue_last;
  logic [2:0] issue_kind;
  logic [5:0] issue_entry;
  logic [1:0] issue_slot;
  logic closed_read_next;
  logic closing_next;
  logic [1:0] retire_in_flight;          // RETIRE issued one and two cycles ago
  logic [7:0] last_retire_address;
  logic closed_read_wait;
  logic slot_valid;
  logic head_valid;
  logic head_valid_next;
  logic [5:0] head_entry;
  logic [15:0] head_contracts;
  logic [7:0] head_negative;
  logic [7:0] head_one;
  logic [7:0] head_two;
  logic retire_request;
  logic retire_request_next;
  logic [5:0] retire_entry;
  logic [5:0] retire_entry_next;
  logic [1:0] retire_slot;
  logic [1:0] retire_slot_next;
  logic retire_last;
  logic rotation_last_presented;

  // STAGE 1, ADDRESS TAKEN BY THE MEMORIES
  logic s1_valid;
  logic [2:0] s1_kind;
  logic [5:0] s1_entry;
  logic s1_last;
  logic [1:0] s1_slot;
  logic s1_slot_valid;
  logic s1_word_closed;
  logic s1_word_open;
  logic [CLASS_WIDTH-1:0] s1_class;
  logic [15:0] s1_contracts;
  logic s1_fill;
  logic s1_retire;
  logic s1_clear;
  logic signed [PRODUCT_WIDTH-1:0] product;
  logic signed [28:0] product_clamped;
  word_t closed_word;
  logic hit_s2;
  logic hit_s3;
  logic hit_delay1;
  logic take_result;
  logic take_delay;
  logic take_read;

  // STAGE 2, FORWARD VALUES AND INCREMENTS
  logic s2_valid;
  logic [2:0] s2_kind;
  logic [5:0] s2_entry;
  logic [1:0] s2_slot;
  logic [CLASS_WIDTH-1:0] s2_class;
  logic [CLASS_WIDTH-1:0] s2_closed_class;
  logic s2_fill;
  logic s2_clear;
  logic s2_keep_open;
  logic s2_set_class;
  logic s2_zero_class;
  logic s2_write;
  logic s2_closing;
  logic s2_op_done;
  logic s2_result;
  logic s2_clear_all_last;
  logic s2_init_last;
  logic s2_rotation_last;
  logic s2_aux_window;
  logic s2_aux_open;
  logic s2_aux_closed;
  word_t s2_older_window;               // forward value of the older ops or the read word
  word_t s2_older_open;
  logic signed [11:0] addend_fills;
  logic signed [20:0] addend_contracts;
  logic signed [28:0] addend_delta;
  logic addend_carry;                   // carry into the window adders
  logic select_result;
  logic select_result_open;
  logic select_older_window;
  logic select_older_open;

  // STAGE 3, RESULT REGISTERS
  logic s3_valid;
  logic [2:0] s3_kind;
  logic [5:0] s3_entry;
  logic [1:0] s3_slot;
  logic s3_write;
  logic s3_closing;
  logic s3_init_last;
  word_t s3_window;
  word_t s3_open;
  word_t s3_aux;
  word_t open_write_data;
  logic delay1_valid;
  logic [5:0] delay1_entry;
  word_t delay1_window;
  word_t delay1_open;

  // UPDATE
  word_t forward_window;
  word_t forward_open;
  word_t window_next;
  word_t open_next;
  word_t aux_next;
  logic [13:0] window_fills_carried;
  logic [22:0] window_contracts_carried;
  logic [30:0] window_delta_carried;
  logic [12:0] window_fills_sum;
  logic [12:0] open_fills_sum;
  logic [21:0] window_contracts_sum;
  logic [21:0] open_contracts_sum;
  logic [29:0] window_delta_sum;
  logic [29:0] open_delta_sum;
  logic window_delta_over;
  logic window_delta_under;
  logic open_delta_over;
  logic open_delta_under;
  logic open_reach_max;
  logic open_reach_min;
  logic open_low_ones;
  logic open_low_zero;
  logic window_fills_at_max;
  logic window_contracts_at_max;
  logic window_delta_at_max;
  logic window_delta_at_min;
  logic window_delta_held;
  logic fills_saturated;
  logic contracts_saturated;
  logic delta_saturated;
  logic window_saturated_next;

  // MEMORIES
  word_t window_read_data;
  word_t open_read_data;
  word_t closed_read_data;
  logic closed_enable;                  // flop, decided a cycle ahead
  logic [7:0] closed_address;           // flop, decided a cycle ahead
  logic [7:0] closed_issue_address;     // slot and entry of an issuing RETIRE or closed READ

  // INITIALIZATION AND CLEAR ALL SEQUENCE
  // Both walk the 64 entries in consecutive cycles, so they share one entry counter. The arbiter also
  // reads the next state.
  assign sequence_last = sequence_entry == 6'd63;
  assign clear_all_start = op_pending && pending_kind == OP_CLEAR_ALL;
  assign sequence_op = init_active || clear_all_active || clear_all_start;

  always_comb begin
    init_active_next = init_active;
    clear_all_active_next = clear_all_active;
    sequence_entry_next = sequence_entry;
    if (init_active) begin
      init_active_next = !sequence_last;
      sequence_entry_next = sequence_entry + 6'd1;
    end
    else if (clear_all_active || clear_all_start) begin
      clear_all_active_next = !sequence_last;
      sequence_entry_next = sequence_entry + 6'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      init_active <= 1'b1;
      clear_all_active <= 1'b0;
      sequence_entry <= 6'd0;
    end
    else begin
      init_active <= init_active_next;
      clear_all_active <= clear_all_active_next;
      sequence_entry <= sequence_entry_next;
    end
  end

  // REGISTER OP ACCEPTANCE
  // An accepted op is registered here and issued in the next cycle, ahead of all but initialization,
  // so the wires from the register file end at flops. A closed-word READ, which would issue in the next
  // cycle, waits while a RETIRE of the same slot and entry issues now or issued in the last cycle,
  // since its write would come after the read. It also waits when a RETIRE issued two cycles ago,
  // which then holds the single port for its write.
  assign closed_read = op_kind == OP_READ && op_word[2];
  assign closed_read_wait = retire_in_flight[1]
    || (retire_in_flight[0] && {op_word[1:0], op_entry} == last_retire_address)
    || (retire_request && {op_word[1:0], op_entry} == {retire_slot, retire_entry});
  assign op_ready = init_done && !op_pending && !clear_all_active && !(closed_read && closed_read_wait);
  assign op_take = op_valid && op_ready;

  always_ff @(posedge clock) begin
    if (reset) begin
      op_pending <= 1'b0;
    end
    else begin
      op_pending <= op_take;
    end
  end

  always_ff @(posedge clock) begin
    if (op_take) begin
      pending_kind <= op_kind;
      pending_entry <= op_entry;
      pending_word <= op_word;
      pending_class <= op_class;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      retire_in_flight <= 2'd0;
    end
    else begin
      retire_in_flight <= {retire_in_flight[0], issue_retire};
    end
  end

  always_ff @(posedge clock) begin
    if (issue_retire) begin
      last_retire_address <= {retire_slot, retire_entry};
    end
  end

  // ARBITER
  // Initialization first, then register ops, RETIRE and FILL.
  assign issue_register = !init_active && (clear_all_active || op_pending);
  assign issue_fill = !init_active && !issue_register && !retire_request && head_valid;
  assign issue_clear = sequence_op || (issue_register && pending_kind == OP_CLEAR);
  assign issue_slot = issue_retire ? retire_slot : pending_word[1:0];
  assign issue_last = sequence_op ? sequence_last : retire_last;

  // ISSUE DECIDED A CYCLE AHEAD
  // RETIRE issue, the read enable of the window and open memories, and the closed-bucket enable and
  // address are registered from the next state of their requests. Each macro enable, which is also
  // its clock gate's enable, then comes straight from a flop. An op taken now issues in the next
  // cycle, because ops are taken only after initialization and outside CLEAR ALL.
  assign issue_register_next = !init_active_next && (clear_all_active_next || op_take);
  assign issue_retire_next = !init_active_next && !issue_register_next && retire_request_next;
  assign closed_read_next = op_take && closed_read;
  assign closing_next = s2_valid && s2_closing;

  always_ff @(posedge clock) begin
    if (reset) begin
      issue_valid <= 1'b1;
      issue_retire <= 1'b0;
      closed_enable <= 1'b0;
    end
    else begin
      issue_valid <= init_active_next || issue_register_next || retire_request_next || head_valid_next;
      issue_retire <= issue_retire_next;
      closed_enable <= closing_next || issue_retire_next || closed_read_next;
    end
  end

  always_ff @(posedge clock) begin
    if (closing_next) begin
      closed_address <= {s2_slot, s2_entry};
    end
    else if (issue_retire_next) begin
      closed_address <= {retire_slot_next, retire_entry_next};
    end
    else begin
      closed_address <= {op_word[1:0], op_entry};
    end
  end

  always_ff @(posedge clock) begin
    if (issue_retire_next) begin
      closed_issue_address <= {retire_slot_next, retire_entry_next};
    end
    else begin
      closed_issue_address <= {op_word[1:0], op_entry};
    end
  end

  always_comb begin
    if (init_active) begin
      issue_kind = KIND_INIT;
    end
    else if (clear_all_active || clear_all_start) begin
      issue_kind = RES_CLEAR_ALL;
    end
    else if (issue_register) begin
      case (pending_kind)
        OP_READ: issue_kind = RES_READ;
        OP_CLASS: issue_kind = RES_CLASS;
        default: issue_kind = RES_CLEAR;
      endcase
    end
    else if (issue_retire) begin
      issue_kind = RES_RETIRE;
    end
    else begin
      issue_kind = RES_FILL;
    end
  end

  always_comb begin
    if (sequence_op) begin
      issue_entry = sequence_entry;
    end
    else if (issue_register) begin
      issue_entry = pending_entry;
    end
    else if (issue_retire) begin
      issue_entry = retire_entry;
    end
    else begin
      issue_entry = head_entry;
    end
  end

  // FILL QUEUE
  bank_fill_queue u_fill_queue (
    .clock(clock),
    .reset(reset),
    .enable(!init_active),
    .fill_valid(fill_valid),
    .fill(fill),
    .fill_ready(fill_ready),
    .head_valid(head_valid),
    .head_valid_next(head_valid_next),
    .head_entry(head_entry),
    .head_contracts(head_contracts),
    .head_negative(head_negative),
    .head_one(head_one),
    .head_two(head_two),
    .take(issue_fill)
  );

  // ROTATION SWEEP
  bank_sweep u_sweep (
    .clock(clock),
    .reset(reset),
    .rotate_start(rotate_start),
    .retire_taken(issue_retire),
    .last_presented(rotation_last_presented),
    .retire_request(retire_request),
    .retire_entry(retire_entry),
    .retire_slot(retire_slot),
    .retire_last(retire_last),
    .retire_request_next(retire_request_next),
    .retire_entry_next(retire_entry_next),
    .retire_slot_next(retire_slot_next),
    .rotation_busy(rotation_busy)
  );

  // CLOSED SLOT VALID BITS
  // Read and changed at issue, so they follow op order. Only RETIRE and closed READ use the bit
  // read, so the read takes their address, decided a cycle ahead, in a flop of its own.
  bank_slot_valid u_slot_valid (
    .clock(clock),
    .reset(reset),
    .read_entry(closed_issue_address[5:0]),
    .read_slot(closed_issue_address[7:6]),
    .read_valid(slot_valid),
    .change_entry(issue_entry),
    .change_slot(issue_slot),
    .set(issue_retire),
    .clear(issue_clear)
  );

  // MULTIPLIER
  bank_multiplier u_multiplier (
    .clock(clock),
    .contracts(head_contracts),
    .digit_negative(head_negative),
    .digit_one(head_one),
    .digit_two(head_two),
    .product(product)
  );

  // MEMORIES
  // Window and open words are read at issue and written from the result registers one cycle later.
  // The closed buckets share the single port between the read at issue and the write from the result
  // registers, which the RETIRE spacing and the closed-read wait keep apart.
  ram_1r1w_64x64 u_window_ram (
    .clock(clock),
    .test_enable(test_mode),
    .read_enable(issue_valid),
    .read_address(issue_entry),
    .read_data(window_read_data),
    .write_enable(s3_write),
    .write_address(s3_entry),
    .write_data(s3_window)
  );

  ram_1r1w_64x64 u_open_ram (
    .clock(clock),
    .test_enable(test_mode),
    .read_enable(issue_valid),
    .read_address(issue_entry),
    .read_data(open_read_data),
    .write_enable(s3_write),
    .write_address(s3_entry),
    .write_data(open_write_data)
  );

  ram_sp_256x64 u_closed_ram (
    .clock(clock),
    .test_enable(test_mode),
    .enable(closed_enable),
    .write_enable(s3_closing),
    .address(closed_address),
    .write_data(s3_open),
    .read_data(closed_read_data)
  );

  // STAGE 1
  always_ff @(posedge clock) begin
    if (reset) begin
      s1_valid <= 1'b0;
    end
    else begin
      s1_valid <= issue_valid;
    end
  end

  always_ff @(posedge clock) begin
    s1_kind <= issue_kind;
    s1_entry <= issue_entry;
    s1_last <= issue_last;
    s1_slot <= issue_slot;
    s1_slot_valid <= slot_valid;
    s1_word_closed <= pending_word[2];
    s1_word_open <= pending_word[0];
    s1_class <= pending_class;
    s1_contracts <= head_contracts;
  end

  assign s1_fill = s1_kind == RES_FILL;
  assign s1_retire = s1_kind == RES_RETIRE;
  assign s1_clear = s1_kind == RES_CLEAR || s1_kind == RES_CLEAR_ALL || s1_kind == KIND_INIT;

  // FORWARD SELECT
  // The entry is compared one stage early with the three ops ahead, and the newest match wins. The op
  // just ahead will be in the result register when this op updates, so that choice is registered as a
  // select. The two older ops are now in the result and delay registers, so their word, or else the
  // read word, is chosen in this stage and registered, and the update picks between two words only.
  assign hit_s2 = s2_valid && s2_entry == s1_entry;
  assign hit_s3 = s3_valid && s3_entry == s1_entry;
  assign hit_delay1 = delay1_valid && delay1_entry == s1_entry;
  assign take_result = hit_s3;
  assign take_delay = !hit_s3 && hit_delay1;
  assign take_read = !hit_s3 && !hit_delay1;

  always_ff @(posedge clock) begin
    select_result <= hit_s2;
    select_result_open <= hit_s2 && s2_kind != RES_RETIRE;
    select_older_window <= !hit_s2;
    select_older_open <= !hit_s2;
  end

  // INCREMENTS
  // An invalid closed slot reads as zero, so RETIRE subtracts nothing for it.
  assign closed_word = s1_slot_valid ? closed_read_data : '0;

  always_ff @(posedge clock) begin
    if (reset) begin
      inc_valid <= 1'b0;
    end
    else begin
      inc_valid <= s1_valid && (s1_fill || s1_retire);
    end
  end

  always_ff @(posedge clock) begin
    inc_retire <= s1_retire;
    if (s1_fill) begin
      inc_fills <= FILLS_WIDTH'(1);
      inc_contracts <= CONTRACTS_WIDTH'(s1_contracts);
      inc_delta <= product;
    end
    else begin
      inc_fills <= closed_word.fills;
      inc_contracts <= closed_word.contracts;
      inc_delta <= {{(PRODUCT_WIDTH - DELTA_WIDTH){closed_word.delta[DELTA_WIDTH-1]}}, closed_word.delta};
    end
    s2_closed_class <= closed_word.class_code;
  end

  // ADDENDS
  // The adders get the increment with its sign applied, zero for ops that add nothing. RETIRE gives the
  // ones' complement of the closed bucket and a carry into the window adders, so that no negation
  // follows the closed read data. The product is clamped to 29 bits, which leaves every saturated sum
  // as it was and keeps the adders narrow.
  always_comb begin
    if (!product[31] && product[30:28] != 3'b000) begin
      product_clamped = 29'sd268435455;
    end
    else if (product[31] && product[30:28] != 3'b111) begin
      product_clamped = -29'sd268435456;
    end
    else begin
      product_clamped = product[28:0];
    end
  end

  always_ff @(posedge clock) begin
    if (s1_fill) begin
      addend_fills <= 12'sd1;
      addend_contracts <= $signed({5'd0, s1_contracts});
      addend_delta <= product_clamped;
      addend_carry <= 1'b0;
    end
    else if (s1_retire) begin
      addend_fills <= ~$signed({1'b0, closed_word.fills});
      addend_contracts <= ~$signed({1'b0, closed_word.contracts});
      addend_delta <= ~$signed({closed_word.delta[DELTA_WIDTH-1], closed_word.delta});
      addend_carry <= 1'b1;
    end
    else begin
      addend_fills <= '0;
      addend_contracts <= '0;
      addend_delta <= '0;
      addend_carry <= 1'b0;
    end
  end

  // STAGE 2
  always_ff @(posedge clock) begin
    if (reset) begin
      s2_valid <= 1'b0;
    end
    else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clock) begin
    s2_kind <= s1_kind;
    s2_entry <= s1_entry;
    s2_slot <= s1_slot;
    s2_class <= s1_class;
    s2_fill <= s1_fill;
    s2_clear <= s1_clear;
    s2_keep_open <= s1_retire;
    s2_set_class <= s1_kind == RES_CLASS;
    s2_zero_class <= s1_kind == KIND_INIT;
    s2_write <= s1_kind != RES_READ;
    s2_closing <= s1_retire;
    s2_op_done <= s1_kind == RES_READ || s1_kind == RES_CLASS || s1_kind == RES_CLEAR
      || (s1_kind == RES_CLEAR_ALL && s1_last);
    s2_result <= s1_kind != KIND_INIT;
    s2_clear_all_last <= s1_kind == RES_CLEAR_ALL && s1_last;
    s2_init_last <= s1_kind == KIND_INIT && s1_last;
    s2_rotation_last <= s1_retire && s1_last;
    s2_aux_window <= s1_kind == RES_CLEAR || s1_kind == RES_CLEAR_ALL
      || (s1_kind == RES_READ && !s1_word_closed && !s1_word_open);
    s2_aux_open <= s1_kind == RES_READ && !s1_word_closed && s1_word_open;
    s2_aux_closed <= s1_kind == RES_READ && s1_word_closed;
  end

  // OLDER FORWARD VALUES
  always_ff @(posedge clock) begin
    s2_older_window <= ({64{take_result}} & s3_window)
      | ({64{take_delay}} & delay1_window)
      | ({64{take_read}} & window_read_data);
    s2_older_open <= ({64{take_result}} & open_write_data)
      | ({64{take_delay}} & delay1_open)
      | ({64{take_read}} & open_read_data);
  end

  assign rotation_last_presented = s2_valid && s2_rotation_last;

  // FORWARD MUX
  // A RETIRE leaves its old open word in the result register for the closed write, so the open
  // fields forwarded from there read as zero after a RETIRE.
  assign forward_window = ({64{select_result}} & s3_window) | ({64{select_older_window}} & s2_older_window);

  assign forward_open.class_code = ({CLASS_WIDTH{select_result}} & s3_open.class_code)
    | ({CLASS_WIDTH{select_older_open}} & s2_older_open.class_code);

  assign {forward_open.fills, forward_open.contracts, forward_open.delta} =
      ({59{select_result_open}} & {s3_open.fills, s3_open.contracts, s3_open.delta})
    | ({59{select_older_open}} & {s2_older_open.fills, s2_older_open.contracts, s2_older_open.delta});

  // SATURATING SUMS
  // The window adders take the carry through an extra low bit on both operands. The open sums are not
  // used by RETIRE, the only op with a carry.
  assign window_fills_carried = {2'b00, forward_window.fills, 1'b1} + {addend_fills[11], addend_fills, addend_carry};
  assign window_contracts_carried = {2'b00, forward_window.contracts, 1'b1}
    + {addend_contracts[20], addend_contracts, addend_carry};
  assign window_delta_carried = {{2{forward_window.delta[DELTA_WIDTH-1]}}, forward_window.delta, 1'b1}
    + {addend_delta[28], addend_delta, addend_carry};
  assign window_fills_sum = window_fills_carried[13:1];
  assign window_contracts_sum = window_contracts_carried[22:1];
  assign window_delta_sum = window_delta_carried[30:1];
  assign open_fills_sum = {2'b00, forward_open.fills} + {addend_fills[11], addend_fills};
  assign open_contracts_sum = {2'b00, forward_open.contracts} + {addend_contracts[20], addend_contracts};
  assign open_delta_sum = {{2{forward_open.delta[DELTA_WIDTH-1]}}, forward_open.delta}
    + {addend_delta[28], addend_delta};

  assign window_delta_over = !window_delta_sum[29] && window_delta_sum[28:27] != 2'b00;
  assign window_delta_under = window_delta_sum[29] && window_delta_sum[28:27] != 2'b11;
  assign open_delta_over = !open_delta_sum[29] && open_delta_sum[28:27] != 2'b00;
  assign open_delta_under = open_delta_sum[29] && open_delta_sum[28:27] != 2'b11;

  // EXACT SUMS
  // Whether the low bits of a sum equal a value is found from the operands, in parallel with the
  // adder. The value fixes the carry that each bit must receive, and each bit is checked against the
  // carry that the bit below then gives, so no carry chain is needed.
  function automatic logic sum_matches(input logic [27:0] left, input logic [27:0] right,
                                       input logic [27:0] value, input logic carry, input int width);
    logic [27:0] carries;
    logic [27:0] mask;
    carries = (left & right) | ((left | right) & ~value);
    mask = (28'd1 << width) - 28'd1;
    return (((left ^ right ^ value) ^ {carries[26:0], carry}) & mask) == 28'd0;
  endfunction

  assign open_low_ones = sum_matches(28'(forward_open.delta[26:0]), 28'(addend_delta[26:0]), '1, 1'b0, 27);
  assign open_low_zero = sum_matches(28'(forward_open.delta[26:0]), 28'(addend_delta[26:0]), '0, 1'b0, 27);
  assign window_fills_at_max = sum_matches(28'(forward_window.fills), 28'(addend_fills[10:0]), 28'(FILLS_MAX),
    addend_carry, FILLS_WIDTH);
  assign window_contracts_at_max = sum_matches(28'(forward_window.contracts), 28'(addend_contracts[19:0]),
    28'(CONTRACTS_MAX), addend_carry, CONTRACTS_WIDTH);
  assign window_delta_at_max = sum_matches(forward_window.delta, addend_delta[27:0], DELTA_MAX, addend_carry,
    DELTA_WIDTH);
  assign window_delta_at_min = sum_matches(forward_window.delta, addend_delta[27:0], DELTA_MIN, addend_carry,
    DELTA_WIDTH);

  // A field at its limit counts as saturated and stays there until cleared. An open delta that
  // reaches a limit takes the window's delta to the same limit, because the window can no longer be
  // kept equal to the sum of its buckets.
  assign open_reach_max = open_delta_over || (!open_delta_sum[29] && open_low_ones);
  assign open_reach_min = open_delta_under || (open_delta_sum[29] && open_low_zero);

  // WINDOW UPDATE
  always_comb begin
    if (s2_zero_class) begin
      window_next.class_code = '0;
    end
    else if (s2_set_class) begin
      window_next.class_code = s2_class;
    end
    else begin
      window_next.class_code = forward_window.class_code;
    end

    if (s2_clear) begin
      window_next.fills = '0;
    end
    else if (forward_window.fills == FILLS_MAX || (!window_fills_sum[12] && window_fills_sum[11])) begin
      window_next.fills = FILLS_MAX;
    end
    else if (window_fills_sum[12]) begin
      window_next.fills = '0;
    end
    else begin
      window_next.fills = window_fills_sum[10:0];
    end

    if (s2_clear) begin
      window_next.contracts = '0;
    end
    else if (forward_window.contracts == CONTRACTS_MAX || (!window_contracts_sum[21] && window_contracts_sum[20])) begin
      window_next.contracts = CONTRACTS_MAX;
    end
    else if (window_contracts_sum[21]) begin
      window_next.contracts = '0;
    end
    else begin
      window_next.contracts = window_contracts_sum[19:0];
    end

    if (s2_clear) begin
      window_next.delta = '0;
    end
    else if (window_delta_held) begin
      window_next.delta = forward_window.delta;
    end
    else if (s2_fill && open_reach_max) begin
      window_next.delta = DELTA_MAX;
    end
    else if (s2_fill && open_reach_min) begin
      window_next.delta = DELTA_MIN;
    end
    else if (window_delta_over) begin
      window_next.delta = DELTA_MAX;
    end
    else if (window_delta_under) begin
      window_next.delta = DELTA_MIN;
    end
    else begin
      window_next.delta = window_delta_sum[27:0];
    end
  end

  // OPEN UPDATE
  // RETIRE keeps the old open word in the result register, from which it is written to the closed slot.
  always_comb begin
    if (s2_zero_class) begin
      open_next.class_code = '0;
    end
    else if (s2_set_class) begin
      open_next.class_code = s2_class;
    end
    else begin
      open_next.class_code = forward_open.class_code;
    end

    if (s2_keep_open) begin
      open_next.fills = forward_open.fills;
    end
    else if (s2_clear) begin
      open_next.fills = '0;
    end
    else if (!open_fills_sum[12] && open_fills_sum[11]) begin
      open_next.fills = FILLS_MAX;
    end
    else if (open_fills_sum[12]) begin
      open_next.fills = '0;
    end
    else begin
      open_next.fills = open_fills_sum[10:0];
    end

    if (s2_keep_open) begin
      open_next.contracts = forward_open.contracts;
    end
    else if (s2_clear) begin
      open_next.contracts = '0;
    end
    else if (!open_contracts_sum[21] && open_contracts_sum[20]) begin
      open_next.contracts = CONTRACTS_MAX;
    end
    else if (open_contracts_sum[21]) begin
      open_next.contracts = '0;
    end
    else begin
      open_next.contracts = open_contracts_sum[19:0];
    end

    if (s2_keep_open) begin
      open_next.delta = forward_open.delta;
    end
    else if (s2_clear) begin
      open_next.delta = '0;
    end
    else if (forward_open.delta == DELTA_MAX || forward_open.delta == DELTA_MIN) begin
      open_next.delta = forward_open.delta;
    end
    else if (open_delta_over) begin
      open_next.delta = DELTA_MAX;
    end
    else if (open_delta_under) begin
      open_next.delta = DELTA_MIN;
    end
    else begin
      open_next.delta = open_delta_sum[27:0];
    end
  end

  // READ DATA AND OLD WINDOW
  // One register carries the READ word and the window before a CLEAR.
  always_comb begin
    if (s2_aux_window) begin
      aux_next = forward_window;
    end
    else if (s2_aux_open) begin
      aux_next = forward_open;
    end
    else if (s2_aux_closed) begin
      aux_next = {s2_closed_class, inc_fills, inc_contracts, inc_delta[DELTA_WIDTH-1:0]};
    end
    else begin
      aux_next = '0;
    end
  end

  // SATURATION OF THE NEW WINDOW
  // Taken field by field from the conditions of the window update rather than from its result, which
  // arrives last.
  assign window_delta_held = forward_window.delta == DELTA_MAX || forward_window.delta == DELTA_MIN;
  assign fills_saturated = forward_window.fills == FILLS_MAX
    || (!window_fills_sum[12] && (window_fills_sum[11] || window_fills_at_max));
  assign contracts_saturated = forward_window.contracts == CONTRACTS_MAX
    || (!window_contracts_sum[21] && (window_contracts_sum[20] || window_contracts_at_max));
  assign delta_saturated = window_delta_held
    || (s2_fill && (open_reach_max || open_reach_min))
    || window_delta_over
    || window_delta_under
    || window_delta_at_max
    || window_delta_at_min;
  assign window_saturated_next = !s2_clear && (fills_saturated || contracts_saturated || delta_saturated);

  // STAGE 3
  always_ff @(posedge clock) begin
    if (reset) begin
      s3_valid <= 1'b0;
      s3_write <= 1'b0;
      s3_closing <= 1'b0;
      s3_init_last <= 1'b0;
      res_valid <= 1'b0;
      res_clear_all_last <= 1'b0;
      op_done <= 1'b0;
    end
    else begin
      s3_valid <= s2_valid;
      s3_write <= s2_valid && s2_write;
      s3_closing <= s2_valid && s2_closing;
      s3_init_last <= s2_valid && s2_init_last;
      res_valid <= s2_valid && s2_result;
      res_clear_all_last <= s2_valid && s2_clear_all_last;
      op_done <= s2_valid && s2_op_done;
    end
  end

  always_ff @(posedge clock) begin
    s3_kind <= s2_kind;
    s3_entry <= s2_entry;
    s3_slot <= s2_slot;
    s3_window <= window_next;
    s3_open <= open_next;
    res_saturated <= window_saturated_next;
  end

  // The READ word and old window are loaded only by ops that report done, the only ones whose word is
  // read, so the register is clock-gated through fills. It holds its last word between them.
  always_ff @(posedge clock) begin
    if (s2_op_done) begin
      s3_aux <= aux_next;
    end
  end

  assign open_write_data = s3_closing ? {s3_open.class_code, 59'd0} : s3_open;

  // DELAY REGISTER
  always_ff @(posedge clock) begin
    if (reset) begin
      delay1_valid <= 1'b0;
    end
    else begin
      delay1_valid <= s3_valid;
    end
  end

  always_ff @(posedge clock) begin
    delay1_entry <= s3_entry;
    delay1_window <= s3_window;
    delay1_open <= open_write_data;
  end

  // INITIALIZATION DONE
  always_ff @(posedge clock) begin
    if (reset) begin
      init_done <= 1'b0;
    end
    else if (s3_init_last) begin
      init_done <= 1'b1;
    end
  end

  // RESULT OUTPUTS
  assign res_kind = s3_kind;
  assign res_class = s3_window.class_code;
  assign res_fills = s3_window.fills;
  assign res_contracts = s3_window.contracts;
  assign res_delta = s3_window.delta;
  assign res_old_fills = s3_aux.fills;
  assign res_old_contracts = s3_aux.contracts;
  assign res_old_delta = s3_aux.delta;
  assign op_rdata = s3_aux;

endmodule
