// Round-robin arbiter of one bank over the lanes, in two rounds.
module crossbar_arbiter
  import zuera_rg_pkg::*;
(
  input  logic             clock,
  input  logic             reset,
  input  logic             ready,            // bank takes a fill this cycle
  input  logic [LANES-1:0] first_request,
  input  logic [LANES-1:0] second_request,
  input  logic [LANES-1:0] lane_busy,        // lanes picked in the first round by any bank
  output logic [LANES-1:0] first_pick,
  output logic [LANES-1:0] selection,        // lane picked, before bank ready
  output logic [LANES-1:0] grant
);

  // Lowest set bit, with a parallel prefix OR of the bits below it.
  function automatic logic [LANES-1:0] lowest(input logic [LANES-1:0] bits);
    logic [LANES-1:0] below;
    below = {bits[LANES-2:0], 1'b0};
    for (int step = 1; step < LANES; step = step * 2) begin
      below = below | (below << step);
    end
    return bits & ~below;
  endfunction

  // ROUND-ROBIN PICK
  // Lanes above the last granted one come first.
  logic [LANES-1:0] priority_mask;

  function automatic logic [LANES-1:0] pick(input logic [LANES-1:0] request,
                                           input logic [LANES-1:0] mask);
    logic [LANES-1:0] masked;
    masked = request & mask;
    return (masked != '0) ? lowest(masked) : lowest(request);
  endfunction

  // FIRST ROUND
  logic first_any;

  assign first_any = first_request != '0;
  assign first_pick = pick(first_request, priority_mask);

  // SECOND ROUND
  // Taken only by a bank without first-round requests, from lanes that no bank
  // picked in the first round.
  logic [LANES-1:0] second_eligible;
  logic [LANES-1:0] second_pick;

  assign second_eligible = second_request & ~lane_busy & {LANES{~first_any}};
  assign second_pick = pick(second_eligible, priority_mask);

  // GRANT
  // Bank ready arrives late from across the die, so it masks only the final pick.
  // A lane picked by a bank that is not ready sits out the second round.
  assign selection = first_pick | second_pick;
  assign grant = selection & {LANES{ready}};

  // POINTER
  logic [LANES-1:0] above_grant;

  always_comb begin
    above_grant = {grant[LANES-2:0], 1'b0};
    for (int step = 1; step < LANES; step = step * 2) begin
      above_grant = above_grant | (above_grant << step);
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      priority_mask <= '1;
    end else if (grant != '0) begin
      priority_mask <= above_grant;
    end
  end

endmodule
