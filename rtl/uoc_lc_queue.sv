// Build queue. Line n holds rows 2n (micro-ops, slot k in macro k) and 2n+1 (metadata).
// The metadata takes one pair of macros, picked by the builder from those that no slot
// write uses in the closing cycle, so the pair is kept for every line in flops.
module uoc_lc_queue
  import uoc_pkg::*;
(
  input  logic                 clk,
  input  logic                 purge,

  input  logic [7:0]           slot_we,
  input  logic [7:0]           slot_rest,
  input  logic [8*UOP_W-1:0]   slot_data,
  input  logic [7:0]           hold_we,
  input  logic [UOP_W-1:0]     hold_data,

  input  logic                 old_close,
  input  logic [VA_W-1:1]      old_start,
  input  logic [CTX_W-1:0]     old_ctx,
  input  logic [COUNT_W-1:0]   old_count,
  input  logic [1:0]           old_dirs,
  input  logic [1:0]           old_nbr,
  input  logic                 old_two,
  input  logic [PPN_W-1:0]     old_ppn0,
  input  logic [PPN_W-1:0]     old_ppn1,

  input  logic                 grp_close,
  input  logic [1:0]           grp_pair,
  input  logic [VA_W-1:1]      grp_start,
  input  logic [CTX_W-1:0]     grp_ctx,
  input  logic [COUNT_W-1:0]   grp_count,
  input  logic [1:0]           grp_dirs,
  input  logic [1:0]           grp_nbr,
  input  logic                 grp_two,
  input  logic [PPN_W-1:0]     grp_ppn0,
  input  logic [PPN_W-1:0]     grp_ppn1,

  output logic [5:0]           used,
  output logic                 line_ready,

  input  logic                 meta_read,
  input  logic                 data_read_low,
  input  logic                 data_read_high,
  input  logic                 pop,

  output logic [VA_W-1:1]      head_start,
  output logic [CTX_W-1:0]     head_ctx,
  output logic [COUNT_W-1:0]   head_count,
  output logic [1:0]           head_dirs,
  output logic [1:0]           head_nbr,
  output logic                 head_two,
  output logic [PPN_W-1:0]     head_ppn0,
  output logic [PPN_W-1:0]     head_ppn1,
  output logic [8*UOP_W-1:0]   head_data
);

  // pointers
  logic [5:0] head;
  logic [5:0] tail;

  always_ff @(posedge clk) begin
    if (purge) begin
      head <= '0;
      tail <= '0;
    end else begin
      head <= head + {5'b0, pop};
      tail <= tail + {5'b0, old_close} + {5'b0, grp_close};
    end
  end

  assign used       = tail - head;
  assign line_ready = tail != head;

  // line pairs written this cycle
  logic [4:0] old_line;
  logic [4:0] grp_line;
  logic [4:0] rest_line;

  assign old_line  = tail[4:0];
  assign grp_line  = tail[4:0] + {4'b0, old_close};
  assign rest_line = grp_line + 5'd1;

  // metadata words
  logic [2*UOP_W-1:0] old_meta;
  logic [2*UOP_W-1:0] grp_meta;

  assign old_meta = {4'b0, old_nbr, old_dirs, old_ppn1, old_ppn0,
                     old_two, old_count, old_ctx, old_start};
  assign grp_meta = {4'b0, grp_nbr, grp_dirs, grp_ppn1, grp_ppn0,
                     grp_two, grp_count, grp_ctx, grp_start};

  // metadata pair of every line
  logic [1:0] meta_pair [32];
  logic [1:0] read_pair;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      if (grp_close && grp_line == 5'(i)) begin
        meta_pair[i] <= grp_pair;
      end else if (old_close && old_line == 5'(i)) begin
        meta_pair[i] <= 2'd3;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (meta_read) begin
      read_pair <= meta_pair[head[4:0]];
    end
  end

  // queue macros
  logic [5:0] read_row;

  assign read_row = {head[4:0], meta_read};

  for (genvar m = 0; m < 8; m++) begin : g_macro
    logic              grp_meta_we;
    logic              old_meta_we;
    logic              write;
    logic              read;
    logic [5:0]        write_row;
    logic [UOP_W-1:0]  write_data;

    assign grp_meta_we = grp_close & (grp_pair == 2'(m / 2));
    assign old_meta_we = old_close & (m / 2 == 3);
    assign write       = slot_we[m] | hold_we[m] | grp_meta_we | old_meta_we;
    assign read        = (meta_read & (meta_pair[head[4:0]] == 2'(m / 2)))
                       | (data_read_low & (m < 4))
                       | (data_read_high & (m >= 4));

    // A held micro-op goes to the line that its split started, now at the tail. The slot
    // write stays first, since its data come late.
    always_comb begin
      if (slot_we[m]) begin
        write_row  = {slot_rest[m] ? rest_line : grp_line, 1'b0};
        write_data = slot_data[UOP_W*m +: UOP_W];
      end else if (hold_we[m]) begin
        write_row  = {old_line, 1'b0};
        write_data = hold_data;
      end else if (grp_meta_we) begin
        write_row  = {grp_line, 1'b1};
        write_data = grp_meta[UOP_W*(m % 2) +: UOP_W];
      end else begin
        write_row  = {old_line, 1'b1};
        write_data = old_meta[UOP_W*(m % 2) +: UOP_W];
      end
    end

    uoc_rf_64x64 u_rf (
      .clk  (clk),
      .we   (write),
      .waddr(write_row),
      .wdata(write_data),
      .re   (read),
      .raddr(read_row),
      .rdata(head_data[UOP_W*m +: UOP_W])
    );
  end

  // head metadata, valid in the cycle after meta_read
  logic [123:0] head_meta;

  always_comb begin
    case (read_pair)
      2'd0:    head_meta = head_data[0 +: 124];
      2'd1:    head_meta = head_data[2*UOP_W +: 124];
      2'd2:    head_meta = head_data[4*UOP_W +: 124];
      default: head_meta = head_data[6*UOP_W +: 124];
    endcase
  end

  assign head_start = head_meta[46:0];
  assign head_ctx   = head_meta[58:47];
  assign head_count = head_meta[62:59];
  assign head_two   = head_meta[63];
  assign head_ppn0  = head_meta[91:64];
  assign head_ppn1  = head_meta[119:92];
  assign head_dirs  = head_meta[121:120];
  assign head_nbr   = head_meta[123:122];

endmodule
