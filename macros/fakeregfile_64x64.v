// Simulation model of the fakeregfile_64x64 macro: one write and one read port, bit mask on writes,
// registered read, X after a read of an unwritten row or of a row written at the same edge
module fakeregfile_64x64 (
  input         wclk,
  input         wen_in,
  input  [5:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in,
  input         rclk,
  input         ren_in,
  input  [5:0]  raddr_in,
  output reg [63:0] rdata_out
);

  reg [63:0] mem [0:63];
  reg [63:0] written = 64'b0;

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      written[waddr_in] <= 1'b1;
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      if (!written[raddr_in] || (wen_in && waddr_in == raddr_in))
        rdata_out <= 64'bx;
      else
        rdata_out <= mem[raddr_in];
    end
  end

endmodule
