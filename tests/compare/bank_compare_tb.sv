`timescale 1ns/1ps

module bank_compare_tb;

  import zuera_rg_pkg::*;

  logic       clock = 1'b0;
  logic       reset;
  logic       fill_valid;
  bank_fill_t fill;
  logic       op_valid;
  logic [1:0] op_kind;
  logic [5:0] op_entry;
  logic [2:0] op_word;
  logic [4:0] op_class;
  logic       rotate_start;

  always #0.5 clock = ~clock;

  // OUTPUTS OF BOTH RELEASES
  typedef struct packed {
    logic fill_ready;
    logic op_ready;
    logic op_done;
    logic [63:0] op_rdata;
    logic init_done;
    logic rotation_busy;
    logic inc_valid;
    logic inc_retire;
    logic [FILLS_WIDTH-1:0] inc_fills;
    logic [CONTRACTS_WIDTH-1:0] inc_contracts;
    logic [PRODUCT_WIDTH-1:0] inc_delta;
    logic res_valid;
    logic [2:0] res_kind;
    logic [CLASS_WIDTH-1:0] res_class;
    logic [FILLS_WIDTH-1:0] res_fills;
    logic [CONTRACTS_WIDTH-1:0] res_contracts;
    logic [DELTA_WIDTH-1:0] res_delta;
    logic res_saturated;
    logic [FILLS_WIDTH-1:0] res_old_fills;
    logic [CONTRACTS_WIDTH-1:0] res_old_contracts;
    logic [DELTA_WIDTH-1:0] res_old_delta;
    logic res_clear_all_last;
  } bank_outputs_t;

  bank_outputs_t new_out;
  bank_outputs_t old_out;

  // STIMULUS
  bank_stimulus #(.BANK_COUNT(1)) u_stimulus (
    .clock        (clock),
    .reset        (reset),
    .fill_ready   (new_out.fill_ready),
    .fill_valid   (fill_valid),
    .fill         (fill),
    .op_valid     (op_valid),
    .op_kind      (op_kind),
    .op_entry     (op_entry),
    .op_word      (op_word),
    .op_class     (op_class),
    .op_ready     (new_out.op_ready),
    .op_done      (new_out.op_done),
    .init_done    (new_out.init_done),
    .rotate_start (rotate_start)
  );

  // UNITS
  // The SRAM pins lie inside the unit. Release 1.4 drives their enables from flops and leaves
  // other addresses on them while idle, so the SRAMs are compared only through the bank's ports.
  ledger_bank u_new (
    .clock              (clock),
    .reset              (reset),
    .test_mode          (1'b0),
    .fill_valid         (fill_valid),
    .fill               (fill),
    .fill_ready         (new_out.fill_ready),
    .op_valid           (op_valid),
    .op_kind            (op_kind),
    .op_entry           (op_entry),
    .op_word            (op_word),
    .op_class           (op_class),
    .op_ready           (new_out.op_ready),
    .op_done            (new_out.op_done),
    .op_rdata           (new_out.op_rdata),
    .init_done          (new_out.init_done),
    .rotate_start       (rotate_start),
    .rotation_busy      (new_out.rotation_busy),
    .inc_valid          (new_out.inc_valid),
    .inc_retire         (new_out.inc_retire),
    .inc_fills          (new_out.inc_fills),
    .inc_contracts      (new_out.inc_contracts),
    .inc_delta          (new_out.inc_delta),
    .res_valid          (new_out.res_valid),
    .res_kind           (new_out.res_kind),
    .res_class          (new_out.res_class),
    .res_fills          (new_out.res_fills),
    .res_contracts      (new_out.res_contracts),
    .res_delta          (new_out.res_delta),
    .res_saturated      (new_out.res_saturated),
    .res_old_fills      (new_out.res_old_fills),
    .res_old_contracts  (new_out.res_old_contracts),
    .res_old_delta      (new_out.res_old_delta),
    .res_clear_all_last (new_out.res_clear_all_last)
  );

  ledger_bank_1_3 u_old (
    .clock              (clock),
    .reset              (reset),
    .test_mode          (1'b0),
    .fill_valid         (fill_valid),
    .fill               (fill),
    .fill_ready         (old_out.fill_ready),
    .op_valid           (op_valid),
    .op_kind            (op_kind),
    .op_entry           (op_entry),
    .op_word            (op_word),
    .op_class           (op_class),
    .op_ready           (old_out.op_ready),
    .op_done            (old_out.op_done),
    .op_rdata           (old_out.op_rdata),
    .init_done          (old_out.init_done),
    .rotate_start       (rotate_start),
    .rotation_busy      (old_out.rotation_busy),
    .inc_valid          (old_out.inc_valid),
    .inc_retire         (old_out.inc_retire),
    .inc_fills          (old_out.inc_fills),
    .inc_contracts      (old_out.inc_contracts),
    .inc_delta          (old_out.inc_delta),
    .res_valid          (old_out.res_valid),
    .res_kind           (old_out.res_kind),
    .res_class          (old_out.res_class),
    .res_fills          (old_out.res_fills),
    .res_contracts      (old_out.res_contracts),
    .res_delta          (old_out.res_delta),
    .res_saturated      (old_out.res_saturated),
    .res_old_fills      (old_out.res_old_fills),
    .res_old_contracts  (old_out.res_old_contracts),
    .res_old_delta      (old_out.res_old_delta),
    .res_clear_all_last (old_out.res_clear_all_last)
  );

  // RUN LENGTH
  int unsigned cycles;
  int unsigned seed;
  int unsigned cycle = 0;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 100000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
  end

  always @(posedge clock) cycle <= cycle + 1;

  // COMPARE
  // Every output is compared in every cycle, and must be known where the threshold unit and the
  // register file read it: results with res_valid, the old window with a CLEAR result and the
  // read word with op_done. The increment data alone is compared only with inc_valid, because
  // release 1.4 reads a closed slot's valid bit only for RETIRE and closed READ, so in other
  // cycles its increment registers take other data.
  int unsigned mismatches = 0;
  int unsigned results = 0;
  int unsigned retires = 0;
  int unsigned closed_subtracted = 0;
  int unsigned saturated = 0;
  logic        cleared;

  task automatic check(input string port, input logic [63:0] new_value, input logic [63:0] old_value,
                       input logic read = 1'b1);
    if (new_value !== old_value || (read && $isunknown(new_value))) begin
      mismatches++;
      $error("COMPARE FAIL: bank cycle %0d %s: 1.4 %h, 1.3 %h", cycle, port, new_value, old_value);
    end
  endtask

  assign cleared = new_out.res_valid && new_out.res_kind == RES_CLEAR;

  always @(negedge clock) begin
    if (cycle > 0) begin
      check("fill_ready", 64'(new_out.fill_ready), 64'(old_out.fill_ready));
      check("op_ready", 64'(new_out.op_ready), 64'(old_out.op_ready));
      check("op_done", 64'(new_out.op_done), 64'(old_out.op_done));
      check("init_done", 64'(new_out.init_done), 64'(old_out.init_done));
      check("rotation_busy", 64'(new_out.rotation_busy), 64'(old_out.rotation_busy));
      check("inc_valid", 64'(new_out.inc_valid), 64'(old_out.inc_valid));
      check("inc_retire", 64'(new_out.inc_retire), 64'(old_out.inc_retire), new_out.inc_valid);
      check("res_valid", 64'(new_out.res_valid), 64'(old_out.res_valid));
      check("res_clear_all_last", 64'(new_out.res_clear_all_last), 64'(old_out.res_clear_all_last));
      if (new_out.inc_valid) begin
        check("inc_fills", 64'(new_out.inc_fills), 64'(old_out.inc_fills));
        check("inc_contracts", 64'(new_out.inc_contracts), 64'(old_out.inc_contracts));
        check("inc_delta", 64'(new_out.inc_delta), 64'(old_out.inc_delta));
      end
      check("res_kind", 64'(new_out.res_kind), 64'(old_out.res_kind), new_out.res_valid);
      check("res_class", 64'(new_out.res_class), 64'(old_out.res_class), new_out.res_valid);
      check("res_fills", 64'(new_out.res_fills), 64'(old_out.res_fills), new_out.res_valid);
      check("res_contracts", 64'(new_out.res_contracts), 64'(old_out.res_contracts), new_out.res_valid);
      check("res_delta", 64'(new_out.res_delta), 64'(old_out.res_delta), new_out.res_valid);
      check("res_saturated", 64'(new_out.res_saturated), 64'(old_out.res_saturated), new_out.res_valid);
      check("res_old_fills", 64'(new_out.res_old_fills), 64'(old_out.res_old_fills), cleared);
      check("res_old_contracts", 64'(new_out.res_old_contracts), 64'(old_out.res_old_contracts), cleared);
      check("res_old_delta", 64'(new_out.res_old_delta), 64'(old_out.res_old_delta), cleared);
      check("op_rdata", new_out.op_rdata, old_out.op_rdata, new_out.op_done);
    end
    if (new_out.res_valid) results++;
    if (new_out.inc_valid && new_out.inc_retire) retires++;
    if (new_out.inc_valid && new_out.inc_retire && new_out.inc_fills != '0) closed_subtracted++;
    if (new_out.res_valid && new_out.res_saturated) saturated++;

    if (mismatches >= 10 || cycle >= cycles) begin
      if (mismatches == 0) begin
        $display("COMPARE PASS: bank, %0d cycles, seed %0d, %0d fills, %0d register ops (%0d CLEAR ALL), %0d RETIREs (%0d of a filled bucket), %0d rotations, %0d results, %0d saturated, %0d resets",
                 cycle, seed, u_stimulus.fills, u_stimulus.ops, u_stimulus.clear_alls, retires, closed_subtracted,
                 u_stimulus.rotations,
                 results, saturated, u_stimulus.resets);
      end else begin
        $display("COMPARE FAIL: bank, %0d mismatches by cycle %0d, seed %0d", mismatches, cycle, seed);
      end
      $finish;
    end
  end

endmodule
