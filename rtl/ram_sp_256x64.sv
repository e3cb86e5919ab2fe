// Single-port 256x64 memory on the RAM macro of the kit.
module ram_sp_256x64 (
  input  logic clock,
  input  logic test_enable,
  input  logic enable,
  input  logic write_enable,
  input  logic [7:0] address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data               // valid after the edge of a read
);

  logic macro_clock;

  // CLOCK GATE
  // The macro charges every clock edge, enabled or not, so it is clocked only when its chip enable
  // is set. The gate takes the same net as the chip enable.
  clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clock (macro_clock)
  );

  fakeram_256x64 u_macro (
    .clk(macro_clock),
    .addr_in(address),
    .ce_in(enable),
    .we_in(write_enable),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
