// Reset synchronizer: asserted asynchronously, released on the second clock edge.
module reset_sync (
  input  logic clock,
  input  logic reset_n,
  output logic reset
);

  logic [1:0] stages;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stages <= 2'b11;
    end else begin
      stages <= {stages[0], 1'b0};
    end
  end

  assign reset = stages[1];

endmodule
