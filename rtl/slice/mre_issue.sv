// Descriptor fields of each issue group, carried beside the lanes to the group FIFO
module mre_issue (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        issue,
  input  logic        issue_has_entry,
  input  logic [39:0] issue_handle,
  input  logic [31:0] issue_hash,
  input  logic [7:0]  issue_source,
  output logic [5:0]  bucket,
  output logic [15:0] member_hash,
  output logic        group_valid,
  output logic [47:0] group_copy_fields,
  output logic        lanes_busy,
  output logic [2:0]  in_flight_next
);

  // One stage a lane stage, valid only for groups with an entry to resolve
  logic [3:0]  stage_valid;
  logic [47:0] stage_fields [4];
  logic [5:0]  s1_bucket;
  logic [15:0] s1_member_hash;
  logic [15:0] s2_member_hash;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], issue && issue_has_entry};
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_stage
    logic stage_clk;
    logic load;

    if (k == 0) begin : g_first
      assign load = issue && issue_has_entry;
    end else begin : g_next
      assign load = stage_valid[k - 1];
    end

    mre_clock_gate u_gate (
      .clk       (clk),
      .enable    (load || rst),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    logic [47:0] fields_q;

    always_ff @(posedge stage_clk) begin
      if (rst) begin
        fields_q <= '0;
      end else if (k == 0) begin
        fields_q <= {issue_handle, issue_source};
      end else begin
        fields_q <= stage_fields[k - 1];
      end
    end

    assign stage_fields[k] = fields_q;
  end

  // Hash fields for the DF bit and the member scaling
  logic hash_clk;

  mre_clock_gate u_hash_gate (
    .clk       (clk),
    .enable    ((issue && issue_has_entry) || stage_valid[0] || rst),
    .scan_en   (scan_en),
    .gated_clk (hash_clk)
  );

  always_ff @(posedge hash_clk) begin
    if (rst) begin
      s1_bucket <= '0;
      s1_member_hash <= '0;
      s2_member_hash <= '0;
    end else begin
      s1_bucket <= issue_hash[5:0] ^ issue_hash[11:6] ^ {2'b00, issue_hash[15:12]};
      s1_member_hash <= issue_hash[31:16];
      s2_member_hash <= s1_member_hash;
    end
  end

  assign bucket = s1_bucket;
  assign member_hash = s2_member_hash;
  assign group_valid = stage_valid[3];
  assign group_copy_fields = stage_fields[3];

  // Groups that may need a FIFO slot after this edge
  assign lanes_busy = (stage_valid != 4'd0);
  assign in_flight_next = 3'(issue && issue_has_entry) + 3'(stage_valid[0]) + 3'(stage_valid[1]) + 3'(stage_valid[2]);

endmodule
