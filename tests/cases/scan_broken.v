module scan_case (clk,
    rst_n,
    scan_en,
    d,
    q,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input d;
 output q;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire n0;
 wire n1;
 wire n2;
 wire n3;
 wire stage1_n;
 wire stage2;

 SDFHx1_ASAP7_75t_R f0 (.QN(n0),
    .CLK(clk),
    .D(d),
    .SE(scan_en),
    .SI(scan_in[0]));
 BUFx2_ASAP7_75t_R b0 (.A(n0),
    .Y(n1));
 SDFHx1_ASAP7_75t_SL f1 (.QN(n2),
    .CLK(clk),
    .D(n0),
    .SE(scan_en),
    .SI(d));
 SDFHx1_ASAP7_75t_R f2 (.QN(n3),
    .CLK(clk),
    .D(n2),
    .SE(scan_en),
    .SI(scan_in[1]));
 INVx1_ASAP7_75t_R i0 (.A(n3),
    .Y(scan_out[1]));
 DFFASRHQNx1_ASAP7_75t_R \u_reset.u_stage1  (.QN(stage1_n),
    .CLK(clk),
    .D(1'b1),
    .RESETN(rst_n),
    .SETN(1'b1));
 DFFASRHQNx1_ASAP7_75t_R \u_reset.u_stage2  (.QN(stage2),
    .CLK(clk),
    .D(stage1_n),
    .RESETN(1'b1),
    .SETN(rst_n));
 TAPCELL_ASAP7_75t_R TAP_0 ();
 assign scan_out[0] = n2;
 assign q = n3;
endmodule
