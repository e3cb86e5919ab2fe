// Four-entry queue of one lane, whose entries stay in the slot that they were pushed into.
module lane_queue
  import zuera_rg_pkg::*;
(
  input  logic       clock,
  input  logic       reset,

  // DECODE STAGE
  input  logic       push_valid,
  input  fill_t      push_entry,

  // CROSSBAR SIDE
  output logic [1:0] head_valid,
  output fill_t      head_entry0,
  output fill_t      head_entry1,
  input  logic [1:0] take,            // bit 0 takes position 0, bit 1 takes position 1

  // OCCUPANCY
  output logic [3:0] held             // thermometer
);

  localparam int DEPTH = 4;

  // The take arrives late from the crossbar, so it moves no entry. It only selects among next
  // values of a few control flops, which are prepared from flops for every take.
  fill_t [DEPTH-1:0]     slot;
  logic [DEPTH-1:0][1:0] order;       // slot of each queue position, oldest first
  logic [DEPTH-1:0]      valid;       // thermometer, by position
  logic [1:0]            head_bank0;  // copy of the bank of position 0
  logic [1:0]            head_bank1;  // copy of the bank of position 1
  logic                  taken;

  assign taken = take[0] | take[1];

  // OCCUPANCY
  logic [DEPTH-1:0] valid_shifted;
  logic [DEPTH-1:0] push_kept;        // position that a push fills without a take
  logic [DEPTH-1:0] push_taken;       // position that a push fills with a take
  logic [DEPTH-1:0] valid_kept;
  logic [DEPTH-1:0] valid_taken;

  assign valid_shifted = {1'b0, valid[DEPTH-1:1]};
  assign push_kept = {DEPTH{push_valid}} & ~valid & {valid[DEPTH-2:0], 1'b1};
  assign push_taken = {DEPTH{push_valid}} & ~valid_shifted & {valid_shifted[DEPTH-2:0], 1'b1};
  assign valid_kept = valid | push_kept;
  assign valid_taken = valid_shifted | push_taken;

  always_ff @(posedge clock) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= taken ? valid_taken : valid_kept;
    end
  end

  // ORDER
  // A take removes its position, the younger positions move up, and the freed slot goes last.
  logic [DEPTH-1:0][1:0] order_first;   // after a take of position 0
  logic [DEPTH-1:0][1:0] order_second;  // after a take of position 1

  assign order_first = {order[0], order[3], order[2], order[1]};
  assign order_second = {order[1], order[3], order[2], order[0]};

  always_ff @(posedge clock) begin
    if (reset) begin
      order <= {2'd3, 2'd2, 2'd1, 2'd0};
    end else begin
      order <= take[0] ? order_first : (take[1] ? order_second : order);
    end
  end

  // SLOTS
  // A push fills the slot of the first free position. A take moves positions but no slot, so
  // that slot is the same with or without a take, and its load enable comes from flops alone.
  // Ready keeps a push away from a full queue. Slots reset to zero although the crossbar reads
  // them only when valid, because the switched lanes' entries pass the clamps and must be known
  // once the clamps open.
  logic [1:0] push_slot;

  assign push_slot = valid[2] ? order[3] : (valid[1] ? order[2] : (valid[0] ? order[1] : order[0]));

  for (genvar s = 0; s < DEPTH; s++) begin : g_slot
    always_ff @(posedge clock) begin
      if (reset) begin
        slot[s] <= '0;
      end else if (push_valid && push_slot == 2'(s)) begin
        slot[s] <= push_entry;
      end
    end
  end

  // HEAD BANKS
  // The crossbar's requests start from the banks of positions 0 and 1, so these are kept in
  // flops of their own rather than read through the slot multiplexers. Their next values come
  // from the slots and not from the copies, so that synthesis makes no load enable of the take.
  logic [DEPTH-2:0][1:0] position_bank;   // bank of each position after a cycle without a take

  for (genvar p = 0; p < DEPTH - 1; p++) begin : g_position
    assign position_bank[p] = valid[p] ? slot[order[p]].bank : push_entry.bank;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      head_bank0 <= '0;
      head_bank1 <= '0;
    end else begin
      head_bank0 <= take[0] ? position_bank[1] : position_bank[0];
      head_bank1 <= taken ? position_bank[2] : position_bank[1];
    end
  end

  // OUTPUTS
  always_comb begin
    head_entry0 = slot[order[0]];
    head_entry0.bank = head_bank0;
    head_entry1 = slot[order[1]];
    head_entry1.bank = head_bank1;
  end

  assign head_valid = valid[1:0];
  assign held = valid;

endmodule
