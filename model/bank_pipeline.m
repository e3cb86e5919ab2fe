-- Ledger bank pipeline, one rule per core_clk cycle, on two entries.
--
-- Left out: three of the four closed slots (so the slot pointer stays at 0),
-- the skid FIFO and fill_ready (a fill waits in front of the arbiter),
-- initialization after reset (the model starts from the zeroed state), the
-- multiplier (a fill adds one), and the three saturating fields, which are
-- one total mod 2 with one saturation bit. Class changes, saturating fills
-- and register ops are offered on entry 0 only, entry 1 taking fills and
-- RETIREs. Closed words do not keep their class, and a READ of the open
-- bucket, which takes the window's path, is not offered. Rotations start
-- only after the previous one has left the pipeline, as they are at least
-- 4,096 cycles apart.

const
  ENTRY_COUNT: 2;
  SLOT_COUNT: 1;
  TOTAL_MAX: 1;
  CLASS_MAX: 1;
  RETIRE_SPACING: 4;
  REGISTER_WAIT_MAX: 3;                  -- closed READ behind a RETIRE

type
  entry_t: 0..ENTRY_COUNT-1;
  slot_t: 0..SLOT_COUNT-1;
  total_t: 0..TOTAL_MAX;
  class_t: 0..CLASS_MAX;
  spacing_t: 0..RETIRE_SPACING-1;
  sweep_index_t: 0..ENTRY_COUNT;

  -- a saturated word keeps total 0, so that it has one encoding
  word_t: record
    class: class_t;
    total: total_t;
    saturated: boolean;
  end;

  kind_t: enum {FILL, FILL_SAT_OPEN, RETIRE, SET_CLASS, CLEAR_ENTRY, READ_WINDOW,
                READ_CLOSED};

  op_t: record
    valid: boolean;
    kind: kind_t;
    entry: entry_t;
    slot: slot_t;                        -- RETIRE and READ_CLOSED
    class: class_t;                      -- SET_CLASS
    completes: boolean;                  -- register op, or last CLEAR of CLEAR ALL
    expect_window: word_t;               -- window after the op, in op order
    expect_open: word_t;                 -- open bucket after the op
    expect_other: word_t;                -- closed write of RETIRE, data of a READ
  end;

  -- the register holding the macro outputs after the address edge
  read_stage_t: record
    op: op_t;
    window: word_t;
    window_poisoned: boolean;
    open: word_t;
    open_poisoned: boolean;
    closed: word_t;                      -- RETIRE and READ_CLOSED only
    closed_valid: boolean;
  end;

  -- read register, with the forward select
  operand_stage_t: record
    op: op_t;
    window: word_t;
    window_poisoned: boolean;
    open: word_t;
    open_poisoned: boolean;
    closed: word_t;
    closed_valid: boolean;
    select: 0..3;                        -- 0 read, 1 result, 2 delay 1, 3 delay 2
  end;

  result_stage_t: record
    op: op_t;
    window: word_t;
    open: word_t;
    closed_write: word_t;                -- RETIRE only
  end;

  delay_stage_t: record
    valid: boolean;
    entry: entry_t;
    window: word_t;
    open: word_t;
  end;

  fill_input_t: enum {NO_FILL, FILL_0, FILL_1, SAT_OPEN_0};
  register_input_t: enum {NO_OP, OFFER_READ_WINDOW, OFFER_READ_CLOSED, OFFER_CLASS,
                          OFFER_CLEAR, OFFER_CLEAR_ALL};

  register_op_t: record
    kind: kind_t;                        -- SET_CLASS, CLEAR_ENTRY or a READ
    entry: entry_t;
    slot: slot_t;
    class: class_t;
  end;

var
  -- macros and flops of the bank
  window_ram: array [entry_t] of word_t;
  open_ram: array [entry_t] of word_t;
  closed_ram: array [slot_t] of array [entry_t] of word_t;
  closed_valid: array [slot_t] of array [entry_t] of boolean;

  -- pipeline
  read_stage: read_stage_t;
  operand_stage: operand_stage_t;
  result_stage: result_stage_t;
  delay_1: delay_stage_t;
  delay_2: delay_stage_t;

  -- sweep
  rotation_busy: boolean;
  sweep_next: sweep_index_t;
  retire_wait: spacing_t;
  slot_pointer: slot_t;

  -- inputs waiting at the arbiter
  fill_waiting: boolean;
  fill_kind: kind_t;
  fill_entry: entry_t;
  register_waiting: boolean;
  register_wait: 0..REGISTER_WAIT_MAX;
  register_busy: boolean;
  register_op: register_op_t;
  clear_all_active: boolean;
  clear_all_next: entry_t;

  -- the same state in op order, updated when the arbiter takes an op
  order_window: array [entry_t] of word_t;
  order_open: array [entry_t] of word_t;
  order_closed: array [slot_t] of array [entry_t] of word_t;
  order_valid: array [slot_t] of array [entry_t] of boolean;

