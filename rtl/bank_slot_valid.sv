// Valid bits of the four closed buckets of every entry of a ledger bank.
module bank_slot_valid (
  input  logic clock,
  input  logic reset,
  input  logic [5:0] read_entry,
  input  logic [1:0] read_slot,
  output logic read_valid,
  input  logic [5:0] change_entry,
  input  logic [1:0] change_slot,
  input  logic set,                           // RETIRE of change_entry into change_slot
  input  logic clear                          // CLEAR of change_entry
);

  logic [3:0] valid [64];
  logic [63:0] entry_select;
  logic [3:0] slot_select;
  logic [15:0] group_change;            // RETIRE or CLEAR in a group of four entries

  // DECODE
  always_comb begin
    for (int entry = 0; entry < 64; entry++) begin
      entry_select[entry] = change_entry == 6'(entry);
    end
    for (int slot = 0; slot < 4; slot++) begin
      slot_select[slot] = set && change_slot == 2'(slot);
    end
    for (int group = 0; group < 16; group++) begin
      group_change[group] = (set || clear) && change_entry[5:2] == 4'(group);
    end
  end

  // UPDATE
  // A group of four entries is loaded only in reset or when a RETIRE or CLEAR selects it, so that its
  // sixteen bits are clock-gated on one enable. The other entries of the group keep their bits.
  always_ff @(posedge clock) begin
    for (int entry = 0; entry < 64; entry++) begin
      if (reset || group_change[entry / 4]) begin
        for (int slot = 0; slot < 4; slot++) begin
          valid[entry][slot] <= !(reset || (clear && entry_select[entry]))
            && (valid[entry][slot] || (entry_select[entry] && slot_select[slot]));
        end
      end
    end
  end

  // READ
  assign read_valid = valid[read_entry][read_slot];

endmodule
