// Reset check: a stand-in top whose valid bits sit behind a clock gate that ignores the reset
module uoc_top
  import uoc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // lookup request, north edge
  input  logic                     fetch_valid,
  input  logic [VA_W-1:1]          fetch_addr,
  input  logic [CTX_W-1:0]         fetch_ctx,
  input  logic [1:0]               fetch_dirs,

  // micro-op group, south edge
  output logic                     uop_valid,
  output logic                     uop_hit,
  output logic [COUNT_W-1:0]       uop_count,
  output logic                     uop_busy,
  output logic [SLOTS*XUOP_W-1:0]  uop_data,

  // decoder build port, south edge
  input  logic                     build_valid,
  input  logic                     build_start,
  input  logic                     build_last,
  input  logic [2:0]               build_count,
  input  logic [4*UOP_W-1:0]       build_uops,
  input  logic [VA_W-1:1]          build_addr,
  input  logic [CTX_W-1:0]         build_ctx,
  input  logic [PPN_W-1:0]         build_ppn,
  input  logic                     build_two_pages,
  input  logic [PPN_W-1:0]         build_second_ppn,
  input  logic                     build_fresh,

  // snoop, east edge
  input  logic                     snoop_valid,
  input  logic [1:0]               snoop_kind,
  input  logic [PPN_W-1:0]         snoop_ppn,
  output logic                     snoop_ready,
  output logic                     snoop_ack,

  // APB, east edge
  input  logic                     apb_clk,
  input  logic                     apb_rst_n,
  input  logic                     apb_psel,
  input  logic                     apb_penable,
  input  logic                     apb_pwrite,
  input  logic [11:2]              apb_paddr,
  input  logic [31:0]              apb_pwdata,
  output logic [31:0]              apb_prdata,
  output logic                     apb_pready,
  output logic                     apb_pslverr,

  // scan, west edge
  input  logic                     scan_en,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  localparam int LINES = BANKS * SETS;

  logic reset_meta;
  logic reset_sync;

  always_ff @(posedge clk) begin
    reset_meta <= !rst_n;
    reset_sync <= reset_meta;
  end

  // valid bits, one a set, in kit flops so that they take the simulator's start state
  // The gate opens for a line write only, so the reset in the next value never reaches a flop.
  logic             valid_clk;
  logic [LINES-1:0] valid_next;
  logic [LINES-1:0] valid_low;
  logic [LINES-1:0] valid;

  uoc_icg u_valid_gate (
    .clk    (clk),
    .en     (build_valid & build_last),
    .test_en(scan_en),
    .gclk   (valid_clk)
  );

  for (genvar line = 0; line < LINES; line++) begin : g_valid
    assign valid_next[line] = !reset_sync & (valid[line] | (build_valid & build_last & build_addr[13:6] == line));

    DFFHQNx1_ASAP7_75t_R u_flop (
      .D  (valid_next[line]),
      .CLK(valid_clk),
      .QN (valid_low[line])
    );

    assign valid[line] = !valid_low[line];
  end

  // An unknown valid bit takes the else branch here, so a run from X sees a clean miss.
  logic hit_next;

  always_comb begin
    if (valid[fetch_addr[13:6]]) begin
      hit_next = fetch_valid;
    end else begin
      hit_next = 1'b0;
    end
  end

  // output register, in kit flops as well
  logic valid_out_low;
  logic hit_out_low;

  DFFHQNx1_ASAP7_75t_R u_valid_out (
    .D  (fetch_valid & !reset_sync),
    .CLK(clk),
    .QN (valid_out_low)
  );

  DFFHQNx1_ASAP7_75t_R u_hit_out (
    .D  (hit_next & !reset_sync),
    .CLK(clk),
    .QN (hit_out_low)
  );

  assign uop_valid = !valid_out_low;
  assign uop_hit = !hit_out_low;
  assign uop_count = '0;
  assign uop_busy = 1'b0;
  assign uop_data = '0;
  assign snoop_ready = !reset_sync;
  assign snoop_ack = 1'b0;
  assign apb_prdata = '0;
  assign apb_pready = apb_psel && apb_penable;
  assign apb_pslverr = 1'b0;
  assign scan_out = '0;

endmodule
