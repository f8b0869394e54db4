module flat_top (clk, d, q);
  input clk;
  input d;
  output q;
  wire middle;
  flat_partition u0 (.clk(clk), .d(d), .q(middle));
  flat_partition u1 (.clk(clk), .d(middle), .q(q));
endmodule
