// Crossbar from the eight lane queues to the four ledger banks.
module fill_crossbar
  import zuera_rg_pkg::*;
(
  input  logic                  clock,
  input  logic                  reset,

  // LANE QUEUES
  input  logic [LANES-1:0][1:0] queue_valid,
  input  fill_t [LANES-1:0]     queue_entry0,
  input  fill_t [LANES-1:0]     queue_entry1,
  output logic [LANES-1:0][1:0] queue_take,

  // BANKS
  input  logic [BANKS-1:0]      bank_fill_ready,
  output logic [BANKS-1:0]      bank_fill_valid,
  output bank_fill_t [BANKS-1:0] bank_fill
);

  // REQUESTS
  // A younger entry asks only for a bank that the older one does not, so one
  // lane's fills to one bank leave in order.
  logic [BANKS-1:0][LANES-1:0] older_hit;
  logic [BANKS-1:0][LANES-1:0] younger_hit;
  logic [LANES-1:0]            split;          // the two entries ask for different banks
  logic [LANES-1:0]            younger_first;  // the younger entry of a split lane goes in the first round

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int l = 0; l < LANES; l++) begin
        older_hit[b][l] = queue_valid[l][0] & (queue_entry0[l].bank == b[1:0]);
        younger_hit[b][l] = queue_valid[l][1] & (queue_entry1[l].bank == b[1:0]) & ~older_hit[b][l];
      end
    end
  end

  always_comb begin
    split = '0;
    for (int b = 0; b < BANKS; b++) begin
      split = split | younger_hit[b];
    end
  end

  // A split lane offers one entry in each round, and the entry that goes first
  // alternates at each grant so that neither of its banks is favoured.
  logic [BANKS-1:0][LANES-1:0] first_request;
  logic [BANKS-1:0][LANES-1:0] second_request;
  logic [LANES-1:0]            swap;

  assign swap = younger_first & split;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      first_request[b] = (older_hit[b] & ~swap) | (younger_hit[b] & swap);
      second_request[b] = (younger_hit[b] & ~swap) | (older_hit[b] & swap);
    end
  end

  // ARBITERS
  logic [BANKS-1:0][LANES-1:0] first_pick;
  logic [BANKS-1:0][LANES-1:0] selection;
  logic [BANKS-1:0][LANES-1:0] grant;
  logic [LANES-1:0]            lane_busy;

  always_comb begin
    lane_busy = '0;
    for (int b = 0; b < BANKS; b++) begin
      lane_busy = lane_busy | first_pick[b];
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    crossbar_arbiter u_arbiter (
      .clock          (clock),
      .reset          (reset),
      .ready          (bank_fill_ready[b]),
      .first_request  (first_request[b]),
      .second_request (second_request[b]),
      .lane_busy      (lane_busy),
      .first_pick     (first_pick[b]),
      .selection      (selection[b]),
      .grant          (grant[b])
    );
  end

  // QUEUE TAKES
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      queue_take[l] = 2'b00;
      for (int b = 0; b < BANKS; b++) begin
        queue_take[l][0] = queue_take[l][0] | (grant[b][l] & older_hit[b][l]);
        queue_take[l][1] = queue_take[l][1] | (grant[b][l] & younger_hit[b][l]);
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int l = 0; l < LANES; l++) begin
      if (reset) begin
        younger_first[l] <= 1'b0;
      end else if (split[l] & (queue_take[l] != 2'b00)) begin
        younger_first[l] <= ~younger_first[l];
      end
    end
  end

  // DATA SELECT
  // The entry is chosen per lane from the requests, ahead of the pick, and the
  // data register loads whether or not the bank is ready.
  bank_fill_t [BANKS-1:0][LANES-1:0] candidate;
  bank_fill_t [BANKS-1:0]            selected;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      selected[b] = '0;
      for (int l = 0; l < LANES; l++) begin
        if (older_hit[b][l]) begin
          candidate[b][l] = {queue_entry0[l].entry, queue_entry0[l].side,
                             queue_entry0[l].contracts, queue_entry0[l].delta};
        end else begin
          candidate[b][l] = {queue_entry1[l].entry, queue_entry1[l].side,
                             queue_entry1[l].contracts, queue_entry1[l].delta};
        end
        selected[b] = selected[b] | (candidate[b][l] & {$bits(bank_fill_t){selection[b][l]}});
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clock) begin
    for (int b = 0; b < BANKS; b++) begin
      if (reset) begin
        bank_fill_valid[b] <= 1'b0;
      end else begin
        bank_fill_valid[b] <= grant[b] != '0;
      end
    end
  end

  always_ff @(posedge clock) begin
    bank_fill <= selected;
  end

endmodule
