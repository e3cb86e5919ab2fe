// Control and status registers, bank register ops and the bucket timer.
module register_file
  import zuera_rg_pkg::*;
(
  input  logic                            clock,
  input  logic                            reset,

  // ACCESS FROM THE BRIDGE
  input  logic                            access_valid,
  input  logic                            access_write,
  input  logic [11:0]                     access_addr,
  input  logic [31:0]                     access_wdata,
  output logic                            access_done,
  output logic [31:0]                     access_rdata,
  output logic                            access_error,

  // CONFIGURATION BUS
  output logic                            cfg_write,
  output logic [11:0]                     cfg_addr,
  output logic [31:0]                     cfg_wdata,
  input  logic [31:0]                     threshold_cfg_rdata,
  input  logic [31:0]                     sequencer_cfg_rdata,

  // BANK OPS
  output logic [BANKS-1:0]                op_valid,
  output logic [1:0]                      op_kind,
  output logic [5:0]                      op_entry,
  output logic [2:0]                      op_word,
  output logic [CLASS_WIDTH-1:0]          op_class,
  input  logic [BANKS-1:0]                op_ready,
  input  logic [BANKS-1:0]                op_done,
  input  logic [BANKS-1:0][63:0]          op_rdata,
  input  logic [BANKS-1:0]                init_done,
  output logic                            rotate_start,
  input  logic [BANKS-1:0]                rotation_busy,

  // TRIP
  output logic                            trip_arm,
  output logic                            trip_clear,
  input  logic                            tripped,
  input  logic [15:0]                     trip_number,
  input  logic [3:0]                      trip_cause,
  input  logic [FIRM_FILLS_WIDTH-1:0]     firm_fills,
  input  logic [FIRM_CONTRACTS_WIDTH-1:0] firm_contracts,
  input  logic [FIRM_DELTA_WIDTH-1:0]     firm_delta,
  input  logic                            firm_saturated,

  // LANES
  output logic [LANES-1:0]                gap_enable,
  input  logic [LANES-1:0]                lane_gap,
  input  logic [LANES-1:0]                lane_reject,

  // CANCEL SEQUENCER
  output logic [LINKS-1:0]                venue_enable,
  output logic [23:0]                     venue_priority,
  input  logic                            cancel_busy,

  // SWITCHED DOMAIN
  input  logic                            domain_on,
  input  logic                            sw_off_ack
);

  // ACCESS SEQUENCE
  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_EXECUTE,
    ACCESS_BANK,
    ACCESS_REPLY
  } access_state_t;

  access_state_t access_state;
  logic          request_write;
  logic [11:0]   request_addr;
  logic [31:0]   request_wdata;

  always_ff @(posedge clock) begin
    if (access_valid & (access_state == ACCESS_IDLE)) begin
      request_write <= access_write;
      request_addr <= access_addr;
      request_wdata <= access_wdata;
    end
  end

  assign cfg_addr = request_addr;
  assign cfg_wdata = request_wdata;

  // ADDRESS DECODE
  logic       hit_local;
  logic       hit_lane_counts;
  logic       hit_firm_limit;
  logic       hit_class_limit;
  logic       hit_template;
  logic       hit_config;
  logic       priority_bad;
  logic       class_bad;
  logic       decode_error;
  logic       request_error;             // decode_error, registered
  logic       request_config;            // hit_config, registered
  logic       write_enable;
  logic [7:0] priority_used;

  assign hit_local = (request_addr <= ADDR_PRIORITY)
                   | ((request_addr >= ADDR_BANK_ADDR) & (request_addr <= ADDR_BANK_DATA_HI))
                   | ((request_addr >= ADDR_FIRM_FILLS) & (request_addr <= ADDR_FIRM_DELTA));
  assign hit_lane_counts = (request_addr[11:3] == ADDR_LANE_COUNTS[11:3]);
  assign hit_firm_limit = (request_addr[11:2] == ADDR_FIRM_LIMIT[11:2]);
  assign hit_class_limit = (request_addr[11:8] == ADDR_CLASS_LIMIT[11:8]) & (32'(request_addr[7:2]) < CLASS_COUNT);
  assign hit_template = (request_addr[11:5] == ADDR_TEMPLATE[11:5]);
  assign hit_config = hit_firm_limit | hit_class_limit | hit_template;

  // A priority write must name every venue exactly once.
  always_comb begin
    priority_used = '0;
    for (int r = 0; r < LINKS; r++) begin
      priority_used[request_wdata[3*r +: 3]] = 1'b1;
    end
  end

  assign priority_bad = request_write & (request_addr == ADDR_PRIORITY) & (priority_used != 8'hFF);
  assign class_bad = request_write & (request_addr == ADDR_BANK_CMD) & (request_wdata[1:0] == OP_CLASS)
                   & (32'(request_wdata[12:8]) >= CLASS_COUNT);
  assign decode_error = ~(hit_local | hit_lane_counts | hit_config) | priority_bad | class_bad;
  assign write_enable = (access_state == ACCESS_EXECUTE) & request_write & ~request_error;

  // CONTROL REGISTERS
  logic [1:0]  control;
  logic [31:0] bucket_period;
  logic [10:0] bank_addr;
  logic [7:0]  gap_status;
  logic [7:0]  gap_status_clear;
  logic        period_write;
  logic [31:0] period_written;

  assign trip_arm = control[0];
  assign period_write = write_enable & (request_addr == ADDR_BUCKET_PERIOD);
  assign period_written = (request_wdata < MIN_BUCKET_PERIOD) ? MIN_BUCKET_PERIOD : request_wdata;
  assign gap_status_clear = (write_enable & (request_addr == ADDR_GAP_STATUS)) ? request_wdata[7:0] : 8'd0;

  always_ff @(posedge clock) begin
    if (reset) begin
      control <= 2'b10;
      gap_enable <= '0;
      bucket_period <= MIN_BUCKET_PERIOD;
      venue_enable <= '1;
      venue_priority <= PRIORITY_RESET;
      bank_addr <= '0;
      trip_clear <= 1'b0;
      gap_status <= '0;
    end else begin
      trip_clear <= write_enable & (request_addr == ADDR_TRIP_CLEAR) & request_wdata[0];
      gap_status <= (gap_status & ~gap_status_clear) | lane_gap;
      if (write_enable) begin
        case (request_addr)
          ADDR_CONTROL: control <= request_wdata[1:0];
          ADDR_GAP_ENABLE: gap_enable <= request_wdata[LANES-1:0];
          ADDR_VENUE_ENABLE: venue_enable <= request_wdata[LINKS-1:0];
          ADDR_PRIORITY: venue_priority <= request_wdata[23:0];
          ADDR_BANK_ADDR: bank_addr <= request_wdata[10:0];
          default: ;
        endcase
      end
      if (period_write) begin
        bucket_period <= period_written;
      end
    end
  end

  // BUCKET TIMER
  // The timer counts down from the period and restarts while the sweep is off
  // and at a period write, which loads the written period, so a new period is a
  // whole bucket long.
  logic [31:0] bucket_remaining;
  logic        bucket_end;

  assign bucket_end = (bucket_remaining == 32'd1);

  always_ff @(posedge clock) begin
    if (reset) begin
      bucket_remaining <= MIN_BUCKET_PERIOD;
      rotate_start <= 1'b0;
    end else begin
      rotate_start <= control[1] & bucket_end;
      if (period_write) begin
        bucket_remaining <= period_written;
      end else if (~control[1] | bucket_end) begin
        bucket_remaining <= bucket_period;
      end else begin
        bucket_remaining <= bucket_remaining - 32'd1;
      end
    end
  end

  // LANE COUNTERS
  // A record counted in the cycle of the clearing write is kept.
  logic [LANES-1:0][15:0] reject_count;
  logic [LANES-1:0][15:0] gap_count;

  for (genvar l = 0; l < LANES; l++) begin : g_lane_counts
    logic counts_clear;

    assign counts_clear = write_enable & (request_addr == ADDR_LANE_COUNTS + 12'(l));

    always_ff @(posedge clock) begin
      if (reset) begin
        reject_count[l] <= '0;
        gap_count[l] <= '0;
      end else begin
        if (counts_clear) begin
          reject_count[l] <= {15'd0, lane_reject[l]};
        end else if (lane_reject[l] & (reject_count[l] != 16'hFFFF)) begin
          reject_count[l] <= reject_count[l] + 16'd1;
        end
        if (counts_clear) begin
          gap_count[l] <= {15'd0, lane_gap[l]};
        end else if (lane_gap[l] & (gap_count[l] != 16'hFFFF)) begin
          gap_count[l] <= gap_count[l] + 16'd1;
        end
      end
    end
  end

  // BANK OPS
  // Ops wait for every bank's initialization. CLEAR ALL goes to all four banks
  // together and is done when the last of them reports.
  logic [BANKS-1:0] op_target;
  logic [BANKS-1:0] op_accepted;
  logic [BANKS-1:0] op_accepted_next;
  logic [BANKS-1:0] op_finished;
  logic [BANKS-1:0] op_finished_next;
  logic             init_all;
  logic             bank_command;
  logic [63:0]      bank_data;

  assign init_all = &init_done;
  assign bank_command = write_enable & (request_addr == ADDR_BANK_CMD);
  assign op_kind = request_wdata[1:0];
  assign op_class = request_wdata[12:8];
  assign op_entry = bank_addr[5:0];
  assign op_word = bank_addr[10:8];
  assign op_accepted_next = op_accepted | (op_valid & op_ready);
  assign op_finished_next = op_finished | op_done;

  always_ff @(posedge clock) begin
    if (reset) begin
      op_target <= '0;
      op_accepted <= '0;
      op_finished <= '0;
      op_valid <= '0;
    end else if (bank_command) begin
      op_target <= (request_wdata[1:0] == OP_CLEAR_ALL) ? '1 : BANKS'(1) << bank_addr[7:6];
      op_accepted <= '0;
      op_finished <= '0;
      op_valid <= '0;
    end else if (access_state == ACCESS_BANK) begin
      op_accepted <= op_accepted_next;
      op_finished <= op_finished_next;
      op_valid <= op_target & ~op_accepted_next & {BANKS{init_all}};
    end else begin
      op_valid <= '0;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      bank_data <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if ((access_state == ACCESS_BANK) & op_target[b] & op_done[b] & (op_kind == OP_READ)) begin
          bank_data <= op_rdata[b];
        end
      end
    end
  end

  // READ DATA
  logic [31:0] local_rdata;
  logic [31:0] config_rdata;
  logic [31:0] status;
  logic [31:0] firm_delta_read;
  logic        firm_delta_fits;

  assign status = {25'd0, firm_saturated, |rotation_busy, cancel_busy, sw_off_ack, domain_on, tripped, init_all};
  assign firm_delta_fits = (firm_delta[FIRM_DELTA_WIDTH-1:31] == '0) | (firm_delta[FIRM_DELTA_WIDTH-1:31] == '1);

  always_comb begin
    if (firm_delta_fits) begin
      firm_delta_read = firm_delta[31:0];
    end else if (firm_delta[FIRM_DELTA_WIDTH-1]) begin
      firm_delta_read = 32'h8000_0000;
    end else begin
      firm_delta_read = 32'h7FFF_FFFF;
    end
  end

  always_comb begin
    local_rdata = '0;
    if (hit_lane_counts) begin
      local_rdata = {gap_count[request_addr[2:0]], reject_count[request_addr[2:0]]};
    end else begin
      case (request_addr)
        ADDR_ID: local_rdata = ID_VALUE;
        ADDR_STATUS: local_rdata = status;
        ADDR_CONTROL: local_rdata = {30'd0, control};
        ADDR_TRIP_NUMBER: local_rdata = {16'd0, trip_number};
        ADDR_TRIP_CAUSE: local_rdata = {28'd0, trip_cause};
        ADDR_GAP_ENABLE: local_rdata = {24'd0, gap_enable};
        ADDR_GAP_STATUS: local_rdata = {24'd0, gap_status};
        ADDR_BUCKET_PERIOD: local_rdata = bucket_period;
        ADDR_VENUE_ENABLE: local_rdata = {24'd0, venue_enable};
        ADDR_PRIORITY: local_rdata = {8'd0, venue_priority};
        ADDR_BANK_ADDR: local_rdata = {21'd0, bank_addr};
        ADDR_BANK_DATA_LO: local_rdata = bank_data[31:0];
        ADDR_BANK_DATA_HI: local_rdata = bank_data[63:32];
        ADDR_FIRM_FILLS: local_rdata = 32'(firm_fills);
        ADDR_FIRM_CONTRACTS: local_rdata = 32'(firm_contracts);
        ADDR_FIRM_DELTA: local_rdata = firm_delta_read;
        default: local_rdata = '0;
      endcase
    end
  end

  // The units outside return zero away from their own addresses.
  assign config_rdata = threshold_cfg_rdata | sequencer_cfg_rdata;

  // ACCESS CONTROL
  always_ff @(posedge clock) begin
    if (reset) begin
      access_state <= ACCESS_IDLE;
      cfg_write <= 1'b0;
      request_error <= 1'b0;
      request_config <= 1'b0;
      access_done <= 1'b0;
      access_rdata <= '0;
      access_error <= 1'b0;
    end else begin
      cfg_write <= 1'b0;
      access_done <= 1'b0;
      case (access_state)
        ACCESS_IDLE: begin
          if (access_valid) begin
            access_state <= ACCESS_DECODE;
          end
        end
        ACCESS_DECODE: begin
          request_error <= decode_error;
          request_config <= hit_config;
          access_state <= ACCESS_EXECUTE;
        end
        ACCESS_EXECUTE: begin
          cfg_write <= write_enable & request_config;
          access_error <= request_error;
          if (request_write | request_error) begin
            access_rdata <= '0;
          end else if (request_config) begin
            access_rdata <= config_rdata;
          end else begin
            access_rdata <= local_rdata;
          end
          if (bank_command) begin
            access_state <= ACCESS_BANK;
          end else begin
            access_state <= ACCESS_REPLY;
          end
        end
        ACCESS_BANK: begin
          if (op_finished_next == op_target) begin
            access_state <= ACCESS_REPLY;
          end
        end
        default: begin
          access_done <= 1'b1;
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

endmodule
