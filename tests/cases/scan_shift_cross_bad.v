module scan_shift_cross_bad (scan_clk,
    scan_en,
    scan_in,
    scan_out);
 input [1:0] scan_clk;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire a_qn;
 wire b_qn;

 SDFHx1_ASAP7_75t_R a (.CLK(scan_clk[0]),
    .QN(a_qn),
    .D(b_qn),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R b (.CLK(scan_clk[1]),
    .QN(b_qn),
    .D(a_qn),
    .SE(scan_en),
    .SI(a_qn));
 assign scan_out[0] = b_qn;
endmodule
