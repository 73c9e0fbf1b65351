// Remote-down vector with an updated flag for each LAG
//
// A link-state update sets or clears the bit of its LAG and marks the LAG as
// updated. A register write changes only the LAGs not yet updated, so a
// restore after reset never undoes a newer update, and an update wins over a
// write of the same LAG in the same cycle.
module mre_remote_down
  import mre_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // link state
  input  logic        lst_valid,
  input  logic [7:0]  lst_lag,
  input  logic        lst_down,

  // register access
  input  logic        write,
  input  logic [2:0]  write_word,
  input  logic [31:0] write_data,
  input  logic [2:0]  read_word,
  output logic [31:0] read_data,

  // lane lookup
  input  logic [7:0]  lane_lag [LANES],
  output logic [LANES-1:0] lane_down
);

  logic        update_valid;
  logic [7:0]  update_lag;
  logic        update_down;
  logic [31:0] down_word [8];

  // Link-state updates are registered at the slice boundary
  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
      update_lag <= '0;
      update_down <= 1'b0;
    end else begin
      update_valid <= lst_valid;
      update_lag <= lst_lag;
      update_down <= lst_down;
    end
  end

  for (genvar w = 0; w < 8; w++) begin : g_word
    logic        word_write;
    logic        word_update;
    logic        word_clk;
    logic [31:0] down_q;
    logic [31:0] updated_q;

    assign word_write = write && (write_word == 3'(w));
    assign word_update = update_valid && (update_lag[7:5] == 3'(w));

    mre_clock_gate u_gate (
      .clk       (clk),
      .enable    (word_write || word_update || rst),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (rst) begin
        down_q <= '0;
        updated_q <= '0;
      end else begin
        for (int b = 0; b < 32; b++) begin
          if (word_update && (update_lag[4:0] == 5'(b))) begin
            down_q[b] <= update_down;
            updated_q[b] <= 1'b1;
          end else if (word_write && !updated_q[b]) begin
            down_q[b] <= write_data[b];
          end
        end
      end
    end

    assign down_word[w] = down_q;
  end

  assign read_data = down_word[read_word];

  for (genvar j = 0; j < LANES; j++) begin : g_lookup
    logic [31:0] word;

    assign word = down_word[lane_lag[j][7:5]];
    assign lane_down[j] = word[lane_lag[j][4:0]];
  end

endmodule
