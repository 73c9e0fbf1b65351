// Mosbach-MRE top level. The intake takes one descriptor a cycle from the
// fabric and broadcasts it, with table tokens and link updates, over a spine
// registered once in each half to the eight slices. The register port crosses
// from reg_clk into the core, where top registers and the table command engine
// are decoded and slice registers are reached over a credit-free control field.
module mre_top
  import mre_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic                            fab_valid,
  input  logic [DESC_BITS-1:0]            fab_desc,
  output logic                            fab_ready,

  input  logic                            lnk_valid,
  input  logic [7:0]                      lnk_lag,
  input  logic                            lnk_down,

  output logic [COPY_PORTS-1:0]           cpy_valid,
  output logic [COPY_PORTS*COPY_BITS-1:0] cpy_data,
  input  logic [COPY_PORTS-1:0]           cpy_ready,

  input  logic                            reg_clk,
  input  logic                            reg_rst_n,
  input  logic                            reg_req,
  input  logic                            reg_wr,
  input  logic [15:0]                     reg_addr,
  input  logic [31:0]                     reg_wdata,
  output logic                            reg_ack,
  output logic [31:0]                     reg_rdata,

  input  logic                            scan_en,
  input  logic                            test_mode,
  input  logic [2*SLICES+1:0]             scan_in,
  output logic [2*SLICES+1:0]             scan_out
);

  localparam int HALF = SLICES / 2;

  logic                            core_rst;
  logic                            reg_rst;

  logic                            link_valid;
  logic [7:0]                      link_lag;
  logic                            link_down;
  logic                            send_valid;
  logic                            send_token;
  logic [DESC_BITS-1:0]            send_data;
  logic [31:0]                     desc_count;
  logic [31:0]                     drop_count;
  logic                            tables_ready;

  logic                            request;
  logic                            request_tag;
  logic                            hold_write;
  logic [15:0]                     hold_addr;
  logic [31:0]                     hold_wdata;
  logic                            answer;
  logic                            answer_tag;
  logic [31:0]                     answer_data;

  logic                            table_busy;
  logic [24:0]                     table_command;
  logic [11:0]                     table_status;
  logic                            stage_write;
  logic [1:0]                      stage_index;
  logic                            command_write;
  logic [24:0]                     command_data;
  logic                            status_write;
  logic                            token_pending;
  logic                            token_taken;
  logic                            token_sent;

  logic [SLICES-1:0]               issue_valid;
  logic                            issue_write;
  logic [7:0]                      issue_addr;
  logic [31:0]                     issue_wdata;
  logic [SLICES-1:0]               issue_select;

  logic [1:0]                      half_spn_valid;
  logic [1:0]                      half_spn_token;
  logic [1:0][DESC_BITS-1:0]       half_spn_data;
  logic [1:0]                      half_lst_valid;
  logic [1:0][7:0]                 half_lst_lag;
  logic [1:0]                      half_lst_down;
  logic [1:0]                      half_rst;
  logic [1:0]                      half_ctl_write;
  logic [1:0][7:0]                 half_ctl_addr;
  logic [1:0][31:0]                half_ctl_wdata;
  logic [1:0][31:0]                half_reply_data;

  logic [SLICES-1:0]               slice_ctl_valid;
  logic [SLICES-1:0]               slice_ctl_rvalid;
  logic [SLICES-1:0][31:0]         slice_ctl_rdata;
  logic [SLICES-1:0]               slice_crd_return;
  logic [SLICES-1:0]               slice_tok_done;
  logic [SLICES-1:0]               reply_valid;
  logic [SLICES-1:0]               credit_return;
  logic [SLICES-1:0]               token_done;

  // Resets
  mre_reset_ctrl u_reset_ctrl (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .test_mode (test_mode),
    .core_rst  (core_rst),
    .reg_rst   (reg_rst)
  );

  // Intake
  mre_intake u_intake (
    .clk           (clk),
    .core_rst      (core_rst),
    .scan_en       (scan_en),
    .fab_valid     (fab_valid),
    .fab_desc      (fab_desc),
    .fab_ready     (fab_ready),
    .lnk_valid     (lnk_valid),
    .lnk_lag       (lnk_lag),
    .lnk_down      (lnk_down),
    .link_valid    (link_valid),
    .link_lag      (link_lag),
    .link_down     (link_down),
    .token_pending (token_pending),
    .token_taken   (token_taken),
    .token_command (table_command),
    .token_sent    (token_sent),
    .credit_return (credit_return),
    .send_valid    (send_valid),
    .send_token    (send_token),
    .send_data     (send_data),
    .desc_count    (desc_count),
    .drop_count    (drop_count),
    .tables_ready  (tables_ready)
  );

  // Register port
  mre_reg_port u_reg_port (
    .reg_clk     (reg_clk),
    .reg_rst     (reg_rst),
    .reg_req     (reg_req),
    .reg_wr      (reg_wr),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .request     (request),
    .request_tag (request_tag),
    .hold_write  (hold_write),
    .hold_addr   (hold_addr),
    .hold_wdata  (hold_wdata),
    .core_rst    (core_rst),
    .answer      (answer),
    .answer_tag  (answer_tag),
    .answer_data (answer_data)
  );

  mre_reg_core u_reg_core (
    .clk             (clk),
    .core_rst        (core_rst),
    .scan_en         (scan_en),
    .reg_rst         (reg_rst),
    .request         (request),
    .request_tag     (request_tag),
    .hold_write      (hold_write),
    .hold_addr       (hold_addr),
    .hold_wdata      (hold_wdata),
    .answer          (answer),
    .answer_tag      (answer_tag),
    .answer_data     (answer_data),
    .desc_count      (desc_count),
    .drop_count      (drop_count),
    .tables_ready    (tables_ready),
    .table_busy      (table_busy),
    .table_command   (table_command),
    .table_status    (table_status),
    .stage_write     (stage_write),
    .stage_index     (stage_index),
    .command_write   (command_write),
    .command_data    (command_data),
    .status_write    (status_write),
    .issue_valid     (issue_valid),
    .issue_write     (issue_write),
    .issue_addr      (issue_addr),
    .issue_wdata     (issue_wdata),
    .issue_select    (issue_select),
    .reply_valid     (reply_valid),
    .reply_data_low  (half_reply_data[0]),
    .reply_data_high (half_reply_data[1])
  );

  // Table commands
  mre_table_cmd u_table_cmd (
    .clk           (clk),
    .core_rst      (core_rst),
    .stage_write   (stage_write),
    .stage_index   (stage_index),
    .command_write (command_write),
    .command_data  (command_data),
    .status_write  (status_write),
    .busy          (table_busy),
    .command       (table_command),
    .status        (table_status),
    .token_pending (token_pending),
    .token_taken   (token_taken),
    .token_sent    (token_sent),
    .token_done    (token_done)
  );

  // Spine, one register bank at the middle of each half
  for (genvar h = 0; h < 2; h++) begin : g_half
    mre_spine u_spine (
      .clk           (clk),
      .core_rst      (core_rst),
      .scan_en       (scan_en),
      .send_valid    (send_valid),
      .send_token    (send_token),
      .send_data     (send_data),
      .spn_valid     (half_spn_valid[h]),
      .spn_token     (half_spn_token[h]),
      .spn_data      (half_spn_data[h]),
      .link_valid    (link_valid),
      .link_lag      (link_lag),
      .link_down     (link_down),
      .lst_valid     (half_lst_valid[h]),
      .lst_lag       (half_lst_lag[h]),
      .lst_down      (half_lst_down[h]),
      .slice_rst     (half_rst[h]),
      .issue_valid   (issue_valid[h*HALF +: HALF]),
      .issue_write   (issue_write),
      .issue_addr    (issue_addr),
      .issue_wdata   (issue_wdata),
      .issue_select  (issue_select[h*HALF +: HALF]),
      .ctl_valid     (slice_ctl_valid[h*HALF +: HALF]),
      .ctl_write     (half_ctl_write[h]),
      .ctl_addr      (half_ctl_addr[h]),
      .ctl_wdata     (half_ctl_wdata[h]),
      .ctl_rvalid    (slice_ctl_rvalid[h*HALF +: HALF]),
      .ctl_rdata     (slice_ctl_rdata[h*HALF +: HALF]),
      .answer_valid  (reply_valid[h*HALF +: HALF]),
      .answer_data   (half_reply_data[h]),
      .crd_return    (slice_crd_return[h*HALF +: HALF]),
      .tok_done      (slice_tok_done[h*HALF +: HALF]),
      .credit_return (credit_return[h*HALF +: HALF]),
      .token_done    (token_done[h*HALF +: HALF])
    );
  end

  // Top chains are stitched after placement
  assign scan_out[1:0] = 2'b00;

  // Slices
  mre_slice u_slice_0 (
    .clk        (clk),
    .rst        (half_rst[0]),
    .slice_id   (3'd0),
    .spn_valid  (half_spn_valid[0]),
    .spn_token  (half_spn_token[0]),
    .spn_data   (half_spn_data[0]),
    .crd_return (slice_crd_return[0]),
    .tok_done   (slice_tok_done[0]),
    .lst_valid  (half_lst_valid[0]),
    .lst_lag    (half_lst_lag[0]),
    .lst_down   (half_lst_down[0]),
    .ctl_valid  (slice_ctl_valid[0]),
    .ctl_write  (half_ctl_write[0]),
    .ctl_addr   (half_ctl_addr[0]),
    .ctl_wdata  (half_ctl_wdata[0]),
    .ctl_rvalid (slice_ctl_rvalid[0]),
    .ctl_rdata  (slice_ctl_rdata[0]),
    .cpy_valid  (cpy_valid[0*LANES +: LANES]),
    .cpy_data   (cpy_data[0*LANES*COPY_BITS +: LANES*COPY_BITS]),
    .cpy_ready  (cpy_ready[0*LANES +: LANES]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[2+2*0 +: 2]),
    .scan_out   (scan_out[2+2*0 +: 2])
  );

  mre_slice u_slice_1 (
    .clk        (clk),
    .rst        (half_rst[0]),
    .slice_id   (3'd1),
    .spn_valid  (half_spn_valid[0]),
    .spn_token  (half_spn_token[0]),
    .spn_data   (half_spn_data[0]),
    .crd_return (slice_crd_return[1]),
    .tok_done   (slice_tok_done[1]),
    .lst_valid  (half_lst_valid[0]),
    .lst_lag    (half_lst_lag[0]),
    .lst_down   (half_lst_down[0]),
    .ctl_valid  (slice_ctl_valid[1]),
    .ctl_write  (half_ctl_write[0]),
    .ctl_addr   (half_ctl_addr[0]),
    .ctl_wdata  (half_ctl_wdata[0]),
    .ctl_rvalid (slice_ctl_rvalid[1]),
    .ctl_rdata  (slice_ctl_rdata[1]),
    .cpy_valid  (cpy_valid[1*LANES +: LANES]),
    .cpy_data   (cpy_data[1*LANES*COPY_BITS +: LANES*COPY_BITS]),
    .cpy_ready  (cpy_ready[1*LANES +: LANES]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[2+2*1 +: 2]),
    .scan_out   (scan_out[2+2*1 +: 2])
  );

  mre_slice u_slice_2 (
    .clk        (clk),
    .rst        (half_rst[0]),
    .slice_id   (3'd2),
    .spn_valid  (half_spn_valid[0]),
    .spn_token  (half_spn_token[0]),
    .spn_data   (half_spn_data[0]),
    .crd_return (slice_crd_return[2]),
    .tok_done   (slice_tok_done[2]),
    .lst_valid  (half_lst_valid[0]),
    .lst_lag    (half_lst_lag[0]),
    .lst_down   (half_lst_down[0]),
    .ctl_valid  (slice_ctl_valid[2]),
    .ctl_write  (half_ctl_write[0]),
    .ctl_addr   (half_ctl_addr[0]),
    .ctl_wdata  (half_ctl_wdata[0]),
    .ctl_rvalid (slice_ctl_rvalid[2]),
    .ctl_rdata  (slice_ctl_rdata[2]),
    .cpy_valid  (cpy_valid[2*LANES +: LANES]),
    .cpy_data   (cpy_data[2*LANES*COPY_BITS +: LANES*COPY_BITS]),
    .cpy_ready  (cpy_ready[2*LANES +: LANES]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[2+2*2 +: 2]),
    .scan_out   (scan_out[2+2*2 +: 2])
  );

  mre_slice u_slice_3 (
    .clk        (clk),
    .rst        (half_rst[0]),
    .slice_id   (3'd3),
    .spn_valid  (half_spn_valid[0]),
    .spn_token  (half_spn_token[0]),
    .spn_data   (half_spn_data[0]),
    .crd_return (slice_crd_return[3]),
    .tok_done   (slice_tok_done[3]),
    .lst_valid  (half_lst_valid[0]),
    .lst_lag    (half_lst_lag[0]),
    .lst_down   (half_lst_down[0]),
    .ctl_valid  (slice_ctl_valid[3]),
    .ctl_write  (half_ctl_write[0]),
    .ctl_addr   (half_ctl_addr[0]),
    .ctl_wdata  (half_ctl_wdata[0]),
    .ctl_rvalid (slice_ctl_rvalid[3]),
    .ctl_rdata  (slice_ctl_rdata[3]),
    .cpy_valid  (cpy_valid[3*LANES +: LANES]),
    .cpy_data   (cpy_data[3*LANES*COPY_BITS +: LANES*COPY_BITS]),
    .cpy_ready  (cpy_ready[3*LANES +: LANES]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[2+2*3 +: 2]),
    .scan_out   (scan_out[2+2*3 +: 2])
  );

  mre_slice u_slice_4 (
    .clk        (clk),
    .rst        (half_rst[1]),
    .slice_id   (3'd4),
    .spn_valid  (half_spn_valid[1]),
    .spn_token  (half_spn_token[1]),
    .spn_data   (half_spn_data[1]),
    .crd_return (slice_crd_return[4]),
    .tok_done   (slice_tok_done[4]),
    .lst_valid  (half_lst_valid[1]),
    .lst_lag    (half_lst_lag[1]),
    .lst_down   (half_lst_down[1]),
    .ctl_valid  (slice_ctl_valid[4]),
    .ctl_write  (half_ctl_write[1]),
    .ctl_addr   (half_ctl_addr[1]),
    .ctl_wdata  (half_ctl_wdata[1]),
    .ctl_rvalid (slice_ctl_rvalid[4]),
    .ctl_rdata  (slice_ctl_rdata[4]),
    .cpy_valid  (cpy_valid[4*LANES +: LANES]),
    .cpy_data   (cpy_data[4*LANES*COPY_BITS +: LANES*COPY_BITS]),
    .cpy_ready  (cpy_ready[4*LANES +: LANES]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[2+2*4 +: 2]),
    .scan_out   (scan_out[2+2*4 +: 2])
  );

  mre_slice u_slice_5 (
    .clk        (clk),
    .rst        (half_rst[1]),
    .slice_id   (3'd5),
    .spn_valid  (half_spn_valid[1]),
    .spn_token  (half_spn_token[1]),
    .spn_data   (half_spn_data[1]),
    .crd_return (slice_crd_return[5]),
    .tok_done   (slice_tok_done[5]),
    .lst_valid  (half_lst_valid[1]),
    .lst_lag    (half_lst_lag[1]),
    .lst_down   (half_lst_down[1]),
    .ctl_valid  (slice_ctl_valid[5]),
    .ctl_write  (half_ctl_write[1]),
    .ctl_addr   (half_ctl_addr[1]),
    .ctl_wdata  (half_ctl_wdata[1]),
    .ctl_rvalid (slice_ctl_rvalid[5]),
    .ctl_rdata  (slice_ctl_rdata[5]),
    .cpy_valid  (cpy_valid[5*LANES +: LANES]),
    .cpy_data   (cpy_data[5*LANES*COPY_BITS +: LANES*COPY_BITS]),
    .cpy_ready  (cpy_ready[5*LANES +: LANES]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[2+2*5 +: 2]),
    .scan_out   (scan_out[2+2*5 +: 2])
  );

  mre_slice u_slice_6 (
    .clk        (clk),
    .rst        (half_rst[1]),
    .slice_id   (3'd6),
    .spn_valid  (half_spn_valid[1]),
    .spn_token  (half_spn_token[1]),
    .spn_data   (half_spn_data[1]),
    .crd_return (slice_crd_return[6]),
    .tok_done   (slice_tok_done[6]),
    .lst_valid  (half_lst_valid[1]),
    .lst_lag    (half_lst_lag[1]),
    .lst_down   (half_lst_down[1]),
    .ctl_valid  (slice_ctl_valid[6]),
    .ctl_write  (half_ctl_write[1]),
    .ctl_addr   (half_ctl_addr[1]),
    .ctl_wdata  (half_ctl_wdata[1]),
    .ctl_rvalid (slice_ctl_rvalid[6]),
    .ctl_rdata  (slice_ctl_rdata[6]),
    .cpy_valid  (cpy_valid[6*LANES +: LANES]),
    .cpy_data   (cpy_data[6*LANES*COPY_BITS +: LANES*COPY_BITS]),
    .cpy_ready  (cpy_ready[6*LANES +: LANES]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[2+2*6 +: 2]),
    .scan_out   (scan_out[2+2*6 +: 2])
  );

  mre_slice u_slice_7 (
    .clk        (clk),
    .rst        (half_rst[1]),
    .slice_id   (3'd7),
    .spn_valid  (half_spn_valid[1]),
    .spn_token  (half_spn_token[1]),
    .spn_data   (half_spn_data[1]),
    .crd_return (slice_crd_return[7]),
    .tok_done   (slice_tok_done[7]),
    .lst_valid  (half_lst_valid[1]),
    .lst_lag    (half_lst_lag[1]),
    .lst_down   (half_lst_down[1]),
    .ctl_valid  (slice_ctl_valid[7]),
    .ctl_write  (half_ctl_write[1]),
    .ctl_addr   (half_ctl_addr[1]),
    .ctl_wdata  (half_ctl_wdata[1]),
    .ctl_rvalid (slice_ctl_rvalid[7]),
    .ctl_rdata  (slice_ctl_rdata[7]),
    .cpy_valid  (cpy_valid[7*LANES +: LANES]),
    .cpy_data   (cpy_data[7*LANES*COPY_BITS +: LANES*COPY_BITS]),
    .cpy_ready  (cpy_ready[7*LANES +: LANES]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[2+2*7 +: 2]),
    .scan_out   (scan_out[2+2*7 +: 2])
  );

endmodule
