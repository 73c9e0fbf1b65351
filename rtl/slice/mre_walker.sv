// List walker: group-table read, list read, issue window and issue select
//
// An entry taken from the input queue reads its group row, and the list read
// is addressed straight from that read data. The even and odd list rows sit in
// separate macros, so the two rows that a list starts in are read together and
// loaded into a two-row window, from which LANES entries are issued a cycle.
// While a long list is issued the walker reads the row after the window into
// one macro, and the stages behind it hold and read their own row again.
module mre_walker
  import mre_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic [2:0]           slice_id,
  input  logic                 enable,

  // start-up clear
  input  logic                 clearing,
  input  logic [7:0]           clear_row,
  input  logic                 running,

  // input queue head
  input  logic                 head_valid,
  input  logic                 head_token,
  input  logic [DESC_BITS-1:0] head_data,
  output logic                 take,

  // table tokens
  input  logic [127:0]         stage_words,
  output logic                 stage_load,
  output logic [127:0]         stage_load_data,
  output logic                 table_done,

  // issue to the lanes
  input  logic                 room,
  output logic                 issue,
  output logic [LANES-1:0]     issue_lane_valid,
  output logic [LANES-1:0]     issue_lane_lag,
  output logic [7:0]           issue_lane_payload [LANES],
  output logic [39:0]          issue_handle,
  output logic [31:0]          issue_hash,
  output logic [7:0]           issue_source,
  output logic                 lane_token,
  output logic                 lane_write,
  output logic                 lane_table_df,
  output logic [7:0]           lane_row,
  output logic [LANES-1:0]     lane_read
);

  // Token fields: read 0, table 2:1, row 11:3, slices 19:12, slice 22:20, lane 24:23
  function automatic logic writes_here(input logic read, input logic [7:0] slices, input logic [2:0] slice);
    return !read && slices[slice];
  endfunction

  function automatic logic reads_here(input logic read, input logic [2:0] read_slice, input logic [2:0] slice);
    return read && (read_slice == slice);
  endfunction

  // Kind and low byte of the four entries of a list row; bits 29:8 are not used
  function automatic logic [39:0] row_fields(input logic [127:0] row);
    logic [39:0] fields;
    for (int k = 0; k < 4; k++) begin
      fields[10*k +: 10] = {row[32*k + 30 +: 2], row[32*k +: 8]};
    end
    return fields;
  endfunction

  // Group stage
  logic                 g_valid;
  logic                 g_token;
  logic [DESC_BITS-1:0] g_data;

  // List stage, with the group entry register. Bits 15:11 of an entry are used
  // up at the group stage, so the later stages keep the rest.
  logic                 l_valid;
  logic                 l_token;
  logic [95:16]         l_desc;
  logic [10:0]          l_command;
  logic [10:0]          l_start;
  logic [7:0]           l_count;
  logic                 l_read_valid;

  // Issue window
  logic                 w_valid;
  logic                 w_token;
  logic [95:16]         w_desc;
  logic [10:0]          w_command;
  logic [39:0]          w_row_first;
  logic [39:0]          w_row_second;
  logic [1:0]           w_pos;
  logic [7:0]           w_left;
  logic [8:0]           w_row;
  logic                 w_fill;
  logic                 w_fill_odd;

  logic [63:0]          group_rdata_low;
  logic [63:0]          group_rdata_high;
  logic [127:0]         list_rdata_even;
  logic [127:0]         list_rdata_odd;

  // Issue control
  logic       w_last;
  logic [2:0] pos_next;
  logic       w_shift;
  logic       w_more_rows;
  logic       l_more_rows;
  logic       w_finish;
  logic       walker_read;
  logic       l_advance;
  logic       g_advance;
  logic       g_list_write;
  logic       list_write_blocked;

  assign w_last = (w_left <= 8'(LANES));
  assign issue = w_valid && room;
  assign w_finish = issue && w_last;
  assign pos_next = {1'b0, w_pos} + 3'(LANES);
  assign w_shift = pos_next[2];
  assign w_more_rows = ({7'd0, w_pos} + {1'b0, w_left}) > 9'd8;
  assign walker_read = issue && w_shift && w_more_rows;

  // A list write must not pass a list whose later rows are still to be read,
  // either in the window or moving into it at this edge
  assign l_more_rows = ({7'd0, l_start[1:0]} + {1'b0, l_count}) > 9'd8;
  assign g_list_write = g_token && (g_data[2:1] == TABLE_LIST) && writes_here(g_data[0], g_data[19:12], slice_id);
  assign list_write_blocked = g_list_write && ((w_valid && w_more_rows) || (l_valid && l_more_rows));

  assign l_advance = l_valid && l_read_valid && (!w_valid || w_finish);
  assign g_advance = g_valid && (!l_valid || l_advance) && !walker_read && !list_write_blocked;
  assign take = running && head_valid && (!g_valid || g_advance);

  // Group stage registers
  always_ff @(posedge clk) begin
    if (rst) begin
      g_valid <= 1'b0;
      g_token <= 1'b0;
      g_data <= '0;
    end else if (take) begin
      g_valid <= 1'b1;
      g_token <= head_token;
      g_data <= head_data;
    end else if (g_advance) begin
      g_valid <= 1'b0;
    end
  end

  // Group table ports
  logic       head_group_table;
  logic       head_group_write;
  logic       head_group_read;
  logic       head_high;
  logic [7:0] head_addr;
  logic       g_high;
  logic [7:0] g_addr;
  logic       group_port_high;
  logic [7:0] group_port_addr;
  logic       group_port_access;
  logic       group_port_write;

  assign head_group_table = head_token && (head_data[2:1] == TABLE_GROUP);
  assign head_group_write = head_group_table && writes_here(head_data[0], head_data[19:12], slice_id);
  assign head_group_read = !head_token || (head_group_table && reads_here(head_data[0], head_data[22:20], slice_id));
  assign head_high = head_token ? head_data[11] : head_data[9];
  assign head_addr = head_token ? head_data[10:3] : head_data[8:1];
  assign g_high = g_token ? g_data[11] : g_data[9];
  assign g_addr = g_token ? g_data[10:3] : g_data[8:1];

  // A held group stage reads its row again, because a macro output is lost after an idle cycle
  always_comb begin
    group_port_high = g_high;
    group_port_addr = g_addr;
    group_port_access = g_valid && !g_advance;
    group_port_write = 1'b0;
    if (take) begin
      group_port_high = head_high;
      group_port_addr = head_addr;
      group_port_access = head_group_write || head_group_read;
      group_port_write = head_group_write;
    end
  end

  mre_sram_256x64 u_group_low (
    .clk    (clk),
    .enable (clearing || (group_port_access && !group_port_high)),
    .write  (clearing || group_port_write),
    .addr   (clearing ? clear_row : group_port_addr),
    .wdata  (clearing ? 64'd0 : stage_words[63:0]),
    .rdata  (group_rdata_low)
  );

  mre_sram_256x64 u_group_high (
    .clk    (clk),
    .enable (clearing || (group_port_access && group_port_high)),
    .write  (clearing || group_port_write),
    .addr   (clearing ? clear_row : group_port_addr),
    .wdata  (clearing ? 64'd0 : stage_words[63:0]),
    .rdata  (group_rdata_high)
  );

  // Group entry of the descriptor in the group stage
  logic [63:0] group_row;
  logic [10:0] group_start;
  logic [7:0]  group_count;
  logic        group_in_range;
  logic        group_reads_here;

  assign group_row = g_high ? group_rdata_high : group_rdata_low;
  assign group_start = g_data[0] ? group_row[42:32] : group_row[10:0];
  assign group_count = g_data[0] ? group_row[50:43] : group_row[18:11];
  assign group_in_range = (g_data[15:10] == 6'd0);
  assign group_reads_here = g_token && (g_data[2:1] == TABLE_GROUP) && reads_here(g_data[0], g_data[22:20], slice_id);

  // List start: the group entry for a descriptor, the row for a token
  logic [10:0] g_start;

  assign g_start = g_token ? {g_data[11:3], 2'b00} : group_start;

  // List stage registers
  always_ff @(posedge clk) begin
    if (rst) begin
      l_valid <= 1'b0;
      l_token <= 1'b0;
      l_desc <= '0;
      l_command <= '0;
      l_start <= '0;
      l_count <= '0;
    end else if (g_advance) begin
      l_valid <= 1'b1;
      l_token <= g_token;
      l_desc <= g_data[95:16];
      l_command <= g_data[10:0];
      l_start <= g_start;
      if (g_token || !group_in_range || !enable) begin
        l_count <= 8'd0;
      end else begin
        l_count <= group_count;
      end
    end else if (l_advance) begin
      l_valid <= 1'b0;
    end
  end

  // The list stage read data is good unless the walker took a macro at the last edge
  always_ff @(posedge clk) begin
    if (rst) begin
      l_read_valid <= 1'b0;
    end else begin
      l_read_valid <= !walker_read;
    end
  end

  // List ports: row r is in the even or odd macro by r[0], at address r[8:1]
  logic [8:0]  list_row;
  logic [7:0]  list_addr_even;
  logic [7:0]  list_addr_odd;
  logic [7:0]  walker_addr;
  logic        list_read;
  logic        list_write_even;
  logic        list_write_odd;

  assign list_row = g_advance ? g_start[10:2] : l_start[10:2];
  assign list_addr_even = list_row[8:1] + {7'd0, list_row[0]};
  assign list_addr_odd = list_row[8:1];
  assign list_read = g_advance || (l_valid && !l_advance);
  assign list_write_even = g_advance && g_list_write && !g_start[2];
  assign list_write_odd = g_advance && g_list_write && g_start[2];
  assign walker_addr = w_row[8:1] + 8'd1;

  mre_sram_256x128 u_list_even (
    .clk    (clk),
    .enable (list_read || (walker_read && !w_row[0])),
    .write  (list_write_even),
    .addr   ((walker_read && !w_row[0]) ? walker_addr : list_addr_even),
    .wdata  (stage_words),
    .rdata  (list_rdata_even)
  );

  mre_sram_256x128 u_list_odd (
    .clk    (clk),
    .enable (list_read || (walker_read && w_row[0])),
    .write  (list_write_odd),
    .addr   ((walker_read && w_row[0]) ? walker_addr : list_addr_odd),
    .wdata  (stage_words),
    .rdata  (list_rdata_odd)
  );

  // Token reads into the staging words, and token completion
  logic list_reads_here;

  assign list_reads_here = l_token && (l_command[2:1] == TABLE_LIST) && reads_here(l_command[0], l_desc[22:20], slice_id);

  always_comb begin
    stage_load = 1'b0;
    stage_load_data = {64'd0, group_row};
    if (g_advance && group_reads_here) begin
      stage_load = 1'b1;
    end else if (l_advance && list_reads_here) begin
      stage_load = 1'b1;
      stage_load_data = l_start[2] ? list_rdata_odd : list_rdata_even;
    end
  end

  assign table_done = (g_advance && g_token && (g_data[2:1] == TABLE_GROUP))
                   || (l_advance && l_token && (l_command[2:1] == TABLE_LIST));

  // Window control
  always_ff @(posedge clk) begin
    if (rst) begin
      w_valid <= 1'b0;
      w_token <= 1'b0;
      w_desc <= '0;
      w_command <= '0;
      w_pos <= '0;
      w_left <= '0;
      w_row <= '0;
      w_fill <= 1'b0;
      w_fill_odd <= 1'b0;
    end else begin
      w_fill <= walker_read;
      w_fill_odd <= w_row[0];
      if (l_advance) begin
        w_valid <= 1'b1;
        w_token <= l_token;
        w_desc <= l_desc;
        w_command <= l_command;
        w_pos <= l_start[1:0];
        w_left <= l_count;
        w_row <= l_start[10:2];
      end else if (w_finish) begin
        w_valid <= 1'b0;
      end else if (issue) begin
        w_pos <= pos_next[1:0];
        w_left <= w_left - 8'(LANES);
        if (w_shift) begin
          w_row <= w_row + 9'd1;
        end
      end
    end
  end

  // Window rows. The second row is refilled one cycle after a shift, which is
  // early enough because the two entries after a shift both lie in the first row.
  logic first_row_clk;
  logic second_row_clk;
  logic first_row_load;
  logic second_row_load;

  assign first_row_load = l_advance || (issue && !w_last && w_shift);
  assign second_row_load = l_advance || w_fill;

  mre_clock_gate u_first_row_gate (
    .clk       (clk),
    .enable    (first_row_load || rst),
    .scan_en   (scan_en),
    .gated_clk (first_row_clk)
  );

  mre_clock_gate u_second_row_gate (
    .clk       (clk),
    .enable    (second_row_load || rst),
    .scan_en   (scan_en),
    .gated_clk (second_row_clk)
  );

  always_ff @(posedge first_row_clk) begin
    if (rst) begin
      w_row_first <= '0;
    end else if (l_advance) begin
      w_row_first <= row_fields(l_start[2] ? list_rdata_odd : list_rdata_even);
    end else begin
      w_row_first <= w_row_second;
    end
  end

  always_ff @(posedge second_row_clk) begin
    if (rst) begin
      w_row_second <= '0;
    end else if (l_advance) begin
      w_row_second <= row_fields(l_start[2] ? list_rdata_even : list_rdata_odd);
    end else begin
      w_row_second <= row_fields(w_fill_odd ? list_rdata_odd : list_rdata_even);
    end
  end

  // Issue select: walk entry i goes to lane i mod LANES
  logic [1:0] window_kind [8];
  logic [7:0] window_payload [8];

  for (genvar k = 0; k < 4; k++) begin : g_window
    assign window_kind[k] = w_row_first[10*k + 8 +: 2];
    assign window_kind[k + 4] = w_row_second[10*k + 8 +: 2];
    assign window_payload[k] = w_row_first[10*k +: 8];
    assign window_payload[k + 4] = w_row_second[10*k +: 8];
  end

  for (genvar j = 0; j < LANES; j++) begin : g_issue_lane
    logic [2:0] pos;
    logic [1:0] kind;
    logic       in_walk;

    assign pos = {1'b0, w_pos} + 3'(j);
    assign kind = window_kind[pos];
    assign in_walk = issue && !w_token && (w_left > 8'(j));
    assign issue_lane_valid[j] = in_walk && ((kind == ENTRY_PORT) || (kind == ENTRY_LAG));
    assign issue_lane_lag[j] = (kind == ENTRY_LAG);
    assign issue_lane_payload[j] = window_payload[pos];
    assign lane_read[j] = lane_token && reads_here(w_command[0], w_desc[22:20], slice_id) && (w_desc[24:23] == 2'(j));
  end

  assign issue_handle = w_desc[HANDLE_LSB +: 40];
  assign issue_hash = w_desc[HASH_LSB +: 32];
  assign issue_source = w_desc[SOURCE_LSB +: 8];

  // Lane-table tokens act at the issue stage in every lane
  assign lane_token = issue && w_token && w_command[2];
  assign lane_write = lane_token && !w_command[0];
  assign lane_table_df = (w_command[2:1] == TABLE_DF);
  assign lane_row = w_command[10:3];

endmodule
