// Reset check: a stand-in top whose snoop_ready register has no reset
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

  logic reset_meta;
  logic reset_sync;
  logic ready_q;

  always_ff @(posedge clk) begin
    reset_meta <= !rst_n;
    reset_sync <= reset_meta;
  end

  always_ff @(posedge clk) begin
    if (reset_sync) begin
      uop_valid <= 1'b0;
      uop_hit <= 1'b0;
      uop_count <= '0;
      snoop_ack <= 1'b0;
    end else begin
      uop_valid <= fetch_valid;
      uop_hit <= 1'b0;
      uop_count <= '0;
      snoop_ack <= snoop_valid && ready_q;
    end
  end

  // no reset, so this stays X until a snoop arrives
  always_ff @(posedge clk) begin
    if (snoop_valid) ready_q <= 1'b1;
  end

  assign snoop_ready = ready_q;
  assign uop_data = '0;
  assign apb_prdata = '0;
  assign apb_pready = apb_psel && apb_penable;
  assign apb_pslverr = 1'b0;
  assign scan_out = '0;

endmodule
