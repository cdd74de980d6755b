module acl_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first_n;

  // each stage inverts, so the second stage's QN is the synchronized d
  DFFHQNx1_ASAP7_75t_R u_stage1 (
    .QN  (first_n),
    .D   (d),
    .CLK (clk)
  );

  DFFHQNx1_ASAP7_75t_R u_stage2 (
    .QN  (q),
    .D   (first_n),
    .CLK (clk)
  );

endmodule
