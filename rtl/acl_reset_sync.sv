module acl_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic stage1_n;
  logic stage2;
  logic stage3;
  logic stage4;

  // asynchronous stages
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .QN     (stage1_n),
    .D      (1'b1),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .CLK    (clk)
  );

  // the reset goes to SETN here, which drives QN low, so the second
  // inversion cancels the first and no inverter sits between the stages
  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .QN     (stage2),
    .D      (stage1_n),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .CLK    (clk)
  );

  // synchronous assertion
  always_ff @(posedge clk) begin
    stage3 <= stage2;
    stage4 <= stage3;
  end

  // scan bypass
  assign rst_n_sync = scan_mode ? rst_n : stage4;

endmodule
