module flat_partition (clk, d, q);
  input clk;
  input d;
  output q;
  DFFHQNx1_ASAP7_75t_R r (.CLK(clk), .D(d), .QN(q));
endmodule
