// Register port bridge from reg_clk to core_clk by a four-phase handshake with held payload.
module csr_bridge (
  // REGISTER PORT, REG_CLK
  input  logic        reg_clock,
  input  logic        reg_reset,
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [11:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  output logic        csr_error,

  // REGISTER FILE, CORE_CLK
  input  logic        core_clock,
  input  logic        core_reset,
  output logic        access_valid,
  output logic        access_write,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  // PORT SIDE
  logic        transfer_request;
  logic        transfer_start;
  logic        request_served;
  logic        transfer_write;
  logic [11:0] transfer_addr;
  logic [31:0] transfer_wdata;
  logic        core_acknowledge;
  logic        acknowledge_seen;
  logic [31:0] reply_rdata;
  logic        reply_error;

  // The synchronizer resets to 1, so after a reg reset no request starts until
  // the core side is seen idle.
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clock    (reg_clock),
    .reset    (reg_reset),
    .data_in  (core_acknowledge),
    .data_out (acknowledge_seen)
  );

  // The request of an acknowledged transfer must fall before the next one
  // starts, because the core side may already be idle when csr_ack is sent.
  assign transfer_start = ~transfer_request & csr_req & ~request_served & ~acknowledge_seen;

  always_ff @(posedge reg_clock) begin
    if (reg_reset) begin
      transfer_request <= 1'b0;
      request_served <= 1'b0;
      csr_ack <= 1'b0;
      csr_rdata <= '0;
      csr_error <= 1'b0;
    end else begin
      csr_ack <= 1'b0;
      if (~csr_req) begin
        request_served <= 1'b0;
      end
      if (transfer_start) begin
        transfer_request <= 1'b1;
      end else if (transfer_request & acknowledge_seen) begin
        transfer_request <= 1'b0;
        request_served <= 1'b1;
        csr_ack <= 1'b1;
        csr_rdata <= reply_rdata;
        csr_error <= reply_error;
      end
    end
  end

  // The payload has no reset so that a reg reset cannot change it while the
  // core side may still be taking it.
  always_ff @(posedge reg_clock) begin
    if (transfer_start) begin
      transfer_write <= csr_write;
      transfer_addr <= csr_addr;
      transfer_wdata <= csr_wdata;
    end
  end

  // CORE SIDE
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_ACCESS,
    CORE_ACKNOWLEDGE
  } core_state_t;

  core_state_t core_state;
  logic        request_seen;
  logic        request_dropped;
  logic        access_start;
  logic        access_finish;

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clock    (core_clock),
    .reset    (core_reset),
    .data_in  (transfer_request),
    .data_out (request_seen)
  );

  assign access_start = (core_state == CORE_IDLE) & request_seen;
  assign access_finish = (core_state == CORE_ACCESS) & access_done;

  // An access whose request fell while it ran belongs to a transfer that a reg
  // reset dropped, so it ends without an acknowledge.
  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      core_state <= CORE_IDLE;
      access_valid <= 1'b0;
      core_acknowledge <= 1'b0;
      request_dropped <= 1'b0;
    end else begin
      access_valid <= access_start;
      case (core_state)
        CORE_IDLE: begin
          request_dropped <= 1'b0;
          if (request_seen) begin
            core_state <= CORE_ACCESS;
          end
        end
        CORE_ACCESS: begin
          if (~request_seen) begin
            request_dropped <= 1'b1;
          end
          if (access_done) begin
            if (request_dropped | ~request_seen) begin
              core_state <= CORE_IDLE;
            end else begin
              core_state <= CORE_ACKNOWLEDGE;
              core_acknowledge <= 1'b1;
            end
          end
        end
        default: begin
          if (~request_seen) begin
            core_state <= CORE_IDLE;
            core_acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // PAYLOAD AND REPLY
  // Both are taken under the synchronized handshake. The reply has no reset, so
  // a core reset that cuts an acknowledge already seen by the port side cannot
  // turn the returned word into zero.
  always_ff @(posedge core_clock) begin
    if (access_start) begin
      access_write <= transfer_write;
      access_addr <= transfer_addr;
      access_wdata <= transfer_wdata;
    end
  end

  always_ff @(posedge core_clock) begin
    if (access_finish) begin
      reply_rdata <= access_rdata;
      reply_error <= access_error;
    end
  end

endmodule
