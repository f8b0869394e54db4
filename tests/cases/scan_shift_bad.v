module scan_shift_bad (clk,
    din,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input din;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire a_qn;
 wire a_inverted;
 wire b_qn;
 wire c_qn;
 wire d_qn;
 wire tie_low;

 SDFHx1_ASAP7_75t_R a (.CLK(clk),
    .QN(a_qn),
    .D(din),
    .SE(scan_en),
    .SI(scan_in[0]));
 INVx1_ASAP7_75t_R chain0_inverter (.A(a_qn),
    .Y(a_inverted));
 SDFHx1_ASAP7_75t_R b (.CLK(clk),
    .QN(b_qn),
    .D(a_qn),
    .SE(scan_en),
    .SI(a_inverted));
 TIELOx1_ASAP7_75t_R tie (.L(tie_low));
 SDFHx1_ASAP7_75t_R c (.CLK(clk),
    .QN(c_qn),
    .D(din),
    .SE(tie_low),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R d (.CLK(clk),
    .QN(d_qn),
    .D(c_qn),
    .SE(scan_en),
    .SI(c_qn));
 assign scan_out[0] = b_qn;
 assign scan_out[1] = d_qn;
endmodule
