// Largest FILL increments from every bank in every cycle after reset.
module fills_stimulus
  import zuera_rg_pkg::*;
(
  input  logic                              started,
  input  logic                              reset,
  input  logic [BANKS-1:0]                  inc_valid,
  input  logic [BANKS-1:0]                  inc_retire,
  input  logic [BANKS-1:0][FILLS_WIDTH-1:0] inc_fills,
  input  logic [BANKS-1:0]                  res_valid
);

  always_comb begin
    fills_stimulus_held: assume (&inc_valid && inc_retire == '0 && &inc_fills && res_valid == '0);
    if (started) begin
      reset_once: assume (!reset);
    end
  end

endmodule

bind firm_datapath_proof fills_stimulus u_fills_stimulus (
  .started    (started),
  .reset      (reset),
  .inc_valid  (inc_valid),
  .inc_retire (inc_retire),
  .inc_fills  (inc_fills),
  .res_valid  (res_valid)
);
