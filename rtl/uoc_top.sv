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

  // Core reset
  logic             core_reset;
  logic             lookup_reset;
  logic             return_reset;
  logic [BANKS-1:0] bank_rst_n;

  uoc_core_reset u_core_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .core_reset  (core_reset),
    .bank_rst_n  (bank_rst_n),
    .lookup_reset(lookup_reset),
    .return_reset(return_reset)
  );

  // Steering
  logic             enable;
  logic [BANKS-1:0] lookup_valid;
  logic [VA_W-1:1]  lookup_addr;
  logic [CTX_W-1:0] lookup_ctx;
  logic [1:0]       lookup_dirs;
  logic             disabled_miss;

  uoc_steer u_steer (
    .clk          (clk),
    .core_reset   (core_reset),
    .lookup_reset (lookup_reset),
    .scan_en      (scan_en),
    .enable       (enable),
    .fetch_valid  (fetch_valid),
    .fetch_addr   (fetch_addr),
    .fetch_ctx    (fetch_ctx),
    .fetch_dirs   (fetch_dirs),
    .lookup_valid (lookup_valid),
    .lookup_addr  (lookup_addr),
    .lookup_ctx   (lookup_ctx),
    .lookup_dirs  (lookup_dirs),
    .disabled_miss(disabled_miss)
  );

  // Line control
  logic                   flush_req;
  logic                   flush_done;
  logic                   flush_busy;
  logic [BANKS-1:0]       fill_valid;
  logic                   fill_beat;
  logic [BEAT_W-1:0]      fill_data;
  logic [SET_W-1:0]       fill_set;
  logic [ENTRY_W-1:0]     fill_entry;
  logic [PTE_W-1:0]       fill_page0;
  logic [PTE_W-1:0]       fill_page1;
  logic                   fill_two_pages;
  logic                   fill_new0;
  logic                   fill_new1;
  logic                   fill_drop;
  logic [BANKS-1:0]       fill_done;
  logic                   inval_valid;
  logic [PTE_W-1:0]       inval_entry;
  logic                   inval_all;
  logic                   ev_line;
  logic                   ev_drop;
  logic                   ev_snoop;
  logic                   ev_remap;
  logic                   ev_evict;

  uoc_line_ctl u_line_ctl (
    .clk             (clk),
    .rst             (core_reset),
    .scan_en         (scan_en),
    .enable          (enable),
    .flush_req       (flush_req),
    .flush_done      (flush_done),
    .flush_busy      (flush_busy),
    .build_valid     (build_valid),
    .build_start     (build_start),
    .build_last      (build_last),
    .build_count     (build_count),
    .build_uops      (build_uops),
    .build_addr      (build_addr),
    .build_ctx       (build_ctx),
    .build_ppn       (build_ppn),
    .build_two_pages (build_two_pages),
    .build_second_ppn(build_second_ppn),
    .build_fresh     (build_fresh),
    .snoop_valid     (snoop_valid),
    .snoop_kind      (snoop_kind),
    .snoop_ppn       (snoop_ppn),
    .snoop_ready     (snoop_ready),
    .snoop_ack       (snoop_ack),
    .fill_valid      (fill_valid),
    .fill_beat       (fill_beat),
    .fill_data       (fill_data),
    .fill_set        (fill_set),
    .fill_entry      (fill_entry),
    .fill_page0      (fill_page0),
    .fill_page1      (fill_page1),
    .fill_two_pages  (fill_two_pages),
    .fill_new0       (fill_new0),
    .fill_new1       (fill_new1),
    .fill_drop       (fill_drop),
    .fill_done       (fill_done),
    .inval_valid     (inval_valid),
    .inval_entry     (inval_entry),
    .inval_all       (inval_all),
    .ev_line         (ev_line),
    .ev_drop         (ev_drop),
    .ev_snoop        (ev_snoop),
    .ev_remap        (ev_remap),
    .ev_evict        (ev_evict)
  );

  // Banks
  logic [BANKS-1:0]        resp_valid;
  logic [BANKS-1:0]        resp_hit;
  logic [COUNT_W-1:0]      resp_count [BANKS];
  logic [BANKS-1:0]        resp_busy;
  logic [SLOTS*XUOP_W-1:0] resp_data [BANKS];

  uoc_bank u_bank0 (
    .clk           (clk),
    .rst_n         (bank_rst_n[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[0*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out      (scan_out[0*BANK_CHAINS +: BANK_CHAINS]),
    .lookup_valid  (lookup_valid[0]),
    .lookup_addr   (lookup_addr),
    .lookup_ctx    (lookup_ctx),
    .lookup_dirs   (lookup_dirs),
    .resp_valid    (resp_valid[0]),
    .resp_hit      (resp_hit[0]),
    .resp_count    (resp_count[0]),
    .resp_busy     (resp_busy[0]),
    .resp_data     (resp_data[0]),
    .fill_valid    (fill_valid[0]),
    .fill_beat     (fill_beat),
    .fill_data     (fill_data),
    .fill_set      (fill_set),
    .fill_entry    (fill_entry),
    .fill_page0    (fill_page0),
    .fill_page1    (fill_page1),
    .fill_two_pages(fill_two_pages),
    .fill_new0     (fill_new0),
    .fill_new1     (fill_new1),
    .fill_drop     (fill_drop),
    .fill_done     (fill_done[0]),
    .inval_valid   (inval_valid),
    .inval_entry   (inval_entry),
    .inval_all     (inval_all)
  );

  uoc_bank u_bank1 (
    .clk           (clk),
    .rst_n         (bank_rst_n[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out      (scan_out[1*BANK_CHAINS +: BANK_CHAINS]),
    .lookup_valid  (lookup_valid[1]),
    .lookup_addr   (lookup_addr),
    .lookup_ctx    (lookup_ctx),
    .lookup_dirs   (lookup_dirs),
    .resp_valid    (resp_valid[1]),
    .resp_hit      (resp_hit[1]),
    .resp_count    (resp_count[1]),
    .resp_busy     (resp_busy[1]),
    .resp_data     (resp_data[1]),
    .fill_valid    (fill_valid[1]),
    .fill_beat     (fill_beat),
    .fill_data     (fill_data),
    .fill_set      (fill_set),
    .fill_entry    (fill_entry),
    .fill_page0    (fill_page0),
    .fill_page1    (fill_page1),
    .fill_two_pages(fill_two_pages),
    .fill_new0     (fill_new0),
    .fill_new1     (fill_new1),
    .fill_drop     (fill_drop),
    .fill_done     (fill_done[1]),
    .inval_valid   (inval_valid),
    .inval_entry   (inval_entry),
    .inval_all     (inval_all)
  );

  uoc_bank u_bank2 (
    .clk           (clk),
    .rst_n         (bank_rst_n[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[2*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out      (scan_out[2*BANK_CHAINS +: BANK_CHAINS]),
    .lookup_valid  (lookup_valid[2]),
    .lookup_addr   (lookup_addr),
    .lookup_ctx    (lookup_ctx),
    .lookup_dirs   (lookup_dirs),
    .resp_valid    (resp_valid[2]),
    .resp_hit      (resp_hit[2]),
    .resp_count    (resp_count[2]),
    .resp_busy     (resp_busy[2]),
    .resp_data     (resp_data[2]),
    .fill_valid    (fill_valid[2]),
    .fill_beat     (fill_beat),
    .fill_data     (fill_data),
    .fill_set      (fill_set),
    .fill_entry    (fill_entry),
    .fill_page0    (fill_page0),
    .fill_page1    (fill_page1),
    .fill_two_pages(fill_two_pages),
    .fill_new0     (fill_new0),
    .fill_new1     (fill_new1),
    .fill_drop     (fill_drop),
    .fill_done     (fill_done[2]),
    .inval_valid   (inval_valid),
    .inval_entry   (inval_entry),
    .inval_all     (inval_all)
  );

  uoc_bank u_bank3 (
    .clk           (clk),
    .rst_n         (bank_rst_n[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out      (scan_out[3*BANK_CHAINS +: BANK_CHAINS]),
    .lookup_valid  (lookup_valid[3]),
    .lookup_addr   (lookup_addr),
    .lookup_ctx    (lookup_ctx),
    .lookup_dirs   (lookup_dirs),
    .resp_valid    (resp_valid[3]),
    .resp_hit      (resp_hit[3]),
    .resp_count    (resp_count[3]),
    .resp_busy     (resp_busy[3]),
    .resp_data     (resp_data[3]),
    .fill_valid    (fill_valid[3]),
    .fill_beat     (fill_beat),
    .fill_data     (fill_data),
    .fill_set      (fill_set),
    .fill_entry    (fill_entry),
    .fill_page0    (fill_page0),
    .fill_page1    (fill_page1),
    .fill_two_pages(fill_two_pages),
    .fill_new0     (fill_new0),
    .fill_new1     (fill_new1),
    .fill_drop     (fill_drop),
    .fill_done     (fill_done[3]),
    .inval_valid   (inval_valid),
    .inval_entry   (inval_entry),
    .inval_all     (inval_all)
  );

  // Return mux, first level beside each pair of banks
  logic                    north_valid;
  logic                    north_hit;
  logic [COUNT_W-1:0]      north_count;
  logic                    north_busy;
  logic [SLOTS*XUOP_W-1:0] north_data;
  logic                    south_valid;
  logic                    south_hit;
  logic [COUNT_W-1:0]      south_count;
  logic                    south_busy;
  logic [SLOTS*XUOP_W-1:0] south_data;

  uoc_return_pair u_return_north (
    .first_valid (resp_valid[0]),
    .first_hit   (resp_hit[0]),
    .first_count (resp_count[0]),
    .first_busy  (resp_busy[0]),
    .first_data  (resp_data[0]),
    .second_valid(resp_valid[1]),
    .second_hit  (resp_hit[1]),
    .second_count(resp_count[1]),
    .second_busy (resp_busy[1]),
    .second_data (resp_data[1]),
    .merged_valid(north_valid),
    .merged_hit  (north_hit),
    .merged_count(north_count),
    .merged_busy (north_busy),
    .merged_data (north_data)
  );

  uoc_return_pair u_return_south (
    .first_valid (resp_valid[2]),
    .first_hit   (resp_hit[2]),
    .first_count (resp_count[2]),
    .first_busy  (resp_busy[2]),
    .first_data  (resp_data[2]),
    .second_valid(resp_valid[3]),
    .second_hit  (resp_hit[3]),
    .second_count(resp_count[3]),
    .second_busy (resp_busy[3]),
    .second_data (resp_data[3]),
    .merged_valid(south_valid),
    .merged_hit  (south_hit),
    .merged_count(south_count),
    .merged_busy (south_busy),
    .merged_data (south_data)
  );

  // Output register at the south edge
  uoc_return u_return (
    .clk          (clk),
    .return_reset (return_reset),
    .scan_en      (scan_en),
    .north_valid  (north_valid),
    .north_hit    (north_hit),
    .north_count  (north_count),
    .north_busy   (north_busy),
    .north_data   (north_data),
    .south_valid  (south_valid),
    .south_hit    (south_hit),
    .south_count  (south_count),
    .south_busy   (south_busy),
    .south_data   (south_data),
    .disabled_miss(disabled_miss),
    .uop_valid    (uop_valid),
    .uop_hit      (uop_hit),
    .uop_count    (uop_count),
    .uop_busy     (uop_busy),
    .uop_data     (uop_data)
  );

  // Counters
  logic [3:0]  counter_select;
  logic [31:0] counter_value;

  uoc_counters u_counters (
    .clk         (clk),
    .core_reset  (core_reset),
    .return_reset(return_reset),
    .uop_valid   (uop_valid),
    .uop_hit     (uop_hit),
    .ev_line     (ev_line),
    .ev_drop     (ev_drop),
    .ev_snoop    (ev_snoop),
    .ev_remap    (ev_remap),
    .ev_evict    (ev_evict),
    .select      (counter_select),
    .value       (counter_value)
  );

  // APB crossing, core side
  logic        request;
  logic [3:0]  request_word;
  logic        request_value;
  logic        acknowledge;
  logic [31:0] read_data;

  uoc_apb_bridge u_apb_bridge (
    .clk           (clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .request       (request),
    .request_word  (request_word),
    .request_value (request_value),
    .acknowledge   (acknowledge),
    .read_data     (read_data),
    .enable        (enable),
    .flush_req     (flush_req),
    .flush_done    (flush_done),
    .flush_busy    (flush_busy),
    .counter_select(counter_select),
    .counter_value (counter_value)
  );

  // APB registers
  uoc_apb_regs u_apb_regs (
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .request      (request),
    .request_word (request_word),
    .request_value(request_value),
    .acknowledge  (acknowledge),
    .read_data    (read_data)
  );

  // own chains, stitched in layout
  assign scan_out[BANKS*BANK_CHAINS +: TOP_CHAINS] = '0;

endmodule
