`timescale 1ns/1ps

module power_cycle_tb;

  `include "dut_ports.svh"

  localparam real CORE_PERIOD = 0.909;
  localparam real CORE_HIGH = 0.454;    // the 1 ps grid cannot halve 909 ps
  localparam real REG_PERIOD = 10.0;

  logic monitor = 1'b0;
  logic rail_on = 1'b1;
  int   checked = 0;
  int   released_flops = 0;
  int   failures_on = 0;
  int   failures_off = 0;
  logic [31:0] sequence_number [8];

  `include "switched_domain.svh"

  // CLOCKS
  always begin
    #(CORE_HIGH) core_clk = ~core_clk;
    #(CORE_PERIOD - CORE_HIGH) core_clk = ~core_clk;
  end
  always #(REG_PERIOD / 2) reg_clk = ~reg_clk;

  // MONITOR
  // Every signal that leaves the switched domain through a clamp, and every control output,
  // must be known in every cycle once reset has acted, with the rail on and off.
  always @(negedge core_clk) begin
    if (monitor) begin
      checked++;
      for (int i = 0; i < CLAMPS; i++) begin
        if ($isunknown(clamp_outputs[i])) begin
          report_unknown(clamp_names[i]);
        end
      end
      if ($isunknown(control_outputs) || $isunknown(scan_out)) begin
        report_unknown($sformatf("control outputs %b or scan_out %b", control_outputs, scan_out));
      end
    end
  end

  function automatic void report_unknown(input string name);
    if (rail_on) begin
      failures_on++;
      if (failures_on <= 5) begin
        $display("%0d ns: %s is unknown (rail on)", $time, name);
      end
    end else begin
      failures_off++;
      if (failures_off <= 5) begin
        $display("%0d ns: %s is unknown (rail off)", $time, name);
      end
    end
  endfunction

  // DOMAIN CLOCK WHILE OFF
  // The domain clock must stay still from sw_off_ack rising, and from a core reset with the
  // domain off, until the power-up request. The clamps hide a running clock at every port, so
  // the clock gate's output is watched directly.
  string off_since = "";
  string reported_since = "";
  int    off_cycles = 0;
  int    off_clock_edges = 0;

  always @(posedge sw_off_ack) begin
    if (sw_off_req === 1'b1) begin
      off_since = "sw_off_ack rose";
    end
  end

  always @(negedge core_clk) begin
    if (off_since != "") begin
      off_cycles++;
    end
  end

  always @(domain_clock) begin
    if (off_since != "") begin
      off_clock_edges++;
      if (off_since != reported_since) begin
        $display("%0d ns: domain clock changed to %b after %s", $time, domain_clock, off_since);
        reported_since = off_since;
      end
    end
  end

  // LANE TRAFFIC
  // While the rail is off, the switched lanes' pins stay undriven.
  task automatic offer_fills(input int cycles);
    for (int n = 0; n < cycles; n++) begin
      @(negedge core_clk);
      for (int lane = 0; lane < (rail_on ? 8 : 4); lane++) begin
        logic [95:0] record;
        record = {sequence_number[lane], 16'(lane + 8 * n), 1'b0, 15'd0, 16'd3, 16'(n)};
        sequence_number[lane]++;
        case (lane)
          0: begin lane0_valid = 1'b1; lane0_data = record; end
          1: begin lane1_valid = 1'b1; lane1_data = record; end
          2: begin lane2_valid = 1'b1; lane2_data = record; end
          3: begin lane3_valid = 1'b1; lane3_data = record; end
          4: begin lane4_valid = 1'b1; lane4_data = record; end
          5: begin lane5_valid = 1'b1; lane5_data = record; end
          6: begin lane6_valid = 1'b1; lane6_data = record; end
          7: begin lane7_valid = 1'b1; lane7_data = record; end
        endcase
      end
    end
    @(negedge core_clk);
    {lane3_valid, lane2_valid, lane1_valid, lane0_valid} = '0;
    if (rail_on) begin
      {lane7_valid, lane6_valid, lane5_valid, lane4_valid} = '0;
    end
  endtask

  // The switched lanes' pins are undriven while their rail is off.
  task automatic switched_pins(input logic known);
    {lane7_valid, lane6_valid, lane5_valid, lane4_valid} = known ? 4'b0 : 4'bx;
    lane4_data = known ? '0 : 'x;
    lane5_data = known ? '0 : 'x;
    lane6_data = known ? '0 : 'x;
    lane7_data = known ? '0 : 'x;
  endtask

  task automatic wait_acknowledge(input logic level, input string step);
    int cycles;
    cycles = 0;
    while (sw_off_ack !== level) begin
      @(negedge core_clk);
      cycles++;
      if (cycles > 400) begin
        $display("POWER CYCLE FAIL: sw_off_ack not %b within 400 cycles of %s", level, step);
        $fatal(1);
      end
    end
    $display("%0d ns: sw_off_ack %b, %0d cycles after %s", $time, level, cycles, step);
  endtask

  // SEQUENCE
  initial begin
    for (int lane = 0; lane < 8; lane++) begin
      sequence_number[lane] = 32'(lane * 1000);
    end

    // Reset with the rail on and the request low, then power-up
    repeat (8) @(negedge core_clk);
    monitor = 1'b1;
    repeat (40) @(negedge core_clk);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait_acknowledge(1'b0, "reset");
    offer_fills(20);
    repeat (20) @(negedge core_clk);

    // Power-down with fills offered, then the rail off
    sw_off_req = 1'b1;
    offer_fills(6);
    wait_acknowledge(1'b1, "the power-down request");
    rail_on = 1'b0;
    switched_rail_off();
    switched_pins(1'b0);
    offer_fills(10);
    repeat (50) @(negedge core_clk);

    // Core reset with the rail off: the clamps must stay closed and the domain clock still
    off_since = "the core reset with the rail off";
    core_rst_n = 1'b0;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (100) begin
      @(negedge core_clk);
      if (sw_off_ack !== 1'b1) begin
        $display("POWER CYCLE FAIL: sw_off_ack %b after a core reset with the rail off", sw_off_ack);
        $fatal(1);
      end
    end

    // Power-up: the rail returns when the request falls, with the flops' state lost
    sw_off_req = 1'b0;
    off_since = "";
    rail_on = 1'b1;
    switched_rail_on();
    switched_pins(1'b1);
    wait_acknowledge(1'b0, "the power-up request");
    offer_fills(20);
    repeat (50) @(negedge core_clk);

    // RESULT
    if (off_clock_edges != 0 || off_cycles == 0) begin
      $display("POWER CYCLE FAIL: the domain clock changed %0d times in %0d cycles with the domain off",
               off_clock_edges, off_cycles);
    end
    if (failures_on != 0 || failures_off != 0 || checked == 0) begin
      $display("POWER CYCLE FAIL: %0d unknown values with the rail on and %0d with it off in %0d cycles",
               failures_on, failures_off, checked);
    end
    if (off_clock_edges != 0 || off_cycles == 0 || failures_on != 0 || failures_off != 0 || checked == 0) begin
      $fatal(1);
    end
    $display("%0d of %0d flops of the VDD_SW domain clocked after power-up", released_flops, SWITCHED_FLOPS);
    $display("POWER CYCLE PASS: %0d cycles, %0d clamps and the control outputs known, %0d flops of the VDD_SW domain forced unknown while off, domain clock still in %0d cycles off",
             checked, CLAMPS, SWITCHED_FLOPS, off_cycles);
    $finish;
  end

  // WATCHDOG
  initial begin
    #20000;
    $display("POWER CYCLE FAIL: watchdog");
    $fatal(1);
  end

endmodule
