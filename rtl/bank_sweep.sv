// Rotation sweep of a ledger bank, one RETIRE request at most every fourth cycle.
module bank_sweep (
  input  logic clock,
  input  logic reset,
  input  logic rotate_start,
  input  logic retire_taken,
  input  logic last_presented,                // increment of the last RETIRE is on the outputs
  output logic retire_request,
  output logic [5:0] retire_entry,
  output logic [1:0] retire_slot,
  output logic retire_last,
  output logic retire_request_next,           // the request, entry and slot after this edge, out of reset
  output logic [5:0] retire_entry_next,
  output logic [1:0] retire_slot_next,
  output logic rotation_busy
);

  logic active;
  logic active_next;
  logic [1:0] spacing;
  logic [1:0] spacing_next;

  assign retire_request = active && spacing == 2'd0;
  assign retire_last = retire_entry == 6'd63;
  assign retire_request_next = active_next && spacing_next == 2'd0;

  // ISSUE
  // A start while a rotation is still busy is dropped, as the bucket period is far longer than a rotation.
  always_comb begin
    active_next = active;
    spacing_next = spacing;
    retire_entry_next = retire_entry;
    retire_slot_next = retire_slot;
    if (rotate_start && !rotation_busy) begin
      active_next = 1'b1;
      spacing_next = 2'd0;
      retire_entry_next = 6'd0;
    end
    else if (retire_taken) begin
      spacing_next = 2'd3;
      retire_entry_next = retire_entry + 6'd1;
      if (retire_last) begin
        active_next = 1'b0;
        retire_slot_next = retire_slot + 2'd1;
      end
    end
    else if (spacing != 2'd0) begin
      spacing_next = spacing - 2'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      active <= 1'b0;
      spacing <= 2'd0;
      retire_entry <= 6'd0;
      retire_slot <= 2'd0;
    end
    else begin
      active <= active_next;
      spacing <= spacing_next;
      retire_entry <= retire_entry_next;
      retire_slot <= retire_slot_next;
    end
  end

  // BUSY
  always_ff @(posedge clock) begin
    if (reset) begin
      rotation_busy <= 1'b0;
    end
    else if (rotate_start && !rotation_busy) begin
      rotation_busy <= 1'b1;
    end
    else if (last_presented) begin
      rotation_busy <= 1'b0;
    end
  end

endmodule
