module block_top (clk,
    data_in,
    data_out);
 input clk;
 input data_in;
 output data_out;

 block_slice u_slice0 (.clk(clk),
    .d(data_in),
    .q(data_out));
endmodule

module block_chip (clk);
 input clk;

 block_top u_top (.clk(clk));
endmodule
