// Drop-copy lane: input register, sequence check and decode, and the lane queue.
module drop_copy_lane
  import zuera_rg_pkg::*;
(
  input  logic        clock,
  input  logic        reset,

  // SESSION ENGINE PORT
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [95:0] in_data,
  input  logic        ready_enable,

  // CROSSBAR SIDE
  output logic [1:0]  queue_valid,
  output fill_t       queue_entry0,
  output fill_t       queue_entry1,
  input  logic [1:0]  queue_take,

  // STATUS
  output logic        gap,
  output logic        reject,
  output logic        idle
);

  // INPUT REGISTER
  logic        input_valid;
  logic        input_valid_next;
  logic [31:0] input_sequence;
  logic [15:0] input_underlying;
  logic        input_side;
  logic [15:0] input_contracts;
  logic [15:0] input_delta;
  logic        input_reserved;        // any of the reserved bits [46:32] set

  assign input_valid_next = in_valid & in_ready;

  always_ff @(posedge clock) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= input_valid_next;
    end
  end

  // The record is loaded while ready is high, which every transfer needs, so the fields can be
  // clock-gated. The enable is the ready flop and not the transfer, because in_valid arrives late.
  // The fields also load in reset, so that they leave a power-up known, since one of them may end
  // the switched domain's scan chain at its clamp.
  always_ff @(posedge clock) begin
    if (in_ready || reset) begin
      input_sequence <= in_data[95:64];
      input_underlying <= in_data[63:48];
      input_side <= in_data[47];
      input_contracts <= in_data[31:16];
      input_delta <= in_data[15:0];
      input_reserved <= |in_data[46:32];
    end
  end

  // SEQUENCE CHECK
  logic        sequence_known;
  logic [31:0] sequence_expected;
  logic        sequence_mismatch;

  assign sequence_mismatch = sequence_known & (input_sequence != sequence_expected);

  always_ff @(posedge clock) begin
    if (reset) begin
      sequence_known <= 1'b0;
    end else if (input_valid) begin
      sequence_known <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (input_valid) begin
      sequence_expected <= input_sequence + 32'd1;
    end
  end

  // DECODE
  logic  input_rejected;
  logic  decode_valid;
  logic  decode_valid_next;
  fill_t decode_fill;

  // An underlying above 255, zero contracts or a reserved bit set.
  assign input_rejected = (input_underlying[15:8] != 8'd0) | (input_contracts == 16'd0) | input_reserved;
  assign decode_valid_next = input_valid & ~input_rejected;

  always_ff @(posedge clock) begin
    if (reset) begin
      decode_valid <= 1'b0;
      gap <= 1'b0;
      reject <= 1'b0;
    end else begin
      decode_valid <= decode_valid_next;
      gap <= input_valid & sequence_mismatch;
      reject <= input_valid & input_rejected;
    end
  end

  always_ff @(posedge clock) begin
    if (decode_valid_next || reset) begin
      decode_fill.bank <= input_underlying[1:0];
      decode_fill.entry <= input_underlying[7:2];
      decode_fill.side <= input_side;
      decode_fill.contracts <= input_contracts;
      decode_fill.delta <= input_delta;
    end
  end

  // QUEUE
  logic [3:0] held;
  logic       taken;

  lane_queue u_queue (
    .clock       (clock),
    .reset       (reset),
    .push_valid  (decode_valid),
    .push_entry  (decode_fill),
    .head_valid  (queue_valid),
    .head_entry0 (queue_entry0),
    .head_entry1 (queue_entry1),
    .take        (queue_take),
    .held        (held)
  );

  assign taken = queue_take[0] | queue_take[1];

  // READY
  // Ready is raised only while the queue has room for every record in flight, because the input
  // and decode stages never hold. The session's valid and the crossbar's take both arrive late,
  // so the next ready is prepared from flops for each of their cases, and they select just
  // before the register.
  logic [1:0] arriving_idle;          // records entering the queue or decode stage
  logic [1:0] arriving_transfer;      // the same with a record entering the input stage
  logic [1:0] ready_idle;             // next ready without a transfer, by take
  logic [1:0] ready_transfer;         // next ready after a transfer, by take
  logic [1:0] ready_valid;            // next ready with valid high, by take

  // Room for one more record after this cycle, as {with a take, without}.
  function automatic logic [1:0] room(input logic [1:0] arriving, input logic [3:0] occupied);
    case (arriving)
      2'd0: return {1'b1, ~occupied[3]};
      2'd1: return {~occupied[3], ~occupied[2]};
      2'd2: return {~occupied[2], ~occupied[1]};
      default: return {~occupied[1], ~occupied[0]};
    endcase
  endfunction

  assign arriving_idle = 2'(decode_valid) + 2'(decode_valid_next);
  assign arriving_transfer = arriving_idle + 2'd1;

  assign ready_idle = {2{ready_enable}} & room(arriving_idle, held);
  assign ready_transfer = {2{ready_enable}} & room(arriving_transfer, held);
  assign ready_valid = in_ready ? ready_transfer : ready_idle;

  always_ff @(posedge clock) begin
    if (reset) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= in_valid ? ready_valid[taken] : ready_idle[taken];
    end
  end

  // IDLE
  // Prepared as ready is, for valid low and high and for each take.
  logic [1:0] empty_next;             // stages empty next cycle without a transfer, by take
  logic [1:0] empty_valid;            // the same with valid high, by take

  assign empty_next = {~held[1], ~held[1] & ~held[0]} & {2{~decode_valid & ~decode_valid_next}};
  assign empty_valid = empty_next & {2{~in_ready}};

  always_ff @(posedge clock) begin
    if (reset) begin
      idle <= 1'b1;
    end else begin
      idle <= in_valid ? empty_valid[taken] : empty_next[taken];
    end
  end

endmodule
