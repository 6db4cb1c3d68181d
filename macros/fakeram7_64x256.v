// Simulation model of the fakeram7_64x256 macro: registered read, no change on a write or an idle cycle, X after a read of an unwritten row
module fakeram7_64x256 (
  output reg  [255:0] rd_out,
  input       [5:0] addr_in,
  input              we_in,
  input       [255:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [255:0] mem [0:63];
  reg [63:0] written = {64{1'b0}};

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        written[addr_in] <= 1'b1;
      end else if (written[addr_in]) begin
        rd_out <= mem[addr_in];
      end else begin
        rd_out <= {256{1'bx}};
      end
    end
  end

endmodule
