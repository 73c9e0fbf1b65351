// Slice control and status registers
//
// An access is registered at the slice boundary, performed in the next cycle
// and answered with ctl_rvalid two cycles after ctl_valid. The staging words
// are written by the top's table logic at offsets 0x10 to 0x13 and loaded by
// table reads that pass through the walker and the lanes.
module mre_slice_regs (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // control access
  input  logic         ctl_valid,
  input  logic         ctl_write,
  input  logic [7:0]   ctl_addr,
  input  logic [31:0]  ctl_wdata,
  output logic         ctl_rvalid,
  output logic [31:0]  ctl_rdata,

  // control
  output logic         enable,
  output logic         discard,

  // status and counts
  input  logic         clear_done,
  input  logic [3:0]   queue_occupancy,
  input  logic         no_copy,
  input  logic         taken,
  input  logic [1:0]   sent,
  input  logic [1:0]   dropped,

  // remote-down vector
  output logic         rdown_write,
  output logic [2:0]   rdown_word,
  output logic [31:0]  rdown_write_data,
  input  logic [31:0]  rdown_read_data,

  // staging words
  input  logic         stage_load,
  input  logic [127:0] stage_load_data,
  output logic [127:0] stage_words
);

  // Registered request
  logic        req_valid;
  logic        req_write;
  logic [7:0]  req_addr;
  logic [31:0] req_wdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= 1'b0;
      req_write <= 1'b0;
      req_addr <= '0;
      req_wdata <= '0;
    end else begin
      req_valid <= ctl_valid;
      req_write <= ctl_write;
      req_addr <= ctl_addr;
      req_wdata <= ctl_wdata;
    end
  end

  // Decode
  logic req_read;
  logic write_ctrl;
  logic is_rdown;
  logic is_stage;

  assign req_read = req_valid && !req_write;
  assign write_ctrl = req_valid && req_write && (req_addr == 8'h00);
  assign is_rdown = (req_addr[7:3] == 5'b00001);
  assign is_stage = (req_addr[7:2] == 6'b000100);

  assign rdown_write = req_valid && req_write && is_rdown;
  assign rdown_word = req_addr[2:0];
  assign rdown_write_data = req_wdata;

  // CTRL. Bit 2 is kept free for source-member pruning and reads 0.
  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
      discard <= 1'b0;
    end else if (write_ctrl) begin
      enable <= req_wdata[0];
      discard <= req_wdata[1];
    end
  end

  // Counters
  logic [31:0] copy_count;
  logic [31:0] discard_count;
  logic [31:0] desc_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_count <= '0;
      discard_count <= '0;
      desc_count <= '0;
    end else begin
      copy_count <= copy_count + {30'd0, sent};
      discard_count <= discard_count + {30'd0, dropped};
      desc_count <= desc_count + {31'd0, taken};
    end
  end

  // Staging words
  logic [31:0] stage_word [4];

  for (genvar n = 0; n < 4; n++) begin : g_stage
    logic        word_write;
    logic        word_clk;
    logic [31:0] word_q;

    assign word_write = req_valid && req_write && is_stage && (req_addr[1:0] == 2'(n));

    mre_clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_load || word_write || rst),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (rst) begin
        word_q <= '0;
      end else if (stage_load) begin
        word_q <= stage_load_data[32*n +: 32];
      end else begin
        word_q <= req_wdata;
      end
    end

    assign stage_word[n] = word_q;
    assign stage_words[32*n +: 32] = word_q;
  end

  // Read data
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (is_rdown) begin
      read_data = rdown_read_data;
    end else if (is_stage) begin
      read_data = stage_word[req_addr[1:0]];
    end else begin
      case (req_addr)
        8'h00: read_data = {30'd0, discard, enable};
        8'h01: read_data = {24'd0, queue_occupancy, 1'b0, no_copy, (queue_occupancy == 4'd0), clear_done};
        8'h02: read_data = copy_count;
        8'h03: read_data = discard_count;
        8'h04: read_data = desc_count;
        default: read_data = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ctl_rvalid <= 1'b0;
      ctl_rdata <= '0;
    end else begin
      ctl_rvalid <= req_valid;
      ctl_rdata <= req_read ? read_data : 32'd0;
    end
  end

endmodule
