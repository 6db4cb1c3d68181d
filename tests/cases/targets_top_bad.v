// Floorplan check: a top with a 22 um channel between the bank rows, a bank turned by 180 degrees,
// uop_valid on the east edge and signal routing allowed on M8
module uoc_top (clk, fetch_valid, build_valid, uop_valid, snoop_ack, scan_en, scan_in, scan_out);
  input clk;
  input fetch_valid;
  input build_valid;
  output uop_valid;
  output snoop_ack;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire q0, q1;

  SDFHx1_ASAP7_75t_R u_scan0 (.CLK(clk), .D(fetch_valid), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_R u_scan1 (.CLK(clk), .D(build_valid), .SE(scan_en), .SI(q0), .QN(q1));
  uoc_bank u_bank0 (.clk(clk));
  uoc_bank u_bank1 (.clk(clk));
  uoc_bank u_bank2 (.clk(clk));
  uoc_bank u_bank3 (.clk(clk));
  assign scan_out[0] = q1;
  assign uop_valid = q0;
  assign snoop_ack = q1;
endmodule
