// deliberate bad input, half of the cells are SLVT against a 35% limit
module pcs_lane (a, b, y);
 input a;
 input b;
 output y;

 wire n0;
 wire n1;
 wire n2;

 TAPCELL_ASAP7_75t_L tap_0 ();
 NAND2x1_ASAP7_75t_SL u0 (.A(a),
    .B(b),
    .Y(n0));
 INVx1_ASAP7_75t_SL u1 (.A(n0),
    .Y(n1));
 NOR2x1_ASAP7_75t_R u2 (.A(n1),
    .B(a),
    .Y(n2));
 BUFx2_ASAP7_75t_L u3 (.A(n2),
    .Y(y));
endmodule
