`timescale 1ns/1ps

module reset_known_tb;

  `include "dut_ports.svh"

  localparam real CORE_PERIOD = 0.909;
  localparam real CORE_HIGH = 0.454;    // the 1 ps grid cannot halve 909 ps
  localparam real REG_PERIOD = 10.0;
  localparam string NAMES [27] = '{"sw_off_ack", "csr_error", "csr_ack",
      "link0_last", "link1_last", "link2_last", "link3_last", "link4_last", "link5_last", "link6_last", "link7_last",
      "link0_valid", "link1_valid", "link2_valid", "link3_valid", "link4_valid", "link5_valid", "link6_valid",
      "link7_valid", "lane0_ready", "lane1_ready", "lane2_ready", "lane3_ready", "lane4_ready", "lane5_ready",
      "lane6_ready", "lane7_ready"};

  logic monitor = 1'b0;
  int   checked = 0;
  int   failures = 0;
  int   acknowledged = 0;
  int   stalled = 0;
  int   reads = 0;
  int   unknown_reads = 0;

  // CLOCKS
  always begin
    #(CORE_HIGH) core_clk = ~core_clk;
    #(CORE_PERIOD - CORE_HIGH) core_clk = ~core_clk;
  end
  always #(REG_PERIOD / 2) reg_clk = ~reg_clk;

  // MONITOR
  // From the first edge after the resets have been held for their minimum length, every
  // control output is known in every core_clk cycle.
  always @(negedge core_clk) begin
    if (monitor) begin
      checked++;
      for (int i = 0; i < $bits(control_outputs); i++) begin
        if ($isunknown(control_outputs[i])) begin
          failures++;
          if (failures <= 10) begin
            $display("%0d ns: %s is unknown", $time, NAMES[i]);
          end
        end
      end
    end
  end

  always @(posedge reg_clk) begin
    if (csr_ack === 1'b1) begin
      acknowledged++;
    end
  end

  // REGISTER READ
  task automatic read_register(input logic [11:0] address, output logic [31:0] data, output bit answered);
    int cycles;
    reads++;
    @(negedge reg_clk);
    csr_addr = address;
    csr_write = 1'b0;
    csr_req = 1'b1;
    cycles = 0;
    data = 'x;
    answered = 1'b0;
    while (csr_ack !== 1'b1) begin
      @(negedge reg_clk);
      cycles++;
      if (cycles > 200) begin
        $display("%0d ns: no csr_ack for a read of 0x%03h", $time, address);
        stalled++;
        break;
      end
    end
    if (cycles <= 200) begin
      data = csr_rdata;
      answered = 1'b1;
      $display("%0d ns: read 0x%03h returned 0x%08h, csr_error %b", $time, address, csr_rdata, csr_error);
    end
    csr_req = 1'b0;
  endtask

  // KNOWN READ DATA
  // Registers that reach no control output while the trip is disarmed are judged by their read data.
  task automatic read_known(input string name, input logic [11:0] address);
    logic [31:0] data;
    bit          answered;
    string       bits;
    read_register(address, data, answered);
    if (answered && $isunknown(data)) begin
      unknown_reads++;
      bits = "";
      for (int i = 31; i >= 0; i--) begin
        if ($isunknown(data[i])) begin
          bits = (bits == "") ? $sformatf("%0d", i) : $sformatf("%s, %0d", bits, i);
        end
      end
      $display("%0d ns: %s (0x%03h) read data is unknown in bits %s", $time, name, address, bits);
    end
  endtask

  // SEQUENCE
  // Inputs are known from the start, the resets are held for their minimum length of four
  // cycles of each clock, and the outputs are judged from then on. CONTROL and TRIP_CAUSE are
  // read once after reset and again after the records.
  initial begin
    repeat (4) @(posedge reg_clk);
    @(negedge core_clk);
    monitor = 1'b1;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;

    repeat (200) @(negedge core_clk);
    read_known("ID", 12'h000);
    read_known("STATUS", 12'h001);
    read_known("CONTROL", 12'h002);
    read_known("TRIP_CAUSE", 12'h005);
    read_known("unmapped", 12'hfff);

    lane0_data = {32'd1, 16'd5, 1'b0, 15'd0, 16'd2, 16'd7};
    lane4_data = {32'd1, 16'd6, 1'b1, 15'd0, 16'd2, 16'd7};
    lane0_valid = 1'b1;
    lane4_valid = 1'b1;
    @(negedge core_clk);
    lane0_valid = 1'b0;
    lane4_valid = 1'b0;
    repeat (100) @(negedge core_clk);
    read_known("CONTROL", 12'h002);
    read_known("TRIP_CAUSE", 12'h005);
    repeat (2) @(negedge reg_clk);

    // RESULT
    if (failures != 0 || checked == 0 || stalled != 0 || acknowledged != reads || unknown_reads != 0) begin
      $display("RESET KNOWN FAIL: %0d unknown control outputs in %0d cycles, %0d of %0d reads acknowledged, %0d with unknown read data",
               failures, checked, acknowledged, reads, unknown_reads);
      $fatal(1);
    end
    $display("RESET KNOWN PASS: %0d control outputs known in each of %0d cycles after reset, %0d register reads known (CONTROL and TRIP_CAUSE among them)",
             $bits(control_outputs), checked, reads);
    $finish;
  end

  // WATCHDOG
  initial begin
    #20000;
    $display("RESET KNOWN FAIL: watchdog");
    $fatal(1);
  end

endmodule
