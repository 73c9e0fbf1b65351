// Copy lane: resolves one list entry a cycle into at most one copy
//
// A LAG entry reads its LAG-member and DF rows at issue. The next stages take
// the DF bit and the live count, then scale the member hash by the live count
// while counting the live members below each member, and last pick the live
// member of that rank. A port entry passes the stages unchanged. The lane
// never stalls.
module mre_copy_lane
  import mre_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [2:0]   slice_id,

  // issue
  input  logic         entry_valid,
  input  logic         entry_lag,
  input  logic [7:0]   entry_payload,
  input  logic         lane_token,
  input  logic         lane_write,
  input  logic         lane_table_df,
  input  logic [7:0]   lane_row,
  input  logic         lane_read,
  input  logic [127:0] stage_words,

  // group fields of the matching stages
  input  logic [5:0]   bucket,
  input  logic [15:0]  member_hash,

  // remote-down lookup of the first stage
  output logic [7:0]   lag,
  input  logic         lag_down,

  // table read for the staging words
  output logic         read_load,
  output logic [127:0] read_data,

  // chosen copy
  output logic         copy_emit,
  output logic [3:0]   copy_port
);

  localparam int MEMBERS = 16;

  // Macro ports
  logic         member_access;
  logic         df_access;
  logic [7:0]   table_addr;
  logic [127:0] member_rdata;
  logic [127:0] df_rdata;

  assign member_access = (entry_valid && entry_lag) || (lane_token && !lane_table_df && (lane_write || lane_read));
  assign df_access = (entry_valid && entry_lag) || (lane_token && lane_table_df && (lane_write || lane_read));
  assign table_addr = lane_token ? lane_row : entry_payload;

  mre_sram_256x128 u_member (
    .clk    (clk),
    .enable (member_access),
    .write  (lane_write),
    .addr   (table_addr),
    .wdata  (stage_words),
    .rdata  (member_rdata)
  );

  mre_sram_256x128 u_df (
    .clk    (clk),
    .enable (df_access),
    .write  (lane_write),
    .addr   (table_addr),
    .wdata  (stage_words),
    .rdata  (df_rdata)
  );

  // Stage 1: macro read in flight
  logic       s1_valid;
  logic       s1_lag;
  logic [7:0] s1_payload;
  logic       s1_read;
  logic       s1_read_df;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s1_lag <= 1'b0;
      s1_payload <= '0;
      s1_read <= 1'b0;
      s1_read_df <= 1'b0;
    end else begin
      s1_valid <= entry_valid;
      s1_lag <= entry_lag;
      s1_payload <= entry_payload;
      s1_read <= lane_read;
      s1_read_df <= lane_table_df;
    end
  end

  assign lag = s1_payload;
  assign read_load = s1_read;
  assign read_data = s1_read_df ? df_rdata : member_rdata;

  // Stage 2: DF bit, live count and the member fields that the pick needs
  logic [MEMBERS-1:0] row_live;
  logic [MEMBERS-1:0] row_own;
  logic [MEMBERS-1:0][3:0] row_port;
  logic [4:0]         row_live_count;
  logic               row_df;

  always_comb begin
    row_live_count = '0;
    for (int m = 0; m < MEMBERS; m++) begin
      row_live[m] = member_rdata[8*m + 7];
      row_own[m] = (member_rdata[8*m + 4 +: 3] == slice_id);
      row_port[m] = member_rdata[8*m +: 4];
      row_live_count = row_live_count + {4'd0, row_live[m]};
    end
  end

  assign row_df = df_rdata[{lag_down, bucket}];

  logic               s2_valid;
  logic               s2_lag;
  logic               s2_df;
  logic [4:0]         s2_live_count;
  logic               s2_entry_own;
  logic [3:0]         s2_entry_port;
  logic [MEMBERS-1:0] s2_live;
  logic [MEMBERS-1:0] s2_own;
  logic [MEMBERS-1:0][3:0] s2_port;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s2_lag <= 1'b0;
      s2_df <= 1'b0;
      s2_live_count <= '0;
      s2_entry_own <= 1'b0;
      s2_entry_port <= '0;
    end else begin
      s2_valid <= s1_valid;
      s2_lag <= s1_lag;
      s2_df <= s1_valid && s1_lag && row_df;
      s2_live_count <= (s1_valid && s1_lag) ? row_live_count : 5'd0;
      s2_entry_own <= (s1_payload[6:4] == slice_id);
      s2_entry_port <= s1_payload[3:0];
    end
  end

  // The member fields load only for a LAG entry, whose read data is good
  logic s2_members_clk;

  mre_clock_gate u_s2_members_gate (
    .clk       (clk),
    .enable    ((s1_valid && s1_lag) || rst),
    .scan_en   (scan_en),
    .gated_clk (s2_members_clk)
  );

  always_ff @(posedge s2_members_clk) begin
    if (rst) begin
      s2_live <= '0;
      s2_own <= '0;
      s2_port <= '0;
    end else begin
      s2_live <= row_live;
      s2_own <= row_own;
      s2_port <= row_port;
    end
  end

  // Stage 3: scaled index and the rank of each member among the live ones
  logic [3:0] scaled_index;
  logic [MEMBERS-1:0][3:0] rank;

  // The product is below live * 2^16, so its bits 19:16 hold the whole index
  assign scaled_index = 4'(({5'd0, member_hash} * {16'd0, s2_live_count}) >> 16);

  always_comb begin
    for (int m = 0; m < MEMBERS; m++) begin
      rank[m] = '0;
      for (int k = 0; k < MEMBERS; k++) begin
        if (k < m) begin
          rank[m] = rank[m] + {3'd0, s2_live[k]};
        end
      end
    end
  end

  logic               s3_valid;
  logic               s3_lag;
  logic               s3_fire;
  logic [3:0]         s3_index;
  logic               s3_entry_own;
  logic [3:0]         s3_entry_port;
  logic [MEMBERS-1:0] s3_live;
  logic [MEMBERS-1:0] s3_own;
  logic [MEMBERS-1:0][3:0] s3_port;
  logic [MEMBERS-1:0][3:0] s3_rank;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
      s3_lag <= 1'b0;
      s3_fire <= 1'b0;
      s3_index <= '0;
      s3_entry_own <= 1'b0;
      s3_entry_port <= '0;
    end else begin
      s3_valid <= s2_valid;
      s3_lag <= s2_lag;
      s3_fire <= s2_df && (s2_live_count != 5'd0);
      s3_index <= scaled_index;
      s3_entry_own <= s2_entry_own;
      s3_entry_port <= s2_entry_port;
    end
  end

  logic s3_members_clk;

  mre_clock_gate u_s3_members_gate (
    .clk       (clk),
    .enable    ((s2_valid && s2_lag) || rst),
    .scan_en   (scan_en),
    .gated_clk (s3_members_clk)
  );

  always_ff @(posedge s3_members_clk) begin
    if (rst) begin
      s3_live <= '0;
      s3_own <= '0;
      s3_port <= '0;
      s3_rank <= '0;
    end else begin
      s3_live <= s2_live;
      s3_own <= s2_own;
      s3_port <= s2_port;
      s3_rank <= rank;
    end
  end

  // Stage 4: the live member whose rank equals the index
  logic [MEMBERS-1:0] chosen;
  logic               chosen_own;
  logic [3:0]         chosen_port;

  always_comb begin
    chosen_own = 1'b0;
    chosen_port = '0;
    for (int m = 0; m < MEMBERS; m++) begin
      chosen[m] = s3_live[m] && (s3_rank[m] == s3_index);
      chosen_own = chosen_own || (chosen[m] && s3_own[m]);
      chosen_port = chosen_port | (chosen[m] ? s3_port[m] : 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_emit <= 1'b0;
      copy_port <= '0;
    end else begin
      copy_emit <= s3_valid && (s3_lag ? (s3_fire && chosen_own) : s3_entry_own);
      copy_port <= s3_lag ? chosen_port : s3_entry_port;
    end
  end

endmodule
