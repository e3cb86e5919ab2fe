// Two-stage multiplier of zero-extended contracts by signed delta, negated for a sell.
module bank_multiplier (
  input  logic clock,
  input  logic [15:0] contracts,
  input  logic [15:0] delta,
  input  logic sell,
  output logic signed [31:0] product          // stage 2, combinational from the stage 1 registers
);

  logic signed [15:0] delta_operand;
  logic [15:0] correction;
  logic signed [23:0] high_partial;
  logic signed [24:0] low_partial;

  // STAGE 1
  // A sell multiplies by the inverted delta and adds the contracts once, since -d = ~d + 1. This
  // avoids a negation ahead of the multiplier, and the 17-bit operand that -32,768 would need.
  assign delta_operand = sell ? $signed(~delta) : $signed(delta);
  assign correction = sell ? contracts : 16'd0;

  always_ff @(posedge clock) begin
    high_partial <= $signed({1'b0, contracts[15:8]}) * delta_operand;
    low_partial <= $signed({1'b0, contracts[7:0]}) * delta_operand + $signed({9'd0, correction});
  end

  // STAGE 2
  // The sum is taken modulo 2^32, which holds every product exactly.
  assign product = $signed(32'({high_partial, 8'd0}) + 32'(low_partial));

endmodule
