module memory_case (clk_core,
    scan_en,
    enable,
    data,
    q);
 input clk_core;
 input scan_en;
 input enable;
 input data;
 output q;

 wire between;
 wire held;

 BUFx2_ASAP7_75t_R hold1 (.A(data),
    .Y(between));
 BUFx2_ASAP7_75t_R u_drive (.A(between),
    .Y(held));
 fakeram7_2048x39 u_memory (.rd_out(),
    .addr_in({held,
    held,
    held,
    held,
    held,
    held,
    held,
    held,
    held,
    held,
    held}),
    .we_in(held),
    .wd_in({held,
    held,
    held,
    held,
    held,
    held,
    held,
    held,
    held,
    held,
    held,
    held,
    held,
    held,
    held,
    held,
    held,
    held,
    held,
    held,
    held,
    held,
    held,
    held,
    held,
    held,
    held,
    held,
    held,
    held,
    held,
    held,
    held,
    held,
    held,
    held,
    held,
    held,
    held}),
    .clk(clk_core),
    .ce_in(held));
 DFFHQNx1_ASAP7_75t_R capture (.QN(q),
    .CLK(clk_core),
    .D(data));
endmodule
