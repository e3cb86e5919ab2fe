// Single-port 256x64 memory on the RAM macro of the kit.
module ram_sp_256x64 (
  input  logic clock,
  input  logic enable,
  input  logic write_enable,
  input  logic [7:0] address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data               // valid after the edge of a read
);

  fakeram_256x64 u_macro (
    .clk(clock),
    .addr_in(address),
    .ce_in(enable),
    .we_in(write_enable),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
