// Slice input queue, a ring of eight spine entries. The intake's credits keep
// it from overflowing, so a push never checks for room.
module mre_slice_queue
  import mre_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 push,
  input  logic                 push_token,
  input  logic [DESC_BITS-1:0] push_data,
  input  logic                 pop,
  output logic                 head_valid,
  output logic                 head_token,
  output logic [DESC_BITS-1:0] head_data,
  output logic [3:0]           occupancy
);

  logic [2:0]             write_ptr;
  logic [2:0]             read_ptr;
  logic [QUEUE_DEPTH-1:0] entry_token;
  logic [DESC_BITS-1:0]   entry_data [QUEUE_DEPTH];

  // Pointers and occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      occupancy <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 3'd1;
      end
      occupancy <= occupancy + {3'd0, push} - {3'd0, pop};
    end
  end

  // Entries
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic load;
    logic entry_clk;

    assign load = push && (write_ptr == 3'(i));

    mre_clock_gate u_gate (
      .clk       (clk),
      .enable    (load || rst),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic                 token_q;
    logic [DESC_BITS-1:0] data_q;

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        token_q <= 1'b0;
        data_q <= '0;
      end else begin
        token_q <= push_token;
        data_q <= push_data;
      end
    end

    assign entry_token[i] = token_q;
    assign entry_data[i] = data_q;
  end

  // Head
  assign head_valid = (occupancy != 4'd0);
  assign head_token = entry_token[read_ptr];
  assign head_data = entry_data[read_ptr];

endmodule
