module uoc_bank (clk); input clk; endmodule
