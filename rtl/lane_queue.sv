// Four-entry shifting queue of one lane, oldest entry in slot 0.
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
  input  logic [1:0] take,            // bit 0 takes slot 0, bit 1 takes slot 1

  // OCCUPANCY
  output logic [3:0] held             // thermometer
);

  localparam int DEPTH = 4;

  fill_t [DEPTH-1:0] entry;
  logic [DEPTH-1:0] valid;            // thermometer

  // SLOT CONTROL
  logic taken;
  logic [DEPTH-2:0] shift;
  logic [DEPTH-1:0] valid_kept;
  logic [DEPTH-1:0] push_slot;
  logic [DEPTH-1:0] valid_next;

  assign taken = take[0] | take[1];

  // Slot 0 keeps its entry when slot 1 is taken, every higher slot moves down.
  assign shift = {{(DEPTH - 2){taken}}, take[0]};

  assign valid_kept = taken ? {1'b0, valid[DEPTH-1:1]} : valid;
  assign push_slot = {DEPTH{push_valid}} & ~valid_kept & {valid_kept[DEPTH-2:0], 1'b1};
  assign valid_next = valid_kept | push_slot;

  always_ff @(posedge clock) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= valid_next;
    end
  end

  // ENTRIES
  // Entries reset to zero although the crossbar reads them only when valid, because the
  // switched lanes' entries pass the clamps and must be known once the clamps open.
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    if (i < DEPTH - 1) begin : g_shifting
      always_ff @(posedge clock) begin
        if (reset) begin
          entry[i] <= '0;
        end else if (push_slot[i]) begin
          entry[i] <= push_entry;
        end else if (shift[i]) begin
          entry[i] <= entry[i+1];
        end
      end
    end else begin : g_top
      always_ff @(posedge clock) begin
        if (reset) begin
          entry[i] <= '0;
        end else if (push_slot[i]) begin
          entry[i] <= push_entry;
        end
      end
    end
  end

  // OUTPUTS
  assign head_valid = valid[1:0];
  assign head_entry0 = entry[0];
  assign head_entry1 = entry[1];
  assign held = valid;

endmodule
