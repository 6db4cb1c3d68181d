// Page inclusion table: 64 sets of two ways, entry number {way, set}
module uoc_lc_page_table
  import uoc_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  logic             read,
  input  logic [SET_W-1:0] read_set,

  input  logic             write,
  input  logic             write_way,
  input  logic [PPN_W-1:0] write_ppn,

  input  logic             clear,
  input  logic [1:0]       clear_ways,
  input  logic             clear_all,

  input  logic [PPN_W-1:0] key,
  input  logic             key_2m,
  input  logic [PPN_W-1:0] other,

  output logic [SET_W-1:0] compare_set,
  output logic [1:0]       set_valid,
  output logic             set_older,
  output logic [1:0]       match,
  output logic [1:0]       match_other
);

  logic [SETS-1:0] valid [2];
  logic [SETS-1:0] older;
  logic [PPN_W-1:0] way_ppn [2];

  // ways, written at the set of the page
  for (genvar w = 0; w < 2; w++) begin : g_way
    uoc_sram_64x28 u_sram (
      .clk  (clk),
      .ce   (read | (write & (write_way == 1'(w)))),
      .we   (write),
      .addr (write ? write_ppn[SET_W-1:0] : read_set),
      .wdata(write_ppn),
      .rdata(way_ppn[w])
    );
  end

  always_ff @(posedge clk) begin
    if (read) begin
      compare_set <= read_set;
    end
  end

  // compare, in the cycle after a read
  always_comb begin
    set_older = older[compare_set];
    for (int w = 0; w < 2; w++) begin
      set_valid[w]   = valid[w][compare_set];
      match[w]       = set_valid[w]
                     & (way_ppn[w][PPN_W-1:9] == key[PPN_W-1:9])
                     & (key_2m | (way_ppn[w][8:0] == key[8:0]));
      match_other[w] = set_valid[w] & (way_ppn[w] == other);
    end
  end

  // valid bits and age
  always_ff @(posedge clk) begin
    for (int w = 0; w < 2; w++) begin
      for (int s = 0; s < SETS; s++) begin
        if (rst || clear_all) begin
          valid[w][s] <= 1'b0;
        end else if (write && write_way == 1'(w) && write_ppn[SET_W-1:0] == SET_W'(s)) begin
          valid[w][s] <= 1'b1;
        end else if (clear && clear_ways[w] && compare_set == SET_W'(s)) begin
          valid[w][s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SETS; s++) begin
      if (rst) begin
        older[s] <= 1'b0;
      end else if (write && write_ppn[SET_W-1:0] == SET_W'(s)) begin
        older[s] <= ~write_way;
      end
    end
  end

endmodule
