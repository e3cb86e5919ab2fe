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
  output logic rotation_busy
);

  logic active;
  logic [1:0] spacing;

  assign retire_request = active && spacing == 2'd0;
  assign retire_last = retire_entry == 6'd63;

  // ISSUE
  // A start while a rotation is still busy is dropped, as the bucket period is far longer than a rotation.
  always_ff @(posedge clock) begin
    if (reset) begin
      active <= 1'b0;
      spacing <= 2'd0;
      retire_entry <= 6'd0;
      retire_slot <= 2'd0;
    end
    else if (rotate_start && !rotation_busy) begin
      active <= 1'b1;
      spacing <= 2'd0;
      retire_entry <= 6'd0;
    end
    else if (retire_taken) begin
      spacing <= 2'd3;
      retire_entry <= retire_entry + 6'd1;
      if (retire_last) begin
        active <= 1'b0;
        retire_slot <= retire_slot + 2'd1;
      end
    end
    else if (spacing != 2'd0) begin
      spacing <= spacing - 2'd1;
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
