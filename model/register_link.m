-- Register port handshake across reg_clk and core_clk, and one credit link.
--
-- The two parts share no state, so each has its own start state and the
-- checker explores them one after the other. Left out: the register file
-- beyond a done pulse after any number of cycles, metastability (each
-- synchronizer is a two-stage delay), clock ratios below two core_clk edges
-- per reg_clk edge, more than three resets in one run (one on the link),
-- the other seven links and the arbiter that shares one beat a cycle between
-- them, and a receiver that holds more than three trip numbers in flight.

const
  ID_COUNT: 4;                           -- request numbers, mod 4
  REG_RESET_MIN: 4;                      -- reg_clk cycles
  CORE_RESET_MIN: 4;                     -- reg_clk periods, so 40 core_clk cycles
  CORE_EDGES_PER_REG_EDGE: 2;
  LINK_CREDITS: 4;
  NUMBER_COUNT: 8;                       -- trip numbers, mod 8
  NUMBERS_AHEAD_MAX: 3;
  RESETS_MAX: 3;                         -- per run, both domains together

type
  part_t: enum {HANDSHAKE, LINK};
  id_t: 0..ID_COUNT-1;
  reg_state_t: enum {REG_IDLE, REG_WAIT_ACK, REG_WAIT_ACK_LOW};
  core_state_t: enum {CORE_IDLE, CORE_ACCESS, CORE_ACK};
  master_state_t: enum {MASTER_IDLE, MASTER_REQUEST};
  credit_t: 0..LINK_CREDITS;
  number_t: 0..NUMBER_COUNT-1;
  beat_t: record
    valid: boolean;
    last: boolean;
    number: number_t;
  end;
  receiver_state_t: enum {EXPECT_FIRST, EXPECT_LAST};

var
  part: part_t;
  resets_left: 0..RESETS_MAX;

  -- register port master on reg_clk
  master_state: master_state_t;
  master_id: id_t;

  -- bridge, reg side
  reg_in_reset: boolean;
  reg_reset_cycles: 0..REG_RESET_MIN;
  reg_state: reg_state_t;
  xfer_req: boolean;
  request_payload: id_t;                 -- held, not reset
  ack_sync_1: boolean;                   -- resets to 1
  ack_sync_2: boolean;
  csr_ack: boolean;
  csr_rdata: id_t;

  -- bridge, core side
  core_in_reset: boolean;
  core_reset_periods: 0..CORE_RESET_MIN;
  core_state: core_state_t;
  req_sync_1: boolean;
  req_sync_2: boolean;
  xfer_ack: boolean;
  access_payload: id_t;
  request_dropped: boolean;
  reply: id_t;                           -- held, not reset
  core_edges: 0..CORE_EDGES_PER_REG_EDGE;

  -- accesses made, for the current and the previous request
  current_made: boolean;
  current_repeat_allowed: boolean;
  previous_open: boolean;
  previous_id: id_t;
  previous_made: boolean;
  previous_repeat_allowed: boolean;

  -- credit link, sequencer side
  tripped_number: number_t;
  pending: boolean;
  pending_number: number_t;
  queued: boolean;
  queued_number: number_t;
  sending_last: boolean;
  credits: credit_t;
  link_register: beat_t;
  credit_in: boolean;

  -- credit link, receiver side
  receiver_state: receiver_state_t;
  buffer_used: 0..LINK_CREDITS;
  credit_out: boolean;
  last_received: number_t;
  message_number: number_t;

-- HANDSHAKE

function payload_in_flight(): boolean;
begin
  return xfer_req | req_sync_1 | req_sync_2;
end;

function reply_in_flight(): boolean;
begin
  return reg_state = REG_WAIT_ACK & (xfer_ack | ack_sync_1 | ack_sync_2);
end;

procedure reg_reset_values();
begin
  reg_state := REG_WAIT_ACK_LOW;
  xfer_req := false;
  ack_sync_1 := true;
  ack_sync_2 := true;
  csr_ack := false;
  undefine csr_rdata;
end;

procedure core_reset_values();
begin
  core_state := CORE_IDLE;
  req_sync_1 := false;
  req_sync_2 := false;
  xfer_ack := false;
  undefine access_payload;
  request_dropped := false;
end;

procedure make_access(id: id_t);
begin
  if master_state = MASTER_REQUEST & id = master_id then
    assert !current_made | current_repeat_allowed "access made twice without a core reset";
    current_made := true;
    current_repeat_allowed := false;
    previous_open := false;
  else
    -- the previous request, dropped or acknowledged, may still be made once
    assert previous_open & id = previous_id "access not requested or out of order";
    assert !previous_made | previous_repeat_allowed "access made twice without a core reset";
    previous_made := true;
    previous_repeat_allowed := false;
  end;
