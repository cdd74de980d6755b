module flat_block (clk,
    din,
    dout);
 input clk;
 input din;
 output dout;

 wire first_n;
 wire middle;

 DFFHQNx1_ASAP7_75t_R first (.QN(first_n),
    .CLK(clk),
    .D(din));
 BUFx2_ASAP7_75t_R hop (.A(first_n),
    .Y(middle));
 DFFHQNx1_ASAP7_75t_R last (.QN(dout),
    .CLK(clk),
    .D(middle));
endmodule
