// Spine registers for one half of the block, placed at the middle of the half.
// Every field that passes between the north strip and the four slices of the
// half is registered here once, so that all eight slices see the descriptor
// stream, link updates and core reset at the same depth.
module mre_spine
  import mre_pkg::*;
#(
  parameter int SLICES_HALF = SLICES / 2
) (
  input  logic                              clk,
  input  logic                              core_rst,
  input  logic                              scan_en,

  input  logic                              send_valid,
  input  logic                              send_token,
  input  logic [DESC_BITS-1:0]              send_data,
  output logic                              spn_valid,
  output logic                              spn_token,
  output logic [DESC_BITS-1:0]              spn_data,

  input  logic                              link_valid,
  input  logic [7:0]                        link_lag,
  input  logic                              link_down,
  output logic                              lst_valid,
  output logic [7:0]                        lst_lag,
  output logic                              lst_down,

  output logic                              slice_rst,

  input  logic [SLICES_HALF-1:0]            issue_valid,
  input  logic                              issue_write,
  input  logic [7:0]                        issue_addr,
  input  logic [31:0]                       issue_wdata,
  input  logic [SLICES_HALF-1:0]            issue_select,
  output logic [SLICES_HALF-1:0]            ctl_valid,
  output logic                              ctl_write,
  output logic [7:0]                        ctl_addr,
  output logic [31:0]                       ctl_wdata,

  input  logic [SLICES_HALF-1:0]            ctl_rvalid,
  input  logic [SLICES_HALF-1:0][31:0]      ctl_rdata,
  output logic [SLICES_HALF-1:0]            answer_valid,
  output logic [31:0]                       answer_data,

  input  logic [SLICES_HALF-1:0]            crd_return,
  input  logic [SLICES_HALF-1:0]            tok_done,
  output logic [SLICES_HALF-1:0]            credit_return,
  output logic [SLICES_HALF-1:0]            token_done
);

  logic                 spine_clk;
  logic                 control_clk;
  logic [31:0]          answer_next;

  // Valid bits and reset
  always_ff @(posedge clk) begin
    if (core_rst) begin
      spn_valid <= 1'b0;
      lst_valid <= 1'b0;
      ctl_valid <= '0;
      answer_valid <= '0;
      credit_return <= '0;
      token_done <= '0;
    end else begin
      spn_valid <= send_valid;
      lst_valid <= link_valid;
      ctl_valid <= issue_valid;
      answer_valid <= ctl_rvalid;
      credit_return <= crd_return;
      token_done <= tok_done;
    end
  end

  always_ff @(posedge clk) begin
    slice_rst <= core_rst;
  end

  // Descriptor and token payload
  mre_clock_gate u_spine_gate (
    .clk       (clk),
    .enable    (send_valid),
    .scan_en   (scan_en),
    .gated_clk (spine_clk)
  );

  always_ff @(posedge spine_clk) begin
    spn_token <= send_token;
    spn_data <= send_data;
  end

  // Link update payload
  always_ff @(posedge clk) begin
    lst_lag <= link_lag;
    lst_down <= link_down;
  end

  // Control access payload
  mre_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (|issue_valid),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    ctl_write <= issue_write;
    ctl_addr <= issue_addr;
    ctl_wdata <= issue_wdata;
  end

  // Read data of the selected slice
  always_comb begin
    answer_next = '0;
    for (int s = 0; s < SLICES_HALF; s++) begin
      if (ctl_rvalid[s] && issue_select[s]) begin
        answer_next = answer_next | ctl_rdata[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    answer_data <= answer_next;
  end

endmodule
