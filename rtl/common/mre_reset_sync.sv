// Reset synchronizer: asserts at once, releases on the second clock edge
module mre_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_sync
);

  logic stage1_n;

  // The first stage clears and the second sets, so both outputs are right with no inverter between
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (.CLK(clk), .D(1'b1), .RESETN(rst_n), .SETN(1'b1), .QN(stage1_n));
  DFFASRHQNx1_ASAP7_75t_R u_stage2 (.CLK(clk), .D(stage1_n), .RESETN(1'b1), .SETN(rst_n), .QN(rst_n_sync));

endmodule
