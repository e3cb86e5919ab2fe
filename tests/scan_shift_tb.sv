`timescale 1ns/1ps

module scan_shift_tb;

  `include "dut_ports.svh"

  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 96;
  localparam int MAX_LENGTH = 4096;
  localparam real PERIOD = 0.909;
  localparam real HIGH = 0.454;         // the 1 ps grid cannot halve 909 ps

  int length [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH + PATTERN_BITS];
  int errors [CHAINS];
  int unknowns [CHAINS];
  int longest;

  // SHIFT CLOCKS
  always begin
    #(HIGH);
    core_clk = ~core_clk;
    reg_clk = ~reg_clk;
    #(PERIOD - HIGH);
    core_clk = ~core_clk;
    reg_clk = ~reg_clk;
  end

  // CHAIN LENGTHS
  initial begin
    int value;

    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if ($value$plusargs($sformatf("chain_length%0d=%%d", k), value)) begin
        length[k] = value;
      end else begin
        $display("SCAN SHIFT FAIL: no length given for chain %0d", k);
        $fatal(1);
      end
      if (length[k] < 1 || length[k] > MAX_LENGTH) begin
        $display("SCAN SHIFT FAIL: chain %0d length %0d out of range", k, length[k]);
        $fatal(1);
      end
      if (length[k] > longest) begin
        longest = length[k];
      end
    end
  end

  // SHIFT
  // Bit t enters scan_in[k] before edge t+1 and, with every link from QN to SI inverting,
  // leaves scan_out[k] after edge t+length, inverted when the length is odd.
  initial begin
    int seed;
    bit expected;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int k = 0; k < CHAINS; k++) begin
      for (int t = 0; t < MAX_LENGTH + PATTERN_BITS; t++) begin
        pattern[k][t] = $urandom() & 1;
      end
      errors[k] = 0;
      unknowns[k] = 0;
    end

    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    scan_en = 1'b1;
    test_mode = 1'b1;
    #1;

    for (int t = 0; t < longest + PATTERN_BITS; t++) begin
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = pattern[k][t];
      end
      @(posedge core_clk);
      @(negedge core_clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (t + 1 >= length[k] && t + 1 < length[k] + PATTERN_BITS) begin
          expected = pattern[k][t + 1 - length[k]] ^ length[k][0];
          if ($isunknown(scan_out[k])) begin
            unknowns[k]++;
          end else if (scan_out[k] !== expected) begin
            errors[k]++;
          end
        end
      end
    end

    // RESULTS
    begin
      int failed;
      failed = 0;
      for (int k = 0; k < CHAINS; k++) begin
        $display("chain %0d: %0d flops, %0d bits compared, %0d wrong, %0d unknown", k, length[k], PATTERN_BITS,
                 errors[k], unknowns[k]);
        if (errors[k] != 0 || unknowns[k] != 0) begin
          failed++;
        end
      end
      if (failed != 0) begin
        $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
        $fatal(1);
      end
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
      $finish;
    end
  end

  // WATCHDOG
  initial begin
    #((MAX_LENGTH + PATTERN_BITS + 100) * PERIOD);
    $display("SCAN SHIFT FAIL: watchdog");
    $fatal(1);
  end

endmodule
