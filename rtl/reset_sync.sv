// Reset synchronizer: asserts at once, releases after two edges of clk.
// The second stage sets asynchronously so that no inverter sits between the stages.
module reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  logic stage1_qn;

  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (arst_n),
    .SETN   (1'b1),
    .QN     (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage2 (
    .CLK    (clk),
    .D      (stage1_qn),
    .RESETN (1'b1),
    .SETN   (arst_n),
    .QN     (rst_n)
  );

endmodule
