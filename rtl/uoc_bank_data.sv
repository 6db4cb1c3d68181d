// The hit way addresses the four data macros. In the cycle after the read each slot's off + disp is
// formed and the first two taken micro-ops give the offsets of the runs they start. The next cycle adds
// the run offsets to the lookup address to rebuild every PC and branch target, and the output register
// drives zeros above the count, on a miss and whenever the bank is not answering.
module uoc_bank_data
  import uoc_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  // data macro address
  input  logic [WAYS-1:0]           hit_way,
  input  logic [SET_W-1:0]          compare_set,
  input  logic                      data_write,
  input  logic [SET_W-1:0]          line_set,
  input  logic [WAY_W-1:0]          line_way,
  input  logic [2*BEAT_W-1:0]       line_data,

  // answer from the tag compare
  input  logic                      answer_valid,
  input  logic                      answer_hit,
  input  logic                      answer_busy,
  input  logic [COUNT_W-1:0]        answer_count,
  input  logic [31:0]               answer_start,

  // response
  output logic                      resp_valid,
  output logic                      resp_hit,
  output logic                      resp_busy,
  output logic [COUNT_W-1:0]        resp_count,
  output logic [SLOTS*XUOP_W-1:0]   resp_data
);

  localparam int ROWS = 4;

  logic [WAY_W-1:0]          hit_index;
  logic                      read;
  logic [LINE_W-1:0]         location;
  logic [2*BEAT_W-1:0]       line;

  // data macros, slots 2m and 2m+1 in macro m
  assign hit_index = {hit_way[3] | hit_way[2], hit_way[3] | hit_way[1]};
  assign read = |hit_way;
  assign location = data_write ? {line_set, line_way} : {compare_set, hit_index};

  for (genvar m = 0; m < ROWS; m++) begin : g_macro
    uoc_sram_256x128 u_data (
      .clk  (clk),
      .ce   (read | data_write),
      .we   (data_write),
      .addr (location),
      .wdata(line_data[128*m +: 128]),
      .rdata(line[128*m +: 128])
    );
  end

  // Checks start once the reset has been seen for four cycles, since the state is arbitrary before it.
  bit [2:0] reset_cycles = 3'd0;

  always_ff @(posedge clk) begin
    if (!reset) begin
      reset_cycles <= (reset_cycles == 3'd4) ? 3'd4 : 3'd0;
    end else if (reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
  end

  assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_cycles != 3'd4) !(read && data_write));

  // Every slot's off + disp is formed beside the search for the first two taken micro-ops, whose sums
  // are the run offsets. For a slot that is no branch the sum is replaced by its own disp, which is then
  // its target. Slot k runs on from the taken micro-ops among slots 0 to k-1.
  logic [SLOTS-1:0]  taken;
  logic [SLOTS-1:0]  after_one;
  logic [SLOTS-1:0]  after_two;
  logic              seen_one;
  logic              seen_two;
  logic [23:0]       jump [SLOTS];
  logic [23:0]       reach [SLOTS];
  logic [23:0]       first_run;
  logic [23:0]       second_run;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      logic [22:0] disp;
      disp = line[UOP_W*k +: 23];
      taken[k] = line[UOP_W*k+30];
      jump[k] = {disp[22], disp} + {17'd0, line[UOP_W*k+23 +: 7]};
      reach[k] = line[UOP_W*k+31] ? jump[k] : {disp[22], disp};
    end
    seen_one = 1'b0;
    seen_two = 1'b0;
    for (int k = 0; k < SLOTS; k++) begin
      after_one[k] = seen_one;
      after_two[k] = seen_two;
      seen_two = seen_two | (seen_one & taken[k]);
      seen_one = seen_one | taken[k];
    end
    first_run = '0;
    second_run = '0;
    for (int k = 0; k < SLOTS; k++) begin
      first_run = first_run | ({24{taken[k] & !after_one[k]}} & jump[k]);
      second_run = second_run | ({24{taken[k] & after_one[k] & !after_two[k]}} & jump[k]);
    end
  end

  // expansion stage
  logic                  expand_valid;
  logic                  expand_hit;
  logic                  expand_busy;
  logic [COUNT_W-1:0]    expand_count;
  logic [31:0]           expand_start;
  logic [23:0]           expand_first;
  logic [23:0]           expand_second;
  logic [SLOTS-1:0]      expand_one;
  logic [SLOTS-1:0]      expand_two;
  logic [31:0]           expand_op [SLOTS];
  logic [SLOTS-1:0]      expand_branch;
  logic [6:0]            expand_offset [SLOTS];
  logic [23:0]           expand_reach [SLOTS];

  always_ff @(posedge clk) begin
    if (reset) begin
      expand_valid <= 1'b0;
      expand_hit <= 1'b0;
      expand_busy <= 1'b0;
    end else begin
      expand_valid <= answer_valid;
      expand_hit <= answer_hit;
      expand_busy <= answer_busy;
    end
  end

  logic expand_clock;

  uoc_icg u_expand_gate (
    .clk    (clk),
    .en     (answer_hit | reset),
    .test_en(scan_en),
    .gclk   (expand_clock)
  );

  always_ff @(posedge expand_clock) begin
    expand_count <= answer_count;
    expand_start <= answer_start;
    expand_first <= first_run;
    expand_second <= second_run;
    expand_one <= after_one;
    expand_two <= after_two;
    for (int k = 0; k < SLOTS; k++) begin
      expand_op[k] <= line[UOP_W*k+32 +: 32];
      expand_branch[k] <= line[UOP_W*k+31];
      expand_offset[k] <= line[UOP_W*k+23 +: 7];
      expand_reach[k] <= reach[k];
    end
  end

  // PC and target rebuild, bits 32:1
  logic                      show_any;
  logic [SLOTS*XUOP_W-1:0]   expanded;

  assign show_any = expand_hit & !reset;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      logic [31:0] run_one;
      logic [31:0] run_two;
      logic [31:0] reach_wide;
      logic [31:0] pc;
      logic [31:0] branch_target;
      logic [31:0] target;
      logic        show;
      run_one = {32{expand_one[k]}} & {{8{expand_first[23]}}, expand_first};
      run_two = {32{expand_two[k]}} & {{8{expand_second[23]}}, expand_second};
      reach_wide = {{8{expand_reach[k][23]}}, expand_reach[k]};
      pc = expand_start + run_one + run_two + {25'd0, expand_offset[k]};
      branch_target = expand_start + run_one + run_two + reach_wide;
      target = expand_branch[k] ? branch_target : reach_wide;
      show = show_any && COUNT_W'(k) < expand_count;
      expanded[XUOP_W*k +: XUOP_W] = {XUOP_W{show}} & {expand_op[k], pc, target};
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (reset) begin
      resp_valid <= 1'b0;
      resp_hit <= 1'b0;
      resp_busy <= 1'b0;
    end else begin
      resp_valid <= expand_valid;
      resp_hit <= expand_hit;
      resp_busy <= expand_busy;
    end
  end

  logic output_clock;

  uoc_icg u_output_gate (
    .clk    (clk),
    .en     (expand_hit | resp_hit | reset),
    .test_en(scan_en),
    .gclk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    resp_count <= {COUNT_W{show_any}} & expand_count;
    resp_data <= expanded;
  end

endmodule
