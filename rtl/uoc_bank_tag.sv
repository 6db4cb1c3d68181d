// A lookup reads the set's tag row at the end of its tag stage and compares the four entries with its
// address, context and directions in the next cycle, where the hit way also addresses the data macros.
// The fill shares the tag macro, and a lookup whose tag stage the fill takes is carried on as a busy miss.
module uoc_bank_tag
  import uoc_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  // lookup
  input  logic                      lookup_valid,
  input  logic [VA_W-1:1]           lookup_addr,
  input  logic [CTX_W-1:0]          lookup_ctx,
  input  logic [1:0]                lookup_dirs,
  output logic                      lookup_busy,

  // fill access
  input  logic                      fill_take,
  input  logic                      fill_write,
  input  logic [SET_W-1:0]          fill_set,
  input  logic [WAYS*ENTRY_W-1:0]   fill_row,
  output logic [WAYS*ENTRY_W-1:0]   tag_row,

  // line that a fill has cleared a way for and not yet made valid
  input  logic                      fill_pending,
  input  logic [ENTRY_W-1:0]        pending_entry,

  // compare
  input  logic [WAYS-1:0]           set_valid,
  output logic [SET_W-1:0]          compare_set,
  output logic [WAYS-1:0]           hit_way,

  // answer, one stage after the compare
  output logic                      answer_valid,
  output logic                      answer_hit,
  output logic                      answer_busy,
  output logic [COUNT_W-1:0]        answer_count,
  output logic [31:0]               answer_start
);

  logic [VA_W-1:1]   address;
  logic [CTX_W-1:0]  context_id;
  logic [1:0]        directions;
  logic              compare_busy;
  logic              compare_read;
  logic [VA_W-1:1]   compare_address;
  logic [CTX_W-1:0]  compare_context;
  logic [1:0]        compare_directions;
  logic [TAG_W-1:0]  compare_tag;
  logic [COUNT_W-1:0] hit_count;
  logic              pending_first;
  logic              pending_second;
  logic              pending_line;

  // input registers
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_busy <= 1'b0;
    end else begin
      lookup_busy <= lookup_valid;
    end
    address <= lookup_addr;
    context_id <= lookup_ctx;
    directions <= lookup_dirs;
  end

  // tag macro
  uoc_sram_64x256 u_tags (
    .clk  (clk),
    .ce   (lookup_busy | fill_take),
    .we   (fill_take & fill_write),
    .addr (fill_take ? fill_set : address[13:8]),
    .wdata(fill_row),
    .rdata(tag_row)
  );

  // compare stage
  always_ff @(posedge clk) begin
    if (reset) begin
      compare_busy <= 1'b0;
      compare_read <= 1'b0;
    end else begin
      compare_busy <= lookup_busy;
      compare_read <= lookup_busy & !fill_take;
    end
  end

  logic compare_clock;

  uoc_icg u_compare_gate (
    .clk    (clk),
    .en     (lookup_busy | reset),
    .test_en(scan_en),
    .gclk   (compare_clock)
  );

  always_ff @(posedge compare_clock) begin
    compare_address <= address;
    compare_context <= context_id;
    compare_directions <= directions;
  end

  assign compare_set = compare_address[13:8];
  assign compare_tag = {compare_address[VA_W-1:14], compare_address[5:1]};

  // Each way's match is a tree of 2-input terms: tag and context equality, and the direction bits that
  // the entry's branch count asks for.
  always_comb begin
    hit_count = '0;
    for (int w = 0; w < WAYS; w++) begin
      logic [ENTRY_W-1:5] way_entry;
      logic               tag_equal;
      logic               context_equal;
      logic               first_equal;
      logic               second_equal;
      way_entry = tag_row[ENTRY_W*w+5 +: ENTRY_W-5];
      tag_equal = way_entry[63:25] == compare_tag;
      context_equal = way_entry[24:13] == compare_context;
      first_equal = !(way_entry[10] | way_entry[9]) | (way_entry[11] == compare_directions[0]);
      second_equal = !way_entry[10] | (way_entry[12] == compare_directions[1]);
      hit_way[w] = compare_read & set_valid[w] & tag_equal & context_equal & first_equal & second_equal;
      hit_count = hit_count | ({COUNT_W{hit_way[w]}} & way_entry[8:5]);
    end
  end

  // A lookup of the line that a fill is writing misses until the fill sets the valid bit, and is
  // answered busy. Only registers feed this term, so it stays off the tag-to-data-address path. The
  // fill has cleared every valid way that such a lookup could hit, so the term never marks a hit.
  assign pending_first = !(pending_entry[10] | pending_entry[9]) | (pending_entry[11] == compare_directions[0]);
  assign pending_second = !pending_entry[10] | (pending_entry[12] == compare_directions[1]);
  assign pending_line = fill_pending & (fill_set == compare_set) & (pending_entry[63:25] == compare_tag)
                      & (pending_entry[24:13] == compare_context) & pending_first & pending_second;

  // Checks start once the reset has been seen for four cycles, since the state is arbitrary before it.
  bit [2:0] reset_cycles = 3'd0;

  always_ff @(posedge clk) begin
    if (!reset) begin
      reset_cycles <= (reset_cycles == 3'd4) ? 3'd4 : 3'd0;
    end else if (reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
  end

  assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_cycles != 3'd4) (hit_way & (hit_way - 4'd1)) == 4'd0);

  // answer stage
  always_ff @(posedge clk) begin
    if (reset) begin
      answer_valid <= 1'b0;
      answer_hit <= 1'b0;
      answer_busy <= 1'b0;
    end else begin
      answer_valid <= compare_busy;
      answer_hit <= |hit_way;
      answer_busy <= compare_busy & (!compare_read | pending_line);
    end
  end

  assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_cycles != 3'd4) !(answer_busy && answer_hit));

  logic answer_clock;

  uoc_icg u_answer_gate (
    .clk    (clk),
    .en     (compare_busy | reset),
    .test_en(scan_en),
    .gclk   (answer_clock)
  );

  always_ff @(posedge answer_clock) begin
    answer_count <= hit_count;
    answer_start <= compare_address[32:1];
  end

endmodule
