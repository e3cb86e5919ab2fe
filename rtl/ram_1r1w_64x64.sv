// One-read one-write 64x64 memory on the register file macro of the kit.
module ram_1r1w_64x64 (
  input  logic clock,
  input  logic test_enable,
  input  logic read_enable,
  input  logic [5:0] read_address,
  output logic [63:0] read_data,              // valid after the edge that takes the address
  input  logic write_enable,
  input  logic [5:0] write_address,
  input  logic [63:0] write_data
);

  logic read_clock;
  logic write_clock;

  // CLOCK GATES
  // The macro charges every edge of each clock pin, enabled or not, so each pin is clocked only in
  // the cycles of its own access. Each gate takes the same net as the macro's enable pin.
  clock_gate u_read_clock_gate (
    .clock       (clock),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clock (read_clock)
  );

  clock_gate u_write_clock_gate (
    .clock       (clock),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clock (write_clock)
  );

  fakeregfile_64x64 u_macro (
    .rclk(read_clock),
    .wclk(write_clock),
    .raddr_in(read_address),
    .waddr_in(write_address),
    .ren_in(read_enable),
    .wen_in(write_enable),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}}),
    .rdata_out(read_data)
  );

endmodule
