package zuera_rg_model_pkg;

  import zuera_rg_pkg::*;

  // FIELD BOUNDS
  localparam longint FILLS_MAX = (64'd1 << FILLS_WIDTH) - 1;
  localparam longint CONTRACTS_MAX = (64'd1 << CONTRACTS_WIDTH) - 1;
  localparam longint DELTA_MAX = (64'sd1 <<< (DELTA_WIDTH - 1)) - 1;
  localparam longint DELTA_MIN = -(64'sd1 <<< (DELTA_WIDTH - 1));
  localparam longint FIRM_FILLS_MAX = (64'd1 << FIRM_FILLS_WIDTH) - 1;
  localparam longint FIRM_CONTRACTS_MAX = (64'd1 << FIRM_CONTRACTS_WIDTH) - 1;
  localparam longint FIRM_DELTA_MAX = (64'sd1 <<< (FIRM_DELTA_WIDTH - 1)) - 1;
  localparam longint FIRM_DELTA_MIN = -(64'sd1 <<< (FIRM_DELTA_WIDTH - 1));

  // TRIP CAUSE BITS
  localparam int CAUSE_CLASS = 0;
  localparam int CAUSE_FIRM = 1;
  localparam int CAUSE_SATURATION = 2;
  localparam int CAUSE_GAP = 3;

  typedef struct packed {
    logic [4:0] klass;
    logic [10:0] fills;
    logic [19:0] contracts;
    logic [27:0] delta;
  } word_t;

  // Totals of one bank word, wide enough that a sum never wraps
  typedef struct {
    int klass;
    longint fills;
    longint contracts;
    longint delta;
    bit fills_saturated;
    bit contracts_saturated;
    bit delta_saturated;
  } totals_t;

  function automatic longint clip(longint value, longint low, longint high);
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic word_t pack_word(totals_t t);
    word_t w;
    w.klass = t.klass[4:0];
    w.fills = t.fills[10:0];
    w.contracts = t.contracts[19:0];
    w.delta = t.delta[27:0];
    return w;
  endfunction

  function automatic string word_text(word_t w);
    return $sformatf("class %0d fills %0d contracts %0d delta %0d", w.klass, w.fills, w.contracts,
                     $signed(w.delta));
  endfunction

  // Contribution of one fill, negated for a sell
  function automatic longint contribution(logic [15:0] contracts, logic [15:0] delta, logic side);
    longint product;
    product = longint'(contracts) * longint'($signed(delta));
    return side ? -product : product;
  endfunction

  class zuera_rg_model;

    // BANK STATE
    totals_t window[BANKS][ENTRIES];
    totals_t open_bucket[BANKS][ENTRIES];
    totals_t closed[BANKS][SLOTS][ENTRIES];
    bit [SLOTS-1:0] slot_valid[BANKS][ENTRIES];
    bit window_known[BANKS][ENTRIES];
    bit open_known[BANKS][ENTRIES];
    bit closed_known[BANKS][SLOTS][ENTRIES];
    bit retire_unknown[BANKS][ENTRIES];  // a register op met this entry's RETIRE in an unknown order
    int slot_pointer;
    bit rotation_active;               // a rotation may run now, so the bucket of a fill is unknown

    // FIRM TOTALS
    longint firm_fills;
    longint firm_contracts;
    longint firm_delta;
    bit firm_saturated;
    bit firm_known;

    // LIMITS
    longint class_limit[CLASS_COUNT][4];
    longint firm_limit[4];

    // REGISTERS
    bit trip_arm;
    bit sweep_enable;
    bit [7:0] gap_enable;
    bit [7:0] gap_status;
    bit [31:0] bucket_period;
    bit [7:0] venue_enable;
    bit [23:0] priority_order;
    int lane_rejects[LANES];
    int lane_gaps[LANES];
    bit [10:0] bank_addr;
    bit [63:0] bank_data;
    bit bank_data_known;
    bit [31:0] template_active[LINKS][4];
    bit [31:0] template_staging[LINKS][4];

    // TRIP
    bit tripped;
    int trip_number;
    bit [3:0] cause_required;          // causes of the trip that set the flag
    bit [3:0] cause_allowed;           // every cause seen since the last clear
    int trips_predicted;

    // LANES
    bit sequence_seen[LANES];
    bit [31:0] sequence_expected[LANES];

    // CANCEL MESSAGES
    int message_queue[LINKS][$];       // trip numbers owed to each venue, oldest first
    int link_dead[LINKS];

    function new();
      reset_core();
    endfunction

    // RESETS
    function void reset_core();
      for (int b = 0; b < BANKS; b++)
        for (int e = 0; e < ENTRIES; e++) begin
          window[b][e] = '{default: 0};
          open_bucket[b][e] = '{default: 0};
          slot_valid[b][e] = '0;
          window_known[b][e] = 1;
          open_known[b][e] = 1;
          retire_unknown[b][e] = 0;
          for (int s = 0; s < SLOTS; s++) begin
            closed[b][s][e] = '{default: 0};
            closed_known[b][s][e] = 0;
          end
        end
      slot_pointer = 0;
      rotation_active = 0;
      firm_fills = 0;
      firm_contracts = 0;
      firm_delta = 0;
      firm_saturated = 0;
      firm_known = 1;
      for (int c = 0; c < CLASS_COUNT; c++) begin
        class_limit[c][0] = FILLS_MAX;
        class_limit[c][1] = CONTRACTS_MAX;
        class_limit[c][2] = (64'd1 << LONG_LIMIT_WIDTH) - 1;
        class_limit[c][3] = (64'd1 << SHORT_LIMIT_WIDTH) - 1;
      end
      firm_limit[0] = FIRM_FILLS_MAX;
      firm_limit[1] = FIRM_CONTRACTS_MAX;
      firm_limit[2] = 64'hFFFF_FFFF;
      firm_limit[3] = 64'hFFFF_FFFF;
      trip_arm = 0;
      sweep_enable = 1;
      gap_enable = '0;
      gap_status = '0;
      bucket_period = 32'd4096;
      venue_enable = 8'hFF;
      priority_order = PRIORITY_RESET;
      for (int l = 0; l < LANES; l++) begin
        lane_rejects[l] = 0;
        lane_gaps[l] = 0;
        sequence_seen[l] = 0;
        sequence_expected[l] = '0;
      end
      bank_addr = '0;
      bank_data = '0;
      bank_data_known = 0;
      for (int v = 0; v < LINKS; v++) begin
        for (int w = 0; w < 4; w++) begin
          template_active[v][w] = '0;
          template_staging[v][w] = '0;
        end
        message_queue[v].delete();
        link_dead[v] = 0;
      end
      tripped = 0;
      trip_number = 0;
      cause_required = '0;
      cause_allowed = '0;
      trips_predicted = 0;
    endfunction

    // The switched lanes restart their sequence check when their domain resets
    function void reset_lane(int lane);
      sequence_seen[lane] = 0;
    endfunction

    // TRIP
    // maybe holds causes that the hardware may or may not see, such as a firm limit on saturated totals
    function void raise_cause(bit [3:0] causes, bit [3:0] maybe = '0);
      if (!trip_arm)
        return;
      cause_allowed |= maybe;
      if (causes == 0)
        return;
      cause_allowed |= causes;
      if (!tripped) begin
        tripped = 1;
        cause_required = causes;
        trip_number = (trip_number + 1) & 16'hFFFF;
        trips_predicted++;
        for (int v = 0; v < LINKS; v++)
          if (venue_enable[v])
            owe_message(v, trip_number);
      end
    endfunction

    // One pending message and one follow-on per venue; a later trip renumbers the follow-on
    function void owe_message(int venue, int number);
      if (message_queue[venue].size() < 2)
        message_queue[venue].push_back(number);
      else
        message_queue[venue][1] = number;
    endfunction

    // Takes a trip that the bench did not predict, without owing its messages again
    function void follow_trip(int number, bit [3:0] causes);
      if (!tripped)
        cause_required = causes;
      tripped = 1;
      cause_allowed |= causes;
      trip_number = number;
    endfunction

    function void trip_clear();
      tripped = 0;
      cause_required = '0;
      cause_allowed = '0;
    endfunction

    // Returns the trip number owed to the venue whose message has started, or -1
    function int message_started(int venue);
      if (message_queue[venue].size() == 0)
        return -1;
      return message_queue[venue].pop_front();
    endfunction

    function bit [63:0] beat(int venue, int index, int number);
      if (index == 0)
        return {template_active[venue][1], template_active[venue][0][31:16], number[15:0]};
      return {template_active[venue][3], template_active[venue][2]};
    endfunction

    function int messages_owed();
      int count = 0;
      for (int v = 0; v < LINKS; v++)
        if (!link_dead[v])
          count += message_queue[v].size();
      return count;
    endfunction

    // Rank of a venue in the priority register, 0 first
    function int rank_of(int venue);
      for (int r = 0; r < 8; r++)
        if (priority_order[3*r +: 3] == venue)
          return r;
      return 8;
    endfunction

    // COMPARES
    function bit [3:0] window_causes(totals_t t);
      bit [3:0] causes = '0;
      int c = t.klass;
      if (c < CLASS_COUNT) begin
        if (t.fills > class_limit[c][0] || t.contracts > class_limit[c][1] || t.delta > class_limit[c][2] ||
            -t.delta > class_limit[c][3])
          causes[CAUSE_CLASS] = 1;
      end
      if (t.fills_saturated || t.contracts_saturated || t.delta_saturated)
        causes[CAUSE_SATURATION] = 1;
      return causes;
    endfunction

    function bit [3:0] firm_causes();
      bit [3:0] causes = '0;
      if (firm_fills > firm_limit[0] || firm_contracts > firm_limit[1] || firm_delta > firm_limit[2] ||
          -firm_delta > firm_limit[3])
        causes[CAUSE_FIRM] = 1;
      return causes;
    endfunction

    // FILL RECORD
    // Returns 1 when the record reaches a bank
    function bit fill(int lane, bit [95:0] record);
      bit [31:0] sequence_number = record[95:64];
      bit [15:0] underlying = record[63:48];
      bit side = record[47];
      bit [14:0] reserved = record[46:32];
      bit [15:0] contracts = record[31:16];
      bit [15:0] delta = record[15:0];
      int b;
      int e;
      longint product;
      bit [3:0] causes = '0;

      if (sequence_seen[lane] && sequence_number != sequence_expected[lane]) begin
        gap_status[lane] = 1;
        if (lane_gaps[lane] < 16'hFFFF)
          lane_gaps[lane]++;
        if (gap_enable[lane])
          causes[CAUSE_GAP] = 1;
      end
      sequence_seen[lane] = 1;
      sequence_expected[lane] = sequence_number + 1;

      if (underlying > 255 || contracts == 0 || reserved != 0) begin
        if (lane_rejects[lane] < 16'hFFFF)
          lane_rejects[lane]++;
        raise_cause(causes);
        return 0;
      end

      b = underlying[1:0];
      e = underlying[7:2];
      product = contribution(contracts, delta, side);
      add_bucket(open_bucket[b][e], contracts, product);
      add_bucket(window[b][e], contracts, product);
      if (open_bucket[b][e].delta_saturated && !window[b][e].delta_saturated) begin
        window[b][e].delta_saturated = 1;
        window[b][e].delta = open_bucket[b][e].delta > 0 ? DELTA_MAX : DELTA_MIN;
      end
      if (rotation_active)
        open_known[b][e] = 0;

      firm_fills = clip(firm_fills + 1, 0, FIRM_FILLS_MAX);
      firm_contracts = clip(firm_contracts + contracts, 0, FIRM_CONTRACTS_MAX);
      firm_delta = clip(firm_delta + product, FIRM_DELTA_MIN, FIRM_DELTA_MAX);
      if (window[b][e].fills_saturated || window[b][e].contracts_saturated || window[b][e].delta_saturated)
        firm_saturated = 1;

      causes |= window_causes(window[b][e]);
      if (firm_saturated) begin
        raise_cause(causes, 4'b0010);
        return 1;
      end
      causes |= firm_causes();
      raise_cause(causes);
      return 1;
    endfunction

    // A saturated field holds its bound until the entry is cleared
    function void add_bucket(ref totals_t t, input longint contracts, input longint product);
      if (!t.fills_saturated) begin
        t.fills++;
        if (t.fills > FILLS_MAX) begin
          t.fills = FILLS_MAX;
          t.fills_saturated = 1;
        end
      end
      if (!t.contracts_saturated) begin
        t.contracts += contracts;
        if (t.contracts > CONTRACTS_MAX) begin
          t.contracts = CONTRACTS_MAX;
          t.contracts_saturated = 1;
        end
      end
      if (!t.delta_saturated) begin
        t.delta += product;
        if (t.delta > DELTA_MAX || t.delta < DELTA_MIN) begin
          t.delta = clip(t.delta, DELTA_MIN, DELTA_MAX);
          t.delta_saturated = 1;
        end
      end
    endfunction

    // ROTATION
    // Applied as one step; the firm totals drop only when every bank has finished
    function void rotate();
      longint pending_fills = 0;
      longint pending_contracts = 0;
      longint pending_delta = 0;
      int s = slot_pointer;
      for (int b = 0; b < BANKS; b++)
        for (int e = 0; e < ENTRIES; e++) begin
          if (slot_valid[b][e][s]) begin
            window[b][e].fills -= closed[b][s][e].fills;
            window[b][e].contracts -= closed[b][s][e].contracts;
            window[b][e].delta -= closed[b][s][e].delta;
            pending_fills += closed[b][s][e].fills;
            pending_contracts += closed[b][s][e].contracts;
            pending_delta += closed[b][s][e].delta;
            if (!closed_known[b][s][e]) begin
              window_known[b][e] = 0;
              firm_known = 0;
            end
          end
          closed[b][s][e] = open_bucket[b][e];
          closed_known[b][s][e] = open_known[b][e] && !retire_unknown[b][e];
          retire_unknown[b][e] = 0;
          slot_valid[b][e][s] = 1;
          open_bucket[b][e].fills = 0;
          open_bucket[b][e].contracts = 0;
          open_bucket[b][e].delta = 0;
          open_bucket[b][e].fills_saturated = 0;
          open_bucket[b][e].contracts_saturated = 0;
          open_bucket[b][e].delta_saturated = 0;
          open_known[b][e] = 1;
        end
      firm_fills = clip(firm_fills - pending_fills, 0, FIRM_FILLS_MAX);
      firm_contracts = clip(firm_contracts - pending_contracts, 0, FIRM_CONTRACTS_MAX);
      firm_delta = clip(firm_delta - pending_delta, FIRM_DELTA_MIN, FIRM_DELTA_MAX);
      slot_pointer = (slot_pointer + 1) % SLOTS;
    endfunction

    // REGISTER OPS ON THE BANKS
    function void clear_entry(int b, int e, bit during_rotation);
      firm_fills = clip(firm_fills - window[b][e].fills, 0, FIRM_FILLS_MAX);
      firm_contracts = clip(firm_contracts - window[b][e].contracts, 0, FIRM_CONTRACTS_MAX);
      firm_delta = clip(firm_delta - window[b][e].delta, FIRM_DELTA_MIN, FIRM_DELTA_MAX);
      if (!window_known[b][e])
        firm_known = 0;
      zero_totals(window[b][e]);
      zero_totals(open_bucket[b][e]);
      slot_valid[b][e] = '0;
      window_known[b][e] = 1;
      open_known[b][e] = 1;
      // A RETIRE of this entry may come before or after the clear: the window is the same either way,
      // but the closed word of the current slot is then the old open bucket or zero.
      if (during_rotation) begin
        closed_known[b][slot_pointer][e] = 0;
        retire_unknown[b][e] = 1;
      end
    endfunction

    function void clear_all();
      for (int b = 0; b < BANKS; b++)
        for (int e = 0; e < ENTRIES; e++) begin
          zero_totals(window[b][e]);
          zero_totals(open_bucket[b][e]);
          slot_valid[b][e] = '0;
          window_known[b][e] = 1;
          open_known[b][e] = 1;
        end
      firm_fills = 0;
      firm_contracts = 0;
      firm_delta = 0;
      firm_saturated = 0;
      firm_known = 1;
    endfunction

    function void zero_totals(ref totals_t t);
      t.fills = 0;
      t.contracts = 0;
      t.delta = 0;
      t.fills_saturated = 0;
      t.contracts_saturated = 0;
      t.delta_saturated = 0;
    endfunction

    function void set_class(int b, int e, int klass);
      window[b][e].klass = klass;
      open_bucket[b][e].klass = klass;
      if (rotation_active) begin
        closed_known[b][slot_pointer][e] = 0;
        retire_unknown[b][e] = 1;
      end
    endfunction

    // Expected word of a READ; known is 0 where the bench cannot tell
    function word_t read_word(int b, int e, int word, output bit known);
      known = 0;
      if (word == WORD_WINDOW) begin
        known = window_known[b][e];
        return pack_word(window[b][e]);
      end
      if (word == WORD_OPEN) begin
        known = open_known[b][e];
        return pack_word(open_bucket[b][e]);
      end
      // An invalid closed slot reads as zero, unless a rotation that may have set its bit is under way
      if (word >= 4 && !slot_valid[b][e][word-4] && !rotation_active) begin
        known = 1;
        return '0;
      end
      if (word >= 4) begin
        known = closed_known[b][word-4][e];
        return pack_word(closed[b][word-4][e]);
      end
      return '0;
    endfunction

    // REGISTER WRITE
    // Returns the expected csr_error
    function bit write_register(bit [11:0] address, bit [31:0] data);
      int c;
      int k;
      if (address == ADDR_ID || address == ADDR_STATUS || address == ADDR_TRIP_NUMBER ||
          address == ADDR_TRIP_CAUSE || address == ADDR_BANK_DATA_LO || address == ADDR_BANK_DATA_HI ||
          (address >= ADDR_FIRM_FILLS && address <= ADDR_FIRM_DELTA))
        return 0;
      if (address == ADDR_CONTROL) begin
        trip_arm = data[0];
        sweep_enable = data[1];
        return 0;
      end
      if (address == ADDR_TRIP_CLEAR) begin
        if (data[0])
          trip_clear();
        return 0;
      end
      if (address == ADDR_GAP_ENABLE) begin
        gap_enable = data[7:0];
        return 0;
      end
      if (address == ADDR_GAP_STATUS) begin
        gap_status &= ~data[7:0];
        return 0;
      end
      if (address == ADDR_BUCKET_PERIOD) begin
        bucket_period = data < 4096 ? 32'd4096 : data;
        return 0;
      end
      if (address == ADDR_VENUE_ENABLE) begin
        venue_enable = data[7:0];
        return 0;
      end
      if (address == ADDR_PRIORITY) begin
        if (!is_permutation(data[23:0]))
          return 1;
        priority_order = data[23:0];
        return 0;
      end
      if (address >= ADDR_LANE_COUNTS && address < ADDR_LANE_COUNTS + LANES) begin
        lane_rejects[address - ADDR_LANE_COUNTS] = 0;
        lane_gaps[address - ADDR_LANE_COUNTS] = 0;
        return 0;
      end
      if (address == ADDR_BANK_ADDR) begin
        bank_addr = data[10:0];
        return 0;
      end
      if (address == ADDR_BANK_CMD)
        return bank_command(data);
      if (address >= ADDR_FIRM_LIMIT && address < ADDR_FIRM_LIMIT + 4) begin
        k = address - ADDR_FIRM_LIMIT;
        firm_limit[k] = data & firm_limit_mask(k);
        return 0;
      end
      if (address >= ADDR_CLASS_LIMIT && address < 12'h200) begin
        c = (address - ADDR_CLASS_LIMIT) / 4;
        k = (address - ADDR_CLASS_LIMIT) % 4;
        if (c >= CLASS_COUNT)
          return 1;
        class_limit[c][k] = data & class_limit_mask(k);
        return 0;
      end
      if (address >= ADDR_TEMPLATE && address < ADDR_TEMPLATE + 4 * LINKS) begin
        c = (address - ADDR_TEMPLATE) / 4;
        k = (address - ADDR_TEMPLATE) % 4;
        template_staging[c][k] = data;
        if (k == 3)
          for (int w = 0; w < 4; w++)
            template_active[c][w] = template_staging[c][w];
        return 0;
      end
      return 1;
    endfunction

    function bit bank_command(bit [31:0] data);
      int b = bank_addr[7:6];
      int e = bank_addr[5:0];
      int word = bank_addr[10:8];
      bit known;
      case (data[1:0])
        OP_READ: begin
          bank_data = read_word(b, e, word, known);
          bank_data_known = known;
        end
        OP_CLASS: begin
          if (data[12:8] >= CLASS_COUNT)
            return 1;
          set_class(b, e, data[12:8]);
        end
        OP_CLEAR:
          clear_entry(b, e, rotation_active);
        default:
          clear_all();
      endcase
      return 0;
    endfunction

    function longint firm_limit_mask(int k);
      case (k)
        0: return FIRM_FILLS_MAX;
        1: return FIRM_CONTRACTS_MAX;
        default: return 64'hFFFF_FFFF;
      endcase
    endfunction

    function longint class_limit_mask(int k);
      case (k)
        0: return FILLS_MAX;
        1: return CONTRACTS_MAX;
        2: return (64'd1 << LONG_LIMIT_WIDTH) - 1;
        default: return (64'd1 << SHORT_LIMIT_WIDTH) - 1;
      endcase
    endfunction

    function bit is_permutation(bit [23:0] value);
      bit [7:0] seen = '0;
      for (int r = 0; r < 8; r++)
        seen[value[3*r +: 3]] = 1;
      return seen == 8'hFF;
    endfunction

    // REGISTER READ
    // Returns the expected csr_error; mask has a 1 for each bit that the bench can predict
    function bit read_register(bit [11:0] address, output bit [31:0] data, output bit [31:0] mask);
      int c;
      int k;
      data = '0;
      mask = '1;
      if (address == ADDR_ID) begin
        data = ID_VALUE;
        return 0;
      end
      if (address == ADDR_STATUS) begin
        data = {25'd0, firm_saturated, 1'b0, 1'b0, 2'b00, tripped, 1'b1};
        mask = 32'hFFFF_FF43;            // power, cancel and rotation bits depend on timing
        return 0;
      end
      if (address == ADDR_CONTROL) begin
        data = {30'd0, sweep_enable, trip_arm};
        return 0;
      end
      if (address == ADDR_TRIP_CLEAR || address == ADDR_BANK_CMD) begin
        mask = '0;
        return 0;
      end
      if (address == ADDR_TRIP_NUMBER) begin
        data = {16'd0, trip_number[15:0]};
        return 0;
      end
      if (address == ADDR_TRIP_CAUSE) begin
        data = {28'd0, cause_required};
        mask = {28'hFFF_FFFF, ~cause_allowed | cause_required};
        return 0;
      end
      if (address == ADDR_GAP_ENABLE) begin
        data = {24'd0, gap_enable};
        return 0;
      end
      if (address == ADDR_GAP_STATUS) begin
        data = {24'd0, gap_status};
        return 0;
      end
      if (address == ADDR_BUCKET_PERIOD) begin
        data = bucket_period;
        return 0;
      end
      if (address == ADDR_VENUE_ENABLE) begin
        data = {24'd0, venue_enable};
        return 0;
      end
      if (address == ADDR_PRIORITY) begin
        data = {8'd0, priority_order};
        return 0;
      end
      if (address >= ADDR_LANE_COUNTS && address < ADDR_LANE_COUNTS + LANES) begin
        k = address - ADDR_LANE_COUNTS;
        data = {lane_gaps[k][15:0], lane_rejects[k][15:0]};
        return 0;
      end
      if (address == ADDR_BANK_ADDR) begin
        data = {21'd0, bank_addr};
        return 0;
      end
      if (address == ADDR_BANK_DATA_LO || address == ADDR_BANK_DATA_HI) begin
        data = address == ADDR_BANK_DATA_LO ? bank_data[31:0] : bank_data[63:32];
        if (!bank_data_known)
          mask = '0;
        return 0;
      end
      if (address >= ADDR_FIRM_FILLS && address <= ADDR_FIRM_DELTA) begin
        if (address == ADDR_FIRM_FILLS)
          data = firm_fills[31:0];
        else if (address == ADDR_FIRM_CONTRACTS)
          data = firm_contracts[31:0];
        else
          data = clip(firm_delta, -64'sd2147483648, 64'sd2147483647);
        if (firm_saturated || !firm_known)
          mask = '0;
        return 0;
      end
      if (address >= ADDR_FIRM_LIMIT && address < ADDR_FIRM_LIMIT + 4) begin
        data = firm_limit[address - ADDR_FIRM_LIMIT][31:0];
        return 0;
      end
      if (address >= ADDR_CLASS_LIMIT && address < 12'h200) begin
        c = (address - ADDR_CLASS_LIMIT) / 4;
        k = (address - ADDR_CLASS_LIMIT) % 4;
        if (c >= CLASS_COUNT)
          return 1;
        data = class_limit[c][k][31:0];
        return 0;
      end
      if (address >= ADDR_TEMPLATE && address < ADDR_TEMPLATE + 4 * LINKS) begin
        c = (address - ADDR_TEMPLATE) / 4;
        k = (address - ADDR_TEMPLATE) % 4;
        data = template_active[c][k];
        return 0;
      end
      return 1;
    endfunction

  endclass

endpackage
