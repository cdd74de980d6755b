module vt_case (a,
    y);
 input a;
 output y;

 wire n0;
 wire n1;
 wire n2;
 wire n3;

 BUFx2_ASAP7_75t_SL b0 (.A(a),
    .Y(n0));
 BUFx2_ASAP7_75t_SL b1 (.A(n0),
    .Y(n1));
 INVx1_ASAP7_75t_R i0 (.A(n1),
    .Y(n2));
 INVx1_ASAP7_75t_L i1 (.A(n2),
    .Y(n3));
 BUFx2_ASAP7_75t_R b2 (.A(n3),
    .Y(y));
 TAPCELL_ASAP7_75t_R TAP_0 ();
 TAPCELL_ASAP7_75t_R TAP_1 ();
 TAPCELL_ASAP7_75t_R TAP_2 ();
endmodule
