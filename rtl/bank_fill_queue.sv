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
  output logic head_valid_next,               // head_valid after this edge
  output logic [5:0] head_entry,
  output logic [15:0] head_contracts,
  output logic [7:0] head_negative,           // radix-4 digits of the signed delta
  output logic [7:0] head_one,
  output logic [7:0] head_two,
  input  logic take
);

  localparam int DEPTH = 3;

  typedef struct packed {
    logic [5:0] entry;
    logic [15:0] contracts;
    logic [7:0] negative;
    logic [7:0] one;
    logic [7:0] two;
  } entry_t;

  entry_t arriving;
  entry_t entries [DEPTH];
  logic [16:0] delta_bits;
  logic [1:0] count;
  logic [1:0] count_next;
  logic [1:0] write_index;

  // DIGIT RECODE
  // The delta is recoded into radix-4 digits as the fill is written, so that the multiplier starts
  // from the digits. A sell negates every digit, which negates the product. A zero digit may carry
  // either sign.
  assign delta_bits = {fill.delta, 1'b0};

  always_comb begin
    arriving.entry = fill.entry;
    arriving.contracts = fill.contracts;
    for (int digit = 0; digit < 8; digit++) begin
      arriving.one[digit] = delta_bits[2 * digit + 1] ^ delta_bits[2 * digit];
      arriving.two[digit] = (delta_bits[2 * digit + 2] ^ delta_bits[2 * digit + 1])
        && !(delta_bits[2 * digit + 1] ^ delta_bits[2 * digit]);
      arriving.negative[digit] = delta_bits[2 * digit + 2] ^ fill.side;
    end
  end

  // OCCUPANCY
  assign head_valid = count != 2'd0;
  assign head_valid_next = count_next != 2'd0;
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
        entries[i] <= arriving;
      end
      else if (take && i < DEPTH - 1) begin
        entries[i] <= entries[i + 1];
      end
    end
  end

  assign head_entry = entries[0].entry;
  assign head_contracts = entries[0].contracts;
  assign head_negative = entries[0].negative;
  assign head_one = entries[0].one;
  assign head_two = entries[0].two;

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
