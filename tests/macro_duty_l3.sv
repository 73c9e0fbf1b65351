// Clock gate duty of each slice's SRAM macros over a run, three lanes

module mre_macro_duty_l3
  import mre_pkg::*;
(
  input logic       clk,
  input logic       rst,
  input logic [2:0] slice_id,
  input logic [9:0] gate_enable,
  input logic [9:0] macro_clk
);

  localparam int MACROS = 10;

  // Macro order of the enable and clock vectors
  localparam string NAMES [MACROS] = '{"list_even", "list_odd", "group_low", "group_high",
                                       "lane0_member", "lane0_df", "lane1_member", "lane1_df",
                                       "lane2_member", "lane2_df"};

  // Open duty bounds in percent of the run's cycles: twice the planned duty of the macro's ce_in, and at
  // least 2. The workload is revision D's with the long-list windows after it, which add about a tenth
  // to the list and group reads, so those macros keep the planned duties of revision C's workload
  // activity in run r05 (list 8.9, group low 9.3, group high 0.7). The lane macros serve the
  // same LAG entries, spread over three lanes instead of two. Lanes 0 and 1 read in 0.4 and 1.1% of the
  // cycles at two lanes, so a lane at three reads in about two thirds of that (0.3 and 0.7, 0.5 on
  // average), and twice the largest is 1.5, under the floor. The floor of 2 stays, because this
  // simulator draws other random traffic and the table set-up writes weigh on the small duties.
  localparam real BOUNDS [MACROS] = '{17.8, 17.8, 18.6, 2.0, 2.0, 2.0, 2.0, 2.0, 2.0, 2.0};

  longint cycles = 0;
  longint open_cycles [MACROS] = '{default: 0};
  longint unknown_cycles [MACROS] = '{default: 0};
  longint macro_edges [MACROS] = '{default: 0};

  initial begin
    if (LANES != 3)
      $fatal(1, "macro duty: the bounds are set for 3 lanes, the design has %0d", LANES);
  end

  // Enables as each gate latches them for the coming edge
  always @(posedge clk) begin
    cycles++;
    for (int m = 0; m < MACROS; m++) begin
      if (gate_enable[m] === 1'b1)
        open_cycles[m]++;
      else if (gate_enable[m] !== 1'b0 && rst === 1'b0)
        unknown_cycles[m]++;
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_edge
    always @(posedge macro_clk[m])
      if (macro_clk[m] === 1'b1)
        macro_edges[m]++;
  end

  // Duty and verdict at the end of the run
  final begin
    real duty;
    if (cycles == 0)
      $error("macro duty: slice %0d saw no clock cycle", slice_id);
    for (int m = 0; m < MACROS; m++) begin
      duty = (cycles == 0) ? 100.0 : 100.0 * real'(open_cycles[m]) / real'(cycles);
      $display("macro duty: slice %0d %s open %0d of %0d cycles, %0.2f%% (bound %0.1f%%)",
               slice_id, NAMES[m], open_cycles[m], cycles, duty, BOUNDS[m]);
      if (duty > BOUNDS[m])
        $error("macro duty over bound: slice %0d %s open in %0.2f%% of cycles, bound %0.1f%%",
               slice_id, NAMES[m], duty, BOUNDS[m]);
      if (unknown_cycles[m] != 0)
        $error("macro duty: slice %0d %s gate enable unknown in %0d cycles out of reset",
               slice_id, NAMES[m], unknown_cycles[m]);
      if (macro_edges[m] != open_cycles[m])
        $error("macro duty: slice %0d %s clock pin rose %0d times in %0d open cycles",
               slice_id, NAMES[m], macro_edges[m], open_cycles[m]);
    end
  end

endmodule

bind mre_slice mre_macro_duty_l3 u_macro_duty (
  .clk         (clk),
  .rst         (rst_q),
  .slice_id    (slice_id),
  .gate_enable ({g_lane[2].u_lane.u_df.u_clock_gate.enable,
                 g_lane[2].u_lane.u_member.u_clock_gate.enable,
                 g_lane[1].u_lane.u_df.u_clock_gate.enable,
                 g_lane[1].u_lane.u_member.u_clock_gate.enable,
                 g_lane[0].u_lane.u_df.u_clock_gate.enable,
                 g_lane[0].u_lane.u_member.u_clock_gate.enable,
                 u_walker.u_group_high.u_clock_gate.enable,
                 u_walker.u_group_low.u_clock_gate.enable,
                 u_walker.u_list_odd.u_clock_gate.enable,
                 u_walker.u_list_even.u_clock_gate.enable}),
  .macro_clk   ({g_lane[2].u_lane.u_df.macro_clk,
                 g_lane[2].u_lane.u_member.macro_clk,
                 g_lane[1].u_lane.u_df.macro_clk,
                 g_lane[1].u_lane.u_member.macro_clk,
                 g_lane[0].u_lane.u_df.macro_clk,
                 g_lane[0].u_lane.u_member.macro_clk,
                 u_walker.u_group_high.macro_clk,
                 u_walker.u_group_low.macro_clk,
                 u_walker.u_list_odd.macro_clk,
                 u_walker.u_list_even.macro_clk})
);
