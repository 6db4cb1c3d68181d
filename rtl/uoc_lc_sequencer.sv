// Invalidation sequencer. A one-page snoop or remap reads one page table set, sends the
// matching entry to the banks and acknowledges four cycles later. A 2 MB remap walks all
// 64 sets, one per cycle, and stops the walk while it sends each match so that the banks
// see at most one entry every second cycle. A flush clears the table and the banks at once.
module uoc_lc_sequencer
  import uoc_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             flush_req,
  output logic             flush_done,

  input  logic             snoop_valid,
  input  logic             snoop_2m,
  input  logic [PPN_W-1:0] snoop_ppn,
  output logic             snoop_ready,
  output logic             snoop_ack,

  output logic             active,
  output logic             pt_read,
  output logic [SET_W-1:0] pt_set,
  output logic [PPN_W-1:0] pt_key,
  output logic             pt_key_2m,
  output logic             pt_clear,
  output logic             pt_clear_all,
  input  logic [1:0]       pt_match,
  input  logic [SET_W-1:0] pt_compare_set,

  input  logic             evict_valid,
  input  logic [PTE_W-1:0] evict_entry,

  output logic             inval_valid,
  output logic [PTE_W-1:0] inval_entry,
  output logic             inval_all,
  output logic             fill_drop,
  output logic             drop_recent,
  output logic             drop_late,

  output logic             ev_snoop,
  output logic             ev_remap
);

  typedef enum logic [1:0] {
    IDLE,
    ONE,
    WALK,
    FLUSH
  } state_t;

  state_t           state;
  state_t           state_next;
  logic             ready;
  logic             request;
  logic             request_2m;
  logic [PPN_W-1:0] request_ppn;
  logic [2:0]       count;
  logic [2:0]       count_next;
  logic [6:0]       walk_set;
  logic [6:0]       walk_set_next;
  logic             compare_due;
  logic             compare_due_next;
  logic [1:0]       gap;
  logic [1:0]       gap_next;
  logic             second;
  logic             second_next;
  logic [SET_W-1:0] second_set;
  logic             ack;
  logic             ack_next;
  logic             done_next;
  logic             hit;
  logic             issue_second;
  logic             accept;
  logic             start_flush;

  // snoop port register
  logic port_clk;

  uoc_icg u_port_gate (
    .clk    (clk),
    .en     (ready),
    .test_en(scan_en),
    .gclk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    request_2m   <= snoop_2m;
    request_ppn  <= snoop_ppn;
  end

  // snoop_valid passes one gate with the ready register before it is registered
  assign accept = snoop_valid & ready & ~rst;

  always_ff @(posedge clk) begin
    request <= accept;
  end

  assign start_flush = (state == IDLE) & ~request & ~ready & flush_req & ~flush_done;
  assign hit         = compare_due & (|pt_match);

  always_comb begin
    state_next       = state;
    count_next       = count;
    walk_set_next    = walk_set;
    compare_due_next = 1'b0;
    gap_next         = gap;
    second_next      = second;
    issue_second     = 1'b0;
    ack_next         = 1'b0;
    done_next        = 1'b0;
    pt_read          = 1'b0;
    pt_set           = request_ppn[SET_W-1:0];

    case (state)
      IDLE: begin
        if (request) begin
          pt_read          = 1'b1;
          compare_due_next = 1'b1;
          if (request_2m) begin
            pt_set        = '0;
            walk_set_next = 7'd1;
            state_next    = WALK;
          end else begin
            state_next = ONE;
          end
        end else if (start_flush) begin
          count_next = 3'd2;
          state_next = FLUSH;
        end
      end

      ONE: begin
        if (compare_due) begin
          count_next = 3'd4;
        end else if (count == 3'd1) begin
          ack_next   = 1'b1;
          state_next = IDLE;
        end else begin
          count_next = count - 3'd1;
        end
      end

      // The next set is read before the compare of the last one is known, to keep the
      // match off the macro address. After a match that read is ignored and repeated.
      WALK: begin
        pt_set  = walk_set[SET_W-1:0];
        pt_read = (gap == 2'd0) & ~walk_set[6];
        if (hit) begin
          second_next = &pt_match;
          gap_next    = (&pt_match) ? 2'd2 : 2'd0;
        end else if (gap != 2'd0) begin
          gap_next = gap - 2'd1;
          if (gap == 2'd1) begin
            issue_second = second;
            second_next  = 1'b0;
          end
        end else if (!walk_set[6]) begin
          compare_due_next = 1'b1;
          walk_set_next    = walk_set + 7'd1;
        end else begin
          count_next = 3'd3;
          state_next = ONE;
        end
      end

      default: begin
        if (count == 3'd1) begin
          done_next  = 1'b1;
          state_next = IDLE;
        end else begin
          count_next = count - 3'd1;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= IDLE;
      count       <= '0;
      walk_set    <= '0;
      compare_due <= 1'b0;
      gap         <= '0;
      second      <= 1'b0;
    end else begin
      state       <= state_next;
      count       <= count_next;
      walk_set    <= walk_set_next;
      compare_due <= compare_due_next;
      gap         <= gap_next;
      second      <= second_next;
    end
  end

  always_ff @(posedge clk) begin
    if (hit) begin
      second_set <= pt_compare_set;
    end
  end

  // table
  assign active       = state == ONE || state == WALK;
  assign pt_key       = request_ppn;
  assign pt_key_2m    = state == WALK;
  assign pt_clear     = hit;
  assign pt_clear_all = start_flush;

  // entry sent to the banks: a match, the second match of a set, or an eviction
  always_ff @(posedge clk) begin
    if (rst) begin
      inval_valid <= 1'b0;
      inval_entry <= '0;
    end else if (hit) begin
      inval_valid <= 1'b1;
      inval_entry <= {~pt_match[0], pt_compare_set};
    end else if (issue_second) begin
      inval_valid <= 1'b1;
      inval_entry <= {1'b1, second_set};
    end else begin
      inval_valid <= evict_valid;
      inval_entry <= evict_valid ? evict_entry : '0;
    end
  end

  // handshake, acknowledge and drop window
  always_ff @(posedge clk) begin
    ready       <= ~rst & (state_next == IDLE) & ~flush_req & ~accept;
    ack         <= ~rst & ack_next;
    flush_done  <= ~rst & done_next;
    inval_all   <= rst | start_flush;
    fill_drop   <= ~rst & (accept | (state_next != IDLE) | ack_next | done_next);
    drop_recent <= ~rst & fill_drop;
    drop_late   <= ~rst & drop_recent;
  end

  // a snoop still open when reset arrives is acknowledged in the first reset cycle
  assign snoop_ready = ready & ~rst;
  assign snoop_ack   = ack | (rst & (request | active));

  assign ev_snoop = request & ~request_2m;
  assign ev_remap = request & request_2m;

endmodule
