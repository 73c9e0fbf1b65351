// Two-stage synchronizer for one bit
module mre_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1_n;

  // Both stages invert, so the output has the input's polarity
  DFFHQNx1_ASAP7_75t_R u_stage1 (.CLK(clk), .D(d), .QN(stage1_n));
  DFFHQNx1_ASAP7_75t_R u_stage2 (.CLK(clk), .D(stage1_n), .QN(q));

endmodule
