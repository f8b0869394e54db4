module small (clk, a, y);
  input clk;
  input a;
  output y;
  wire n1, n2, n3;
  SDFHx1_ASAP7_75t_R \q_reg$_DFF_P_  (.CLK(clk), .D(n3), .SE(1'b0), .SI(1'b0), .QN(n1));
  INVx1_ASAP7_75t_R _10_ (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R port_buffer_0 (.A(n2), .Y(y));
  BUFx2_ASAP7_75t_R hold1 (.A(a), .Y(n3));
  BUFx2_ASAP7_75t_R stray_cell (.A(a), .Y());
endmodule
