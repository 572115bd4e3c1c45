// Reset synchronizer with asynchronous assertion and synchronous release.
module cfr_reset_sync (
  input  logic clk,
  input  logic rst_n,         // reset pin, active low
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1_qn;
  logic stage2_qn;

  // STAGES
  // Stage 1 is cleared by the pin and loads a one. Stage 2 is set by the pin and
  // loads QN of stage 1, so QN of stage 2 is low in reset and rises on the
  // second edge after release without an inverter between the stages.
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (stage1_qn),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (stage2_qn)
  );

  // TEST BYPASS
  assign rst_sync_n = test_mode ? rst_n : stage2_qn;

endmodule
