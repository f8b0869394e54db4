module cell_shares_bad (clk,
    din,
    dout);
 input clk;
 input din;
 output dout;

 wire din_slow;
 wire din_held;
 wire q_inverted;

 BUFx4_ASAP7_75t_R hold1 (.A(din),
    .Y(din_slow));
 BUFx2_ASAP7_75t_SL hold2 (.A(din_slow),
    .Y(din_held));
 DFFHQNx1_ASAP7_75t_R q (.CLK(clk),
    .D(din_held),
    .QN(q_inverted));
 INVx2_ASAP7_75t_SL out_inverter (.A(q_inverted),
    .Y(dout));
 TAPCELL_ASAP7_75t_R tap ();
endmodule
