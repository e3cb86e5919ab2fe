// Power sequencing of the switched domain (lanes 4 to 7), with its clamps and clock gate.
module power_controller
  import zuera_rg_pkg::*;
#(
  parameter int SWITCHED_LANES = 4
) (
  input  logic                            clock,
  input  logic                            reset,
  input  logic                            test_mode,

  // POWER HANDSHAKE
  input  logic                            sw_off_req,
  output logic                            sw_off_ack,
  output logic                            domain_on,

  // SWITCHED DOMAIN CONTROL
  output logic                            domain_clock,
  output logic                            sw_reset,
  output logic                            ready_enable,
  input  logic [SWITCHED_LANES-1:0][1:0]  queue_take,

  // SWITCHED LANE OUTPUTS
  input  logic [SWITCHED_LANES-1:0][1:0]  lane_queue_valid,
  input  fill_t [SWITCHED_LANES-1:0]      lane_queue_entry0,
  input  fill_t [SWITCHED_LANES-1:0]      lane_queue_entry1,
  input  logic [SWITCHED_LANES-1:0]       lane_in_ready,
  input  logic [SWITCHED_LANES-1:0]       lane_gap,
  input  logic [SWITCHED_LANES-1:0]       lane_reject,
  input  logic [SWITCHED_LANES-1:0]       lane_idle,

  // CLAMPED OUTPUTS
  output logic [SWITCHED_LANES-1:0][1:0]  clamped_queue_valid,
  output fill_t [SWITCHED_LANES-1:0]      clamped_queue_entry0,
  output fill_t [SWITCHED_LANES-1:0]      clamped_queue_entry1,
  output logic [SWITCHED_LANES-1:0]       clamped_in_ready,
  output logic [SWITCHED_LANES-1:0]       clamped_gap,
  output logic [SWITCHED_LANES-1:0]       clamped_reject,
  output logic                            clamped_scan_out
);

  // REQUEST SYNCHRONIZER
  // It resets to 1, so a core reset never opens the clamps onto a domain whose
  // rail may be off.
  logic request;

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clock    (clock),
    .reset    (reset),
    .data_in  (sw_off_req),
    .data_out (request)
  );

  // SEQUENCER
  typedef enum logic [3:0] {
    POWER_OFF,
    POWER_WAKE,
    POWER_RELEASE,
    POWER_OPEN,
    POWER_ENABLE,
    POWER_ON,
    POWER_DRAIN,
    POWER_ISOLATE,
    POWER_RESET,
    POWER_STOP
  } power_state_t;

  power_state_t power_state;
  logic [3:0]   count;
  logic         clamp;
  logic         domain_reset;
  logic         clock_enable;
  logic         drained;
  logic [SWITCHED_LANES-1:0] clamped_idle;

  assign drained = (&clamped_idle) & ~(|queue_take);

  // The domain reset is held for 16 domain clock edges at power-up. At
  // power-down ready falls first, and the lanes are sampled idle only from the
  // third edge after it, once a record taken while ready was still high shows.
  always_ff @(posedge clock) begin
    if (reset) begin
      power_state <= POWER_OFF;
      count <= '0;
      clamp <= 1'b1;
      domain_reset <= 1'b1;
      clock_enable <= 1'b0;
      ready_enable <= 1'b0;
      sw_off_ack <= 1'b1;
    end else begin
      case (power_state)
        POWER_OFF: begin
          if (~request) begin
            power_state <= POWER_WAKE;
            clock_enable <= 1'b1;
            count <= '0;
          end
        end
        POWER_WAKE: begin
          count <= count + 4'd1;
          if (request) begin
            power_state <= POWER_OFF;
            clock_enable <= 1'b0;
          end else if (count == 4'd15) begin
            power_state <= POWER_RELEASE;
            domain_reset <= 1'b0;
          end
        end
        POWER_RELEASE: begin
          power_state <= POWER_OPEN;
          clamp <= 1'b0;
        end
        POWER_OPEN: begin
          power_state <= POWER_ENABLE;
          ready_enable <= 1'b1;
        end
        POWER_ENABLE: begin
          power_state <= POWER_ON;
          sw_off_ack <= 1'b0;
        end
        POWER_ON: begin
          if (request) begin
            power_state <= POWER_DRAIN;
            ready_enable <= 1'b0;
            count <= '0;
          end
        end
        POWER_DRAIN: begin
          if (~request) begin
            power_state <= POWER_ON;
            ready_enable <= 1'b1;
          end else if (count != 4'd2) begin
            count <= count + 4'd1;
          end else if (drained) begin
            power_state <= POWER_ISOLATE;
            clamp <= 1'b1;
          end
        end
        POWER_ISOLATE: begin
          power_state <= POWER_RESET;
          domain_reset <= 1'b1;
          count <= '0;
        end
        POWER_RESET: begin
          count <= count + 4'd1;
          if (count == 4'd1) begin
            power_state <= POWER_STOP;
            clock_enable <= 1'b0;
          end
        end
        default: begin
          power_state <= POWER_OFF;
          sw_off_ack <= 1'b1;
        end
      endcase
    end
  end

  assign domain_on = ~clamp;
  assign sw_reset = domain_reset | reset;

  // DOMAIN CLOCK
  clock_gate u_domain_clock_gate (
    .clock       (clock),
    .enable      (clock_enable),
    .test_enable (test_mode),
    .gated_clock (domain_clock)
  );

  // CLAMPS
  // Scan runs with the rail on and the clamp register shifts, so test mode
  // keeps the clamps open.
  logic clamp_enable;

  assign clamp_enable = clamp & ~test_mode;

  iso_clamp #(
    .WIDTH (2 * SWITCHED_LANES)
  ) u_clamp_queue_valid (
    .clamp    (clamp_enable),
    .data_in  (lane_queue_valid),
    .data_out (clamped_queue_valid)
  );

  iso_clamp #(
    .WIDTH ($bits(fill_t) * SWITCHED_LANES)
  ) u_clamp_queue_entry0 (
    .clamp    (clamp_enable),
    .data_in  (lane_queue_entry0),
    .data_out (clamped_queue_entry0)
  );

  iso_clamp #(
    .WIDTH ($bits(fill_t) * SWITCHED_LANES)
  ) u_clamp_queue_entry1 (
    .clamp    (clamp_enable),
    .data_in  (lane_queue_entry1),
    .data_out (clamped_queue_entry1)
  );

  iso_clamp #(
    .WIDTH (SWITCHED_LANES)
  ) u_clamp_in_ready (
    .clamp    (clamp_enable),
    .data_in  (lane_in_ready),
    .data_out (clamped_in_ready)
  );

  iso_clamp #(
    .WIDTH (SWITCHED_LANES)
  ) u_clamp_gap (
    .clamp    (clamp_enable),
    .data_in  (lane_gap),
    .data_out (clamped_gap)
  );

  iso_clamp #(
    .WIDTH (SWITCHED_LANES)
  ) u_clamp_reject (
    .clamp    (clamp_enable),
    .data_in  (lane_reject),
    .data_out (clamped_reject)
  );

  iso_clamp #(
    .WIDTH (SWITCHED_LANES)
  ) u_clamp_idle (
    .clamp    (clamp_enable),
    .data_in  (lane_idle),
    .data_out (clamped_idle)
  );

  // The switched chain's scan output is connected here when the chains are stitched.
  iso_clamp #(
    .WIDTH (1)
  ) u_clamp_scan_out (
    .clamp    (clamp_enable),
    .data_in  (1'b0),
    .data_out (clamped_scan_out)
  );

endmodule
