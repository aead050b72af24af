// Netlist over the SLVT limit
module vt_share_over (a, b, clk, y);
 input a;
 input b;
 input clk;
 output y;
 wire n1;
 wire n2;
 wire n3;
 wire n4;

 NAND2xp5_ASAP7_75t_SL u_nand (.A(a),
    .B(b),
    .Y(n1));
 INVx1_ASAP7_75t_SL u_inverter (.A(n1),
    .Y(n2));
 BUFx2_ASAP7_75t_R u_buffer (.A(n2),
    .Y(n3));
 XOR2xp5_ASAP7_75t_L u_xor (.A(n3),
    .B(a),
    .Y(n4));
 DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk),
    .D(n4),
    .QN(y));
 TAPCELL_ASAP7_75t_R u_tap ();
 FILLER_ASAP7_75t_R u_filler_0 ();
 FILLER_ASAP7_75t_R u_filler_1 ();
endmodule
