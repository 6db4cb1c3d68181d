module uoc_bank
  import uoc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [BANK_CHAINS-1:0]   scan_in,
  output logic [BANK_CHAINS-1:0]   scan_out,

  // lookup, from the steering register
  input  logic                     lookup_valid,
  input  logic [VA_W-1:1]          lookup_addr,
  input  logic [CTX_W-1:0]         lookup_ctx,
  input  logic [1:0]               lookup_dirs,

  // response, zero when not answering
  output logic                     resp_valid,
  output logic                     resp_hit,
  output logic [COUNT_W-1:0]       resp_count,
  output logic [SLOTS*XUOP_W-1:0]  resp_data,

  // fill bus
  input  logic                     fill_valid,
  input  logic                     fill_beat,
  input  logic [BEAT_W-1:0]        fill_data,
  input  logic [SET_W-1:0]         fill_set,
  input  logic [ENTRY_W-1:0]       fill_entry,
  input  logic [PTE_W-1:0]         fill_page0,
  input  logic [PTE_W-1:0]         fill_page1,
  input  logic                     fill_two_pages,
  input  logic                     fill_new0,
  input  logic                     fill_new1,
  input  logic                     fill_drop,
  output logic                     fill_done,

  // invalidation
  input  logic                     inval_valid,
  input  logic [PTE_W-1:0]         inval_entry,
  input  logic                     inval_all
);
