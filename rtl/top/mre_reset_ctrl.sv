// Core and register-port resets, each synchronized in its own domain
module mre_reset_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic test_mode,
  output logic core_rst,
  output logic reg_rst
);

  logic core_sync_n;
  logic core_source_n;
  logic core_stage;
  logic reg_sync_n;
  logic reg_source_n;
  logic reg_stage;

  // Core reset
  mre_reset_sync u_core_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (core_sync_n)
  );

  // In test mode the pin drives the reset, so that the tester controls it
  assign core_source_n = test_mode ? rst_n : core_sync_n;

  // The synchronizer asserts asynchronously. Two plain flops retime that edge
  // before it reaches any synchronous reset or fab_ready.
  always_ff @(posedge clk) begin
    core_stage <= ~core_source_n;
    core_rst <= core_stage;
  end

  // Register-port reset
  mre_reset_sync u_reg_sync (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .rst_n_sync (reg_sync_n)
  );

  assign reg_source_n = test_mode ? reg_rst_n : reg_sync_n;

  always_ff @(posedge reg_clk) begin
    reg_stage <= ~reg_source_n;
    reg_rst <= reg_stage;
  end

endmodule
