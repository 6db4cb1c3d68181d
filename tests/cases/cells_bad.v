// Cell list check: three cells outside the approved list
module cells_bad (clk, a, b, c, d, e, f, y, z);
  input clk;
  input a, b, c, d, e, f;
  output y, z;
  wire n1, n2, n3, n4, n5;

  NAND2x1_ASAP7_75t_R u_ok0 (.A(a), .B(b), .Y(n1));
  AOI33xp33_ASAP7_75t_R u_three_input (.A1(a), .A2(b), .A3(c), .B1(d), .B2(e), .B3(f), .Y(n2));
  NAND2xp5_ASAP7_75t_L u_light (.A(n1), .B(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_SL u_slvt_flop (.CLK(clk), .D(n3), .QN(n4));
  SDFHx1_ASAP7_75t_R u_ok1 (.CLK(clk), .D(n4), .SE(a), .SI(b), .QN(n5));
  fakeram7_64x28 u_ram (.clk(clk));
  cells_leaf u_leaf (.a(n5), .y(y));
  assign z = n4;
endmodule

module cells_leaf (a, y);
  input a;
  output y;
  INVx1_ASAP7_75t_SL u_ok2 (.A(a), .Y(y));
endmodule
