// Slice partition: one egress pipe's share of the replication engine
//
// Spine entries queue at the input and the walker reads each one's group
// entry and list, issuing LANES list entries a cycle to the copy lanes. The
// lanes resolve LAG entries and pass port entries, and the group FIFO sends
// the copies of each issue group out of the lane ports in issue order. Table
// tokens travel the same path and act on each table at its read stage.
module mre_slice
  import mre_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic [2:0]                 slice_id,

  // spine
  input  logic                       spn_valid,
  input  logic                       spn_token,
  input  logic [DESC_BITS-1:0]       spn_data,
  output logic                       crd_return,
  output logic                       tok_done,

  // link state
  input  logic                       lst_valid,
  input  logic [7:0]                 lst_lag,
  input  logic                       lst_down,

  // control access
  input  logic                       ctl_valid,
  input  logic                       ctl_write,
  input  logic [7:0]                 ctl_addr,
  input  logic [31:0]                ctl_wdata,
  output logic                       ctl_rvalid,
  output logic [31:0]                ctl_rdata,

  // copies
  output logic [LANES-1:0]           cpy_valid,
  output logic [LANES*COPY_BITS-1:0] cpy_data,
  input  logic [LANES-1:0]           cpy_ready,

  // scan
  input  logic                       scan_en,
  input  logic [1:0]                 scan_in,
  output logic [1:0]                 scan_out
);

  // Chains are stitched after placement
  assign scan_out = 2'b00;

  // Reset and slice number are registered at the pins, because both fan out
  // to most of the slice and the pins keep only 400 ps of the cycle
  logic       rst_q;
  logic [2:0] slice_id_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
    slice_id_q <= slice_id;
  end

  // Start-up sequence
  logic       clearing;
  logic [7:0] clear_row;
  logic       clear_done;
  logic       start_credit;
  logic       running;

  mre_slice_clear u_clear (
    .clk          (clk),
    .rst          (rst_q),
    .clearing     (clearing),
    .clear_row    (clear_row),
    .clear_done   (clear_done),
    .start_credit (start_credit),
    .running      (running)
  );

  // Input queue
  logic                 take;
  logic                 head_valid;
  logic                 head_token;
  logic [DESC_BITS-1:0] head_data;
  logic [3:0]           queue_occupancy;

  mre_slice_queue u_queue (
    .clk        (clk),
    .rst        (rst_q),
    .scan_en    (scan_en),
    .push       (spn_valid),
    .push_token (spn_token),
    .push_data  (spn_data),
    .pop        (take),
    .head_valid (head_valid),
    .head_token (head_token),
    .head_data  (head_data),
    .occupancy  (queue_occupancy)
  );

  // Registers
  logic         enable;
  logic         discard;
  logic         no_copy;
  logic [1:0]   sent;
  logic [1:0]   dropped;
  logic         rdown_write;
  logic [2:0]   rdown_word;
  logic [31:0]  rdown_write_data;
  logic [31:0]  rdown_read_data;
  logic         stage_load;
  logic [127:0] stage_load_data;
  logic [127:0] stage_words;

  mre_slice_regs u_regs (
    .clk              (clk),
    .rst              (rst_q),
    .scan_en          (scan_en),
    .ctl_valid        (ctl_valid),
    .ctl_write        (ctl_write),
    .ctl_addr         (ctl_addr),
    .ctl_wdata        (ctl_wdata),
    .ctl_rvalid       (ctl_rvalid),
    .ctl_rdata        (ctl_rdata),
    .enable           (enable),
    .discard          (discard),
    .clear_done       (clear_done),
    .queue_occupancy  (queue_occupancy),
    .no_copy          (no_copy),
    .taken            (take),
    .sent             (sent),
    .dropped          (dropped),
    .rdown_write      (rdown_write),
    .rdown_word       (rdown_word),
    .rdown_write_data (rdown_write_data),
    .rdown_read_data  (rdown_read_data),
    .stage_load       (stage_load),
    .stage_load_data  (stage_load_data),
    .stage_words      (stage_words)
  );

  // Remote-down vector
  logic [7:0]       lane_lag [LANES];
  logic [LANES-1:0] lane_down;

  mre_remote_down u_remote_down (
    .clk        (clk),
    .rst        (rst_q),
    .scan_en    (scan_en),
    .lst_valid  (lst_valid),
    .lst_lag    (lst_lag),
    .lst_down   (lst_down),
    .write      (rdown_write),
    .write_word (rdown_word),
    .write_data (rdown_write_data),
    .read_word  (rdown_word),
    .read_data  (rdown_read_data),
    .lane_lag   (lane_lag),
    .lane_down  (lane_down)
  );

  // Walker
  logic             room;
  logic             issue;
  logic [LANES-1:0] issue_lane_valid;
  logic [LANES-1:0] issue_lane_lag;
  logic [7:0]       issue_lane_payload [LANES];
  logic [39:0]      issue_handle;
  logic [31:0]      issue_hash;
  logic [7:0]       issue_source;
  logic             lane_token;
  logic             lane_write;
  logic             lane_table_df;
  logic [7:0]       lane_row;
  logic [LANES-1:0] lane_read;
  logic             walker_stage_load;
  logic [127:0]     walker_stage_data;
  logic             table_done;

  mre_walker u_walker (
    .clk                (clk),
    .rst                (rst_q),
    .scan_en            (scan_en),
    .slice_id           (slice_id_q),
    .enable             (enable),
    .clearing           (clearing),
    .clear_row          (clear_row),
    .running            (running),
    .head_valid         (head_valid),
    .head_token         (head_token),
    .head_data          (head_data),
    .take               (take),
    .stage_words        (stage_words),
    .stage_load         (walker_stage_load),
    .stage_load_data    (walker_stage_data),
    .table_done         (table_done),
    .room               (room),
    .issue              (issue),
    .issue_lane_valid   (issue_lane_valid),
    .issue_lane_lag     (issue_lane_lag),
    .issue_lane_payload (issue_lane_payload),
    .issue_handle       (issue_handle),
    .issue_hash         (issue_hash),
    .issue_source       (issue_source),
    .lane_token         (lane_token),
    .lane_write         (lane_write),
    .lane_table_df      (lane_table_df),
    .lane_row           (lane_row),
    .lane_read          (lane_read)
  );

  // Group fields beside the lanes
  logic [5:0]  bucket;
  logic [15:0] member_hash;
  logic        group_valid;
  logic [47:0] group_copy_fields;
  logic        lanes_busy;
  logic [2:0]  in_flight_next;

  mre_issue u_issue (
    .clk               (clk),
    .rst               (rst_q),
    .scan_en           (scan_en),
    .issue             (issue),
    .issue_has_entry   (issue_lane_valid != '0),
    .issue_handle      (issue_handle),
    .issue_hash        (issue_hash),
    .issue_source      (issue_source),
    .bucket            (bucket),
    .member_hash       (member_hash),
    .group_valid       (group_valid),
    .group_copy_fields (group_copy_fields),
    .lanes_busy        (lanes_busy),
    .in_flight_next    (in_flight_next)
  );

  // Copy lanes
  logic [LANES-1:0] copy_emit;
  logic [3:0]       copy_port [LANES];
  logic [LANES-1:0] lane_read_load;
  logic [127:0]     lane_read_data [LANES];

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    mre_copy_lane u_lane (
      .clk           (clk),
      .rst           (rst_q),
      .scan_en       (scan_en),
      .slice_id      (slice_id_q),
      .entry_valid   (issue_lane_valid[j]),
      .entry_lag     (issue_lane_lag[j]),
      .entry_payload (issue_lane_payload[j]),
      .lane_token    (lane_token),
      .lane_write    (lane_write),
      .lane_table_df (lane_table_df),
      .lane_row      (lane_row),
      .lane_read     (lane_read[j]),
      .stage_words   (stage_words),
      .bucket        (bucket),
      .member_hash   (member_hash),
      .lag           (lane_lag[j]),
      .lag_down      (lane_down[j]),
      .read_load     (lane_read_load[j]),
      .read_data     (lane_read_data[j]),
      .copy_emit     (copy_emit[j]),
      .copy_port     (copy_port[j])
    );
  end

  // Table reads into the staging words; one token is in flight at a time
  always_comb begin
    stage_load = walker_stage_load;
    stage_load_data = walker_stage_data;
    for (int j = 0; j < LANES; j++) begin
      if (lane_read_load[j]) begin
        stage_load = 1'b1;
        stage_load_data = lane_read_data[j];
      end
    end
  end

  // Group FIFO and copy ports
  logic fifo_empty;

  mre_group_fifo u_fifo (
    .clk               (clk),
    .rst               (rst_q),
    .scan_en           (scan_en),
    .discard           (discard),
    .group_valid       (group_valid),
    .group_copy_fields (group_copy_fields),
    .copy_emit         (copy_emit),
    .copy_port         (copy_port),
    .in_flight_next    (in_flight_next),
    .room              (room),
    .cpy_valid         (cpy_valid),
    .cpy_data          (cpy_data),
    .cpy_ready         (cpy_ready),
    .sent              (sent),
    .dropped           (dropped),
    .empty             (fifo_empty)
  );

  assign no_copy = fifo_empty && !lanes_busy;

  // Credits and token completion
  logic lane_token_done;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      crd_return <= 1'b0;
      tok_done <= 1'b0;
      lane_token_done <= 1'b0;
    end else begin
      crd_return <= start_credit || take;
      lane_token_done <= lane_token;
      tok_done <= table_done || lane_token_done;
    end
  end

endmodule
