// Event counters read over APB
module uoc_counters
  import uoc_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset,
  input  logic        return_reset,

  input  logic        uop_valid,
  input  logic        uop_hit,
  input  logic        ev_line,
  input  logic        ev_drop,
  input  logic        ev_snoop,
  input  logic        ev_remap,
  input  logic        ev_evict,

  input  logic [3:0]  select,
  output logic [31:0] value
);

  // HITS at word 4 up to EVICTS at word 10
  localparam int COUNTERS = 7;
  localparam int FIRST_WORD = 4;

  logic [1:0]          response_event;
  logic [4:0]          build_event;
  logic [COUNTERS-1:0] counter_event;
  logic [COUNTERS-1:0] counter_reset;
  logic [15:0]         count_low [COUNTERS];
  logic [15:0]         count_high [COUNTERS];
  logic [COUNTERS-1:0] low_full;

  // event registers
  always_ff @(posedge clk) begin
    if (return_reset) begin
      response_event <= '0;
    end else begin
      response_event <= {uop_valid & !uop_hit, uop_valid & uop_hit};
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      build_event <= '0;
    end else begin
      build_event <= {ev_evict, ev_remap, ev_snoop, ev_drop, ev_line};
    end
  end

  // Each counter is cleared in step with the unit that feeds it: HITS and
  // MISSES with the output register, the others with the line control.
  assign counter_event = {build_event, response_event};
  assign counter_reset = {{5{core_reset}}, {2{return_reset}}};

  // The upper half counts on a registered carry, so no 32-bit carry chain
  // sits in one cycle. low_full is set exactly when the lower half is all
  // ones, so the two halves always read as one 32-bit value.
  always_ff @(posedge clk) begin
    for (int k = 0; k < COUNTERS; k++) begin
      if (counter_reset[k]) begin
        count_low[k] <= '0;
        count_high[k] <= '0;
        low_full[k] <= 1'b0;
      end else begin
        count_low[k] <= count_low[k] + 16'(counter_event[k]);
        count_high[k] <= count_high[k] + 16'(counter_event[k] & low_full[k]);
        low_full[k] <= counter_event[k] ? (count_low[k] == 16'hFFFE) : low_full[k];
      end
    end
  end

  // read select
  always_comb begin
    value = '0;
    for (int k = 0; k < COUNTERS; k++) begin
      value = value | ({count_high[k], count_low[k]} & {32{select == 4'(k + FIRST_WORD)}});
    end
  end

endmodule
