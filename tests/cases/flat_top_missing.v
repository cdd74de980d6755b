module flat_top (clk,
    a,
    z);
 input clk;
 input a;
 output z;

 wire launch_n;
 wire between;
 wire back;

 DFFHQNx1_ASAP7_75t_R launch (.QN(launch_n),
    .CLK(clk),
    .D(a));
 flat_block u_block0 (.clk(clk),
    .din(launch_n),
    .dout(between));
 DFFHQNx1_ASAP7_75t_R capture (.QN(z),
    .CLK(clk),
    .D(back));
 TAPCELL_ASAP7_75t_R TAP_0 ();
endmodule