-- WORD HELPERS

function zero_word(class: class_t): word_t;
var word: word_t;
begin
  word.class := class;
  word.total := 0;
  word.saturated := false;
  return word;
end;

function saturate(word: word_t): word_t;
var result: word_t;
begin
  result := word;
  result.total := 0;
  result.saturated := true;
  return result;
end;

function add_one(word: word_t): word_t;
var result: word_t;
begin
  result := word;
  if !word.saturated then
    result.total := (word.total + 1) % (TOTAL_MAX + 1);
  end;
  return result;
end;

function subtract(word: word_t; amount: word_t): word_t;
var result: word_t;
begin
  result := word;
  if !word.saturated then
    -- a saturated closed bucket implies a saturated window
    assert !amount.saturated "unsaturated window holds a saturated bucket";
    result.total := (word.total + (TOTAL_MAX + 1) - amount.total) % (TOTAL_MAX + 1);
  end;
  return result;
end;

function set_class(word: word_t; class: class_t): word_t;
var result: word_t;
begin
  result := word;
  result.class := class;
  return result;
end;

-- OP SEMANTICS
-- Applied once in op order when the arbiter takes an op, and again by the
-- pipeline at the result stage, on the operands that it has gathered.

procedure apply_op(op: op_t;
                   var window: word_t;
                   var open: word_t;
                   var other: word_t;
                   closed: word_t;
                   slot_valid: boolean);
begin
  undefine other;
  switch op.kind
  case FILL:
    open := add_one(open);
    window := add_one(window);
  case FILL_SAT_OPEN:
    open := saturate(open);
    window := saturate(window);
  case RETIRE:
    if slot_valid then
      window := subtract(window, closed);
    end;
    other := set_class(open, 0);
    open := zero_word(open.class);
  case SET_CLASS:
    window := set_class(window, op.class);
    open := set_class(open, op.class);
  case CLEAR_ENTRY:
    window := zero_word(window.class);
    open := zero_word(open.class);
  case READ_WINDOW:
    other := window;
  case READ_CLOSED:
    if slot_valid then
      other := closed;
    else
      other := zero_word(0);
    end;
  end;
end;

procedure take_in_order(var op: op_t);
var
  window: word_t;
  open: word_t;
  closed: word_t;
  other: word_t;
  slot_valid: boolean;
begin
  window := order_window[op.entry];
  open := order_open[op.entry];
  undefine closed;
  slot_valid := false;
  if op.kind = RETIRE | op.kind = READ_CLOSED then
    closed := order_closed[op.slot][op.entry];
    slot_valid := order_valid[op.slot][op.entry];
  end;
  apply_op(op, window, open, other, closed, slot_valid);
  op.expect_other := other;
  op.expect_window := window;
  op.expect_open := open;
  order_window[op.entry] := window;
  order_open[op.entry] := open;
  if op.kind = RETIRE then
    order_closed[op.slot][op.entry] := op.expect_other;
    order_valid[op.slot][op.entry] := true;
  end;
  if op.kind = CLEAR_ENTRY then
    for s: slot_t do
      order_valid[s][op.entry] := false;
      undefine order_closed[s][op.entry];
    end;
  end;
end;

-- ARBITER
-- Register ops first, then RETIRE, then FILL. A closed-word READ waits
-- while the single-port macro is written at the coming edge, and while a
-- RETIRE of the same slot and entry is in flight, because that macro has
-- no forwarding.

function retire_in(op: op_t; slot: slot_t; entry: entry_t): boolean;
begin
  return op.valid & op.kind = RETIRE & op.slot = slot & op.entry = entry;
end;

function closed_read_blocked(slot: slot_t; entry: entry_t): boolean;
begin
  return (result_stage.op.valid & result_stage.op.kind = RETIRE)
       | retire_in(read_stage.op, slot, entry)
       | retire_in(operand_stage.op, slot, entry);
