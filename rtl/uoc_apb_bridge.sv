// Core side of the APB crossing: control copy, flush and counter reads
module uoc_apb_bridge
  import uoc_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,

  input  logic        request,
  input  logic [3:0]  request_word,
  input  logic        request_value,
  output logic        acknowledge,
  output logic [31:0] read_data,

  output logic        enable,
  output logic        flush_req,
  input  logic        flush_done,
  output logic        flush_busy,
  output logic [3:0]  counter_select,
  input  logic [31:0] counter_value
);

  logic request_seen;
  logic start;
  logic is_ctrl;
  logic is_flush;
  logic is_read;
  logic flush_waiting;
  logic read_clk;

  uoc_sync u_request_sync (
    .clk(clk),
    .d  (request),
    .q  (request_seen)
  );

  // request_word and request_value are held by the APB side while the
  // request is high, so they are read here without a synchroniser.
  assign start = request_seen & !acknowledge & !flush_req;
  assign is_ctrl = request_word == 4'd1;
  assign is_flush = request_word == 4'd2;
  assign is_read = !is_ctrl & !is_flush;
  assign counter_select = request_word;

  // Four-phase handshake. A flush is acknowledged on flush_done only while
  // its own request is still up. After an APB reset the flush still runs to
  // the end, but a new request waits for it and is not answered by it.
  // flush_busy stays up until the request falls, because the FLUSH write
  // completes on the APB side only then, and the builder waits for that.
  // A core reset keeps an acknowledge, and a flush's wait, while the request
  // is up. The APB side may already have seen the acknowledge and be loading
  // the read data, so the core must not take the request again and reload
  // them under it.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      acknowledge <= request_seen & acknowledge;
      flush_req <= 1'b0;
      flush_waiting <= 1'b0;
      flush_busy <= request_seen & flush_busy;
      enable <= 1'b1;
    end else begin
      acknowledge <= request_seen & (acknowledge | (start & !is_flush) | (flush_waiting & flush_done));
      flush_req <= (flush_req | (start & is_flush)) & !flush_done;
      flush_waiting <= request_seen & (flush_waiting | (start & is_flush)) & !flush_done;
      flush_busy <= request_seen & (flush_busy | (start & is_flush));
      if (start & is_ctrl) begin
        enable <= request_value;
      end
    end
  end

  // The read data load only when a counter read is taken, never in a core reset, and have
  // no reset of their own. The APB side can still sample them behind an acknowledge that
  // it caught just before the reset, so they must hold through it.
  uoc_icg u_read_gate (
    .clk    (clk),
    .en     (start & is_read & !core_reset),
    .test_en(scan_en),
    .gclk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= counter_value;
  end

endmodule
