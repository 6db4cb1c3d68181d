// One bank of the cache: 64 sets of four ways, with the tag macro, four data macros and the bank's slice
// of the back-pointer array. A lookup is answered from the output register four edges after the bank's
// input registers take it. Fills and invalidations run beside the lookups and share the tag and
// back-pointer macros through the arbiters in their units.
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
  output logic                     resp_busy,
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

  logic reset;

  // internal reset
  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // chains are stitched in layout
  assign scan_out = '0;

  logic                    lookup_busy;
  logic                    tag_take;
  logic                    tag_write;
  logic [WAYS*ENTRY_W-1:0] tag_wdata;
  logic [WAYS*ENTRY_W-1:0] tag_rdata;
  logic [WAYS-1:0]         set_valid;
  logic [SET_W-1:0]        compare_set;
  logic [WAYS-1:0]         hit_way;
  logic                    answer_valid;
  logic                    answer_hit;
  logic                    answer_busy;
  logic [COUNT_W-1:0]      answer_count;
  logic [31:0]             answer_start;
  logic                    choose;
  logic                    pending;
  logic [ENTRY_W-1:0]      pending_entry;
  logic [WAY_W-1:0]        lru_way;
  logic [WAY_W-1:0]        victim;
  logic [WAYS-1:0]         victim_ways;
  logic [SET_W-1:0]        line_set;
  logic [WAY_W-1:0]        line_way;
  logic [2*BEAT_W-1:0]     line_data;
  logic                    data_write;
  logic                    line_valid;
  logic                    link_start;
  logic                    drop;
  logic                    finish;
  logic [PTE_W-1:0]        page0;
  logic [PTE_W-1:0]        page1;
  logic                    two_pages;
  logic                    new0;
  logic                    new1;
  logic                    link_done;
  logic                    clear_low;
  logic                    clear_high;
  logic [127:0]            clear_mask;

  uoc_bank_tag u_tag (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .lookup_valid (lookup_valid),
    .lookup_addr  (lookup_addr),
    .lookup_ctx   (lookup_ctx),
    .lookup_dirs  (lookup_dirs),
    .lookup_busy  (lookup_busy),
    .fill_take    (tag_take),
    .fill_write   (tag_write),
    .fill_set     (line_set),
    .fill_row     (tag_wdata),
    .tag_row      (tag_rdata),
    .fill_pending (pending),
    .pending_entry(pending_entry),
    .set_valid    (set_valid),
    .compare_set  (compare_set),
    .hit_way      (hit_way),
    .answer_valid (answer_valid),
    .answer_hit   (answer_hit),
    .answer_busy  (answer_busy),
    .answer_count (answer_count),
    .answer_start (answer_start)
  );

  uoc_bank_state u_state (
    .clk         (clk),
    .reset       (reset),
    .inval_all   (inval_all),
    .compare_set (compare_set),
    .line_set    (line_set),
    .choose      (choose),
    .set_valid   (set_valid),
    .lru_way     (lru_way),
    .hit_way     (hit_way),
    .victim      (victim),
    .victim_ways (victim_ways),
    .line_way    (line_way),
    .line_valid  (line_valid),
    .clear_low   (clear_low),
    .clear_high  (clear_high),
    .clear_mask  (clear_mask)
  );

  uoc_bank_data u_data (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .hit_way      (hit_way),
    .compare_set  (compare_set),
    .data_write   (data_write),
    .line_set     (line_set),
    .line_way     (line_way),
    .line_data    (line_data),
    .answer_valid (answer_valid),
    .answer_hit   (answer_hit),
    .answer_busy  (answer_busy),
    .answer_count (answer_count),
    .answer_start (answer_start),
    .resp_valid   (resp_valid),
    .resp_hit     (resp_hit),
    .resp_busy    (resp_busy),
    .resp_count   (resp_count),
    .resp_data    (resp_data)
  );

  uoc_bank_fill u_fill (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .fill_valid     (fill_valid),
    .fill_beat      (fill_beat),
    .fill_data      (fill_data),
    .fill_set       (fill_set),
    .fill_entry     (fill_entry),
    .fill_page0     (fill_page0),
    .fill_page1     (fill_page1),
    .fill_two_pages (fill_two_pages),
    .fill_new0      (fill_new0),
    .fill_new1      (fill_new1),
    .fill_drop      (fill_drop),
    .fill_done      (fill_done),
    .lookup_busy    (lookup_busy),
    .tag_take       (tag_take),
    .tag_write      (tag_write),
    .tag_wdata      (tag_wdata),
    .tag_rdata      (tag_rdata),
    .choose         (choose),
    .pending        (pending),
    .pending_entry  (pending_entry),
    .set_valid      (set_valid),
    .lru_way        (lru_way),
    .victim         (victim),
    .victim_ways    (victim_ways),
    .line_set       (line_set),
    .line_way       (line_way),
    .line_data      (line_data),
    .data_write     (data_write),
    .line_valid     (line_valid),
    .link_start     (link_start),
    .drop           (drop),
    .finish         (finish),
    .page0          (page0),
    .page1          (page1),
    .two_pages      (two_pages),
    .new0           (new0),
    .new1           (new1),
    .link_done      (link_done)
  );

  uoc_bank_backptr u_backptr (
    .clk          (clk),
    .reset        (reset),
    .inval_valid  (inval_valid),
    .inval_entry  (inval_entry),
    .clear_low    (clear_low),
    .clear_high   (clear_high),
    .clear_mask   (clear_mask),
    .link_start   (link_start),
    .drop         (drop),
    .finish       (finish),
    .line_set     (line_set),
    .line_way     (line_way),
    .page0        (page0),
    .page1        (page1),
    .two_pages    (two_pages),
    .new0         (new0),
    .new1         (new1),
    .link_done    (link_done)
  );

endmodule
