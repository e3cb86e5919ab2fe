// Two-stage multiplier of zero-extended contracts by a delta recoded into signed radix-4 digits.
module bank_multiplier (
  input  logic clock,
  input  logic [15:0] contracts,
  input  logic [7:0] digit_negative,
  input  logic [7:0] digit_one,
  input  logic [7:0] digit_two,
  output logic signed [31:0] product          // stage 2, combinational from the stage 1 registers
);

  // Each row carries its sign bit inverted in place of a sign extension. This constant, minus the sum
  // of 2^(17 + 2i) over the eight rows, restores the extensions.
  localparam logic [31:0] SIGN_CONSTANT = 32'h5556_0000;

  logic [16:0] magnitude [8];
  logic [31:0] rows [9];
  logic [31:0] level1_sum [3];
  logic [31:0] level1_carry [3];
  logic [31:0] level2_sum [2];
  logic [31:0] level2_carry [2];
  logic [31:0] level3_sum;
  logic [31:0] level3_carry;
  logic [31:0] saved_sum;
  logic [31:0] saved_carry;

  function automatic logic [31:0] carry_of(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // STAGE 1, PARTIAL PRODUCTS
  // A digit takes once or twice the contracts, inverted when it is negative. The one that completes
  // each inverted row is added at the row's weight in the last row, with the sign constant.
  always_comb begin
    rows[8] = SIGN_CONSTANT;
    for (int digit = 0; digit < 8; digit++) begin
      magnitude[digit] = ({17{digit_one[digit]}} & {1'b0, contracts})
        | ({17{digit_two[digit]}} & {contracts, 1'b0});
      rows[digit] = 32'({!digit_negative[digit], magnitude[digit] ^ {17{digit_negative[digit]}}}) << (2 * digit);
      rows[8][2 * digit] = digit_negative[digit];
    end
  end

  // STAGE 1, CARRY-SAVE TREE
  // Nine rows are reduced to a sum and a carry word by four levels of full adders, and the stage
  // ends there, so the carry chain falls into stage 2.
  always_comb begin
    for (int group = 0; group < 3; group++) begin
      level1_sum[group] = rows[3 * group] ^ rows[3 * group + 1] ^ rows[3 * group + 2];
      level1_carry[group] = carry_of(rows[3 * group], rows[3 * group + 1], rows[3 * group + 2]);
    end
    level2_sum[0] = level1_sum[0] ^ level1_carry[0] ^ level1_sum[1];
    level2_carry[0] = carry_of(level1_sum[0], level1_carry[0], level1_sum[1]);
    level2_sum[1] = level1_carry[1] ^ level1_sum[2] ^ level1_carry[2];
    level2_carry[1] = carry_of(level1_carry[1], level1_sum[2], level1_carry[2]);
    level3_sum = level2_sum[0] ^ level2_carry[0] ^ level2_sum[1];
    level3_carry = carry_of(level2_sum[0], level2_carry[0], level2_sum[1]);
  end

  always_ff @(posedge clock) begin
    saved_sum <= level3_sum ^ level3_carry ^ level2_carry[1];
    saved_carry <= carry_of(level3_sum, level3_carry, level2_carry[1]);
  end

  // STAGE 2
  // The sum is taken modulo 2^32, which holds every product exactly.
  assign product = $signed(saved_sum + saved_carry);

endmodule
