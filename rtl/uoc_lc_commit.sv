// Commit engine. Takes the queue head, finds or allocates a page table entry for each of
// its pages, sends the line to its bank in two beats and waits for fill_done before the
// next line. A drop before beat 0 abandons the line at once; once beat 0 is out, beat 1
// follows and the engine still waits for the bank's fill_done.
module uoc_lc_commit
  import uoc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 purge,
  input  logic                 scan_en,

  input  logic                 line_ready,
  output logic                 meta_read,
  output logic                 data_read_low,
  output logic                 data_read_high,
  output logic                 pop,
  input  logic [VA_W-1:1]      head_start,
  input  logic [CTX_W-1:0]     head_ctx,
  input  logic [COUNT_W-1:0]   head_count,
  input  logic [1:0]           head_dirs,
  input  logic [1:0]           head_nbr,
  input  logic                 head_two,
  input  logic [PPN_W-1:0]     head_ppn0,
  input  logic [PPN_W-1:0]     head_ppn1,
  input  logic [8*UOP_W-1:0]   head_data,

  output logic                 pt_read,
  output logic                 pt_write,
  output logic                 pt_way,
  output logic [PPN_W-1:0]     pt_key,
  output logic [PPN_W-1:0]     pt_other,
  input  logic [1:0]           pt_valid,
  input  logic                 pt_older,
  input  logic [1:0]           pt_match,
  input  logic [1:0]           pt_match_other,

  output logic                 evict_valid,
  output logic [PTE_W-1:0]     evict_entry,

  output logic [BANKS-1:0]     fill_valid,
  output logic                 fill_beat,
  output logic [BEAT_W-1:0]    fill_data,
  output logic [SET_W-1:0]     fill_set,
  output logic [ENTRY_W-1:0]   fill_entry,
  output logic [PTE_W-1:0]     fill_page0,
  output logic [PTE_W-1:0]     fill_page1,
  output logic                 fill_two_pages,
  output logic                 fill_new0,
  output logic                 fill_new1,
  input  logic [BANKS-1:0]     fill_done,
  input  logic                 drop_late,

  output logic                 ev_line,
  output logic                 ev_evict
);

  typedef enum logic [3:0] {
    IDLE,
    META,
    READ,
    COMPARE,
    WRITE,
    DATA,
    BEAT0,
    BEAT1,
    WAIT
  } state_t;

  state_t state;
  state_t state_next;
  logic   page;
  logic   page_next;
  logic   dropped;

  // line metadata, loaded once per commit
  logic               meta_clk;
  logic [VA_W-1:1]    start;
  logic [CTX_W-1:0]   ctx;
  logic [COUNT_W-1:0] count;
  logic [1:0]         dirs;
  logic [1:0]         nbr;
  logic               two;
  logic [PPN_W-1:0]   ppn0;
  logic [PPN_W-1:0]   ppn1;

  uoc_icg u_meta_gate (
    .clk    (clk),
    .en     (state == META),
    .test_en(scan_en),
    .gclk   (meta_clk)
  );

  always_ff @(posedge meta_clk) begin
    start <= head_start;
    ctx   <= head_ctx;
    count <= head_count;
    dirs  <= head_dirs;
    nbr   <= head_nbr;
    two   <= head_two;
    ppn0  <= head_ppn0;
    ppn1  <= head_ppn1;
  end

  // page table step
  logic             more;
  logic             hit;
  logic [1:0]       in_use;
  logic             way;
  logic [PTE_W-1:0] entry0;
  logic [PTE_W-1:0] entry1;
  logic             new0;
  logic             new1;
  logic             alloc_way;
  logic             alloc_evict;

  assign pt_key   = page ? ppn1 : ppn0;
  assign pt_other = page ? ppn0 : ppn1;
  assign more     = two & ~page;
  assign hit      = |pt_match;
  assign in_use   = two ? pt_match_other : 2'b00;

  // free way first, else the older one unless the line's other page sits there
  always_comb begin
    if (!pt_valid[0]) begin
      way = 1'b0;
    end else if (!pt_valid[1]) begin
      way = 1'b1;
    end else begin
      way = pt_older ^ in_use[pt_older];
    end
  end

  always_ff @(posedge clk) begin
    if (state == COMPARE) begin
      alloc_way   <= hit ? pt_match[1] : way;
      alloc_evict <= &pt_valid;
      if (page) begin
        entry1 <= {hit ? pt_match[1] : way, pt_key[SET_W-1:0]};
        new1   <= ~hit;
      end else begin
        entry0 <= {hit ? pt_match[1] : way, pt_key[SET_W-1:0]};
        new0   <= ~hit;
      end
    end
  end

  // sequence
  always_comb begin
    state_next = state;
    page_next  = page;
    case (state)
      IDLE:    state_next = (line_ready && !purge) ? META : IDLE;
      META:    state_next = purge ? IDLE : READ;
      READ:    state_next = purge ? IDLE : COMPARE;
      COMPARE: begin
        if (purge) begin
          state_next = IDLE;
        end else if (!hit) begin
          state_next = WRITE;
        end else begin
          state_next = more ? READ : DATA;
          page_next  = more;
        end
      end
      WRITE: begin
        state_next = purge ? IDLE : (more ? READ : DATA);
        page_next  = more;
      end
      DATA:    state_next = purge ? IDLE : BEAT0;
      BEAT0:   state_next = purge ? IDLE : BEAT1;
      BEAT1:   state_next = WAIT;
      default: state_next = (|fill_done) ? IDLE : WAIT;
    endcase
    if (state == META) begin
      page_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state   <= IDLE;
      page    <= 1'b0;
      dropped <= 1'b0;
    end else begin
      state   <= state_next;
      page    <= page_next;
      dropped <= (state == BEAT1 || state == WAIT) & (dropped | purge) & ~(|fill_done);
    end
  end

  assign meta_read      = state == IDLE && line_ready && !purge;
  assign pt_read        = state == READ && !purge;
  assign pt_write       = state == WRITE && !purge;
  assign pt_way         = alloc_way;
  assign evict_valid    = pt_write & alloc_evict;
  assign evict_entry    = {alloc_way, pt_key[SET_W-1:0]};
  assign data_read_low  = state == DATA && !purge;
  assign data_read_high = state == BEAT0 && !purge;
  assign pop            = state == WAIT && (|fill_done) && !dropped && !purge;

  // fill bus, zero between beats
  logic           beat0;
  logic           beat1;
  logic [SLOTS-1:0] slot_valid;

  assign beat0 = state == BEAT0 && !purge;
  assign beat1 = state == BEAT1 && !rst;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      slot_valid[k] = count > COUNT_W'(k);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      fill_valid[b] <= (beat0 | beat1) & (start[7:6] == 2'(b));
    end
    fill_beat      <= beat1;
    fill_set       <= beat0 ? start[13:8] : '0;
    fill_entry     <= beat0 ? {start[VA_W-1:14], start[5:1], ctx, dirs, nbr, count, 5'b0} : '0;
    fill_page0     <= beat0 ? entry0 : '0;
    fill_page1     <= (beat0 && two) ? entry1 : '0;
    fill_two_pages <= beat0 & two;
    fill_new0      <= beat0 & new0;
    fill_new1      <= beat0 & two & new1;
    for (int k = 0; k < 4; k++) begin
      fill_data[UOP_W*k +: UOP_W] <= (beat0 && slot_valid[k]) ? head_data[UOP_W*k +: UOP_W]
                                   : (beat1 && slot_valid[k+4]) ? head_data[UOP_W*(k+4) +: UOP_W]
                                   : '0;
    end
  end

  // a fill_done that comes two cycles after fill_drop rose can only be an abandoned fill
  assign ev_line  = state == WAIT && (|fill_done) && !drop_late;
  assign ev_evict = evict_valid;

endmodule
