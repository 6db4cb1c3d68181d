// Four-state reset check of uoc_top, from an all-X or an all-ones start
`timescale 1ns/1ps

module reset_x_tb;
  import uoc_pkg::*;

  logic                     clk = 1'b0;
  logic                     rst_n;
  logic                     fetch_valid;
  logic [VA_W-1:1]          fetch_addr;
  logic [CTX_W-1:0]         fetch_ctx;
  logic [1:0]               fetch_dirs;
  logic                     uop_valid;
  logic                     uop_hit;
  logic [COUNT_W-1:0]       uop_count;
  logic                     uop_busy;
  logic [SLOTS*XUOP_W-1:0]  uop_data;
  logic                     build_valid;
  logic                     build_start;
  logic                     build_last;
  logic [2:0]               build_count;
  logic [4*UOP_W-1:0]       build_uops;
  logic [VA_W-1:1]          build_addr;
  logic [CTX_W-1:0]         build_ctx;
  logic [PPN_W-1:0]         build_ppn;
  logic                     build_two_pages;
  logic [PPN_W-1:0]         build_second_ppn;
  logic                     build_fresh;
  logic                     snoop_valid;
  logic [1:0]               snoop_kind;
  logic [PPN_W-1:0]         snoop_ppn;
  logic                     snoop_ready;
  logic                     snoop_ack;
  logic                     apb_clk = 1'b0;
  logic                     apb_rst_n;
  logic                     apb_psel;
  logic                     apb_penable;
  logic                     apb_pwrite;
  logic [11:2]              apb_paddr;
  logic [31:0]              apb_pwdata;
  logic [31:0]              apb_prdata;
  logic                     apb_pready;
  logic                     apb_pslverr;
  logic                     scan_en;
  logic [SCAN_CHAINS-1:0]   scan_in;
  logic [SCAN_CHAINS-1:0]   scan_out;

  uoc_top dut (.*);

  // clocks at 800 MHz and 100 MHz
  always #0.625 clk = !clk;
  always #5 apb_clk = !apb_clk;

  // start state, set by the check script
  bit from_ones = 1'b0;
  bit start_taken = 1'b1;
  int presets = 0;

  initial begin
    from_ones = $test$plusargs("start_ones");
  end

  // control outputs, checked from the end of reset on
  bit checking = 1'b0;
  int core_unknown = 0;
  int apb_unknown = 0;

  // responses and acknowledges, counted from the release of rst_n
  bit released = 1'b0;
  int lookups = 0;
  int responses = 0;
  int hits = 0;
  int acks = 0;

  always @(negedge clk) begin
    if (checking && $isunknown({uop_valid, uop_hit, uop_count, uop_busy, snoop_ready, snoop_ack})) begin
      if (core_unknown < 10) begin
        $display("RESET_X %0t: uop_valid %b uop_hit %b uop_count %b uop_busy %b snoop_ready %b snoop_ack %b",
                 $time, uop_valid, uop_hit, uop_count, uop_busy, snoop_ready, snoop_ack);
      end
      core_unknown++;
    end
  end

  always @(negedge clk) begin
    if (released && uop_valid === 1'b1) begin
      responses++;
      if (uop_hit !== 1'b0) begin
        if (hits < 10) begin
          $display("RESET_X %0t: response %0d hits, no line was written", $time, responses);
        end
        hits++;
      end
    end
    if (released && snoop_ack === 1'b1) begin
      $display("RESET_X %0t: snoop_ack without a snoop", $time);
      acks++;
    end
  end

  always @(negedge apb_clk) begin
    if (checking && $isunknown({apb_pready, apb_pslverr})) begin
      if (apb_unknown < 10) begin
        $display("RESET_X %0t: apb_pready %b apb_pslverr %b", $time, apb_pready, apb_pslverr);
      end
      apb_unknown++;
    end
  end

  initial begin
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    fetch_valid = 1'b0;
    fetch_addr = '0;
    fetch_ctx = '0;
    fetch_dirs = '0;
    build_valid = 1'b0;
    build_start = 1'b0;
    build_last = 1'b0;
    build_count = '0;
    build_uops = '0;
    build_addr = '0;
    build_ctx = '0;
    build_ppn = '0;
    build_two_pages = 1'b0;
    build_second_ppn = '0;
    build_fresh = 1'b0;
    snoop_valid = 1'b0;
    snoop_kind = '0;
    snoop_ppn = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;

    // The output register feeds uop_valid and uop_hit, so they show whether the flops took the start state.
    #0.1;
    if (from_ones) begin
      $display("RESET_X start from ones: %0d SRAMs preset, uop_valid %b uop_hit %b", presets, uop_valid, uop_hit);
      start_taken = uop_valid === 1'b1 && uop_hit === 1'b1;
    end

    // both resets held for 20 APB cycles
    repeat (20) @(posedge apb_clk);
    checking = 1'b1;
    repeat (8) @(posedge clk);

    // release away from the clock edges
    @(negedge clk);
    rst_n = 1'b1;
    released = 1'b1;
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    repeat (16) @(posedge clk);

    // one lookup to every set of every bank, none written since reset
    for (int index = 0; index < BANKS * SETS; index++) begin
      @(negedge clk);
      fetch_valid = 1'b1;
      fetch_addr = '0;
      fetch_addr[13:6] = index[7:0];
      fetch_ctx = index[CTX_W-1:0];
      lookups++;
    end

    // The same sets again with every tag, context and direction bit at 1, which matches a tag row left at all ones.
    for (int index = 0; index < BANKS * SETS; index++) begin
      @(negedge clk);
      fetch_valid = 1'b1;
      fetch_addr = '1;
      fetch_addr[13:6] = index[7:0];
      fetch_ctx = '1;
      fetch_dirs = '1;
      lookups++;
    end
    @(negedge clk);
    fetch_valid = 1'b0;
    fetch_dirs = '0;

    // one APB read of CTRL
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_paddr = 10'h001;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 64 && apb_pready !== 1'b1; wait_cycles++) begin
      @(negedge apb_clk);
    end
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;

    repeat (32) @(posedge clk);
    $display("RESET_X %0d lookups, %0d responses, %0d hits, %0d acknowledges", lookups, responses, hits, acks);
    if (!start_taken) begin
      $error("RESET_X FAIL: the design did not start from all ones");
    end else if (core_unknown || apb_unknown) begin
      $error("RESET_X FAIL: %0d core and %0d APB samples with an unknown control output", core_unknown, apb_unknown);
    end else if (responses != lookups || hits || acks) begin
      $error("RESET_X FAIL: every lookup must get one response, a miss, and no snoop may be acknowledged");
    end else begin
      $display("RESET_X PASS: every control output known from the end of reset on, every lookup missed");
    end
    $finish;
  end

endmodule
