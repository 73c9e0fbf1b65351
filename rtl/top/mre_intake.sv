// Descriptor intake at the north pins. Descriptors and link updates are
// registered straight off the pins, then a descriptor either goes onto the
// spine, taking a credit from every slice, or is dropped for its group number.
// A table token takes the spine when no descriptor does, and fab_ready is only
// raised when the credit left after the next edge covers the transfer that the
// current fab_ready still allows, so an accepted descriptor never waits.
module mre_intake
  import mre_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_rst,
  input  logic                 scan_en,

  input  logic                 fab_valid,
  input  logic [DESC_BITS-1:0] fab_desc,
  output logic                 fab_ready,

  input  logic                 lnk_valid,
  input  logic [7:0]           lnk_lag,
  input  logic                 lnk_down,
  output logic                 link_valid,
  output logic [7:0]           link_lag,
  output logic                 link_down,

  input  logic                 token_pending,
  input  logic                 token_taken,
  input  logic [24:0]          token_command,
  output logic                 token_sent,

  input  logic [SLICES-1:0]    credit_return,

  output logic                 send_valid,
  output logic                 send_token,
  output logic [DESC_BITS-1:0] send_data,

  output logic [31:0]          desc_count,
  output logic [31:0]          drop_count,
  output logic                 tables_ready
);

  logic                       pin_valid;
  logic                       pin_ready;
  logic [DESC_BITS-1:0]       pin_desc;
  logic                       accepted;
  logic                       in_table;
  logic                       desc_send;
  logic                       dropped;
  logic [SLICES-1:0][3:0]     credit;
  logic [SLICES-1:0][3:0]     credit_next;
  logic [SLICES-1:0]          credit_some;
  logic [SLICES-1:0]          credit_room;
  logic [SLICES-1:0]          credit_seen;
  logic [3:0]                 credit_need;
  logic                       ready_next;
  logic                       desc_count_clk;
  logic                       drop_count_clk;

  // Pin registers
  always_ff @(posedge clk) begin
    pin_valid <= fab_valid;
    pin_ready <= fab_ready;
    pin_desc <= fab_desc;
    link_valid <= lnk_valid;
    link_lag <= lnk_lag;
    link_down <= lnk_down;
  end

  // Send or drop
  assign accepted = pin_valid && pin_ready;
  assign in_table = (pin_desc[GROUP_LSB+10 +: 6] == 6'd0);
  assign desc_send = accepted && in_table;
  assign dropped = accepted && !in_table;

  assign token_sent = token_pending && !desc_send && (&credit_some);
  assign send_valid = desc_send || token_sent;
  assign send_token = token_sent;
  assign send_data = token_sent ? {{(DESC_BITS-25){1'b0}}, token_command} : pin_desc;

  // Credits
  assign credit_need = fab_ready ? 4'd2 : 4'd1;

  for (genvar s = 0; s < SLICES; s++) begin : g_credit
    assign credit_some[s] = (credit[s] != 4'd0);
    assign credit_next[s] = credit[s] - {3'd0, send_valid} + {3'd0, credit_return[s]};
    assign credit_room[s] = (credit_next[s] >= credit_need);
  end

  // A token that is pending or being taken keeps fab_ready low, so that it
  // enters the spine behind every descriptor accepted before it.
  assign ready_next = (&credit_room) && !token_pending && !token_taken;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      credit <= '0;
      credit_seen <= '0;
      fab_ready <= 1'b0;
    end else begin
      credit <= credit_next;
      credit_seen <= credit_seen | credit_return;
      fab_ready <= ready_next;
    end
  end

  // Every slice returns its first credits once its group-table clear is done
  assign tables_ready = &credit_seen;

  // Counters
  mre_clock_gate u_desc_count_gate (
    .clk       (clk),
    .enable    (accepted || core_rst),
    .scan_en   (scan_en),
    .gated_clk (desc_count_clk)
  );

  always_ff @(posedge desc_count_clk) begin
    if (core_rst) begin
      desc_count <= '0;
    end else begin
      desc_count <= desc_count + 32'd1;
    end
  end

  mre_clock_gate u_drop_count_gate (
    .clk       (clk),
    .enable    (dropped || core_rst),
    .scan_en   (scan_en),
    .gated_clk (drop_count_clk)
  );

  always_ff @(posedge drop_count_clk) begin
    if (core_rst) begin
      drop_count <= '0;
    end else begin
      drop_count <= drop_count + 32'd1;
    end
  end

endmodule
