// Line build, commit and invalidation of the top level. Groups from the decoders are
// packed into the build queue, the commit engine takes one line at a time through the
// page inclusion table and over the fill bus, and the sequencer turns snoops, remaps and
// flushes into entry invalidations. While a snoop, remap or flush is open every line not
// yet valid in a bank is dropped.
module uoc_line_ctl
  import uoc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   enable,
  input  logic                   flush_req,
  output logic                   flush_done,
  input  logic                   flush_busy,

  input  logic                   build_valid,
  input  logic                   build_start,
  input  logic                   build_last,
  input  logic [2:0]             build_count,
  input  logic [4*UOP_W-1:0]     build_uops,
  input  logic [VA_W-1:1]        build_addr,
  input  logic [CTX_W-1:0]       build_ctx,
  input  logic [PPN_W-1:0]       build_ppn,
  input  logic                   build_two_pages,
  input  logic [PPN_W-1:0]       build_second_ppn,
  input  logic                   build_fresh,

  input  logic                   snoop_valid,
  input  logic [1:0]             snoop_kind,
  input  logic [PPN_W-1:0]       snoop_ppn,
  output logic                   snoop_ready,
  output logic                   snoop_ack,

  output logic [BANKS-1:0]       fill_valid,
  output logic                   fill_beat,
  output logic [BEAT_W-1:0]      fill_data,
  output logic [SET_W-1:0]       fill_set,
  output logic [ENTRY_W-1:0]     fill_entry,
  output logic [PTE_W-1:0]       fill_page0,
  output logic [PTE_W-1:0]       fill_page1,
  output logic                   fill_two_pages,
  output logic                   fill_new0,
  output logic                   fill_new1,
  output logic                   fill_drop,
  input  logic [BANKS-1:0]       fill_done,
  output logic                   inval_valid,
  output logic [PTE_W-1:0]       inval_entry,
  output logic                   inval_all,

  output logic                   ev_line,
  output logic                   ev_drop,
  output logic                   ev_snoop,
  output logic                   ev_remap,
  output logic                   ev_evict
);

  // drop window, one cycle longer than fill_drop for groups still in the port register
  logic drop_recent;
  logic drop_late;
  logic purge;
  logic build_purge;
  logic line_event;
  logic drop_event;
  logic snoop_event;
  logic remap_event;
  logic evict_event;

  assign purge = rst | fill_drop | drop_recent | flush_req;

  // The decoders may mark a group fresh until the FLUSH write completes on the APB side,
  // so the builder drops every group until the core sees the write's request fall.
  assign build_purge = purge | flush_busy;

  // builder to queue
  logic [5:0]           used;
  logic [7:0]           slot_we;
  logic [7:0]           slot_rest;
  logic [8*UOP_W-1:0]   slot_data;
  logic [7:0]           hold_we;
  logic [UOP_W-1:0]     hold_data;
  logic                 old_close;
  logic [VA_W-1:1]      old_start;
  logic [CTX_W-1:0]     old_ctx;
  logic [COUNT_W-1:0]   old_count;
  logic [1:0]           old_dirs;
  logic [1:0]           old_nbr;
  logic                 old_two;
  logic [PPN_W-1:0]     old_ppn0;
  logic [PPN_W-1:0]     old_ppn1;
  logic                 grp_close;
  logic [1:0]           grp_pair;
  logic [VA_W-1:1]      grp_start;
  logic [CTX_W-1:0]     grp_ctx;
  logic [COUNT_W-1:0]   grp_count;
  logic [1:0]           grp_dirs;
  logic [1:0]           grp_nbr;
  logic                 grp_two;
  logic [PPN_W-1:0]     grp_ppn0;
  logic [PPN_W-1:0]     grp_ppn1;

  uoc_lc_builder u_builder (
    .clk             (clk),
    .rst             (rst),
    .purge           (build_purge),
    .enable          (enable),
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
    .used            (used),
    .slot_we         (slot_we),
    .slot_rest       (slot_rest),
    .slot_data       (slot_data),
    .hold_we         (hold_we),
    .hold_data       (hold_data),
    .old_close       (old_close),
    .old_start       (old_start),
    .old_ctx         (old_ctx),
    .old_count       (old_count),
    .old_dirs        (old_dirs),
    .old_nbr         (old_nbr),
    .old_two         (old_two),
    .old_ppn0        (old_ppn0),
    .old_ppn1        (old_ppn1),
    .grp_close       (grp_close),
    .grp_pair        (grp_pair),
    .grp_start       (grp_start),
    .grp_ctx         (grp_ctx),
    .grp_count       (grp_count),
    .grp_dirs        (grp_dirs),
    .grp_nbr         (grp_nbr),
    .grp_two         (grp_two),
    .grp_ppn0        (grp_ppn0),
    .grp_ppn1        (grp_ppn1),
    .ev_drop         (drop_event)
  );

  // queue to commit
  logic                 line_ready;
  logic                 meta_read;
  logic                 data_read_low;
  logic                 data_read_high;
  logic                 pop;
  logic [VA_W-1:1]      head_start;
  logic [CTX_W-1:0]     head_ctx;
  logic [COUNT_W-1:0]   head_count;
  logic [1:0]           head_dirs;
  logic [1:0]           head_nbr;
  logic                 head_two;
  logic [PPN_W-1:0]     head_ppn0;
  logic [PPN_W-1:0]     head_ppn1;
  logic [8*UOP_W-1:0]   head_data;

  uoc_lc_queue u_queue (
    .clk           (clk),
    .purge         (purge),
    .slot_we       (slot_we),
    .slot_rest     (slot_rest),
    .slot_data     (slot_data),
    .hold_we       (hold_we),
    .hold_data     (hold_data),
    .old_close     (old_close),
    .old_start     (old_start),
    .old_ctx       (old_ctx),
    .old_count     (old_count),
    .old_dirs      (old_dirs),
    .old_nbr       (old_nbr),
    .old_two       (old_two),
    .old_ppn0      (old_ppn0),
    .old_ppn1      (old_ppn1),
    .grp_close     (grp_close),
    .grp_pair      (grp_pair),
    .grp_start     (grp_start),
    .grp_ctx       (grp_ctx),
    .grp_count     (grp_count),
    .grp_dirs      (grp_dirs),
    .grp_nbr       (grp_nbr),
    .grp_two       (grp_two),
    .grp_ppn0      (grp_ppn0),
    .grp_ppn1      (grp_ppn1),
    .used          (used),
    .line_ready    (line_ready),
    .meta_read     (meta_read),
    .data_read_low (data_read_low),
    .data_read_high(data_read_high),
    .pop           (pop),
    .head_start    (head_start),
    .head_ctx      (head_ctx),
    .head_count    (head_count),
    .head_dirs     (head_dirs),
    .head_nbr      (head_nbr),
    .head_two      (head_two),
    .head_ppn0     (head_ppn0),
    .head_ppn1     (head_ppn1),
    .head_data     (head_data)
  );

  // commit
  logic             commit_pt_read;
  logic             commit_pt_write;
  logic             commit_pt_way;
  logic [PPN_W-1:0] commit_key;
  logic [PPN_W-1:0] commit_other;
  logic             evict_valid;
  logic [PTE_W-1:0] evict_entry;
  logic [1:0]       pt_valid;
  logic             pt_older;
  logic [1:0]       pt_match;
  logic [1:0]       pt_match_other;
  logic [SET_W-1:0] pt_compare_set;

  uoc_lc_commit u_commit (
    .clk           (clk),
    .rst           (rst),
    .purge         (purge),
    .scan_en       (scan_en),
    .line_ready    (line_ready),
    .meta_read     (meta_read),
    .data_read_low (data_read_low),
    .data_read_high(data_read_high),
    .pop           (pop),
    .head_start    (head_start),
    .head_ctx      (head_ctx),
    .head_count    (head_count),
    .head_dirs     (head_dirs),
    .head_nbr      (head_nbr),
    .head_two      (head_two),
    .head_ppn0     (head_ppn0),
    .head_ppn1     (head_ppn1),
    .head_data     (head_data),
    .pt_read       (commit_pt_read),
    .pt_write      (commit_pt_write),
    .pt_way        (commit_pt_way),
    .pt_key        (commit_key),
    .pt_other      (commit_other),
    .pt_valid      (pt_valid),
    .pt_older      (pt_older),
    .pt_match      (pt_match),
    .pt_match_other(pt_match_other),
    .evict_valid   (evict_valid),
    .evict_entry   (evict_entry),
    .fill_valid    (fill_valid),
    .fill_beat     (fill_beat),
    .fill_data     (fill_data),
    .fill_set      (fill_set),
    .fill_entry    (fill_entry),
    .fill_page0    (fill_page0),
    .fill_page1    (fill_page1),
    .fill_two_pages(fill_two_pages),
    .fill_new0     (fill_new0),
    .fill_new1     (fill_new1),
    .fill_done     (fill_done),
    .drop_late     (drop_late),
    .ev_line       (line_event),
    .ev_evict      (evict_event)
  );

  // sequencer
  logic             seq_active;
  logic             seq_pt_read;
  logic [SET_W-1:0] seq_pt_set;
  logic [PPN_W-1:0] seq_key;
  logic             seq_key_2m;
  logic             pt_clear;
  logic             pt_clear_all;

  uoc_lc_sequencer u_sequencer (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .flush_req     (flush_req),
    .flush_done    (flush_done),
    .snoop_valid   (snoop_valid),
    .snoop_2m      (snoop_kind[1]),
    .snoop_ppn     (snoop_ppn),
    .snoop_ready   (snoop_ready),
    .snoop_ack     (snoop_ack),
    .active        (seq_active),
    .pt_read       (seq_pt_read),
    .pt_set        (seq_pt_set),
    .pt_key        (seq_key),
    .pt_key_2m     (seq_key_2m),
    .pt_clear      (pt_clear),
    .pt_clear_all  (pt_clear_all),
    .pt_match      (pt_match),
    .pt_compare_set(pt_compare_set),
    .evict_valid   (evict_valid),
    .evict_entry   (evict_entry),
    .inval_valid   (inval_valid),
    .inval_entry   (inval_entry),
    .inval_all     (inval_all),
    .fill_drop     (fill_drop),
    .drop_recent   (drop_recent),
    .drop_late     (drop_late),
    .ev_snoop      (snoop_event),
    .ev_remap      (remap_event)
  );

  // page table, shared by the sequencer and the commit engine, which never overlap
  uoc_lc_page_table u_page_table (
    .clk        (clk),
    .rst        (rst),
    .read       (seq_pt_read | commit_pt_read),
    .read_set   (seq_pt_read ? seq_pt_set : commit_key[SET_W-1:0]),
    .write      (commit_pt_write),
    .write_way  (commit_pt_way),
    .write_ppn  (commit_key),
    .clear      (pt_clear),
    .clear_ways (pt_match),
    .clear_all  (pt_clear_all),
    .key        (seq_active ? seq_key : commit_key),
    .key_2m     (seq_key_2m),
    .other      (commit_other),
    .compare_set(pt_compare_set),
    .set_valid  (pt_valid),
    .set_older  (pt_older),
    .match      (pt_match),
    .match_other(pt_match_other)
  );

  // event pulses for the counters
  always_ff @(posedge clk) begin
    ev_line  <= ~rst & line_event;
    ev_drop  <= ~rst & drop_event;
    ev_snoop <= ~rst & snoop_event;
    ev_remap <= ~rst & remap_event;
    ev_evict <= ~rst & evict_event;
  end

endmodule
