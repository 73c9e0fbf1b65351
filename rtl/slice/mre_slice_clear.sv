// Start-up sequence after reset: clear the group tables, then return the credits
//
// A count runs through the 256 group-table rows with a write of zero to both
// group macros, then through eight cycles that each return one credit. The
// walker takes no entry before the count ends, so a start-up credit never
// falls in the same cycle as a credit for a taken entry.
module mre_slice_clear (
  input  logic       clk,
  input  logic       rst,
  output logic       clearing,
  output logic [7:0] clear_row,
  output logic       clear_done,
  output logic       start_credit,
  output logic       running
);

  logic [8:0] step;

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= '0;
    end else if (!running) begin
      step <= step + 9'd1;
    end
  end

  // 0-255 clear, 256-263 credits, 264 running
  assign clearing = !step[8];
  assign clear_row = step[7:0];
  assign clear_done = step[8];
  assign start_credit = step[8] && !step[3];
  assign running = step[8] && step[3];

endmodule
