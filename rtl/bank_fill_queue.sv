// Skid queue of a ledger bank for fills granted before the bank stopped asking for them.
module bank_fill_queue
  import zuera_rg_pkg::*;
(
  input  logic clock,
  input  logic reset,
  input  logic enable,                        // bank is ready for fills
  input  logic fill_valid,
  input  bank_fill_t fill,
  output logic fill_ready,
  output logic head_valid,
  output bank_fill_t head,
  input  logic take
);

  localparam int DEPTH = 3;

  bank_fill_t entries [DEPTH];
  logic [1:0] count;
  logic [1:0] count_next;
  logic [1:0] write_index;

  // OCCUPANCY
  assign head_valid = count != 2'd0;
  assign head = entries[0];
  assign count_next = count + 2'(fill_valid) - 2'(take);
  assign write_index = count - 2'(take);

  always_ff @(posedge clock) begin
    if (reset) begin
      count <= 2'd0;
    end
    else begin
      count <= count_next;
    end
  end

  // ENTRIES
  // An arriving fill is written straight into the head when the queue is empty, so it issues in the
  // cycle after it arrives, as from a plain input register.
  always_ff @(posedge clock) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (fill_valid && write_index == 2'(i)) begin
        entries[i] <= fill;
      end
      else if (take && i < DEPTH - 1) begin
        entries[i] <= entries[i + 1];
      end
    end
  end

  // READY
  // A grant made while ready is high arrives two edges later. Ready is raised only if the fills held
  // after this edge, the grant that may come in this cycle and one more still fit in the queue.
  always_ff @(posedge clock) begin
    if (reset) begin
      fill_ready <= 1'b0;
    end
    else begin
      fill_ready <= enable && (3'(count_next) + 3'(fill_ready) <= 3'(DEPTH - 1));
    end
  end

endmodule
