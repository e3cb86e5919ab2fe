// Valid bits of the four closed buckets of every entry of a ledger bank.
module bank_slot_valid (
  input  logic clock,
  input  logic reset,
  input  logic [5:0] read_entry,
  input  logic [1:0] read_slot,
  output logic read_valid,
  input  logic set,                           // RETIRE of read_entry into read_slot
  input  logic clear                          // CLEAR of read_entry
);

  logic [3:0] valid [64];
  logic [63:0] entry_select;
  logic [3:0] slot_select;

  // DECODE
  always_comb begin
    for (int entry = 0; entry < 64; entry++) begin
      entry_select[entry] = read_entry == 6'(entry);
    end
    for (int slot = 0; slot < 4; slot++) begin
      slot_select[slot] = set && read_slot == 2'(slot);
    end
  end

  // UPDATE
  always_ff @(posedge clock) begin
    for (int entry = 0; entry < 64; entry++) begin
      for (int slot = 0; slot < 4; slot++) begin
        valid[entry][slot] <= !(reset || (clear && entry_select[entry]))
          && (valid[entry][slot] || (entry_select[entry] && slot_select[slot]));
      end
    end
  end

  // READ
  assign read_valid = valid[read_entry][read_slot];

endmodule
