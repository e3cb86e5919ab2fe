`timescale 1ns/1ps

module sram_gating_monitor;

  // MACROS OF A BANK
  // CLOSED_MACRO_PAIR selects the 512-underlying derivative, whose two closed macros a bank are
  // each clocked alone, so a bank has six macro clock pins against five.
`ifdef CLOSED_MACRO_PAIR
  localparam int MACRO_PINS = 6;
  localparam string MEMORIES [6] = '{"u_window_ram", "u_window_ram", "u_open_ram", "u_open_ram", "u_closed_ram0",
                                     "u_closed_ram1"};
  localparam string CLOCKS [6] = '{"rclk", "wclk", "rclk", "wclk", "clk", "clk"};
  localparam string ENABLES [6] = '{"ren_in", "wen_in", "ren_in", "wen_in", "ce_in", "ce_in"};
`else
  localparam int MACRO_PINS = 5;
  localparam string MEMORIES [5] = '{"u_window_ram", "u_window_ram", "u_open_ram", "u_open_ram", "u_closed_ram"};
  localparam string CLOCKS [5] = '{"rclk", "wclk", "rclk", "wclk", "clk"};
  localparam string ENABLES [5] = '{"ren_in", "wen_in", "ren_in", "wen_in", "ce_in"};
`endif
  localparam int PINS = 4 * MACRO_PINS;

  // MACRO PINS
  // Both pins are taken at the macro itself, so that every buffer and clock tree stage between
  // the gate and the macro is inside the check.
  wire [PINS-1:0] clock_pin;
  wire [PINS-1:0] enable_pin;

