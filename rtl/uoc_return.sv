// Second level of the return mux and the micro-op output register
module uoc_return
  import uoc_pkg::*;
(
  input  logic                    clk,
  input  logic                    return_reset,
  input  logic                    scan_en,

  input  logic                    north_valid,
  input  logic                    north_hit,
  input  logic [COUNT_W-1:0]      north_count,
  input  logic                    north_busy,
  input  logic [SLOTS*XUOP_W-1:0] north_data,

  input  logic                    south_valid,
  input  logic                    south_hit,
  input  logic [COUNT_W-1:0]      south_count,
  input  logic                    south_busy,
  input  logic [SLOTS*XUOP_W-1:0] south_data,

  input  logic                    disabled_miss,

  output logic                    uop_valid,
  output logic                    uop_hit,
  output logic [COUNT_W-1:0]      uop_count,
  output logic                    uop_busy,
  output logic [SLOTS*XUOP_W-1:0] uop_data
);

  logic answer;
  logic return_clk;

  assign answer = north_valid | south_valid | disabled_miss;

  // The gate stays open in the cycle after a response, so the register
  // reloads the zeros that idle banks drive.
  uoc_icg u_gate (
    .clk    (clk),
    .en     (answer | uop_valid | return_reset),
    .test_en(scan_en),
    .gclk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    if (return_reset) begin
      uop_valid <= 1'b0;
      uop_hit <= 1'b0;
      uop_count <= '0;
      uop_busy <= 1'b0;
    end else begin
      uop_valid <= answer;
      uop_hit <= north_hit | south_hit;
      uop_count <= north_count | south_count;
      uop_busy <= north_busy | south_busy;
    end
  end

  // No reset on the data: the banks drive zeros from their first internal
  // reset edge, one edge before return_reset rises, so the register loads
  // zeros while return_reset is high.
  always_ff @(posedge return_clk) begin
    uop_data <= north_data | south_data;
  end

endmodule
