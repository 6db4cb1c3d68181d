// An invalidation reads the entry's two rows at the two edges after its input register and has the macro
// to itself at those edges. The fill sets its line's bit in each page's row by read-modify-write in the
// free cycles, and a row flagged new is written without a read. After reset every row is written to zero
// before any other access, so no access ever reads a row that was never written.
module uoc_bank_backptr
  import uoc_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,

  // invalidation
  input  logic                      inval_valid,
  input  logic [PTE_W-1:0]          inval_entry,
  output logic                      clear_low,
  output logic                      clear_high,
  output logic [127:0]              clear_mask,

  // fill
  input  logic                      link_start,
  input  logic                      drop,
  input  logic                      finish,
  input  logic [SET_W-1:0]          line_set,
  input  logic [WAY_W-1:0]          line_way,
  input  logic [PTE_W-1:0]          page0,
  input  logic [PTE_W-1:0]          page1,
  input  logic                      two_pages,
  input  logic                      new0,
  input  logic                      new1,
  output logic                      link_done
);

  logic             sweep;
  logic [7:0]       sweep_row;
  logic             first;
  logic [PTE_W-1:0] first_entry;
  logic             second;
  logic [PTE_W-1:0] second_entry;
  logic             first_read;
  logic             busy;
  logic             linking;
  logic             page_second;
  logic             have_row;
  logic             page_new;
  logic [PTE_W-1:0] page;
  logic             link_access;
  logic             link_write;
  logic             link_read;
  logic [LINE_W-1:0] line;
  logic [127:0]     line_bit;
  logic             access;
  logic             write;
  logic [7:0]       row;
  logic [127:0]     wdata;
  logic [127:0]     rdata;

  // zero sweep after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      sweep <= 1'b1;
      sweep_row <= '0;
    end else if (sweep) begin
      sweep <= sweep_row != 8'hff;
      sweep_row <= sweep_row + 8'd1;
    end
  end

  // Invalidation pipeline. An invalidation that arrives during the sweep is dropped, because no line of
  // this bank can be valid before the sweep ends.
  always_ff @(posedge clk) begin
    if (reset) begin
      first <= 1'b0;
      second <= 1'b0;
      clear_high <= 1'b0;
    end else begin
      first <= inval_valid;
      second <= first & !sweep;
      clear_high <= second;
    end
    first_entry <= inval_entry;
    second_entry <= first_entry;
  end

  assign first_read = first & !sweep;
  assign busy = sweep | first_read | second;
  assign clear_low = second;
  assign clear_mask = rdata;

  // Checks start once the reset has been seen for four cycles, since the state is arbitrary before it.
  bit [2:0] reset_cycles = 3'd0;

  always_ff @(posedge clk) begin
    if (!reset) begin
      reset_cycles <= (reset_cycles == 3'd4) ? 3'd4 : 3'd0;
    end else if (reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
  end

  assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_cycles != 3'd4) !(first_read && second));

  // fill read-modify-write
  assign line = {line_set, line_way};
  assign page_new = page_second ? new1 : new0;
  assign page = page_second ? page1 : page0;
  assign link_access = linking & !busy & !drop;
  assign link_write = link_access & (have_row | page_new);
  assign link_read = link_access & !(have_row | page_new);

  always_ff @(posedge clk) begin
    if (reset || finish) begin
      linking <= 1'b0;
      link_done <= 1'b0;
      page_second <= 1'b0;
      have_row <= 1'b0;
    end else if (link_start) begin
      linking <= 1'b1;
      link_done <= 1'b0;
      page_second <= 1'b0;
      have_row <= 1'b0;
    end else if (link_write) begin
      have_row <= 1'b0;
      if (page_second || !two_pages) begin
        linking <= 1'b0;
        link_done <= 1'b1;
      end else begin
        page_second <= 1'b1;
      end
    end else begin
      have_row <= link_read;
    end
  end

  // macro port, invalidation first
  always_comb begin
    line_bit = '0;
    line_bit[line[6:0]] = link_write;
  end

  assign access = busy | link_access;
  assign write = sweep | link_write;
  assign wdata = ({128{have_row}} & rdata) | line_bit;

  always_comb begin
    if (sweep) begin
      row = sweep_row;
    end else if (first_read) begin
      row = {first_entry, 1'b0};
    end else if (second) begin
      row = {second_entry, 1'b1};
    end else begin
      row = {page, line[7]};
    end
  end

  uoc_sram_256x128 u_links (
    .clk  (clk),
    .ce   (access),
    .we   (write),
    .addr (row),
    .wdata(wdata),
    .rdata(rdata)
  );

endmodule