`ifdef CLOSED_MACRO_PAIR
  assign clock_pin[0] = zuera_rg_tb.dut.\u_bank0.u_window_ram.u_macro .rclk;
  assign enable_pin[0] = zuera_rg_tb.dut.\u_bank0.u_window_ram.u_macro .ren_in;
  assign clock_pin[1] = zuera_rg_tb.dut.\u_bank0.u_window_ram.u_macro .wclk;
  assign enable_pin[1] = zuera_rg_tb.dut.\u_bank0.u_window_ram.u_macro .wen_in;
  assign clock_pin[2] = zuera_rg_tb.dut.\u_bank0.u_open_ram.u_macro .rclk;
  assign enable_pin[2] = zuera_rg_tb.dut.\u_bank0.u_open_ram.u_macro .ren_in;
  assign clock_pin[3] = zuera_rg_tb.dut.\u_bank0.u_open_ram.u_macro .wclk;
  assign enable_pin[3] = zuera_rg_tb.dut.\u_bank0.u_open_ram.u_macro .wen_in;
  assign clock_pin[4] = zuera_rg_tb.dut.\u_bank0.u_closed_ram0.u_macro .clk;
  assign enable_pin[4] = zuera_rg_tb.dut.\u_bank0.u_closed_ram0.u_macro .ce_in;
  assign clock_pin[5] = zuera_rg_tb.dut.\u_bank0.u_closed_ram1.u_macro .clk;
  assign enable_pin[5] = zuera_rg_tb.dut.\u_bank0.u_closed_ram1.u_macro .ce_in;

  assign clock_pin[6] = zuera_rg_tb.dut.\u_bank1.u_window_ram.u_macro .rclk;
  assign enable_pin[6] = zuera_rg_tb.dut.\u_bank1.u_window_ram.u_macro .ren_in;
  assign clock_pin[7] = zuera_rg_tb.dut.\u_bank1.u_window_ram.u_macro .wclk;
  assign enable_pin[7] = zuera_rg_tb.dut.\u_bank1.u_window_ram.u_macro .wen_in;
  assign clock_pin[8] = zuera_rg_tb.dut.\u_bank1.u_open_ram.u_macro .rclk;
  assign enable_pin[8] = zuera_rg_tb.dut.\u_bank1.u_open_ram.u_macro .ren_in;
  assign clock_pin[9] = zuera_rg_tb.dut.\u_bank1.u_open_ram.u_macro .wclk;
  assign enable_pin[9] = zuera_rg_tb.dut.\u_bank1.u_open_ram.u_macro .wen_in;
  assign clock_pin[10] = zuera_rg_tb.dut.\u_bank1.u_closed_ram0.u_macro .clk;
  assign enable_pin[10] = zuera_rg_tb.dut.\u_bank1.u_closed_ram0.u_macro .ce_in;
  assign clock_pin[11] = zuera_rg_tb.dut.\u_bank1.u_closed_ram1.u_macro .clk;
  assign enable_pin[11] = zuera_rg_tb.dut.\u_bank1.u_closed_ram1.u_macro .ce_in;

  assign clock_pin[12] = zuera_rg_tb.dut.\u_bank2.u_window_ram.u_macro .rclk;
  assign enable_pin[12] = zuera_rg_tb.dut.\u_bank2.u_window_ram.u_macro .ren_in;
  assign clock_pin[13] = zuera_rg_tb.dut.\u_bank2.u_window_ram.u_macro .wclk;
  assign enable_pin[13] = zuera_rg_tb.dut.\u_bank2.u_window_ram.u_macro .wen_in;
  assign clock_pin[14] = zuera_rg_tb.dut.\u_bank2.u_open_ram.u_macro .rclk;
  assign enable_pin[14] = zuera_rg_tb.dut.\u_bank2.u_open_ram.u_macro .ren_in;
  assign clock_pin[15] = zuera_rg_tb.dut.\u_bank2.u_open_ram.u_macro .wclk;
  assign enable_pin[15] = zuera_rg_tb.dut.\u_bank2.u_open_ram.u_macro .wen_in;
  assign clock_pin[16] = zuera_rg_tb.dut.\u_bank2.u_closed_ram0.u_macro .clk;
  assign enable_pin[16] = zuera_rg_tb.dut.\u_bank2.u_closed_ram0.u_macro .ce_in;
  assign clock_pin[17] = zuera_rg_tb.dut.\u_bank2.u_closed_ram1.u_macro .clk;
  assign enable_pin[17] = zuera_rg_tb.dut.\u_bank2.u_closed_ram1.u_macro .ce_in;

  assign clock_pin[18] = zuera_rg_tb.dut.\u_bank3.u_window_ram.u_macro .rclk;
  assign enable_pin[18] = zuera_rg_tb.dut.\u_bank3.u_window_ram.u_macro .ren_in;
  assign clock_pin[19] = zuera_rg_tb.dut.\u_bank3.u_window_ram.u_macro .wclk;
  assign enable_pin[19] = zuera_rg_tb.dut.\u_bank3.u_window_ram.u_macro .wen_in;
  assign clock_pin[20] = zuera_rg_tb.dut.\u_bank3.u_open_ram.u_macro .rclk;
  assign enable_pin[20] = zuera_rg_tb.dut.\u_bank3.u_open_ram.u_macro .ren_in;
  assign clock_pin[21] = zuera_rg_tb.dut.\u_bank3.u_open_ram.u_macro .wclk;
  assign enable_pin[21] = zuera_rg_tb.dut.\u_bank3.u_open_ram.u_macro .wen_in;
  assign clock_pin[22] = zuera_rg_tb.dut.\u_bank3.u_closed_ram0.u_macro .clk;
  assign enable_pin[22] = zuera_rg_tb.dut.\u_bank3.u_closed_ram0.u_macro .ce_in;
  assign clock_pin[23] = zuera_rg_tb.dut.\u_bank3.u_closed_ram1.u_macro .clk;
  assign enable_pin[23] = zuera_rg_tb.dut.\u_bank3.u_closed_ram1.u_macro .ce_in;
`else
  assign clock_pin[0] = zuera_rg_tb.dut.\u_bank0.u_window_ram.u_macro .rclk;
  assign enable_pin[0] = zuera_rg_tb.dut.\u_bank0.u_window_ram.u_macro .ren_in;
  assign clock_pin[1] = zuera_rg_tb.dut.\u_bank0.u_window_ram.u_macro .wclk;
  assign enable_pin[1] = zuera_rg_tb.dut.\u_bank0.u_window_ram.u_macro .wen_in;
  assign clock_pin[2] = zuera_rg_tb.dut.\u_bank0.u_open_ram.u_macro .rclk;
  assign enable_pin[2] = zuera_rg_tb.dut.\u_bank0.u_open_ram.u_macro .ren_in;
  assign clock_pin[3] = zuera_rg_tb.dut.\u_bank0.u_open_ram.u_macro .wclk;
  assign enable_pin[3] = zuera_rg_tb.dut.\u_bank0.u_open_ram.u_macro .wen_in;
  assign clock_pin[4] = zuera_rg_tb.dut.\u_bank0.u_closed_ram.u_macro .clk;
  assign enable_pin[4] = zuera_rg_tb.dut.\u_bank0.u_closed_ram.u_macro .ce_in;

  assign clock_pin[5] = zuera_rg_tb.dut.\u_bank1.u_window_ram.u_macro .rclk;
  assign enable_pin[5] = zuera_rg_tb.dut.\u_bank1.u_window_ram.u_macro .ren_in;
  assign clock_pin[6] = zuera_rg_tb.dut.\u_bank1.u_window_ram.u_macro .wclk;
  assign enable_pin[6] = zuera_rg_tb.dut.\u_bank1.u_window_ram.u_macro .wen_in;
  assign clock_pin[7] = zuera_rg_tb.dut.\u_bank1.u_open_ram.u_macro .rclk;
  assign enable_pin[7] = zuera_rg_tb.dut.\u_bank1.u_open_ram.u_macro .ren_in;
  assign clock_pin[8] = zuera_rg_tb.dut.\u_bank1.u_open_ram.u_macro .wclk;
  assign enable_pin[8] = zuera_rg_tb.dut.\u_bank1.u_open_ram.u_macro .wen_in;
  assign clock_pin[9] = zuera_rg_tb.dut.\u_bank1.u_closed_ram.u_macro .clk;
  assign enable_pin[9] = zuera_rg_tb.dut.\u_bank1.u_closed_ram.u_macro .ce_in;

  assign clock_pin[10] = zuera_rg_tb.dut.\u_bank2.u_window_ram.u_macro .rclk;
  assign enable_pin[10] = zuera_rg_tb.dut.\u_bank2.u_window_ram.u_macro .ren_in;
  assign clock_pin[11] = zuera_rg_tb.dut.\u_bank2.u_window_ram.u_macro .wclk;
  assign enable_pin[11] = zuera_rg_tb.dut.\u_bank2.u_window_ram.u_macro .wen_in;
  assign clock_pin[12] = zuera_rg_tb.dut.\u_bank2.u_open_ram.u_macro .rclk;
  assign enable_pin[12] = zuera_rg_tb.dut.\u_bank2.u_open_ram.u_macro .ren_in;
  assign clock_pin[13] = zuera_rg_tb.dut.\u_bank2.u_open_ram.u_macro .wclk;
  assign enable_pin[13] = zuera_rg_tb.dut.\u_bank2.u_open_ram.u_macro .wen_in;
  assign clock_pin[14] = zuera_rg_tb.dut.\u_bank2.u_closed_ram.u_macro .clk;
  assign enable_pin[14] = zuera_rg_tb.dut.\u_bank2.u_closed_ram.u_macro .ce_in;

  assign clock_pin[15] = zuera_rg_tb.dut.\u_bank3.u_window_ram.u_macro .rclk;
  assign enable_pin[15] = zuera_rg_tb.dut.\u_bank3.u_window_ram.u_macro .ren_in;
  assign clock_pin[16] = zuera_rg_tb.dut.\u_bank3.u_window_ram.u_macro .wclk;
  assign enable_pin[16] = zuera_rg_tb.dut.\u_bank3.u_window_ram.u_macro .wen_in;
  assign clock_pin[17] = zuera_rg_tb.dut.\u_bank3.u_open_ram.u_macro .rclk;
  assign enable_pin[17] = zuera_rg_tb.dut.\u_bank3.u_open_ram.u_macro .ren_in;
  assign clock_pin[18] = zuera_rg_tb.dut.\u_bank3.u_open_ram.u_macro .wclk;
  assign enable_pin[18] = zuera_rg_tb.dut.\u_bank3.u_open_ram.u_macro .wen_in;
  assign clock_pin[19] = zuera_rg_tb.dut.\u_bank3.u_closed_ram.u_macro .clk;
  assign enable_pin[19] = zuera_rg_tb.dut.\u_bank3.u_closed_ram.u_macro .ce_in;
