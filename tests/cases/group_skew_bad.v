// Four clock groups, the third of which has eight extra buffers after its mux.
module prs_top (clk, cfg_clk, scan_clk, scan_mode, d, q);
  input clk;
  input cfg_clk;
  input [3:0] scan_clk;
  input scan_mode;
  input d;
  output [4:0] q;

  wire scan_mode_n;
  wire [3:0] group_clk;
  wire control_clk;
  wire [7:0] late_clk;

  INVx2_ASAP7_75t_R u_inv (.A(scan_mode), .Y(scan_mode_n));
  AO22x2_ASAP7_75t_R \u_clock_group0.u_mux.u_mux  (.A1(clk), .A2(scan_mode_n), .B1(scan_clk[0]), .B2(scan_mode), .Y(group_clk[0]));
  AO22x2_ASAP7_75t_R \u_clock_group1.u_mux.u_mux  (.A1(clk), .A2(scan_mode_n), .B1(scan_clk[1]), .B2(scan_mode), .Y(group_clk[1]));
  AO22x2_ASAP7_75t_R \u_clock_group2.u_mux.u_mux  (.A1(clk), .A2(scan_mode_n), .B1(scan_clk[2]), .B2(scan_mode), .Y(group_clk[2]));
  AO22x2_ASAP7_75t_R \u_clock_group3.u_mux.u_mux  (.A1(clk), .A2(scan_mode_n), .B1(scan_clk[3]), .B2(scan_mode), .Y(group_clk[3]));
  AO22x2_ASAP7_75t_R \u_cfg_clock_mux.u_mux  (.A1(cfg_clk), .A2(scan_mode_n), .B1(scan_clk[1]), .B2(scan_mode), .Y(control_clk));

  BUFx2_ASAP7_75t_R u_late0 (.A(group_clk[2]), .Y(late_clk[0]));
  BUFx2_ASAP7_75t_R u_late1 (.A(late_clk[0]), .Y(late_clk[1]));
  BUFx2_ASAP7_75t_R u_late2 (.A(late_clk[1]), .Y(late_clk[2]));
  BUFx2_ASAP7_75t_R u_late3 (.A(late_clk[2]), .Y(late_clk[3]));
  BUFx2_ASAP7_75t_R u_late4 (.A(late_clk[3]), .Y(late_clk[4]));
  BUFx2_ASAP7_75t_R u_late5 (.A(late_clk[4]), .Y(late_clk[5]));
  BUFx2_ASAP7_75t_R u_late6 (.A(late_clk[5]), .Y(late_clk[6]));
  BUFx2_ASAP7_75t_R u_late7 (.A(late_clk[6]), .Y(late_clk[7]));

  DFFHQNx1_ASAP7_75t_R u_flop0 (.CLK(group_clk[0]), .D(d), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R u_flop1 (.CLK(group_clk[1]), .D(d), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_R u_flop2 (.CLK(late_clk[7]), .D(d), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_R u_flop3 (.CLK(group_clk[3]), .D(d), .QN(q[3]));
  DFFHQNx1_ASAP7_75t_R u_flop4 (.CLK(control_clk), .D(d), .QN(q[4]));

endmodule
