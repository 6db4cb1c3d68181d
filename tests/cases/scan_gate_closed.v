// Scan shift check: the clock gate of chain 1 has its test enable tied low, so that chain never shifts
module scan_gate_closed (clk, rst_n, d, q, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input d;
  output q;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire test_low, gclk, se_buf, q0, q1, q1_bar, q2, q3, q4, sync1, sync2, enable;

  BUFx2_ASAP7_75t_R u_se_buf (.A(scan_en), .Y(se_buf));

  SDFHx1_ASAP7_75t_R u_reg0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_L u_reg1 (.CLK(clk), .D(q0), .SE(scan_en), .SI(q0), .QN(q1));
  INVx1_ASAP7_75t_R u_inv (.A(q1), .Y(q1_bar));
  SDFHx2_ASAP7_75t_R u_reg2 (.CLK(clk), .D(q1), .SE(se_buf), .SI(q1_bar), .QN(q2));
  assign scan_out[0] = q2;

  AND2x2_ASAP7_75t_R u_enable (.A(rst_n), .B(d), .Y(enable));
  TIELOx1_ASAP7_75t_R u_tie (.L(test_low));
  ICGx1_ASAP7_75t_R u_icg (.CLK(clk), .ENA(enable), .SE(test_low), .GCLK(gclk));
  SDFHx1_ASAP7_75t_R u_reg3 (.CLK(gclk), .D(q2), .SE(se_buf), .SI(scan_in[1]), .QN(q3));
  SDFHx1_ASAP7_75t_R u_reg4 (.CLK(gclk), .D(q3), .SE(se_buf), .SI(q3), .QN(q4));
  DFFHQNx1_ASAP7_75t_R \u_sync.stage1$_DFF_P_ (.CLK(clk), .D(q4), .QN(sync1));
  SDFHx1_ASAP7_75t_R \u_sync.stage2$_DFF_P_ (.CLK(clk), .D(sync1), .SE(scan_en), .SI(q4), .QN(sync2));
  assign scan_out[1] = sync2;
  assign q = sync2;
endmodule