end;

procedure master_leaves_request();
begin
  master_state := MASTER_IDLE;
  previous_open := true;
  previous_id := master_id;
  previous_made := current_made;
  previous_repeat_allowed := current_repeat_allowed;
  current_made := false;
  current_repeat_allowed := false;
end;

rule "master presents a request"
  part = HANDSHAKE & master_state = MASTER_IDLE & !reg_in_reset
==>
begin
  master_state := MASTER_REQUEST;
  master_id := (master_id + 1) % ID_COUNT;
end;

ruleset release: boolean do
  rule "reg_clk edge"
    part = HANDSHAKE & core_edges = CORE_EDGES_PER_REG_EDGE & (!release | reg_in_reset)
  ==>
  var ack_seen: boolean;
  begin
    core_edges := 0;
    if core_in_reset & core_reset_periods < CORE_RESET_MIN then
      core_reset_periods := core_reset_periods + 1;
    end;

    if reg_in_reset then
      if reg_reset_cycles < REG_RESET_MIN then
        reg_reset_cycles := reg_reset_cycles + 1;
      end;
      if release & reg_reset_cycles = REG_RESET_MIN then
        reg_in_reset := false;
        reg_reset_cycles := 0;
      end;
      reg_reset_values();
    else
      -- the bridge state machine sees the synchronizer's old output
      ack_seen := ack_sync_2;
      ack_sync_2 := ack_sync_1;
      ack_sync_1 := xfer_ack;
      csr_ack := false;
      undefine csr_rdata;
      switch reg_state
      case REG_IDLE:
        assert !ack_seen "acknowledge without a request";
        if master_state = MASTER_REQUEST then
          assert !payload_in_flight() "request payload changed while the core may take it";
          request_payload := master_id;
          xfer_req := true;
          reg_state := REG_WAIT_ACK;
        end;
      case REG_WAIT_ACK:
        if ack_seen then
          assert !isundefined(reply) "acknowledge without a reply";
          csr_ack := true;
          csr_rdata := reply;
          xfer_req := false;
          reg_state := REG_WAIT_ACK_LOW;
        end;
      case REG_WAIT_ACK_LOW:
        if !ack_seen then
          reg_state := REG_IDLE;
        end;
      end;

      -- master takes the acknowledge
      if csr_ack then
        assert master_state = MASTER_REQUEST "csr_ack without a request";
        assert csr_rdata = master_id "reply belongs to another request";
        master_leaves_request();
      end;
    end;
  end;
end;

ruleset done: boolean; release: boolean do
  rule "core_clk edge, register port"
    part = HANDSHAKE & (!done | core_state = CORE_ACCESS) & (!release | core_in_reset)
  ==>
  var request_seen: boolean;
  begin
    if core_edges < CORE_EDGES_PER_REG_EDGE then
      core_edges := core_edges + 1;
    end;

    if core_in_reset then
      if release & core_reset_periods = CORE_RESET_MIN then
        core_in_reset := false;
        core_reset_periods := 0;
      end;
      core_reset_values();
    else
      request_seen := req_sync_2;
      req_sync_2 := req_sync_1;
      req_sync_1 := xfer_req;
      switch core_state
      case CORE_IDLE:
        if request_seen then
          -- the core side copies the payload and starts the access
          assert !isundefined(request_payload) "request without a payload";
          access_payload := request_payload;
          make_access(access_payload);
          request_dropped := false;
          core_state := CORE_ACCESS;
        end;
      case CORE_ACCESS:
        if !request_seen then
          request_dropped := true;
        end;
        if done then
          assert !reply_in_flight() "reply changed while the reg side may take it";
          reply := access_payload;
          if request_dropped then
            -- the reg side was reset during the access, so no acknowledge
            core_state := CORE_IDLE;
          else
            xfer_ack := true;
            core_state := CORE_ACK;
          end;
          undefine access_payload;
          request_dropped := false;
        end;
      case CORE_ACK:
        if !request_seen then
          xfer_ack := false;
          core_state := CORE_IDLE;
        end;
      end;
    end;
  end;
end;

rule "reg_rst_n asserted"
  part = HANDSHAKE & !reg_in_reset & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  reg_in_reset := true;
  reg_reset_cycles := 0;
  reg_reset_values();
  -- the master drops its request with the reset
  if master_state = MASTER_REQUEST then
    master_leaves_request();
  end;
end;

rule "core_rst_n asserted"
  part = HANDSHAKE & !core_in_reset & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  core_in_reset := true;
  core_reset_periods := 0;
  core_reset_values();
  current_repeat_allowed := current_made;
  if previous_open then
    previous_repeat_allowed := previous_made;
  end;
end;

-- CREDIT LINK
-- One rule is one core_clk cycle of the sequencer's link and of the
-- receiver in the order-entry engine.

