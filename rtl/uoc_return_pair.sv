// First level of the return mux: OR of the responses of two banks

// Kept as a module so that synthesis does not fold both OR levels into one
// four-input gate, which would pull all four bank buses to the output register.
(* keep_hierarchy *)
module uoc_return_pair
  import uoc_pkg::*;
(
  input  logic                    first_valid,
  input  logic                    first_hit,
  input  logic [COUNT_W-1:0]      first_count,
  input  logic                    first_busy,
  input  logic [SLOTS*XUOP_W-1:0] first_data,

  input  logic                    second_valid,
  input  logic                    second_hit,
  input  logic [COUNT_W-1:0]      second_count,
  input  logic                    second_busy,
  input  logic [SLOTS*XUOP_W-1:0] second_data,

  output logic                    merged_valid,
  output logic                    merged_hit,
  output logic [COUNT_W-1:0]      merged_count,
  output logic                    merged_busy,
  output logic [SLOTS*XUOP_W-1:0] merged_data
);

  assign merged_valid = first_valid | second_valid;
  assign merged_hit = first_hit | second_hit;
  assign merged_count = first_count | second_count;
  assign merged_busy = first_busy | second_busy;
  assign merged_data = first_data | second_data;

endmodule