`endif

  function automatic string memory_name(input int pin);
    return $sformatf("u_bank%0d.%s", pin / MACRO_PINS, MEMORIES[pin % MACRO_PINS]);
  endfunction

  function automatic string pin_name(input int pin);
    return {memory_name(pin), " ", CLOCKS[pin % MACRO_PINS]};
  endfunction

  function automatic string enable_name(input int pin);
    return ENABLES[pin % MACRO_PINS];
  endfunction

  // STATE
  logic            judging = 1'b0;
  logic [PINS-1:0] enabled = '0;
  int              rises [PINS];
  int              pin_edges [PINS];
  logic [PINS-1:0] at_fault = '0;
  int              cycles = 0;
  int              edges = 0;
  int              accesses = 0;
  int              held = 0;
  int              faults = 0;
  int              idle = 0;

  // RUN
  // The workload is judged unless +gating_run names another bench run. A memory named by
  // +idle_memory may take no edge in the whole run, where a layout's workload never enables it,
  // and another run must then cover its pins.
  string gating_run = "workload";
  string idle_memory = "";

  initial begin
    void'($value$plusargs("gating_run=%s", gating_run));
    void'($value$plusargs("idle_memory=%s", idle_memory));
    for (int pin = 0; pin < PINS; pin++) begin
      rises[pin] = 0;
      pin_edges[pin] = 0;
    end
  end

  // RISING EDGES
  for (genvar pin = 0; pin < PINS; pin++) begin : g_pin
    always @(clock_pin[pin]) begin
      if (clock_pin[pin] === 1'b1) begin
        rises[pin]++;
      end
      if (judging && $isunknown(clock_pin[pin])) begin
        report(pin, $sformatf("%s unknown in cycle %0d (%0.1f ns)", pin_name(pin), cycles + 1, $realtime));
      end
    end
  end

  function automatic void report(input int pin, input string text);
    faults++;
    if (!at_fault[pin]) begin
      at_fault[pin] = 1'b1;
      $display("SRAM GATING FAIL: %s", text);
    end
  endfunction

  // CYCLES
  // A cycle runs from one falling edge of core_clk to the next. The enable is taken at the falling
  // edge before the rising edge that it qualifies, when it is settled, because the gate latches it
  // while the clock is low and the macro samples it at that rising edge.
  always @(negedge zuera_rg_tb.core_clk) begin
    if (judging) begin
      cycles++;
      for (int pin = 0; pin < PINS; pin++) begin
        pin_edges[pin] += rises[pin];
        edges += rises[pin];
        if (enabled[pin] === 1'b1) begin
          accesses++;
        end else if (enabled[pin] === 1'b0) begin
          held++;
        end
        if ($isunknown(enabled[pin])) begin
          report(pin, $sformatf("%s %s unknown in cycle %0d (%0.1f ns)", memory_name(pin), enable_name(pin), cycles,
                                $realtime));
        end else if (enabled[pin] && rises[pin] == 0) begin
          report(pin, $sformatf("%s did not rise with %s high in cycle %0d (%0.1f ns)", pin_name(pin),
                                enable_name(pin), cycles, $realtime));
        end else if (!enabled[pin] && rises[pin] != 0) begin
          report(pin, $sformatf("%s rose with %s low in cycle %0d (%0.1f ns)", pin_name(pin), enable_name(pin),
                                cycles, $realtime));
        end else if (rises[pin] > 1) begin
          report(pin, $sformatf("%s rose %0d times in cycle %0d (%0.1f ns)", pin_name(pin), rises[pin], cycles,
                                $realtime));
        end
      end
    end
    enabled = enable_pin;
    for (int pin = 0; pin < PINS; pin++) begin
      rises[pin] = 0;
    end
    if (zuera_rg_tb.core_rst_n === 1'b1) begin
      judging = 1'b1;
    end
  end

  // RESULT
  // The window runs from the release of core_rst_n to the end of the run, and it counts only if
  // the bench ran the judged run to its end without an error, the workload through its burst.
  final begin
    logic failed;
    string run_text;
    failed = faults != 0;
    run_text = gating_run == "workload" ? "" : $sformatf(" of the %s run", gating_run);
    if (zuera_rg_tb.test_name != gating_run || zuera_rg_tb.errors != 0
        || (gating_run == "workload" && zuera_rg_tb.burst_end_ns < 0.0)) begin
      $display("SRAM GATING FAIL: the %s run did not finish cleanly (%0d bench errors, burst end %0.1f ns)",
               zuera_rg_tb.test_name, zuera_rg_tb.errors, zuera_rg_tb.burst_end_ns);
      failed = 1'b1;
    end
    for (int pin = 0; pin < PINS; pin++) begin
      $display("%s: %0d edges", pin_name(pin), pin_edges[pin]);
      if (pin_edges[pin] == 0 && MEMORIES[pin % MACRO_PINS] == idle_memory) begin
        idle++;
      end else if (pin_edges[pin] == 0) begin
        $display("SRAM GATING FAIL: %s never rose in %0d cycles", pin_name(pin), cycles);
        failed = 1'b1;
      end
    end
    if (cycles == 0) begin
      $display("SRAM GATING FAIL: no cycle after the release of core_rst_n");
      failed = 1'b1;
    end
    if (failed) begin
      $display("SRAM GATING FAIL: %0d faults on %0d of %0d pins in %0d cycles, %0d edges for %0d enabled accesses",
               faults, $countones(at_fault), PINS, cycles, edges, accesses);
      $fatal(1);
    end
    $display("SRAM GATING PASS: %0d pins in %0d cycles%s, %0d edges for %0d enabled accesses, %0d pin cycles held%s",
             PINS, cycles, run_text, edges, accesses, held,
             idle == 0 ? "" : $sformatf(", %0d %s pins idle throughout", idle, idle_memory));
  end

endmodule
