// Core reset synchroniser and the reset registers of the top
module uoc_core_reset
  import uoc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  output logic             core_reset,
  output logic [BANKS-1:0] bank_rst_n,
  output logic             lookup_reset,
  output logic             return_reset
);

  logic rst_n_sync;

  uoc_sync u_sync (
    .clk(clk),
    .d  (rst_n),
    .q  (rst_n_sync)
  );

  // one copy per bank, placed beside it
  always_ff @(posedge clk) begin
    core_reset <= !rst_n_sync;
    bank_rst_n <= {BANKS{rst_n_sync}};
  end

  // The banks register rst_n once more. lookup_reset repeats that internal
  // reset for the top's own lookup pipeline, and return_reset follows one
  // edge later for the output register behind the bank output registers.
  always_ff @(posedge clk) begin
    lookup_reset <= core_reset;
    return_reset <= lookup_reset;
  end

endmodule
