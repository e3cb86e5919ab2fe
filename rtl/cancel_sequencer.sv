// Mass-cancel sequencer: venue templates, priority order and link credits.
module cancel_sequencer
  import zuera_rg_pkg::*;
(
  input  logic                        clock,
  input  logic                        reset,

  // TRIP
  input  logic                        trip_event,
  input  logic [15:0]                 trip_number,

  // CONTROL
  input  logic [LINKS-1:0]            venue_enable,
  input  logic [3*LINKS-1:0]          venue_priority,  // rank r in [3r+2:3r], rank 0 first

  // CONFIGURATION
  input  logic                        cfg_write,
  input  logic [11:0]                 cfg_addr,
  input  logic [31:0]                 cfg_wdata,
  output logic [31:0]                 cfg_rdata,

  // CREDIT LINKS
  input  logic [LINKS-1:0]            link_credit,
  output logic [LINKS-1:0]            link_valid,
  output logic [LINKS-1:0]            link_last,
  output logic [LINKS-1:0][63:0]      link_data,

  output logic                        busy
);

  localparam int VENUE_WIDTH = $clog2(LINKS);
  localparam int CREDIT_WIDTH = $clog2(LINK_CREDITS + 1);

  // TEMPLATES
  logic [LINKS-1:0][63:0]   template_beat0;
  logic [LINKS-1:0][63:0]   template_beat1;
  logic [3:0][31:0]         staging;
  logic                     commit_pending;
  logic [VENUE_WIDTH-1:0]   commit_venue;
  logic                     template_hit;
  logic [VENUE_WIDTH-1:0]   template_venue;
  logic [1:0]               template_word;

  assign template_hit = cfg_addr[11:2+VENUE_WIDTH] == ADDR_TEMPLATE[11:2+VENUE_WIDTH];
  assign template_venue = cfg_addr[2+:VENUE_WIDTH];
  assign template_word = cfg_addr[1:0];

  always_ff @(posedge clock) begin
    if (reset) begin
      staging <= '0;
    end else if (cfg_write && template_hit) begin
      staging[template_word] <= cfg_wdata;
    end
  end

  // A template is replaced in the cycle after its last word is written. No message starts in that
  // cycle, so both beats of every message come from one version of its template.
  always_ff @(posedge clock) begin
    if (reset) begin
      commit_pending <= 1'b0;
      commit_venue <= '0;
    end else begin
      commit_pending <= cfg_write && template_hit && (template_word == 2'd3);
      if (cfg_write && template_hit) begin
        commit_venue <= template_venue;
      end
    end
  end

  for (genvar v = 0; v < LINKS; v++) begin : g_template
    always_ff @(posedge clock) begin
      if (reset) begin
        template_beat0[v] <= '0;
        template_beat1[v] <= '0;
      end else if (commit_pending && (commit_venue == VENUE_WIDTH'(v))) begin
        template_beat0[v] <= {staging[1], staging[0]};
        template_beat1[v] <= {staging[3], staging[2]};
      end
    end
  end

  // REGISTER READ
  always_comb begin
    cfg_rdata = '0;
    if (template_hit) begin
      case (template_word)
        2'd0: cfg_rdata = template_beat0[template_venue][31:0];
        2'd1: cfg_rdata = template_beat0[template_venue][63:32];
        2'd2: cfg_rdata = template_beat1[template_venue][31:0];
        default: cfg_rdata = template_beat1[template_venue][63:32];
      endcase
    end
  end

  // CONTROL REGISTERS
  // Enables and order are copied next to the chooser. The rank order is kept as, for each venue,
  // the set of venues ranked above it.
  logic [LINKS-1:0]             enable;
  logic [LINKS-1:0][LINKS-1:0]  ranked_above;
  logic [LINKS-1:0][LINKS-1:0]  ranked_above_next;

  always_comb begin
    logic [LINKS-1:0] seen;
    seen = '0;
    ranked_above_next = '0;
    for (int r = 0; r < LINKS; r++) begin
      ranked_above_next[venue_priority[VENUE_WIDTH*r+:VENUE_WIDTH]] = seen;
      seen[venue_priority[VENUE_WIDTH*r+:VENUE_WIDTH]] = 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      enable <= '0;
      ranked_above <= '0;
    end else begin
      enable <= venue_enable;
      ranked_above <= ranked_above_next;
    end
  end

  // CREDITS
  logic [LINKS-1:0]                     credit_return;
  logic [LINKS-1:0][CREDIT_WIDTH-1:0]   credit;
  logic [LINKS-1:0]                     credit_ready;
  logic [LINKS-1:0]                     beat_taken;

  always_ff @(posedge clock) begin
    if (reset) begin
      credit_return <= '0;
    end else begin
      credit_return <= link_credit;
    end
  end

  for (genvar v = 0; v < LINKS; v++) begin : g_credit
    assign credit_ready[v] = credit[v] >= CREDIT_WIDTH'(2);

    always_ff @(posedge clock) begin
      if (reset) begin
        credit[v] <= CREDIT_WIDTH'(LINK_CREDITS);
      end else if (beat_taken[v] != credit_return[v]) begin
        credit[v] <= beat_taken[v] ? credit[v] - 1'b1 : credit[v] + 1'b1;
      end
    end
  end

  // CHOOSE, EDGE 11
  logic [LINKS-1:0]         pending;
  logic [LINKS-1:0]         follow_on;
  logic [LINKS-1:0]         renewed;
  logic [LINKS-1:0][15:0]   pending_number;
  logic [LINKS-1:0]         requested;
  logic [LINKS-1:0]         eligible;
  logic [LINKS-1:0]         start;
  logic                     second_beat;
  logic                     send_valid;
  logic                     send_last;
  logic [LINKS-1:0]         send_select;
  logic [63:0]              send_data;
  logic [63:0]              send_data_next;

  assign second_beat = send_valid && !send_last;
  assign requested = pending | ({LINKS{trip_event}} & enable);
  assign eligible = requested & credit_ready & {LINKS{!second_beat && !commit_pending}};

  for (genvar v = 0; v < LINKS; v++) begin : g_choose
    assign start[v] = eligible[v] && !(|(eligible & ranked_above[v]));
  end

  assign beat_taken = second_beat ? send_select : start;

  // Beat 0 carries the trip number of its message in bits [15:0]: a first message its own trip's,
  // a follow-on the newest, also when that trip reaches the trip register in the cycle of the choice
  always_comb begin
    send_data_next = '0;
    for (int v = 0; v < LINKS; v++) begin
      if (second_beat && send_select[v]) begin
        send_data_next |= template_beat1[v];
      end
      if (start[v]) begin
        send_data_next |= {template_beat0[v][63:16], (pending[v] && !renewed[v]) ? pending_number[v] : trip_number};
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      send_valid <= 1'b0;
      send_last <= 1'b0;
      send_select <= '0;
    end else begin
      send_valid <= second_beat || (|start);
      send_last <= second_beat;
      send_select <= beat_taken;
    end
  end

  always_ff @(posedge clock) begin
    send_data <= send_data_next;
  end

  // PENDING MESSAGES
  // A trip while a venue's first message waits queues one follow-on (follow_on), and further trips
  // before that message is chosen add nothing. Once the first message is chosen, the follow-on
  // becomes the pending message with renewed set: its number is then the trip register's, so every
  // trip until its own choice only renews it, and it goes out with the newest trip number. A trip
  // after its choice queues the next message. A first message keeps the number of its own trip.
  logic [LINKS-1:0] pending_next;
  logic [LINKS-1:0] queued_next;

  for (genvar v = 0; v < LINKS; v++) begin : g_pending
    logic tripped_venue;

    assign tripped_venue = trip_event && enable[v];
    assign queued_next[v] = pending[v] && !renewed[v] && (follow_on[v] || tripped_venue);
    assign pending_next[v] = start[v] ? queued_next[v] : (pending[v] || tripped_venue);

    always_ff @(posedge clock) begin
      if (reset) begin
        pending[v] <= 1'b0;
        follow_on[v] <= 1'b0;
        renewed[v] <= 1'b0;
      end else begin
        pending[v] <= pending_next[v];
        follow_on[v] <= !start[v] && queued_next[v];
        renewed[v] <= start[v] ? queued_next[v] : (pending[v] && renewed[v]);
      end
    end

    always_ff @(posedge clock) begin
      if (reset) begin
        pending_number[v] <= '0;
      end else if (!pending[v]) begin
        pending_number[v] <= trip_number;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      busy <= 1'b0;
    end else begin
      busy <= (|pending_next) || second_beat || (|start);
    end
  end

  // LINK REGISTERS, EDGE 12
  for (genvar v = 0; v < LINKS; v++) begin : g_link
    always_ff @(posedge clock) begin
      if (reset) begin
        link_valid[v] <= 1'b0;
        link_last[v] <= 1'b0;
      end else begin
        link_valid[v] <= send_valid && send_select[v];
        link_last[v] <= send_valid && send_select[v] && send_last;
      end
    end

    always_ff @(posedge clock) begin
      if (send_valid && send_select[v]) begin
        link_data[v] <= send_data;
      end
    end
  end

endmodule
