module scan_map_bad (clk,
    scan_clk,
    scan_mode,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input [1:0] scan_clk;
 input scan_mode;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire mode_n;
 wire clock0;
 wire clock1;
 wire clock0_leaf;
 wire clock0_gated;
 wire a_qn;
 wire b_qn;
 wire c_qn;
 wire d_qn;
 wire e_qn;

 INVx1_ASAP7_75t_R \u_clock_group0.u_mux.u_inv  (.A(scan_mode),
    .Y(mode_n));
 AO22x2_ASAP7_75t_R \u_clock_group0.u_mux.u_mux  (.A1(clk),
    .A2(mode_n),
    .B1(scan_clk[0]),
    .B2(scan_mode),
    .Y(clock0));
 AO22x2_ASAP7_75t_R \u_clock_group1.u_mux.u_mux  (.A1(clk),
    .A2(mode_n),
    .B1(scan_clk[1]),
    .B2(scan_mode),
    .Y(clock1));
 BUFx4_ASAP7_75t_L clkbuf_0 (.A(clock0),
    .Y(clock0_leaf));
 ICGx1_ASAP7_75t_R \u_unit.u_gate  (.CLK(clock0_leaf),
    .ENA(scan_mode),
    .SE(scan_en),
    .GCLK(clock0_gated));
 SDFHx1_ASAP7_75t_R \u_unit.a  (.CLK(clock0_leaf),
    .QN(a_qn),
    .D(b_qn),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \u_unit.b  (.CLK(clock1),
    .QN(b_qn),
    .D(a_qn),
    .SE(scan_en),
    .SI(a_qn));
 SDFHx1_ASAP7_75t_R \u_unit.c  (.CLK(clock0_gated),
    .QN(c_qn),
    .D(e_qn),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \u_unit.d  (.CLK(clock0_gated),
    .QN(d_qn),
    .D(c_qn),
    .SE(scan_en),
    .SI(c_qn));
 SDFHx1_ASAP7_75t_R \u_unit.e  (.CLK(clock0_leaf),
    .QN(e_qn),
    .D(d_qn),
    .SE(scan_en),
    .SI(d_qn));
 assign scan_out[0] = b_qn;
 assign scan_out[1] = e_qn;
endmodule
