// Group FIFO and copy output registers
//
// Each issue group that has a copy takes one FIFO slot with a place for every
// lane. The head group moves into the output registers once every lane of the
// group there has sent or had nothing, in the cycle of the last transfer, and
// goes straight in when the FIFO is empty. With discard set the head group is
// dropped instead, while copies already offered wait for their transfer.
module mre_group_fifo
  import mre_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic                         discard,

  // group leaving the lanes
  input  logic                         group_valid,
  input  logic [47:0]                  group_copy_fields,
  input  logic [LANES-1:0]             copy_emit,
  input  logic [3:0]                   copy_port [LANES],
  input  logic [2:0]                   in_flight_next,
  output logic                         room,

  // copy ports
  output logic [LANES-1:0]             cpy_valid,
  output logic [LANES*COPY_BITS-1:0]   cpy_data,
  input  logic [LANES-1:0]             cpy_ready,

  // counts and status
  output logic [1:0]                   sent,
  output logic [1:0]                   dropped,
  output logic                         empty
);

  // Four groups can be in the lane stages, so a fifth slot lets issue run
  // every cycle while the outputs drain
  localparam int DEPTH = 5;

  // FIFO state
  logic [2:0]       head;
  logic [2:0]       tail;
  logic [2:0]       count;
  logic [LANES-1:0] slot_emit [DEPTH];
  logic [3:0]       slot_port [DEPTH][LANES];
  logic [47:0]      slot_fields [DEPTH];

  // Output registers
  logic [LANES-1:0] out_valid;

  // Flow
  logic             arrive;
  logic             advance;
  logic             bypass;
  logic             push;
  logic             pop;
  logic             load_out;
  logic [LANES-1:0] source_emit;
  logic [3:0]       source_port [LANES];
  logic [47:0]      source_fields;

  assign arrive = group_valid && (copy_emit != '0);
  assign advance = &(~out_valid | cpy_ready);
  assign bypass = (count == 3'd0) && advance && !discard;
  assign push = arrive && !bypass;
  assign pop = (count != 3'd0) && (advance || discard);
  assign load_out = advance && !discard && ((count != 3'd0) || arrive);

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      count <= count + 3'(push) - 3'(pop);
      if (push) begin
        tail <= (tail == 3'(DEPTH - 1)) ? 3'd0 : tail + 3'd1;
      end
      if (pop) begin
        head <= (head == 3'(DEPTH - 1)) ? 3'd0 : head + 3'd1;
      end
    end
  end

  // Issue waits until every group in flight has a slot. The three outcomes are
  // formed ahead of push and pop, which come late from cpy_ready.
  logic [3:0] occupied;
  logic       room_after_push;
  logic       room_unchanged;
  logic       room_after_pop;

  assign occupied = {1'b0, count} + {1'b0, in_flight_next};
  assign room_after_push = (occupied + 4'd1) < 4'(DEPTH);
  assign room_unchanged = occupied < 4'(DEPTH);
  assign room_after_pop = occupied <= 4'(DEPTH);

  always_ff @(posedge clk) begin
    if (rst) begin
      room <= 1'b0;
    end else if (push && !pop) begin
      room <= room_after_push;
    end else if (pop && !push) begin
      room <= room_after_pop;
    end else begin
      room <= room_unchanged;
    end
  end

  // Slots
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic slot_clk;

    mre_clock_gate u_gate (
      .clk       (clk),
      .enable    ((push && (tail == 3'(i))) || rst),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    logic [LANES-1:0] emit_q;
    logic [LANES-1:0][3:0] port_q;
    logic [47:0]      fields_q;

    always_ff @(posedge slot_clk) begin
      if (rst) begin
        emit_q <= '0;
        fields_q <= '0;
        port_q <= '0;
      end else begin
        emit_q <= copy_emit;
        fields_q <= group_copy_fields;
        for (int l = 0; l < LANES; l++) begin
          port_q[l] <= copy_port[l];
        end
      end
    end

    assign slot_emit[i] = emit_q;
    assign slot_fields[i] = fields_q;
    for (genvar l = 0; l < LANES; l++) begin : g_port
      assign slot_port[i][l] = port_q[l];
    end
  end

  // Next group for the output registers
  always_comb begin
    if (count != 3'd0) begin
      source_emit = slot_emit[head];
      source_fields = slot_fields[head];
      for (int l = 0; l < LANES; l++) begin
        source_port[l] = slot_port[head][l];
      end
    end else begin
      source_emit = copy_emit;
      source_fields = group_copy_fields;
      for (int l = 0; l < LANES; l++) begin
        source_port[l] = copy_port[l];
      end
    end
  end

  // Output registers, with a sent bit a lane
  for (genvar l = 0; l < LANES; l++) begin : g_out
    logic                 valid_q;
    logic                 data_clk;
    logic [COPY_BITS-1:0] data_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        valid_q <= 1'b0;
      end else if (load_out) begin
        valid_q <= source_emit[l];
      end else if (cpy_ready[l]) begin
        valid_q <= 1'b0;
      end
    end

    assign out_valid[l] = valid_q;

    mre_clock_gate u_gate (
      .clk       (clk),
      .enable    ((load_out && source_emit[l]) || rst),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (rst) begin
        data_q <= '0;
      end else begin
        data_q <= {source_fields, source_port[l]};
      end
    end

    assign cpy_data[COPY_BITS*l +: COPY_BITS] = data_q;
  end

  assign cpy_valid = out_valid;

  // Counts
  logic [LANES-1:0] head_emit;

  assign head_emit = slot_emit[head];

  // Transfers are counted a cycle late to keep the counter adder off the cpy_ready path
  logic [1:0] sent_now;

  always_comb begin
    sent_now = '0;
    dropped = '0;
    for (int l = 0; l < LANES; l++) begin
      sent_now = sent_now + 2'(out_valid[l] && cpy_ready[l]);
      dropped = dropped + 2'(discard && (count != 3'd0) && head_emit[l]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sent <= '0;
    end else begin
      sent <= sent_now;
    end
  end

  assign empty = (out_valid == '0) && (count == 3'd0);

endmodule
