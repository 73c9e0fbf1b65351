// Register port, core side. A request seen through the synchronizer is
// captured, decoded and either answered from the top registers or sent to the
// slices over the control field, and the answer is raised once every addressed
// slice has replied. The answer falls when the request falls. A request that
// the register side drops or resets before its answer is finished without one.
module mre_reg_core
  import mre_pkg::*;
(
  input  logic              clk,
  input  logic              core_rst,
  input  logic              scan_en,

  input  logic              reg_rst,
  input  logic              request,
  input  logic              request_tag,
  input  logic              hold_write,
  input  logic [15:0]       hold_addr,
  input  logic [31:0]       hold_wdata,
  output logic              answer,
  output logic              answer_tag,
  output logic [31:0]       answer_data,

  input  logic [31:0]       desc_count,
  input  logic [31:0]       drop_count,
  input  logic              tables_ready,

  input  logic              table_busy,
  input  logic [24:0]       table_command,
  input  logic [11:0]       table_status,
  output logic              stage_write,
  output logic [1:0]        stage_index,
  output logic              command_write,
  output logic [24:0]       command_data,
  output logic              status_write,

  output logic [SLICES-1:0] issue_valid,
  output logic              issue_write,
  output logic [7:0]        issue_addr,
  output logic [31:0]       issue_wdata,
  output logic [SLICES-1:0] issue_select,
  input  logic [SLICES-1:0] reply_valid,
  input  logic [31:0]       reply_data_low,
  input  logic [31:0]       reply_data_high
);

  localparam logic [31:0] ID_VALUE = 32'h4D52_4531;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    WAIT,
    ANSWER
  } state_t;

  state_t            state;
  logic              request_seen;
  logic              reg_in_reset;
  logic              give_up;
  logic              capture;
  logic              abandoned;
  logic              capture_clk;
  logic              answer_clk;
  logic              answer_load;
  logic              cap_write;
  logic [15:0]       cap_addr;
  logic [31:0]       cap_wdata;
  logic              top_space;
  logic              slice_space;
  logic              slice_access;
  logic              table_word;
  logic              stage_send;
  logic              send;
  logic [SLICES-1:0] slice_one;
  logic [SLICES-1:0] read_one;
  logic [SLICES-1:0] target;
  logic [SLICES-1:0] select;
  logic [SLICES-1:0] pending;
  logic [SLICES-1:0] pending_next;
  logic [31:0]       local_data;
  logic              finish;

  // Crossings from the register side
  mre_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  mre_sync u_reg_reset_sync (
    .clk (clk),
    .d   (reg_rst),
    .q   (reg_in_reset)
  );

  assign give_up = !request_seen || reg_in_reset;
  assign capture = (state == IDLE) && request_seen && !reg_in_reset;

  // Request capture
  // The capture and answer banks have no reset. The register side can still be
  // sampling answer_tag and answer_data behind a synchronized answer when the
  // core reset asserts, so they must not move then.
  mre_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    cap_write <= hold_write;
    cap_addr <= hold_addr;
    cap_wdata <= hold_wdata;
    answer_tag <= request_tag;
  end

  // Address decode
  assign top_space = (cap_addr[15:8] == 8'h00);
  assign slice_space = (cap_addr[15:12] == 4'h1) && (!cap_addr[11] || (cap_addr[10:8] == 3'd0));
  assign slice_access = slice_space && (cap_addr[7:4] != 4'h1);
  assign table_word = top_space && (cap_addr[7:2] == 6'b000100);
  assign stage_send = table_word && (!cap_write || !table_busy);
  assign send = (state == DECODE) && (slice_access || stage_send);

  assign slice_one = SLICES'(1) << cap_addr[10:8];
  assign read_one = SLICES'(1) << table_command[22:20];

  always_comb begin
    if (table_word) begin
      target = cap_write ? '1 : read_one;
    end else if (cap_addr[11]) begin
      target = '1;
    end else begin
      target = slice_one;
    end
  end

  // Control field
  assign issue_valid = send ? target : '0;
  assign issue_write = cap_write;
  assign issue_addr = table_word ? {6'b000100, cap_addr[1:0]} : cap_addr[7:0];
  assign issue_wdata = cap_wdata;
  assign issue_select = select;

  // Table engine
  assign stage_write = (state == DECODE) && table_word && cap_write;
  assign stage_index = cap_addr[1:0];
  assign command_write = (state == DECODE) && top_space && (cap_addr[7:0] == 8'h14) && cap_write;
  assign command_data = cap_wdata[24:0];
  assign status_write = (state == DECODE) && top_space && (cap_addr[7:0] == 8'h15) && cap_write;

  // Top register reads
  always_comb begin
    local_data = '0;
    if (top_space && !cap_write) begin
      case (cap_addr[7:0])
        8'h00: local_data = ID_VALUE;
        8'h01: local_data = {31'd0, tables_ready};
        8'h02: local_data = desc_count;
        8'h03: local_data = drop_count;
        8'h14: local_data = {7'd0, table_command};
        8'h15: local_data = {20'd0, table_status};
        default: local_data = '0;
      endcase
    end
  end

  // Access sequence
  assign pending_next = pending & ~reply_valid;
  assign finish = ((state == DECODE) && !send) || ((state == WAIT) && (pending_next == '0));

  always_ff @(posedge clk) begin
    if (core_rst) begin
      state <= IDLE;
      answer <= 1'b0;
      abandoned <= 1'b0;
      pending <= '0;
      select <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (capture) begin
            state <= DECODE;
            abandoned <= 1'b0;
          end
        end
        DECODE: begin
          abandoned <= abandoned || give_up;
          if (send) begin
            state <= WAIT;
            pending <= target;
            select <= cap_write ? '0 : (cap_addr[11] ? SLICES'(1) : target);
          end
        end
        WAIT: begin
          abandoned <= abandoned || give_up;
          pending <= pending_next;
        end
        ANSWER: begin
          if (give_up) begin
            state <= IDLE;
            answer <= 1'b0;
          end
        end
      endcase

      // The answer of a request that fell or met a register-port reset while
      // it ran is dropped, so it cannot be taken for a later request.
      if (finish) begin
        if (abandoned || give_up) begin
          state <= IDLE;
        end else begin
          state <= ANSWER;
          answer <= 1'b1;
        end
      end
    end
  end

  // Answer data, held until the next request is decoded
  assign answer_load = (state == DECODE) || ((state == WAIT) && (reply_valid != '0));

  mre_clock_gate u_answer_gate (
    .clk       (clk),
    .enable    (answer_load),
    .scan_en   (scan_en),
    .gated_clk (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (state == DECODE) begin
      answer_data <= local_data;
    end else begin
      answer_data <= answer_data | reply_data_low | reply_data_high;
    end
  end

endmodule
