// The 256 valid bits and three tree bits per set sit in flops. One read port serves the lookup compare and,
// in the fill's victim cycle, the fill's set, since no lookup compares in that cycle. Valid bits are set by
// a finished fill and cleared by the fill's victim choice, by invalidation rows, by the flush and by reset.
module uoc_bank_state
  import uoc_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      inval_all,

  // reads
  input  logic [SET_W-1:0]          compare_set,
  input  logic [SET_W-1:0]          line_set,
  input  logic                      choose,
  output logic [WAYS-1:0]           set_valid,
  output logic [WAY_W-1:0]          lru_way,

  // updates
  input  logic [WAYS-1:0]           hit_way,
  input  logic [WAY_W-1:0]          victim,
  input  logic [WAYS-1:0]           victim_ways,
  input  logic [WAY_W-1:0]          line_way,
  input  logic                      line_valid,
  input  logic                      clear_low,
  input  logic                      clear_high,
  input  logic [127:0]              clear_mask
);

  logic [WAYS-1:0]  valid [SETS];
  logic [2:0]       tree [SETS];
  logic             flush;
  logic [SET_W-1:0] read_set;
  logic [WAY_W-1:0] fill_way;
  logic             touch;
  logic [WAY_W-1:0] touch_way;
  logic [2:0]       lru;

  always_ff @(posedge clk) begin
    if (reset) begin
      flush <= 1'b0;
    end else begin
      flush <= inval_all;
    end
  end

  // read port
  assign read_set = choose ? line_set : compare_set;
  assign set_valid = valid[read_set];
  assign lru = tree[line_set];
  assign lru_way = lru[0] ? {1'b1, lru[2]} : {1'b0, lru[1]};

  // valid bits
  assign fill_way = choose ? victim : line_way;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SETS; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        logic here;
        logic cleared;
        here = line_set == SET_W'(s) && fill_way == WAY_W'(w);
        if (s < SETS / 2) begin
          cleared = clear_low & clear_mask[WAYS*s+w];
        end else begin
          cleared = clear_high & clear_mask[WAYS*(s-SETS/2)+w];
        end
        valid[s][w] <= !reset & !flush & !cleared & !(choose & line_set == SET_W'(s) & victim_ways[w]) & (valid[s][w] | (line_valid & here));
      end
    end
  end

  // In the pseudo-LRU tree bit 0 points at the older pair and bits 1 and 2 at the older way of each pair.
  // A hit and the fill's victim choice never fall in one cycle, so one update port is enough.
  assign touch = choose | (|hit_way);
  assign touch_way = choose ? victim : {hit_way[3] | hit_way[2], hit_way[3] | hit_way[1]};

  always_ff @(posedge clk) begin
    for (int s = 0; s < SETS; s++) begin
      if (reset) begin
        tree[s] <= 3'b000;
      end else if (touch && read_set == SET_W'(s)) begin
        tree[s][0] <= !touch_way[1];
        if (touch_way[1]) begin
          tree[s][2] <= !touch_way[0];
        end else begin
          tree[s][1] <= !touch_way[0];
        end
      end
    end
  end

endmodule
