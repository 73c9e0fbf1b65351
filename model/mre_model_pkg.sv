// Reference model of the copies of mre_top, with its own copy of every table
package mre_model_pkg;

  import mre_pkg::*;

  // Outcome of one walked entry in one slice
  typedef struct {
    bit        candidate;
    bit        lag_entry;
    bit [7:0]  lag;
    bit        df_primary;
    bit        df_fallback;
    bit [51:0] copy;
    int        walk_index;
    int        lane;
  } outcome_t;

  // Tables and state, kept in a class so that its methods are not inlined into the bench
  class mre_model;

    static bit [31:0]  group_table [SLICES][1024];
    static bit [31:0]  list_table [SLICES][2048];
    static bit [127:0] member_table [256];
    static bit [127:0] df_table [256];
    static bit         list_known [SLICES][2048];
    static bit         member_known [256];
    static bit         df_known [256];
    static bit         remote_down [SLICES][256];
    static bit         updated [SLICES][256];
    static bit         enable [SLICES];
    static bit         discard [SLICES];

    // Set when a lookup reads a row that was never written
    static int unknown_reads;

    static function automatic void power_up();
      for (int s = 0; s < SLICES; s++) begin
        for (int e = 0; e < 2048; e++)
          list_known[s][e] = 0;
      end
      for (int l = 0; l < 256; l++) begin
        member_known[l] = 0;
        df_known[l] = 0;
      end
      unknown_reads = 0;
      core_reset();
    endfunction

    // Core reset clears the group tables, the vector, the flags and CTRL
    static function automatic void core_reset();
      for (int s = 0; s < SLICES; s++) begin
        for (int g = 0; g < 1024; g++)
          group_table[s][g] = 0;
        for (int l = 0; l < 256; l++) begin
          remote_down[s][l] = 0;
          updated[s][l] = 0;
        end
        enable[s] = 0;
        discard[s] = 0;
      end
    endfunction

    // Table write of a 128-bit staged row
    static function automatic void table_write(bit [1:0] table_id, int row, bit [7:0] slices, bit [127:0] data);
      if (table_id == TABLE_GROUP || table_id == TABLE_LIST) begin
        for (int s = 0; s < SLICES; s++) begin
          if (!slices[s])
            continue;
          if (table_id == TABLE_GROUP) begin
            group_table[s][2*row] = data[31:0];
            group_table[s][2*row+1] = data[63:32];
          end else begin
            for (int k = 0; k < 4; k++) begin
              list_table[s][4*row+k] = data[32*k +: 32];
              list_known[s][4*row+k] = 1;
            end
          end
        end
      end else if (table_id == TABLE_MEMBER) begin
        member_table[row % 256] = data;
        member_known[row % 256] = 1;
      end else begin
        df_table[row % 256] = data;
        df_known[row % 256] = 1;
      end
    endfunction

    // Row as a table read returns it
    static function automatic bit [127:0] table_read(bit [1:0] table_id, int row, int slice);
      bit [127:0] data;
      data = '0;
      case (table_id)
        TABLE_GROUP: data[63:0] = {group_table[slice][2*row+1], group_table[slice][2*row]};
        TABLE_LIST:  for (int k = 0; k < 4; k++) data[32*k +: 32] = list_table[slice][4*row+k];
        TABLE_MEMBER: data = member_table[row % 256];
        default:     data = df_table[row % 256];
      endcase
      return data;
    endfunction

    // Link-state update, taken by every slice at once
    static function automatic void link_update(bit [7:0] lag, bit down);
      for (int s = 0; s < SLICES; s++) begin
        remote_down[s][lag] = down;
        updated[s][lag] = 1;
      end
    endfunction

    // Software write of RDOWNw skips LAGs with a link-state update since reset
    static function automatic void rdown_write(int slice, int word, bit [31:0] data);
      for (int b = 0; b < 32; b++) begin
        if (!updated[slice][32*word+b])
          remote_down[slice][32*word+b] = data[b];
      end
    endfunction

    static function automatic bit [31:0] rdown_read(int slice, int word);
      bit [31:0] data;
      for (int b = 0; b < 32; b++)
        data[b] = remote_down[slice][32*word+b];
      return data;
    endfunction

    // LAG resolution: chosen member, or none when no member is live
    static function automatic bit resolve_member(bit [127:0] members, bit [31:0] hash, output bit [6:0] card_port);
      int live;
      int rank;
      int seen;
      bit [31:0] scaled;
      live = 0;
      for (int m = 0; m < 16; m++)
        live += members[8*m+7];
      card_port = 0;
      if (live == 0)
        return 0;
      scaled = (hash[31:16] * live) >> 16;
      rank = scaled;
      seen = 0;
      for (int m = 0; m < 16; m++) begin
        if (members[8*m+7]) begin
          if (seen == rank) begin
            card_port = members[8*m +: 7];
            return 1;
          end
          seen++;
        end
      end
      return 0;
    endfunction

    // Every entry walked by one slice for one descriptor, with its candidate copy
    static function automatic void walk(bit [95:0] desc, int slice, ref outcome_t outcomes[$]);
      bit [15:0]  group;
      bit [31:0]  hash;
      bit [7:0]   source;
      bit [39:0]  handle;
      bit [31:0]  group_entry;
      int         start;
      int         count;
      int         index;
      bit [31:0]  entry;
      bit [6:0]   card_port;
      bit [127:0] df_row;
      bit [5:0]   bucket;
      outcome_t   outcome;
      outcomes.delete();
      group = desc[15:0];
      source = desc[23:16];
      hash = desc[55:24];
      handle = desc[95:56];
      if (group >= 1024 || !enable[slice])
        return;
      group_entry = group_table[slice][group];
      start = group_entry[10:0];
      count = group_entry[18:11];
      for (int i = 0; i < count; i++) begin
        index = (start + i) % 2048;
        if (!list_known[slice][index])
          unknown_reads++;
        entry = list_table[slice][index];
        outcome = '{default: 0};
        outcome.walk_index = i;
        outcome.lane = i % LANES;
        if (entry[31:30] == ENTRY_PORT) begin
          card_port = entry[6:0];
          outcome.candidate = (card_port[6:4] == slice);
          outcome.df_primary = 1;
          outcome.df_fallback = 1;
        end else if (entry[31:30] == ENTRY_LAG) begin
          outcome.lag_entry = 1;
          outcome.lag = entry[7:0];
          if (!member_known[outcome.lag] || !df_known[outcome.lag])
            unknown_reads++;
          df_row = df_table[outcome.lag];
          bucket = hash[5:0] ^ hash[11:6] ^ {2'b00, hash[15:12]};
          outcome.df_primary = df_row[bucket];
          outcome.df_fallback = df_row[64 + bucket];
          if (resolve_member(member_table[outcome.lag], hash, card_port))
            outcome.candidate = (card_port[6:4] == slice);
        end
        outcome.copy = {handle, source, card_port[3:0]};
        outcomes.push_back(outcome);
      end
    endfunction

    // DF bit under the current remote-down vector
    static function automatic bit emits(outcome_t outcome, int slice);
      if (!outcome.candidate)
        return 0;
      if (outcome.lag_entry && remote_down[slice][outcome.lag])
        return outcome.df_fallback;
      return outcome.df_primary;
    endfunction

    // Ordered copies of one slice and lane for one descriptor
    static function automatic void copies(bit [95:0] desc, int slice, int lane, ref bit [51:0] result[$]);
      outcome_t outcomes[$];
      result.delete();
      walk(desc, slice, outcomes);
      foreach (outcomes[i]) begin
        if (outcomes[i].lane == lane && emits(outcomes[i], slice))
          result.push_back(outcomes[i].copy);
      end
    endfunction

  endclass

endpackage
