// Top level of the risk gate: lanes, crossbar, ledger banks, threshold unit, cancel sequencer and control.
module zuera_rg
  import zuera_rg_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  // DROP-COPY LANES
  input  logic        lane0_valid,
  output logic        lane0_ready,
  input  logic [95:0] lane0_data,
  input  logic        lane1_valid,
  output logic        lane1_ready,
  input  logic [95:0] lane1_data,
  input  logic        lane2_valid,
  output logic        lane2_ready,
  input  logic [95:0] lane2_data,
  input  logic        lane3_valid,
  output logic        lane3_ready,
  input  logic [95:0] lane3_data,
  input  logic        lane4_valid,
  output logic        lane4_ready,
  input  logic [95:0] lane4_data,
  input  logic        lane5_valid,
  output logic        lane5_ready,
  input  logic [95:0] lane5_data,
  input  logic        lane6_valid,
  output logic        lane6_ready,
  input  logic [95:0] lane6_data,
  input  logic        lane7_valid,
  output logic        lane7_ready,
  input  logic [95:0] lane7_data,

  // CREDIT LINKS
  output logic        link0_valid,
  output logic        link0_last,
  output logic [63:0] link0_data,
  input  logic        link0_credit,
  output logic        link1_valid,
  output logic        link1_last,
  output logic [63:0] link1_data,
  input  logic        link1_credit,
  output logic        link2_valid,
  output logic        link2_last,
  output logic [63:0] link2_data,
  input  logic        link2_credit,
  output logic        link3_valid,
  output logic        link3_last,
  output logic [63:0] link3_data,
  input  logic        link3_credit,
  output logic        link4_valid,
  output logic        link4_last,
  output logic [63:0] link4_data,
  input  logic        link4_credit,
  output logic        link5_valid,
  output logic        link5_last,
  output logic [63:0] link5_data,
  input  logic        link5_credit,
  output logic        link6_valid,
  output logic        link6_last,
  output logic [63:0] link6_data,
  input  logic        link6_credit,
  output logic        link7_valid,
  output logic        link7_last,
  output logic [63:0] link7_data,
  input  logic        link7_credit,

  // REGISTER PORT
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [11:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  output logic        csr_error,

  // SWITCHED DOMAIN
  input  logic        sw_off_req,
  output logic        sw_off_ack,

  // TEST
  input  logic        scan_en,
  // The scan inputs are used once the chains are stitched.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        test_mode,
  output logic [7:0]  scan_out
);

  // RESETS
  logic core_reset;
  logic reg_reset;
  logic [LANES-1:0] lane_ready;
  logic [LINKS-1:0] link_valid;
  logic             bridge_ack;

  reset_sync u_core_reset_sync (
    .clock   (core_clk),
    .reset_n (core_rst_n),
    .reset   (core_reset)
  );

  reset_sync u_reg_reset_sync (
    .clock   (reg_clk),
    .reset_n (reg_rst_n),
    .reset   (reg_reset)
  );

  // LANE TO CROSSBAR
  // Entries 4 to 7 of these arrays are the clamped outputs of the switched lanes.
  logic [LANES-1:0][1:0] queue_valid;
  fill_t [LANES-1:0]     queue_entry0;
  fill_t [LANES-1:0]     queue_entry1;
  logic [LANES-1:0][1:0] queue_take;
  logic [LANES-1:0]      lane_gap;
  logic [LANES-1:0]      lane_reject;

  // LANES ON VDD
  // Idle is needed only for the switched lanes.
  // verilator lint_off PINCONNECTEMPTY
  drop_copy_lane u_lane0 (
    .clock        (core_clk),
    .reset        (core_reset),
    .in_valid     (lane0_valid),
    .in_ready     (lane_ready[0]),
    .in_data      (lane0_data),
    .ready_enable (1'b1),
    .queue_valid  (queue_valid[0]),
    .queue_entry0 (queue_entry0[0]),
    .queue_entry1 (queue_entry1[0]),
    .queue_take   (queue_take[0]),
    .gap          (lane_gap[0]),
    .reject       (lane_reject[0]),
    .idle         ()
  );

  drop_copy_lane u_lane1 (
    .clock        (core_clk),
    .reset        (core_reset),
    .in_valid     (lane1_valid),
    .in_ready     (lane_ready[1]),
    .in_data      (lane1_data),
    .ready_enable (1'b1),
    .queue_valid  (queue_valid[1]),
    .queue_entry0 (queue_entry0[1]),
    .queue_entry1 (queue_entry1[1]),
    .queue_take   (queue_take[1]),
    .gap          (lane_gap[1]),
    .reject       (lane_reject[1]),
    .idle         ()
  );

  drop_copy_lane u_lane2 (
    .clock        (core_clk),
    .reset        (core_reset),
    .in_valid     (lane2_valid),
    .in_ready     (lane_ready[2]),
    .in_data      (lane2_data),
    .ready_enable (1'b1),
    .queue_valid  (queue_valid[2]),
    .queue_entry0 (queue_entry0[2]),
    .queue_entry1 (queue_entry1[2]),
    .queue_take   (queue_take[2]),
    .gap          (lane_gap[2]),
    .reject       (lane_reject[2]),
    .idle         ()
  );

  drop_copy_lane u_lane3 (
    .clock        (core_clk),
    .reset        (core_reset),
    .in_valid     (lane3_valid),
    .in_ready     (lane_ready[3]),
    .in_data      (lane3_data),
    .ready_enable (1'b1),
    .queue_valid  (queue_valid[3]),
    .queue_entry0 (queue_entry0[3]),
    .queue_entry1 (queue_entry1[3]),
    .queue_take   (queue_take[3]),
    .gap          (lane_gap[3]),
    .reject       (lane_reject[3]),
    .idle         ()
  );
  // verilator lint_on PINCONNECTEMPTY

  // LANES ON VDD_SW
  logic            domain_clock;
  logic            sw_reset;
  logic            ready_enable;
  logic [3:0][1:0] switched_queue_valid;
  fill_t [3:0]     switched_queue_entry0;
  fill_t [3:0]     switched_queue_entry1;
  logic [3:0]      switched_in_ready;
  logic [3:0]      switched_gap;
  logic [3:0]      switched_reject;
  logic [3:0]      switched_idle;

  drop_copy_lane u_lane4 (
    .clock        (domain_clock),
    .reset        (sw_reset),
    .in_valid     (lane4_valid),
    .in_ready     (switched_in_ready[0]),
    .in_data      (lane4_data),
    .ready_enable (ready_enable),
    .queue_valid  (switched_queue_valid[0]),
    .queue_entry0 (switched_queue_entry0[0]),
    .queue_entry1 (switched_queue_entry1[0]),
    .queue_take   (queue_take[4]),
    .gap          (switched_gap[0]),
    .reject       (switched_reject[0]),
    .idle         (switched_idle[0])
  );

  drop_copy_lane u_lane5 (
    .clock        (domain_clock),
    .reset        (sw_reset),
    .in_valid     (lane5_valid),
    .in_ready     (switched_in_ready[1]),
    .in_data      (lane5_data),
    .ready_enable (ready_enable),
    .queue_valid  (switched_queue_valid[1]),
    .queue_entry0 (switched_queue_entry0[1]),
    .queue_entry1 (switched_queue_entry1[1]),
    .queue_take   (queue_take[5]),
    .gap          (switched_gap[1]),
    .reject       (switched_reject[1]),
    .idle         (switched_idle[1])
  );

  drop_copy_lane u_lane6 (
    .clock        (domain_clock),
    .reset        (sw_reset),
    .in_valid     (lane6_valid),
    .in_ready     (switched_in_ready[2]),
    .in_data      (lane6_data),
    .ready_enable (ready_enable),
    .queue_valid  (switched_queue_valid[2]),
    .queue_entry0 (switched_queue_entry0[2]),
    .queue_entry1 (switched_queue_entry1[2]),
    .queue_take   (queue_take[6]),
    .gap          (switched_gap[2]),
    .reject       (switched_reject[2]),
    .idle         (switched_idle[2])
  );

  drop_copy_lane u_lane7 (
    .clock        (domain_clock),
    .reset        (sw_reset),
    .in_valid     (lane7_valid),
    .in_ready     (switched_in_ready[3]),
    .in_data      (lane7_data),
    .ready_enable (ready_enable),
    .queue_valid  (switched_queue_valid[3]),
    .queue_entry0 (switched_queue_entry0[3]),
    .queue_entry1 (switched_queue_entry1[3]),
    .queue_take   (queue_take[7]),
    .gap          (switched_gap[3]),
    .reject       (switched_reject[3]),
    .idle         (switched_idle[3])
  );

  // POWER CONTROL AND CLAMPS
  logic domain_on;
  logic switched_scan_out;

  power_controller u_power (
    .clock                (core_clk),
    .reset                (core_reset),
    .test_mode            (test_mode),
    .sw_off_req           (sw_off_req),
    .sw_off_ack           (sw_off_ack),
    .domain_on            (domain_on),
    .domain_clock         (domain_clock),
    .sw_reset             (sw_reset),
    .ready_enable         (ready_enable),
    .queue_take           (queue_take[7:4]),
    .lane_queue_valid     (switched_queue_valid),
    .lane_queue_entry0    (switched_queue_entry0),
    .lane_queue_entry1    (switched_queue_entry1),
    .lane_in_ready        (switched_in_ready),
    .lane_gap             (switched_gap),
    .lane_reject          (switched_reject),
    .lane_idle            (switched_idle),
    .clamped_queue_valid  (queue_valid[7:4]),
    .clamped_queue_entry0 (queue_entry0[7:4]),
    .clamped_queue_entry1 (queue_entry1[7:4]),
    .clamped_in_ready     (lane_ready[7:4]),
    .clamped_gap          (lane_gap[7:4]),
    .clamped_reject       (lane_reject[7:4]),
    .clamped_scan_out     (switched_scan_out)
  );

  // CROSSBAR
  logic [BANKS-1:0]       bank_fill_ready;
  logic [BANKS-1:0]       bank_fill_valid;
  bank_fill_t [BANKS-1:0] bank_fill;

  fill_crossbar u_crossbar (
    .clock           (core_clk),
    .reset           (core_reset),
    .queue_valid     (queue_valid),
    .queue_entry0    (queue_entry0),
    .queue_entry1    (queue_entry1),
    .queue_take      (queue_take),
    .bank_fill_ready (bank_fill_ready),
    .bank_fill_valid (bank_fill_valid),
    .bank_fill       (bank_fill)
  );

  // LEDGER BANKS
  logic [BANKS-1:0]                      op_valid;
  logic [1:0]                            op_kind;
  logic [5:0]                            op_entry;
  logic [2:0]                            op_word;
  logic [CLASS_WIDTH-1:0]                op_class;
  logic [BANKS-1:0]                      op_ready;
  logic [BANKS-1:0]                      op_done;
  logic [BANKS-1:0][63:0]                op_rdata;
  logic [BANKS-1:0]                      init_done;
  logic                                  rotate_start;
  logic [BANKS-1:0]                      rotation_busy;
  logic [BANKS-1:0]                      inc_valid;
  logic [BANKS-1:0]                      inc_retire;
  logic [BANKS-1:0][FILLS_WIDTH-1:0]     inc_fills;
  logic [BANKS-1:0][CONTRACTS_WIDTH-1:0] inc_contracts;
  logic [BANKS-1:0][PRODUCT_WIDTH-1:0]   inc_delta;
  logic [BANKS-1:0]                      res_valid;
  logic [BANKS-1:0][2:0]                 res_kind;
  logic [BANKS-1:0][CLASS_WIDTH-1:0]     res_class;
  logic [BANKS-1:0][FILLS_WIDTH-1:0]     res_fills;
  logic [BANKS-1:0][CONTRACTS_WIDTH-1:0] res_contracts;
  logic [BANKS-1:0][DELTA_WIDTH-1:0]     res_delta;
  logic [BANKS-1:0]                      res_saturated;
  logic [BANKS-1:0][FILLS_WIDTH-1:0]     res_old_fills;
  logic [BANKS-1:0][CONTRACTS_WIDTH-1:0] res_old_contracts;
  logic [BANKS-1:0][DELTA_WIDTH-1:0]     res_old_delta;
  logic [BANKS-1:0]                      res_clear_all_last;

  ledger_bank u_bank0 (
    .clock              (core_clk),
    .reset              (core_reset),
    .test_mode          (test_mode),
    .fill_valid         (bank_fill_valid[0]),
    .fill               (bank_fill[0]),
    .fill_ready         (bank_fill_ready[0]),
    .op_valid           (op_valid[0]),
    .op_kind            (op_kind),
    .op_entry           (op_entry),
    .op_word            (op_word),
    .op_class           (op_class),
    .op_ready           (op_ready[0]),
    .op_done            (op_done[0]),
    .op_rdata           (op_rdata[0]),
    .init_done          (init_done[0]),
    .rotate_start       (rotate_start),
    .rotation_busy      (rotation_busy[0]),
    .inc_valid          (inc_valid[0]),
    .inc_retire         (inc_retire[0]),
    .inc_fills          (inc_fills[0]),
    .inc_contracts      (inc_contracts[0]),
    .inc_delta          (inc_delta[0]),
    .res_valid          (res_valid[0]),
    .res_kind           (res_kind[0]),
    .res_class          (res_class[0]),
    .res_fills          (res_fills[0]),
    .res_contracts      (res_contracts[0]),
    .res_delta          (res_delta[0]),
    .res_saturated      (res_saturated[0]),
    .res_old_fills      (res_old_fills[0]),
    .res_old_contracts  (res_old_contracts[0]),
    .res_old_delta      (res_old_delta[0]),
    .res_clear_all_last (res_clear_all_last[0])
  );

  ledger_bank u_bank1 (
    .clock              (core_clk),
    .reset              (core_reset),
    .test_mode          (test_mode),
    .fill_valid         (bank_fill_valid[1]),
    .fill               (bank_fill[1]),
    .fill_ready         (bank_fill_ready[1]),
    .op_valid           (op_valid[1]),
    .op_kind            (op_kind),
    .op_entry           (op_entry),
    .op_word            (op_word),
    .op_class           (op_class),
    .op_ready           (op_ready[1]),
    .op_done            (op_done[1]),
    .op_rdata           (op_rdata[1]),
    .init_done          (init_done[1]),
    .rotate_start       (rotate_start),
    .rotation_busy      (rotation_busy[1]),
    .inc_valid          (inc_valid[1]),
    .inc_retire         (inc_retire[1]),
    .inc_fills          (inc_fills[1]),
    .inc_contracts      (inc_contracts[1]),
    .inc_delta          (inc_delta[1]),
    .res_valid          (res_valid[1]),
    .res_kind           (res_kind[1]),
    .res_class          (res_class[1]),
    .res_fills          (res_fills[1]),
    .res_contracts      (res_contracts[1]),
    .res_delta          (res_delta[1]),
    .res_saturated      (res_saturated[1]),
    .res_old_fills      (res_old_fills[1]),
    .res_old_contracts  (res_old_contracts[1]),
    .res_old_delta      (res_old_delta[1]),
    .res_clear_all_last (res_clear_all_last[1])
  );

  ledger_bank u_bank2 (
    .clock              (core_clk),
    .reset              (core_reset),
    .test_mode          (test_mode),
    .fill_valid         (bank_fill_valid[2]),
    .fill               (bank_fill[2]),
    .fill_ready         (bank_fill_ready[2]),
    .op_valid           (op_valid[2]),
    .op_kind            (op_kind),
    .op_entry           (op_entry),
    .op_word            (op_word),
    .op_class           (op_class),
    .op_ready           (op_ready[2]),
    .op_done            (op_done[2]),
    .op_rdata           (op_rdata[2]),
    .init_done          (init_done[2]),
    .rotate_start       (rotate_start),
    .rotation_busy      (rotation_busy[2]),
    .inc_valid          (inc_valid[2]),
    .inc_retire         (inc_retire[2]),
    .inc_fills          (inc_fills[2]),
    .inc_contracts      (inc_contracts[2]),
    .inc_delta          (inc_delta[2]),
    .res_valid          (res_valid[2]),
    .res_kind           (res_kind[2]),
    .res_class          (res_class[2]),
    .res_fills          (res_fills[2]),
    .res_contracts      (res_contracts[2]),
    .res_delta          (res_delta[2]),
    .res_saturated      (res_saturated[2]),
    .res_old_fills      (res_old_fills[2]),
    .res_old_contracts  (res_old_contracts[2]),
    .res_old_delta      (res_old_delta[2]),
    .res_clear_all_last (res_clear_all_last[2])
  );

  ledger_bank u_bank3 (
    .clock              (core_clk),
    .reset              (core_reset),
    .test_mode          (test_mode),
    .fill_valid         (bank_fill_valid[3]),
    .fill               (bank_fill[3]),
    .fill_ready         (bank_fill_ready[3]),
    .op_valid           (op_valid[3]),
    .op_kind            (op_kind),
    .op_entry           (op_entry),
    .op_word            (op_word),
    .op_class           (op_class),
    .op_ready           (op_ready[3]),
    .op_done            (op_done[3]),
    .op_rdata           (op_rdata[3]),
    .init_done          (init_done[3]),
    .rotate_start       (rotate_start),
    .rotation_busy      (rotation_busy[3]),
    .inc_valid          (inc_valid[3]),
    .inc_retire         (inc_retire[3]),
    .inc_fills          (inc_fills[3]),
    .inc_contracts      (inc_contracts[3]),
    .inc_delta          (inc_delta[3]),
    .res_valid          (res_valid[3]),
    .res_kind           (res_kind[3]),
    .res_class          (res_class[3]),
    .res_fills          (res_fills[3]),
    .res_contracts      (res_contracts[3]),
    .res_delta          (res_delta[3]),
    .res_saturated      (res_saturated[3]),
    .res_old_fills      (res_old_fills[3]),
    .res_old_contracts  (res_old_contracts[3]),
    .res_old_delta      (res_old_delta[3]),
    .res_clear_all_last (res_clear_all_last[3])
  );

  // THRESHOLD UNIT
  logic                                   cfg_write;
  logic [11:0]                            cfg_addr;
  logic [31:0]                            cfg_wdata;
  logic [31:0]                            threshold_cfg_rdata;
  logic [31:0]                            sequencer_cfg_rdata;
  logic [LANES-1:0]                       gap_enable;
  logic                                   trip_arm;
  logic                                   trip_clear;
  logic                                   trip_event;
  logic [15:0]                            trip_number;
  logic                                   tripped;
  logic [3:0]                             trip_cause;
  logic [FIRM_FILLS_WIDTH-1:0]            firm_fills;
  logic [FIRM_CONTRACTS_WIDTH-1:0]        firm_contracts;
  logic signed [FIRM_DELTA_WIDTH-1:0]     firm_delta;
  logic                                   firm_saturated;

  threshold_unit u_threshold (
    .clock              (core_clk),
    .reset              (core_reset),
    .inc_valid          (inc_valid),
    .inc_retire         (inc_retire),
    .inc_fills          (inc_fills),
    .inc_contracts      (inc_contracts),
    .inc_delta          (inc_delta),
    .res_valid          (res_valid),
    .res_kind           (res_kind),
    .res_class          (res_class),
    .res_fills          (res_fills),
    .res_contracts      (res_contracts),
    .res_delta          (res_delta),
    .res_saturated      (res_saturated),
    .res_old_fills      (res_old_fills),
    .res_old_contracts  (res_old_contracts),
    .res_old_delta      (res_old_delta),
    .res_clear_all_last (res_clear_all_last),
    .rotation_busy      (rotation_busy),
    .lane_gap           (lane_gap),
    .gap_enable         (gap_enable),
    .trip_arm           (trip_arm),
    .trip_clear         (trip_clear),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_rdata          (threshold_cfg_rdata),
    .trip_event         (trip_event),
    .trip_number        (trip_number),
    .tripped            (tripped),
    .trip_cause         (trip_cause),
    .firm_fills         (firm_fills),
    .firm_contracts     (firm_contracts),
    .firm_delta         (firm_delta),
    .firm_saturated     (firm_saturated)
  );

  // CANCEL SEQUENCER
  logic [LINKS-1:0] venue_enable;
  logic [23:0]      venue_priority;
  logic             cancel_busy;

  cancel_sequencer u_cancel (
    .clock          (core_clk),
    .reset          (core_reset),
    .trip_event     (trip_event),
    .trip_number    (trip_number),
    .venue_enable   (venue_enable),
    .venue_priority (venue_priority),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (sequencer_cfg_rdata),
    .link_credit    ({link7_credit, link6_credit, link5_credit, link4_credit,
                      link3_credit, link2_credit, link1_credit, link0_credit}),
    .link_valid     (link_valid),
    .link_last      ({link7_last, link6_last, link5_last, link4_last,
                      link3_last, link2_last, link1_last, link0_last}),
    .link_data      ({link7_data, link6_data, link5_data, link4_data,
                      link3_data, link2_data, link1_data, link0_data}),
    .busy           (cancel_busy)
  );

  // REGISTER PORT
  logic        access_valid;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        access_error;

  csr_bridge u_csr (
    .reg_clock    (reg_clk),
    .reg_reset    (reg_reset),
    .csr_req      (csr_req),
    .csr_write    (csr_write),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_ack      (bridge_ack),
    .csr_rdata    (csr_rdata),
    .csr_error    (csr_error),
    .core_clock   (core_clk),
    .core_reset   (core_reset),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata),
    .access_error (access_error)
  );

  register_file u_regs (
    .clock               (core_clk),
    .reset               (core_reset),
    .access_valid        (access_valid),
    .access_write        (access_write),
    .access_addr         (access_addr),
    .access_wdata        (access_wdata),
    .access_done         (access_done),
    .access_rdata        (access_rdata),
    .access_error        (access_error),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .threshold_cfg_rdata (threshold_cfg_rdata),
    .sequencer_cfg_rdata (sequencer_cfg_rdata),
    .op_valid            (op_valid),
    .op_kind             (op_kind),
    .op_entry            (op_entry),
    .op_word             (op_word),
    .op_class            (op_class),
    .op_ready            (op_ready),
    .op_done             (op_done),
    .op_rdata            (op_rdata),
    .init_done           (init_done),
    .rotate_start        (rotate_start),
    .rotation_busy       (rotation_busy),
    .trip_arm            (trip_arm),
    .trip_clear          (trip_clear),
    .tripped             (tripped),
    .trip_number         (trip_number),
    .trip_cause          (trip_cause),
    .firm_fills          (firm_fills),
    .firm_contracts      (firm_contracts),
    .firm_delta          (firm_delta),
    .firm_saturated      (firm_saturated),
    .gap_enable          (gap_enable),
    .lane_gap            (lane_gap),
    .lane_reject         (lane_reject),
    .venue_enable        (venue_enable),
    .venue_priority      (venue_priority),
    .cancel_busy         (cancel_busy),
    .domain_on           (domain_on),
    .sw_off_ack          (sw_off_ack)
  );

  // SCAN
  // Every chain output reads 0 until the chains are stitched. The switched chain
  // already passes its clamp and the scan enable gate here, so that synthesis
  // keeps the clamp for the stitch to connect.
  assign scan_out[6:0] = '0;
  assign scan_out[7] = switched_scan_out & scan_en;

  // PORT HANDSHAKES IN RESET
  // The synchronized resets assert asynchronously, so masking the registered ready, valid and
  // acknowledge with them keeps every port from taking or offering a transfer at the edge where
  // a reset lands.
  assign lane0_ready = lane_ready[0] & ~core_reset;
  assign lane1_ready = lane_ready[1] & ~core_reset;
  assign lane2_ready = lane_ready[2] & ~core_reset;
  assign lane3_ready = lane_ready[3] & ~core_reset;
  assign lane4_ready = lane_ready[4] & ~core_reset;
  assign lane5_ready = lane_ready[5] & ~core_reset;
  assign lane6_ready = lane_ready[6] & ~core_reset;
  assign lane7_ready = lane_ready[7] & ~core_reset;
  assign link0_valid = link_valid[0] & ~core_reset;
  assign link1_valid = link_valid[1] & ~core_reset;
  assign link2_valid = link_valid[2] & ~core_reset;
  assign link3_valid = link_valid[3] & ~core_reset;
  assign link4_valid = link_valid[4] & ~core_reset;
  assign link5_valid = link_valid[5] & ~core_reset;
  assign link6_valid = link_valid[6] & ~core_reset;
  assign link7_valid = link_valid[7] & ~core_reset;
  assign csr_ack = bridge_ack & ~reg_reset;

endmodule
