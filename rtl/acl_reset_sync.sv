module acl_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_sync,
  output logic rst_n_early
);

  logic stage1_n;
  logic stage2;
  logic stage3;
  logic stage4;
  logic stage5;
  logic early;
  logic scan_mode_n;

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
    stage5 <= stage4;
  end

  // The early view falls two edges before the domain reset and rises one
  // edge before it ends, so that logic on a related clock that samples it
  // has stopped before the reset takes effect and starts only after it.
  assign early = stage3 & stage4;

  // The scan bypass is built from kit cells, because synthesis otherwise
  // merges it into the logic behind it with a consensus term that lets the
  // raw pin reach the domain's registers in functional mode.
  INVx1_ASAP7_75t_R u_mode_n (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (scan_mode),
    .A2 (rst_n),
    .B1 (scan_mode_n),
    .B2 (stage5),
    .Y  (rst_n_sync)
  );

  AO22x1_ASAP7_75t_R u_bypass_early (
    .A1 (scan_mode),
    .A2 (rst_n),
    .B1 (scan_mode_n),
    .B2 (early),
    .Y  (rst_n_early)
  );

endmodule
