// Fetch port register and bank steering
module uoc_steer
  import uoc_pkg::*;
(
  input  logic             clk,
  input  logic             core_reset,
  input  logic             lookup_reset,
  input  logic             scan_en,
  input  logic             enable,

  input  logic             fetch_valid,
  input  logic [VA_W-1:1]  fetch_addr,
  input  logic [CTX_W-1:0] fetch_ctx,
  input  logic [1:0]       fetch_dirs,

  output logic [BANKS-1:0] lookup_valid,
  output logic [VA_W-1:1]  lookup_addr,
  output logic [CTX_W-1:0] lookup_ctx,
  output logic [1:0]       lookup_dirs,
  output logic             disabled_miss
);

  logic       fetch_clk;
  logic       lookup_on;
  logic       lookup_off;
  logic [4:0] miss_pipe;

  // fetch port register
  uoc_icg u_fetch_gate (
    .clk    (clk),
    .en     (fetch_valid | core_reset),
    .test_en(scan_en),
    .gclk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    lookup_addr <= fetch_addr;
    lookup_ctx <= fetch_ctx;
    lookup_dirs <= fetch_dirs;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      lookup_on <= 1'b0;
      lookup_off <= 1'b0;
    end else begin
      lookup_on <= fetch_valid & enable;
      lookup_off <= fetch_valid & !enable;
    end
  end

  // bank decode
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      lookup_valid[bank] = lookup_on & (lookup_addr[7:6] == 2'(bank));
    end
  end

  // A lookup taken while ENABLE is clear never reaches a bank. A token runs
  // beside the bank pipeline instead and becomes a miss in the output register.
  // It is reset in step with the banks' internal reset, so a core reset drops
  // exactly the same lookups on both paths.
  always_ff @(posedge clk) begin
    if (lookup_reset) begin
      miss_pipe <= '0;
    end else begin
      miss_pipe <= {miss_pipe[3:0], lookup_off};
    end
  end

  assign disabled_miss = miss_pipe[4];

endmodule
