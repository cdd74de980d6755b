module unscanned_case (a,
    b,
    clk,
    y);
 input a;
 input b;
 input clk;
 output y;

 wire w0;
 wire w1;
 wire q;

 NAND2x1_ASAP7_75t_R n0 (.A(a),
    .B(b),
    .Y(w0));
 INVx1_ASAP7_75t_R i0 (.A(w0),
    .Y(w1));
 DFFHQNx1_ASAP7_75t_R f0 (.CLK(clk),
    .D(w1),
    .QN(q));
 NOR2x1_ASAP7_75t_R n1 (.A(q),
    .B(a),
    .Y(y));
endmodule