function number_ahead(number: number_t): 0..NUMBER_COUNT-1;
begin
  return (number + NUMBER_COUNT - last_received) % NUMBER_COUNT;
end;

ruleset trip: boolean; drain: boolean do
  rule "core_clk edge, credit link"
    part = LINK
    & (!trip | number_ahead((tripped_number + 1) % NUMBER_COUNT) <= NUMBERS_AHEAD_MAX)
  ==>
  var
    next_beat: beat_t;
    credit_return: boolean;
    beat_sent: boolean;
  begin
    -- receiver takes the beat in the link register
    if link_register.valid then
      assert buffer_used < LINK_CREDITS "beat sent without credit";
      buffer_used := buffer_used + 1;
      if receiver_state = EXPECT_FIRST then
        assert !link_register.last "last beat without a first beat";
        assert number_ahead(link_register.number) > 0 "message number not newer";
        message_number := link_register.number;
        receiver_state := EXPECT_LAST;
      else
        assert link_register.last "first beat inside a message";
        assert link_register.number = message_number "beats of two messages";
        last_received := message_number;
        undefine message_number;
        receiver_state := EXPECT_FIRST;
      end;
    end;

    -- receiver frees a buffer slot and returns its credit
    credit_return := drain & buffer_used > 0;
    if credit_return then
      buffer_used := buffer_used - 1;
    end;

    -- sequencer chooses this cycle's beat
    undefine next_beat;
    next_beat.valid := false;
    if sending_last then
      next_beat.valid := true;
      next_beat.last := true;
      next_beat.number := pending_number;
      sending_last := false;
      pending := queued;
      if queued then
        pending_number := queued_number;
      else
        undefine pending_number;
      end;
      queued := false;
      undefine queued_number;
    elsif pending & credits >= 2 then
      next_beat.valid := true;
      next_beat.last := false;
      next_beat.number := pending_number;
      sending_last := true;
    end;
    beat_sent := next_beat.valid;

    -- credit counter, a beat and a return in one cycle leave it unchanged
    if beat_sent & !credit_in then
      assert credits > 0 "credit counter below zero";
      credits := credits - 1;
    elsif credit_in & !beat_sent then
      assert credits < LINK_CREDITS "credit returned that was never taken";
      credits := credits + 1;
    end;

    -- trip, one pending message and one follow-on with the newest number
    if trip then
      tripped_number := (tripped_number + 1) % NUMBER_COUNT;
      if !pending then
        pending := true;
        pending_number := tripped_number;
      else
        queued := true;
        queued_number := tripped_number;
      end;
    end;

    link_register := next_beat;
    credit_in := credit_out;
    credit_out := credit_return;
  end;
end;

rule "core_rst_n asserted, credit link"
  part = LINK & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  -- sequencer and order-entry engine share the reset
  tripped_number := 0;
  pending := false;
  undefine pending_number;
  queued := false;
  undefine queued_number;
  sending_last := false;
  credits := LINK_CREDITS;
  undefine link_register;
  link_register.valid := false;
  credit_in := false;
  receiver_state := EXPECT_FIRST;
  buffer_used := 0;
  credit_out := false;
  last_received := 0;
  undefine message_number;
end;

-- START STATES

startstate "register port after both resets"
begin
  part := HANDSHAKE;
  master_id := 0;
  resets_left := RESETS_MAX;
  master_state := MASTER_IDLE;
  reg_in_reset := false;
  reg_reset_cycles := 0;
  reg_reset_values();
  undefine request_payload;
  core_in_reset := false;
  core_reset_periods := 0;
  core_reset_values();
  undefine reply;
  core_edges := 0;
  current_made := false;
  current_repeat_allowed := false;
  previous_open := false;
  undefine previous_id;
  undefine previous_made;
  undefine previous_repeat_allowed;
end;

startstate "credit link after reset"
begin
  part := LINK;
  resets_left := 1;
  tripped_number := 0;
  pending := false;
  queued := false;
  sending_last := false;
  credits := LINK_CREDITS;
  link_register.valid := false;
  credit_in := false;
  receiver_state := EXPECT_FIRST;
  buffer_used := 0;
  credit_out := false;
  last_received := 0;
end;

-- INVARIANTS

invariant "credits are conserved"
  part != LINK
  | credits + (link_register.valid ? 1 : 0) + buffer_used
    + (credit_out ? 1 : 0) + (credit_in ? 1 : 0) = LINK_CREDITS;

invariant "no acknowledge while the reg side is in reset"
  part != HANDSHAKE | !reg_in_reset | !csr_ack;

liveness "register request completes"
  part != HANDSHAKE | master_state = MASTER_IDLE;

liveness "trip message is sent"
  part != LINK | !pending;