end;

function register_op_ready(): boolean;
begin
  if clear_all_active | !register_waiting then
    return false;
  end;
  if register_op.kind = READ_CLOSED then
    return !closed_read_blocked(register_op.slot, register_op.entry);
  end;
  return true;
end;

function retire_due(): boolean;
begin
  return rotation_busy & sweep_next < ENTRY_COUNT & retire_wait = 0;
end;

-- PIPELINE STEP

function select_operand(select: 0..3; read: word_t; poisoned: boolean;
                        from_result: word_t; from_delay_1: word_t;
                        from_delay_2: word_t): word_t;
begin
  switch select
  case 0:
    assert !poisoned "op used a read of the entry written in the same cycle";
    return read;
  case 1:
    return from_result;
  case 2:
    return from_delay_1;
  else
    return from_delay_2;
  end;
end;

function matches(valid: boolean; entry: entry_t; op: op_t): boolean;
begin
  return valid & entry = op.entry;
end;

procedure clock_edge();
var
  issue: op_t;
  next_read: read_stage_t;
  next_operand: operand_stage_t;
  next_result: result_stage_t;
  next_delay_1: delay_stage_t;
  window: word_t;
  open: word_t;
  other: word_t;
  op: op_t;
  writing: boolean;
  closed_writing: boolean;
