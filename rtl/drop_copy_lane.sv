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
  // Ready is raised only while the queue has room for every record in flight,
  // because the input and decode stages never hold. The take arrives late from
  // the crossbar, so it selects between the two precomputed answers.
  logic [1:0] arriving;               // records entering the queue, decode or input stage
  logic       full_kept;
  logic       full_taken;

  assign arriving = 2'(decode_valid) + 2'(decode_valid_next) + 2'(input_valid_next);

  always_comb begin
    case (arriving)
      2'd0: begin
        full_kept = held[3];
        full_taken = 1'b0;
      end
      2'd1: begin
        full_kept = held[2];
        full_taken = held[3];
      end
      2'd2: begin
        full_kept = held[1];
        full_taken = held[2];
      end
      default: begin
        full_kept = held[0];
        full_taken = held[1];
      end
    endcase
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ready_enable & ~(taken ? full_taken : full_kept);
    end
  end

  // IDLE
  logic queue_empty_next;

  assign queue_empty_next = ~held[1] & ~(held[0] & ~taken) & ~decode_valid;

  always_ff @(posedge clock) begin
    if (reset) begin
      idle <= 1'b1;
    end else begin
      idle <= ~input_valid_next & ~decode_valid_next & queue_empty_next;
    end
  end

endmodule
