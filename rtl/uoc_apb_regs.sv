// APB register port and the APB side of the crossing to the core
module uoc_apb_regs
  import uoc_pkg::*;
(
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:2] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        request,
  output logic [3:0]  request_word,
  output logic        request_value,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  localparam logic [31:0] ID_VALUE = 32'h554F_4301;

  logic        reset_n;
  logic        reset;
  logic        acknowledge_seen;
  logic        busy;
  logic        core_pending;
  logic        ctrl_enable;
  logic [3:0]  word;
  logic        low_page;
  logic        is_id;
  logic        is_ctrl;
  logic        is_flush;
  logic        is_counter;
  logic        mapped;
  logic        needs_core;
  logic        start;
  logic        local_done;
  logic        core_start;
  logic        core_done;
  logic        raise;
  logic [31:0] local_data;
  logic [31:0] response_data;

  // synchronisers
  uoc_sync u_reset_sync (
    .clk(apb_clk),
    .d  (apb_rst_n),
    .q  (reset_n)
  );

  uoc_sync u_acknowledge_sync (
    .clk(apb_clk),
    .d  (acknowledge),
    .q  (acknowledge_seen)
  );

  assign reset = !reset_n;

  // address decode
  assign word = apb_paddr[5:2];
  assign low_page = apb_paddr[11:6] == '0;
  assign is_id = low_page & (word == 4'd0);
  assign is_ctrl = low_page & (word == 4'd1);
  assign is_flush = low_page & (word == 4'd2);
  assign is_counter = low_page & (word >= 4'd4) & (word <= 4'd10);
  assign mapped = is_id | is_ctrl | is_flush | is_counter;
  assign needs_core = apb_pwrite ? (is_ctrl | (is_flush & apb_pwdata[0])) : is_counter;

  // An access is taken in whichever phase first finds the port idle, so one
  // whose setup phase fell in the last cycle of an APB reset still completes.
  // apb_penable is not needed for that and stays unread.
  assign start = apb_psel & !busy;
  assign local_done = start & !needs_core;
  assign core_start = start & needs_core;

  // Four-phase handshake, new request only after the last acknowledge fell. The request
  // stays up until the transfer completes at the port, the edge after apb_pready rises,
  // because the builder waits for a FLUSH write to complete there and sees only the request.
  assign raise = (core_start | core_pending) & !request & !acknowledge_seen;
  assign core_done = request & acknowledge_seen & !apb_pready;

  // read data
  assign local_data = is_id ? ID_VALUE : {31'd0, is_ctrl & ctrl_enable};

  always_comb begin
    response_data = '0;
    if (local_done & !apb_pwrite) begin
      response_data = local_data;
    end else if (core_done & (request_word[3] | request_word[2])) begin
      response_data = read_data;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (reset) begin
      busy <= 1'b0;
      core_pending <= 1'b0;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      busy <= start | (busy & !apb_pready);
      core_pending <= (core_pending | core_start) & !core_done;
      request <= raise | (request & !(acknowledge_seen & apb_pready));
      apb_pready <= local_done | core_done;
      apb_pslverr <= local_done & !mapped;
      apb_prdata <= response_data;
    end
  end

  // CTRL
  always_ff @(posedge apb_clk) begin
    if (reset) begin
      ctrl_enable <= 1'b1;
    end else if (core_start & is_ctrl) begin
      ctrl_enable <= apb_pwdata[0];
    end
  end

  // The payload has no reset on purpose. An APB reset drops the request
  // while the core may still be sampling the payload, and a payload that
  // changed under it could turn a counter read into a flush.
  always_ff @(posedge apb_clk) begin
    if (core_start) begin
      request_word <= word;
      request_value <= apb_pwdata[0];
    end
  end

endmodule
