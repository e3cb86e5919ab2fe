// Behavioural model of the 64x64 register file macro with one read and one write port.
module fakeregfile_64x64 (
  input rclk,
  input wclk,
  input [5:0] raddr_in,
  input [5:0] waddr_in,
  input ren_in,
  input wen_in,
  input [63:0] wdata_in,
  input [63:0] wmask_in,
  output reg [63:0] rdata_out
);

  reg [63:0] memory [0:63];

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  // Both ports run on one clock in this design, so a read of the word that the same edge writes
  // returns unknown data, as the macro gives no defined value for it.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= {64{1'bx}};
      end
      else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
