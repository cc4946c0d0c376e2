// Bad input for scripts/vt_mix.py: three of five cells are SLVT and one is RVT
module cloister_srp (a, b, y);
 input a;
 input b;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;

 NAND2xp5_ASAP7_75t_SL first (.A(a),
    .B(b),
    .Y(n1));
 INVx1_ASAP7_75t_SL second (.A(n1),
    .Y(n2));
 XOR2xp5_ASAP7_75t_SL third (.A(n2),
    .B(a),
    .Y(n3));
 BUFx2_ASAP7_75t_L fourth (.A(n3),
    .Y(n4));
 INVx1_ASAP7_75t_R fifth (.A(n4),
    .Y(y));
 TAPCELL_ASAP7_75t_L tap ();
endmodule
