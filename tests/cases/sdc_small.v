// Two registers between an input and an output port, for the hand-off SDC check
module sdc_small (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;
  wire first_low;
  wire first;
  wire second_low;

  DFFHQNx1_ASAP7_75t_R u_first (.D(data_in), .CLK(clk), .QN(first_low));
  INVx1_ASAP7_75t_R u_invert (.A(first_low), .Y(first));
  DFFHQNx1_ASAP7_75t_R u_second (.D(first), .CLK(clk), .QN(second_low));
  INVx1_ASAP7_75t_R u_out (.A(second_low), .Y(data_out));
endmodule