begin
  -- arbiter
  undefine issue;
  issue.valid := false;
  if clear_all_active then
    issue.valid := true;
    issue.kind := CLEAR_ENTRY;
    issue.entry := clear_all_next;
    issue.completes := clear_all_next = ENTRY_COUNT - 1;
  elsif register_op_ready() then
    issue.valid := true;
    issue.kind := register_op.kind;
    issue.entry := register_op.entry;
    issue.completes := true;
    if register_op.kind = READ_CLOSED then
      issue.slot := register_op.slot;
    end;
    if register_op.kind = SET_CLASS then
      issue.class := register_op.class;
    end;
    register_waiting := false;
    undefine register_op;
  elsif retire_due() then
    issue.valid := true;
    issue.kind := RETIRE;
    issue.entry := sweep_next;
    issue.slot := slot_pointer;
    issue.completes := false;
  elsif fill_waiting then
    issue.valid := true;
    issue.kind := fill_kind;
    issue.entry := fill_entry;
    issue.completes := false;
    fill_waiting := false;
    undefine fill_kind;
    undefine fill_entry;
  end;
  if issue.valid then
    take_in_order(issue);
  end;

  -- macro reads at the address edge
  writing := result_stage.op.valid;
  closed_writing := writing & result_stage.op.kind = RETIRE;
  undefine next_read;
  next_read.op := issue;
  if issue.valid then
    next_read.window_poisoned := writing & result_stage.op.entry = issue.entry;
    next_read.open_poisoned := next_read.window_poisoned;
    if !next_read.window_poisoned then
      next_read.window := window_ram[issue.entry];
      next_read.open := open_ram[issue.entry];
    end;
    if issue.kind = RETIRE | issue.kind = READ_CLOSED then
      assert !closed_writing "single-port macro read and written in one cycle";
      if !isundefined(closed_ram[issue.slot][issue.entry].total) then
        next_read.closed := closed_ram[issue.slot][issue.entry];
      end;
      next_read.closed_valid := closed_valid[issue.slot][issue.entry];
    else
      next_read.closed_valid := false;
    end;

    -- valid bits are read and changed at issue, so they follow op order
    if issue.kind = RETIRE then
      closed_valid[issue.slot][issue.entry] := true;
    end;
    if issue.kind = CLEAR_ENTRY then
      for s: slot_t do
        closed_valid[s][issue.entry] := false;
      end;
    end;
  end;

  -- macro writes from the result register
  if writing then
    window_ram[result_stage.op.entry] := result_stage.window;
    open_ram[result_stage.op.entry] := result_stage.open;
    if closed_writing then
      closed_ram[result_stage.op.slot][result_stage.op.entry] := result_stage.closed_write;
    end;
  end;

  -- read register and forward select
  undefine next_operand;
  next_operand.op := read_stage.op;
  op := read_stage.op;
  if op.valid then
    next_operand.window_poisoned := read_stage.window_poisoned;
    next_operand.open_poisoned := read_stage.open_poisoned;
    if !read_stage.window_poisoned then
      next_operand.window := read_stage.window;
      next_operand.open := read_stage.open;
    end;
    if matches(operand_stage.op.valid, operand_stage.op.entry, op) then
      next_operand.select := 1;
    elsif matches(result_stage.op.valid, result_stage.op.entry, op) then
      next_operand.select := 2;
    elsif matches(delay_1.valid, delay_1.entry, op) then
      next_operand.select := 3;
    else
      next_operand.select := 0;
    end;
    next_operand.closed_valid := read_stage.closed_valid;
    if read_stage.closed_valid then
      next_operand.closed := read_stage.closed;
    end;
  end;

  -- result register
  undefine next_result;
  next_result.op := operand_stage.op;
  op := operand_stage.op;
  if op.valid then
    window := select_operand(operand_stage.select, operand_stage.window,
                             operand_stage.window_poisoned, result_stage.window,
                             delay_1.window, delay_2.window);
    open := select_operand(operand_stage.select, operand_stage.open,
                           operand_stage.open_poisoned, result_stage.open,
                           delay_1.open, delay_2.open);
    apply_op(op, window, open, other, operand_stage.closed, operand_stage.closed_valid);
    assert window = op.expect_window "window differs from op order";
    assert open = op.expect_open "open bucket differs from op order";
    if op.kind = RETIRE | op.kind = READ_WINDOW | op.kind = READ_CLOSED then
      assert other = op.expect_other "read data or closed write differs from op order";
    end;
    next_result.window := window;
    next_result.open := open;
    if op.kind = RETIRE then
      next_result.closed_write := other;
    end;
    if op.completes then
      register_busy := false;
    end;
  end;

  -- delay registers
  delay_2 := delay_1;
  undefine next_delay_1;
  next_delay_1.valid := result_stage.op.valid;
  if result_stage.op.valid then
    next_delay_1.entry := result_stage.op.entry;
    next_delay_1.window := result_stage.window;
    next_delay_1.open := result_stage.open;
  end;
  delay_1 := next_delay_1;
  read_stage := next_read;
  operand_stage := next_operand;
  result_stage := next_result;

  -- clear all, one entry a cycle
  if clear_all_active then
    if clear_all_next = ENTRY_COUNT - 1 then
      clear_all_active := false;
      undefine clear_all_next;
    else
      clear_all_next := clear_all_next + 1;
    end;
  end;

  -- sweep
  if issue.valid & issue.kind = RETIRE then
    sweep_next := sweep_next + 1;
    retire_wait := RETIRE_SPACING - 1;
  elsif retire_wait > 0 then
    retire_wait := retire_wait - 1;
  end;
  if rotation_busy & sweep_next = ENTRY_COUNT
     & !(read_stage.op.valid & read_stage.op.kind = RETIRE) then
    -- the last RETIRE's increment has been presented
    rotation_busy := false;
    sweep_next := 0;
    slot_pointer := (slot_pointer + 1) % SLOT_COUNT;
  end;

  -- bounded waits
  if register_waiting then
    assert register_wait < REGISTER_WAIT_MAX "register op held too long";
    register_wait := register_wait + 1;
  else
    register_wait := 0;
  end;

  -- idle contents that no later op can use
  if !(operand_stage.op.valid & operand_stage.select = 3) then
    undefine delay_2;
  end;
  for s: slot_t do
    for e: entry_t do
      if !closed_valid[s][e] & !retire_in(read_stage.op, s, e)
         & !retire_in(operand_stage.op, s, e) & !retire_in(result_stage.op, s, e) then
        undefine closed_ram[s][e];
      end;
    end;
  end;
end;

-- RULES

-- Rotations start at least 4,096 cycles apart, so the previous one has
-- left the pipeline.
function retire_in_flight(): boolean;
begin
  return (read_stage.op.valid & read_stage.op.kind = RETIRE)
       | (operand_stage.op.valid & operand_stage.op.kind = RETIRE)
       | (result_stage.op.valid & result_stage.op.kind = RETIRE)
       | retire_wait != 0;
end;
-- One rule is one core_clk cycle. Inputs that arrive in the cycle are seen
-- by the arbiter at its end, so fills and register ops can follow each other
-- in consecutive cycles. Register ops are offered on entry 0, which fills and
-- RETIREs share with entry 1.

