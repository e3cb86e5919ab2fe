module lane_observed
  import zuera_rg_pkg::*;
(
  input  logic        clock,
  input  logic        reset,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [95:0] in_data,
  input  logic        ready_enable,
  output logic [1:0]  queue_valid,
  output fill_t       queue_entry0,
  output fill_t       queue_entry1,
  input  logic [1:0]  queue_take,
  output logic        gap,
  output logic        reject,
  output logic        idle
);

  fill_t      entry0;
  fill_t      entry1;
  logic [1:0] take;

  // The crossbar takes at most one shown entry a cycle, and only a valid one, so the proof
  // passes only such takes to the lane.
  assign take = (queue_valid[0] && queue_take[0]) ? 2'b01 : ((queue_valid[1] && queue_take[1]) ? 2'b10 : 2'b00);

  drop_copy_lane u_lane (
    .clock        (clock),
    .reset        (reset),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .ready_enable (ready_enable),
    .queue_valid  (queue_valid),
    .queue_entry0 (entry0),
    .queue_entry1 (entry1),
    .queue_take   (take),
    .gap          (gap),
    .reject       (reject),
    .idle         (idle)
  );

  // The crossbar reads an entry only at a valid position, and release 1.3 shifts entries where
  // 1.4 leaves them in their slots, so empty positions read as zero here.
  assign queue_entry0 = entry0 & {$bits(fill_t){queue_valid[0]}};
  assign queue_entry1 = entry1 & {$bits(fill_t){queue_valid[1]}};

endmodule
