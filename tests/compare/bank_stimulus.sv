`timescale 1ns/1ps

module bank_stimulus #(
  parameter int BANK_COUNT = 1,
  parameter int unsigned SEED_MIX = 0
) (
  input  logic                                 clock,
  output logic                                 reset,

  // FILLS, AS THE CROSSBAR GIVES THEM
  input  logic [BANK_COUNT-1:0]                fill_ready,
  output logic [BANK_COUNT-1:0]                fill_valid,
  output zuera_rg_pkg::bank_fill_t [BANK_COUNT-1:0] fill,

  // REGISTER OPS, AS THE REGISTER FILE GIVES THEM
  output logic [BANK_COUNT-1:0]                op_valid,
  output logic [1:0]                           op_kind,
  output logic [5:0]                           op_entry,
  output logic [2:0]                           op_word,
  output logic [4:0]                           op_class,
  input  logic [BANK_COUNT-1:0]                op_ready,
  input  logic [BANK_COUNT-1:0]                op_done,
  input  logic [BANK_COUNT-1:0]                init_done,

  // BUCKET TIMER
  output logic                                 rotate_start
);

  import zuera_rg_pkg::*;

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

  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = {32'h9E37_79B9 ^ SEED_MIX, seed} ^ 64'h2545_F491_4F6C_DD1D;
  end

  // ENTRIES AND VALUES
  // Phases of a few hot entries make back-to-back updates of one entry, which exercise the
  // forwarding, and large values drive the fields into saturation.
  logic [5:0] hot_entry [4];
  int unsigned hot_rate = 2;
  int unsigned fill_rate = 1;
  int unsigned large_rate = 50;

  function automatic logic [5:0] pick_entry();
    return chance(hot_rate) ? hot_entry[random32() % 4] : 6'(random32());
  endfunction

  function automatic bank_fill_t make_fill();
    bank_fill_t value;
    value.entry = pick_entry();
    value.side = random32() % 2;
    if (chance(large_rate)) begin
      value.contracts = chance(2) ? 16'hFFFF - 16'(random32() % 4) : 16'(random32());
      value.delta = chance(2) ? (chance(2) ? 16'h8000 : 16'h7FFF) : 16'(random32());
    end else begin
      value.contracts = 16'(random32() % (32'd1 << (random32() % 11)));
      value.delta = 16'(random32() % (32'd1 << (random32() % 11)));
      if (chance(2)) value.delta = -value.delta;
    end
    if (value.contracts == 16'd0) value.contracts = 16'd1;
    return value;
  endfunction

  // STATE
  typedef enum logic [1:0] {OP_IDLE, OP_OFFER, OP_WAIT} op_state_t;

  op_state_t                   op_state = OP_IDLE;
  logic [BANK_COUNT-1:0]       op_target = '0;
  logic [BANK_COUNT-1:0]       op_accepted = '0;
  logic [BANK_COUNT-1:0]       op_finished = '0;
  int unsigned                 op_gap = 10;
  int unsigned                 op_rate = 40;
  int unsigned                 clear_all_rate = 5000;
  int unsigned                 reset_left = 8;
  int unsigned                 bucket_left = 5000;
  logic                        sweep_on = 1'b1;

  // counts for the report
  int unsigned fills = 0;
  int unsigned ops = 0;
  int unsigned clear_alls = 0;
  int unsigned rotations = 0;
  int unsigned resets = 1;

  initial begin
    reset = 1'b1;
    fill_valid = '0;
    fill = '0;
    op_valid = '0;
    op_kind = '0;
    op_entry = '0;
    op_word = '0;
    op_class = '0;
    rotate_start = 1'b0;
    for (int i = 0; i < 4; i++) hot_entry[i] = 6'(i);
  end

  always @(posedge clock) begin
    logic [BANK_COUNT-1:0] accepted_next;
    logic [BANK_COUNT-1:0] finished_next;

    // phases
    if (chance(700)) begin
      hot_rate <= 1 + random32() % 4;
      fill_rate <= 1 + random32() % 3;
      large_rate <= 2 + random32() % 200;
      op_rate <= 4 + random32() % 100;
      clear_all_rate <= chance(8) ? 100 : 2000 + random32() % 20000;
      hot_entry[random32() % 4] <= 6'(random32());
    end

    // The crossbar grants while fill_ready is high, and the fill reaches the bank one edge
    // later from its output register, which loads data in every cycle.
    for (int b = 0; b < BANK_COUNT; b++) begin
      fill_valid[b] <= !reset && fill_ready[b] && chance(fill_rate);
      fill[b] <= make_fill();
      if (!reset && fill_valid[b]) fills++;
    end

    // One access at a time, as the register port allows. The op is offered to its banks after
    // every bank is initialized and until each has taken it, and the access ends when each has
    // reported done. Kind, entry, word and class follow the register file's own registers, so
    // they change between accesses.
    accepted_next = op_accepted | (op_valid & op_ready);
    finished_next = op_finished | op_done;
    case (op_state)
      OP_IDLE: begin
        op_valid <= '0;
        if (chance(8)) begin
          op_kind <= 2'(random32());
          op_entry <= 6'(random32());
          op_word <= 3'(random32());
          op_class <= 5'(random32());
        end
        if (op_gap > 0) begin
          op_gap <= op_gap - 1;
        end else if (!reset) begin
          op_state <= OP_OFFER;
          op_accepted <= '0;
          op_finished <= '0;
          op_entry <= pick_entry();
          op_word <= chance(2) ? 3'(4 + random32() % 4) : 3'(random32());
          op_class <= 5'(random32() % CLASS_COUNT);
          if (chance(clear_all_rate)) begin
            op_kind <= OP_CLEAR_ALL;
            op_target <= '1;
          end else begin
            op_kind <= chance(2) ? OP_READ : (chance(2) ? OP_CLASS : OP_CLEAR);
            op_target <= BANK_COUNT'(1) << (random32() % BANK_COUNT);
          end
        end
      end
      OP_OFFER: begin
        op_accepted <= accepted_next;
        op_finished <= finished_next;
        op_valid <= op_target & ~accepted_next & {BANK_COUNT{&init_done}};
        if ((accepted_next & op_target) == op_target) op_state <= OP_WAIT;
      end
      default: begin
        op_finished <= finished_next;
        op_valid <= '0;
        if ((finished_next & op_target) == op_target) begin
          op_state <= OP_IDLE;
          op_gap <= 2 + random32() % op_rate;
          ops <= ops + 1;
          if (op_kind == OP_CLEAR_ALL) clear_alls <= clear_alls + 1;
        end
      end
    endcase

    // The bucket timer starts a rotation of every bank once a period of at least
    // MIN_BUCKET_PERIOD cycles while the sweep is on.
    rotate_start <= 1'b0;
    if (chance(sweep_on ? 50000 : 5000)) sweep_on <= !sweep_on;
    if (bucket_left > 1) begin
      bucket_left <= bucket_left - 1;
    end else begin
      bucket_left <= MIN_BUCKET_PERIOD + random32() % 1024;
      rotate_start <= sweep_on && !reset;
      if (sweep_on && !reset) rotations <= rotations + 1;
    end

    // A core reset of at least its minimum of 40 cycles, in mid-traffic, returns every
    // source to idle.
    if (reset_left > 1) begin
      reset_left <= reset_left - 1;
    end else if (reset_left == 1) begin
      reset_left <= 0;
      reset <= 1'b0;
    end else if (chance(400000)) begin
      reset <= 1'b1;
      reset_left <= 40 + random32() % 20;
      resets <= resets + 1;
      op_state <= OP_IDLE;
      op_gap <= 10;
      op_valid <= '0;
      fill_valid <= '0;
      bucket_left <= MIN_BUCKET_PERIOD;
    end
  end

endmodule