ruleset new_fill: fill_input_t; offer: register_input_t; slot: slot_t; start_rotation: boolean do
  rule "core_clk cycle"
    (new_fill = NO_FILL | !fill_waiting)
    & (offer = NO_OP | !register_busy)
    & (slot = 0 | offer = OFFER_READ_CLOSED)
    & (!start_rotation | (!rotation_busy & !retire_in_flight()))
  ==>
  begin
    -- fill input
    if new_fill != NO_FILL then
      fill_waiting := true;
      switch new_fill
      case FILL_0: fill_kind := FILL; fill_entry := 0;
      case FILL_1: fill_kind := FILL; fill_entry := 1;
      case SAT_OPEN_0: fill_kind := FILL_SAT_OPEN; fill_entry := 0;
      end;
    end;

    -- register op input
    if offer = OFFER_CLEAR_ALL then
      -- the bank takes one CLEAR a cycle, ahead of every other op
      register_busy := true;
      clear_all_active := true;
      clear_all_next := 0;
    elsif offer != NO_OP then
      register_busy := true;
      register_waiting := true;
      register_op.entry := 0;
      switch offer
      case OFFER_READ_WINDOW:
        register_op.kind := READ_WINDOW;
      case OFFER_READ_CLOSED:
        register_op.kind := READ_CLOSED;
        register_op.slot := slot;
      case OFFER_CLASS:
        register_op.kind := SET_CLASS;
        register_op.class := 1 - order_open[0].class;
      case OFFER_CLEAR:
        register_op.kind := CLEAR_ENTRY;
      end;
    end;

    -- bucket timer
    if start_rotation then
      rotation_busy := true;
      sweep_next := 0;
    end;

    clock_edge();
  end;
end;

startstate "after initialization"
begin
  for e: entry_t do
    window_ram[e] := zero_word(0);
    open_ram[e] := zero_word(0);
    order_window[e] := zero_word(0);
    order_open[e] := zero_word(0);
    for s: slot_t do
      undefine closed_ram[s][e];
      undefine order_closed[s][e];
      closed_valid[s][e] := false;
      order_valid[s][e] := false;
    end;
  end;
  undefine read_stage;
  read_stage.op.valid := false;
  undefine operand_stage;
  operand_stage.op.valid := false;
  undefine result_stage;
  result_stage.op.valid := false;
  undefine delay_1;
  delay_1.valid := false;
  undefine delay_2;
  delay_2.valid := false;
  rotation_busy := false;
  sweep_next := 0;
  retire_wait := 0;
  slot_pointer := 0;
  fill_waiting := false;
  undefine fill_kind;
  undefine fill_entry;
  register_waiting := false;
  register_wait := 0;
  register_busy := false;
  undefine register_op;
  clear_all_active := false;
  undefine clear_all_next;
end;

-- INVARIANTS

function closed_sum(e: entry_t): 0..SLOT_COUNT * TOTAL_MAX;
var sum: 0..SLOT_COUNT * TOTAL_MAX;
begin
  sum := 0;
  for s: slot_t do
    if order_valid[s][e] then
      sum := sum + order_closed[s][e].total;
    end;
  end;
  return sum;
end;

invariant "window is open plus the valid closed buckets"
  forall e: entry_t do
    order_window[e].saturated
    | order_window[e].total
      = (order_open[e].total
         + closed_sum(e)) % (TOTAL_MAX + 1)
  end;

invariant "a saturated bucket keeps the window saturated"
  forall e: entry_t do
    (order_open[e].saturated -> order_window[e].saturated)
    & forall s: slot_t do
        (order_valid[s][e] & order_closed[s][e].saturated) -> order_window[e].saturated
      end
  end;

invariant "window and open bucket share the class"
  forall e: entry_t do
    order_window[e].class = order_open[e].class
  end;

invariant "valid bits agree with op order"
  forall s: slot_t do forall e: entry_t do
    closed_valid[s][e] = order_valid[s][e]
  end end;

invariant "macros agree with op order when the pipeline is empty"
  (read_stage.op.valid | operand_stage.op.valid | result_stage.op.valid)
  | forall e: entry_t do
      window_ram[e] = order_window[e] & open_ram[e] = order_open[e]
      & forall s: slot_t do
          !order_valid[s][e] | closed_ram[s][e] = order_closed[s][e]
        end
    end;
