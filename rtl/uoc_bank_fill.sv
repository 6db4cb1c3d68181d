// The two beats of a line are held in a fill buffer that doubles as the fill bus input register. The
// sequence then reads the set's tag row in a first tag-macro slot, picks the victim way and merges the
// new entry into the row, writes the row back in a second slot and the line data one edge later. The
// valid bit is set once the back-pointer rows are written, and fill_done answers every fill, dropped or not.
// A line whose exact entry is already valid in the set is kept where it is, and only its back-pointer
// bits are written.
module uoc_bank_fill
  import uoc_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  // fill bus
  input  logic                      fill_valid,
  input  logic                      fill_beat,
  input  logic [BEAT_W-1:0]         fill_data,
  input  logic [SET_W-1:0]          fill_set,
  input  logic [ENTRY_W-1:0]        fill_entry,
  input  logic [PTE_W-1:0]          fill_page0,
  input  logic [PTE_W-1:0]          fill_page1,
  input  logic                      fill_two_pages,
  input  logic                      fill_new0,
  input  logic                      fill_new1,
  input  logic                      fill_drop,
  output logic                      fill_done,

  // tag macro slots
  input  logic                      lookup_busy,
  output logic                      tag_take,
  output logic                      tag_write,
  output logic [WAYS*ENTRY_W-1:0]   tag_wdata,
  input  logic [WAYS*ENTRY_W-1:0]   tag_rdata,

  // victim choice
  output logic                      choose,
  output logic                      pending,
  output logic [ENTRY_W-1:0]        pending_entry,
  input  logic [WAYS-1:0]           set_valid,
  input  logic [WAY_W-1:0]          lru_way,
  output logic [WAY_W-1:0]          victim,
  output logic [WAYS-1:0]           victim_ways,

  // line write
  output logic [SET_W-1:0]          line_set,
  output logic [WAY_W-1:0]          line_way,
  output logic [2*BEAT_W-1:0]       line_data,
  output logic                      data_write,
  output logic                      line_valid,

  // back-pointer update
  output logic                      link_start,
  output logic                      drop,
  output logic                      finish,
  output logic [PTE_W-1:0]          page0,
  output logic [PTE_W-1:0]          page1,
  output logic                      two_pages,
  output logic                      new0,
  output logic                      new1,
  input  logic                      link_done
);

  typedef enum logic [2:0] {
    IDLE,
    READ_ROW,
    PICK_WAY,
    WRITE_ROW,
    WRITE_DATA,
    WAIT_LINK,
    KEEP_LINK
  } step_t;

  step_t                   step;
  logic [4:0]              waited;
  logic                    beat_valid;
  logic                    beat_second;
  logic                    first_beat;
  logic                    idle;
  logic                    take;
  logic                    abandon;
  logic [ENTRY_W-1:0]      entry;
  logic [WAYS-1:0]         same;
  logic [WAYS-1:0]         identical;
  logic                    keep;
  logic [ENTRY_W-1:0]      way_entry;
  logic [1:0]              common;
  logic                    first_apart;
  logic                    second_apart;
  logic [BEAT_W-1:0]       upper;
  logic [BEAT_W-1:0]       lower;
  logic [WAYS*ENTRY_W-1:0] merged;

  // beat flags and drop
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      beat_second <= 1'b0;
      drop <= 1'b0;
    end else begin
      beat_valid <= fill_valid;
      beat_second <= fill_beat;
      drop <= fill_drop;
    end
  end

  assign first_beat = beat_valid & !beat_second;
  assign idle = step == IDLE;

  // Fill buffer. While idle the upper half and the line's fields load from the bus every cycle, so they
  // serve as the input registers. Beat 0 moves to the lower half when beat 1 arrives.
  logic upper_clock;
  logic lower_clock;
  logic fields_clock;

  uoc_icg u_upper_gate (
    .clk    (clk),
    .en     (idle | reset),
    .test_en(scan_en),
    .gclk   (upper_clock)
  );

  uoc_icg u_lower_gate (
    .clk    (clk),
    .en     (first_beat | reset),
    .test_en(scan_en),
    .gclk   (lower_clock)
  );

  uoc_icg u_fields_gate (
    .clk    (clk),
    .en     ((idle & !beat_valid) | reset),
    .test_en(scan_en),
    .gclk   (fields_clock)
  );

  always_ff @(posedge upper_clock) begin
    upper <= fill_data;
  end

  always_ff @(posedge lower_clock) begin
    lower <= upper;
  end

  always_ff @(posedge fields_clock) begin
    line_set <= fill_set;
    entry <= fill_entry;
    page0 <= fill_page0;
    page1 <= fill_page1;
    two_pages <= fill_two_pages;
    new0 <= fill_new0;
    new1 <= fill_new1;
  end

  assign line_data = {upper, lower};

  // slot arbitration
  assign take = !lookup_busy | waited[4];
  assign abandon = drop & !idle;

  always_ff @(posedge clk) begin
    if (reset || abandon) begin
      step <= IDLE;
      waited <= '0;
    end else begin
      case (step)
        IDLE: begin
          waited <= '0;
          if (first_beat) begin
            step <= READ_ROW;
          end
        end
        READ_ROW: begin
          if (take) begin
            step <= PICK_WAY;
            waited <= '0;
          end else begin
            waited <= waited + 5'd1;
          end
        end
        PICK_WAY: begin
          if (keep) begin
            step <= KEEP_LINK;
          end else begin
            step <= WRITE_ROW;
          end
        end
        WRITE_ROW: begin
          if (take) begin
            step <= WRITE_DATA;
          end else begin
            waited <= waited + 5'd1;
          end
        end
        WRITE_DATA: begin
          step <= WAIT_LINK;
        end
        WAIT_LINK, KEEP_LINK: begin
          if (link_done) begin
            step <= IDLE;
          end
        end
        default: begin
          step <= IDLE;
        end
      endcase
    end
  end

  assign tag_take = (step == READ_ROW || step == WRITE_ROW) && take && !drop;
  assign tag_write = step == WRITE_ROW;

  // victim way and merged row
  assign choose = step == PICK_WAY;

  // The victim is cleared and the line not yet valid from the cycle after the choice until the valid
  // bit is set, which is what the lookup compare sees in these steps.
  assign pending = step == WRITE_ROW || step == WRITE_DATA || step == WAIT_LINK;
  assign pending_entry = entry;

  // A way with the same entry point and context is reused when a lookup could
  // hit both lines, that is when their directions agree on every branch that
  // both hold. Lines that part at a common branch stay side by side, and a
  // shorter line can match two of those, so every matching way is cleared.
  // A same way whose entry is equal in every bit already holds the line. It is
  // then the only same way, since every fill clears the others, so it is the
  // victim and masking it leaves every valid bit as it is.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_entry = tag_rdata[ENTRY_W*w +: ENTRY_W];
      common = (way_entry[10:9] < entry[10:9]) ? way_entry[10:9] : entry[10:9];
      first_apart = (common != 2'd0) & (way_entry[11] != entry[11]);
      second_apart = (common == 2'd2) & (way_entry[12] != entry[12]);
      same[w] = set_valid[w] & (way_entry[ENTRY_W-1:13] == entry[ENTRY_W-1:13]) & !first_apart & !second_apart;
      identical[w] = same[w] & (way_entry[12:0] == entry[12:0]);
    end
    victim = lru_way;
    victim_ways = WAYS'(1) << lru_way;
    if (|same) begin
      victim_ways = same & ~identical;
      for (int w = WAYS - 1; w >= 0; w--) begin
        if (same[w]) begin
          victim = WAY_W'(w);
        end
      end
    end
    for (int w = 0; w < WAYS; w++) begin
      if (victim == WAY_W'(w)) begin
        merged[ENTRY_W*w +: ENTRY_W] = entry;
      end else begin
        merged[ENTRY_W*w +: ENTRY_W] = tag_rdata[ENTRY_W*w +: ENTRY_W];
      end
    end
  end

  // A kept line is never set valid again by its fill, so a snoop that clears it during the
  // back-pointer update leaves it invalid.
  assign keep = |identical;

  // row and way registers
  logic row_clock;

  uoc_icg u_row_gate (
    .clk    (clk),
    .en     (choose | reset),
    .test_en(scan_en),
    .gclk   (row_clock)
  );

  always_ff @(posedge row_clock) begin
    tag_wdata <= merged;
    line_way <= victim;
  end

  // line write and completion
  assign link_start = choose & !drop;
  assign data_write = step == WRITE_DATA && !drop;
  assign line_valid = step == WAIT_LINK && link_done && !drop;
  assign finish = ((step == WAIT_LINK || step == KEEP_LINK) && link_done && !drop) | abandon;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_done <= 1'b0;
    end else begin
      fill_done <= finish;
    end
  end

endmodule
