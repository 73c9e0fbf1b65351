--- a/model/mre_model_pkg.sv
+++ b/model/mre_model_pkg.sv
@@ -10,6 +10,7 @@
     bit [7:0]  lag;
     bit        df_primary;
     bit        df_fallback;
+    bit        source_match;
     bit [51:0] copy;
     int        walk_index;
     int        lane;
@@ -29,6 +30,7 @@
     static bit         updated [SLICES][256];
     static bit         enable [SLICES];
     static bit         discard [SLICES];
+    static bit         prune [SLICES];
 
     // Set when a lookup reads a row that was never written
     static int unknown_reads;
@@ -57,6 +59,7 @@
         end
         enable[s] = 0;
         discard[s] = 0;
+        prune[s] = 0;
       end
     endfunction
 
@@ -148,6 +151,11 @@
       return 0;
     endfunction
 
+    // Source port against the card port of a copy; a source with bit 7 set names no card port
+    static function automatic bit source_port_match(bit [7:0] source, bit [6:0] card_port);
+      return !source[7] && source[6:0] == card_port;
+    endfunction
+
     // Every entry walked by one slice for one descriptor, with its candidate copy
     static function automatic void walk(bit [95:0] desc, int slice, ref outcome_t outcomes[$]);
       bit [15:0]  group;
@@ -198,6 +206,7 @@
           if (resolve_member(member_table[outcome.lag], hash, card_port))
             outcome.candidate = (card_port[6:4] == slice);
         end
+        outcome.source_match = outcome.candidate && source_port_match(source, card_port);
         outcome.copy = {handle, source, card_port[3:0]};
         outcomes.push_back(outcome);
       end
@@ -207,6 +216,8 @@
     static function automatic bit emits(outcome_t outcome, int slice);
       if (!outcome.candidate)
         return 0;
+      if (prune[slice] && outcome.source_match)
+        return 0;
       if (outcome.lag_entry && remote_down[slice][outcome.lag])
         return outcome.df_fallback;
       return outcome.df_primary;
--- a/tb/mre_bench_pkg.sv
+++ b/tb/mre_bench_pkg.sv
@@ -34,9 +34,18 @@
     bit        df_fallback;
     bit        may_up;
     bit        may_down;
+    bit        source_match;
+    bit        may_keep;
+    bit        may_prune;
     longint    accepted_at;
   } expect_t;
 
+  // Group FIFO exits judged by the bound prune hold check, over all slices
+  int prune_hold_checkers = 0;
+  int prune_hold_exits = 0;
+  int prune_hold_across = 0;
+  int prune_hold_at_stake = 0;
+
   // Methods of a class are compiled once, where module tasks would be inlined at every call
   class mre_bench;
 
@@ -87,18 +96,55 @@
     int      accepted_total;
     bit      rdown_moving [SLICES][256];
 
+    // Prune changes in flight, seen at the register port's pins
+    bit       prune_moving [SLICES];
+    bit       prune_write_pending = 0;
+    bit       prune_req_seen = 0;
+    bit       prune_strict = 0;
+    bit [7:0] prune_write_slices = '0;
+    bit [7:0] prune_write_values = '0;
+    bit [2:0] ctrl_shadow [SLICES];
+    int       prune_open_count [SLICES];
+    int       pruned_expected [SLICES];
+    int       matched_kept [SLICES];
+
+    // Each slice applies a change at one point of its issue order
+    bit       cut_active [SLICES];
+    bit       cut_value [SLICES];
+    int       cut_old_last [SLICES];
+    int       cut_new_first [SLICES];
+    longint   cut_req_edge [SLICES];
+    longint   cut_ack_edge [SLICES];
+    longint   cut_new_earliest [SLICES];
+    longint   cut_old_latest [SLICES];
+    int       open_kept = 0;
+    int       open_pruned = 0;
+
     // Latency measurement
     bit      measure_latency = 0;
     int      worst_latency = 0;
 
-    function bit possible(expect_t entry);
+    function bit df_possible(expect_t entry);
       return (entry.may_up && entry.df_primary) || (entry.may_down && entry.df_fallback);
     endfunction
 
-    function bit certain(expect_t entry);
+    function bit df_certain(expect_t entry);
       return (!entry.may_up || entry.df_primary) && (!entry.may_down || entry.df_fallback);
     endfunction
 
+    function bit possible(expect_t entry);
+      return df_possible(entry) && (!entry.source_match || entry.may_keep);
+    endfunction
+
+    function bit certain(expect_t entry);
+      return df_certain(entry) && (!entry.source_match || !entry.may_prune);
+    endfunction
+
+    // A copy that only a prune change in flight leaves open
+    function bit prune_open(expect_t entry);
+      return entry.source_match && entry.may_keep && entry.may_prune && df_possible(entry) && df_certain(entry);
+    endfunction
+
     // Index of the entry that a copy on this port matches, or -1
     function int find_copy(int port, bit [51:0] data, bit skip_all);
       for (int k = 0; k < lane_queue[port].size(); k++) begin
@@ -127,6 +173,115 @@
         lane_queue[p].delete();
     endfunction
 
+    // Outcome of a copy that a prune change left open: kept when it transfers, pruned when a later copy
+    // of its lane transfers first or when the block has drained
+    function void resolve_prune(int slice, expect_t entry, bit pruned);
+      if (!cut_active[slice]) begin
+        fail($sformatf("bench error: slice %0d has an open prune outcome with no change in flight", slice));
+        return;
+      end
+      if (pruned)
+        open_pruned++;
+      else
+        open_kept++;
+      if (pruned == cut_value[slice]) begin
+        if (entry.seq < cut_new_first[slice])
+          cut_new_first[slice] = entry.seq;
+        if (entry.accepted_at < cut_new_earliest[slice])
+          cut_new_earliest[slice] = entry.accepted_at;
+      end else begin
+        if (entry.seq > cut_old_last[slice])
+          cut_old_last[slice] = entry.seq;
+        if (entry.accepted_at > cut_old_latest[slice])
+          cut_old_latest[slice] = entry.accepted_at;
+      end
+      if (cut_old_last[slice] >= cut_new_first[slice])
+        fail($sformatf("slice %0d applies the old prune value to issue group %0d after the new value to issue group %0d",
+                       slice, cut_old_last[slice], cut_new_first[slice]));
+    endfunction
+
+    function bit open_in_slice(int slice);
+      for (int l = 0; l < LANES; l++) begin
+        foreach (lane_queue[slice*LANES + l][k]) begin
+          if (prune_open(lane_queue[slice*LANES + l][k]))
+            return 1;
+        end
+      end
+      return 0;
+    endfunction
+
+    // At the first edge that sees reg_req, every copy not yet offered may go either way. With no queue in
+    // the block, copies of descriptors accepted 11 or more edges before it keep the old value.
+    function void open_prune_window();
+      int first;
+      int port;
+      for (int s = 0; s < SLICES; s++) begin
+        if (!prune_write_slices[s])
+          continue;
+        if (cut_active[s] && open_in_slice(s))
+          fail($sformatf("bench error: a second prune change in slice %0d before the first has drained", s));
+        cut_active[s] = 1;
+        cut_value[s] = prune_write_values[s];
+        cut_old_last[s] = -1;
+        cut_new_first[s] = 32'h7FFF_FFFF;
+        cut_req_edge[s] = cycle;
+        cut_ack_edge[s] = -1;
+        cut_new_earliest[s] = 64'h7FFF_FFFF_FFFF_FFFF;
+        cut_old_latest[s] = -1;
+        prune_moving[s] = 1;
+        for (int l = 0; l < LANES; l++) begin
+          port = s*LANES + l;
+          first = 0;
+          if (vif.cpy_valid[port] === 1'b1)
+            first = find_copy(port, vif.cpy_data[COPY_BITS*port +: COPY_BITS], lenient[s]) + 1;
+          for (int k = first; k < lane_queue[port].size(); k++) begin
+            if (!lane_queue[port][k].source_match)
+              continue;
+            if (prune_strict && lane_queue[port][k].accepted_at <= cycle - 11)
+              continue;
+            lane_queue[port][k].may_keep = 1;
+            lane_queue[port][k].may_prune = 1;
+            if (prune_open(lane_queue[port][k]))
+              prune_open_count[s]++;
+          end
+        end
+      end
+    endfunction
+
+    // At the first edge that sees reg_ack, descriptors from this edge on take the new value
+    function void close_prune_window();
+      for (int s = 0; s < SLICES; s++) begin
+        if (!prune_write_slices[s])
+          continue;
+        mre_model::prune[s] = prune_write_values[s];
+        prune_moving[s] = 0;
+        cut_ack_edge[s] = cycle;
+      end
+      prune_write_pending = 0;
+      prune_req_seen = 0;
+    endfunction
+
+    // Copies still open once the block has drained were pruned
+    function void settle_prune_changes();
+      for (int s = 0; s < SLICES; s++) begin
+        if (!cut_active[s] || prune_moving[s])
+          continue;
+        for (int l = 0; l < LANES; l++) begin
+          foreach (lane_queue[s*LANES + l][k]) begin
+            if (prune_open(lane_queue[s*LANES + l][k]))
+              resolve_prune(s, lane_queue[s*LANES + l][k], 1);
+          end
+        end
+        if (cut_old_last[s] >= 0)
+          $display("slice %0d prune to %0d: old value up to a descriptor accepted %0d edges after reg_req was seen",
+                   s, cut_value[s], cut_old_latest[s] - cut_req_edge[s]);
+        if (cut_new_first[s] != 32'h7FFF_FFFF)
+          $display("slice %0d prune to %0d: new value from a descriptor accepted %0d edges before reg_ack was seen",
+                   s, cut_value[s], cut_ack_edge[s] - cut_new_earliest[s]);
+        cut_active[s] = 0;
+      end
+    endfunction
+
     // A link-state change makes the unresolved entries of that LAG go either way
     function void widen_lag(bit [7:0] lag, bit down);
       for (int p = 0; p < COPY_PORTS; p++) begin
@@ -152,7 +307,15 @@
         copies_seen[s] = 0;
         dropped_seen[s] = 0;
         expect_slice_desc[s] = 0;
+        prune_moving[s] = 0;
+        cut_active[s] = 0;
+        ctrl_shadow[s] = 0;
+        prune_open_count[s] = 0;
+        pruned_expected[s] = 0;
+        matched_kept[s] = 0;
       end
+      prune_write_pending = 0;
+      prune_req_seen = 0;
       expect_desc_count = 0;
       expect_drop_count = 0;
     endfunction
@@ -191,6 +354,17 @@
             entry.may_up = 1;
             entry.may_down = 1;
           end
+          entry.source_match = outcomes[i].source_match;
+          entry.may_prune = prune_moving[s] || mre_model::prune[s];
+          entry.may_keep = prune_moving[s] || !mre_model::prune[s];
+          if (entry.source_match && df_possible(entry) && df_certain(entry)) begin
+            if (prune_moving[s])
+              prune_open_count[s]++;
+            else if (mre_model::prune[s])
+              pruned_expected[s]++;
+            else
+              matched_kept[s]++;
+          end
           entry.accepted_at = cycle;
           lane_queue[s*LANES + outcomes[i].lane].push_back(entry);
         end
@@ -270,6 +444,14 @@
       if (core_judged && since_rise == 400 && vif.fab_ready !== 1'b1 && !hold_fab)
         fail("fab_ready did not rise after the core reset");
 
+      // Prune change at the register port
+      if (prune_write_pending && !prune_req_seen && vif.reg_req === 1'b1) begin
+        prune_req_seen = 1;
+        open_prune_window();
+      end
+      if (prune_req_seen && vif.reg_ack === 1'b1)
+        close_prune_window();
+
       // Fabric intake
       accepted = vif.fab_valid && (vif.fab_ready === 1'b1);
       if (core_judged && accepted && !in_reset) begin
@@ -349,7 +531,11 @@
           for (int k = 0; k < match[p]; k++) begin
             if (possible(lane_queue[p][k]) && certain(lane_queue[p][k]))
               dropped_seen[p / LANES]++;
+            else if (!lenient[p / LANES] && prune_open(lane_queue[p][k]))
+              resolve_prune(p / LANES, lane_queue[p][k], 1);
           end
+          if (!lenient[p / LANES] && prune_open(lane_queue[p][match[p]]))
+            resolve_prune(p / LANES, lane_queue[p][match[p]], 0);
           if (measure_latency && cycle - lane_queue[p][match[p]].accepted_at > worst_latency)
             worst_latency = int'(cycle - lane_queue[p][match[p]].accepted_at);
           repeat (match[p] + 1)
@@ -537,8 +723,10 @@
       if (waited >= limit)
         fail($sformatf("%0d expected copies and %0d descriptors never went out", pending_copies(), send_queue.size()));
       clk_cycles(60);
-      if (pending_copies() == 0)
+      if (pending_copies() == 0) begin
+        settle_prune_changes();
         clear_expectations();
+      end
     endtask
 
     task wait_fab_ready();
@@ -1791,6 +1979,510 @@
       register_reset_sweep();
     endtask
 
+    // CTRL of one slice or of all. Only a change of prune opens a window, so enable stays at 1 in traffic.
+    task write_ctrl(int slice, bit [31:0] value);
+      bit [7:0] changed;
+      changed = '0;
+      for (int s = 0; s < SLICES; s++) begin
+        if (slice != ALL_SLICES && s != slice)
+          continue;
+        changed[s] = (mre_model::prune[s] != value[2]);
+        prune_write_values[s] = value[2];
+      end
+      prune_write_slices = changed;
+      prune_write_pending = (changed != 0);
+      reg_write(slice_addr(slice, OFFSET_CTRL), value);
+      if (prune_write_pending || prune_req_seen)
+        fail("bench error: a CTRL write was acknowledged before the bench saw its request and acknowledge");
+      for (int s = 0; s < SLICES; s++) begin
+        if (slice != ALL_SLICES && s != slice)
+          continue;
+        mre_model::enable[s] = value[0];
+        mre_model::discard[s] = value[1];
+        ctrl_shadow[s] = value[2:0];
+      end
+    endtask
+
+    task check_ctrl_everywhere(string what);
+      for (int s = 0; s < SLICES; s++)
+        check_read(slice_addr(s, OFFSET_CTRL), 32'(ctrl_shadow[s]), $sformatf("%s, slice %0d CTRL", what, s));
+      check_read(slice_addr(ALL_SLICES, OFFSET_CTRL), 32'(ctrl_shadow[0]), $sformatf("%s, CTRL through the all-slices window", what));
+    endtask
+
+    function bit [31:0] card_port_entry(bit [6:0] card_port);
+      return port_entry(card_port[6:4], card_port[3:0]);
+    endfunction
+
+    function bit [95:0] make_sourced(int group, bit [31:0] hash, bit [7:0] source);
+      bit [95:0] desc;
+      desc = make_desc(group, hash);
+      desc[23:16] = source;
+      return desc;
+    endfunction
+
+    // Mostly the card port of one of the descriptor's own copies (in one slice when only_slice is set),
+    // else that port with bit 7 set, a port one bit away from it, or any value
+    function bit [7:0] pick_source(bit [95:0] desc, int only_slice = -1);
+      outcome_t  outcomes[$];
+      bit [6:0]  ports[$];
+      bit [6:0]  port;
+      int        kind;
+      for (int s = 0; s < SLICES; s++) begin
+        if (only_slice >= 0 && s != only_slice)
+          continue;
+        mre_model::walk(desc, s, outcomes);
+        foreach (outcomes[i]) begin
+          if (outcomes[i].candidate)
+            ports.push_back({3'(s), outcomes[i].copy[3:0]});
+        end
+      end
+      kind = $urandom_range(99);
+      if (ports.size() == 0 || kind >= 90)
+        return 8'($urandom);
+      port = ports[$urandom_range(ports.size() - 1)];
+      if (kind < 60)
+        return {1'b0, port};
+      if (kind < 70)
+        return {1'b1, port};
+      return {1'b0, port ^ 7'(1 << $urandom_range(6))};
+    endfunction
+
+    task send_sourced(int count, int groups[$], int only_slice = -1);
+      bit [95:0] desc;
+      int        group;
+      for (int i = 0; i < count; i++) begin
+        group = groups[$urandom_range(groups.size() - 1)];
+        desc = make_desc(group, $urandom);
+        for (int tries = 0; tries < 20 && !distinct_copies(desc); tries++)
+          desc = make_desc(group, $urandom);
+        if (!distinct_copies(desc))
+          continue;
+        desc[23:16] = pick_source(desc, only_slice);
+        send_queue.push_back(desc);
+      end
+    endtask
+
+    function int total_copies();
+      int total;
+      total = 0;
+      for (int s = 0; s < SLICES; s++)
+        total += copies_seen[s];
+      return total;
+    endfunction
+
+    // One descriptor into an idle block, the copies that it gives in one slice and those in the others
+    task send_counted(int group, bit [31:0] hash, bit [7:0] source, int slice, int expected, int others = 0);
+      int before_slice;
+      int before_total;
+      before_slice = copies_seen[slice];
+      before_total = total_copies();
+      send_queue.push_back(make_sourced(group, hash, source));
+      wait_drained();
+      if (copies_seen[slice] - before_slice != expected || total_copies() - before_total != expected + others)
+        fail($sformatf("group %0d with source %h gave %0d copies in slice %0d and %0d in all, expected %0d and %0d",
+                       group, source, copies_seen[slice] - before_slice, slice, total_copies() - before_total,
+                       expected, expected + others));
+    endtask
+
+    // Members with one live member only, or none
+    function bit [127:0] sole_member_row(int live_member, bit [6:0] card_port);
+      bit [127:0] row;
+      for (int m = 0; m < 16; m++)
+        row[8*m +: 8] = {1'b0, 7'($urandom)};
+      if (live_member >= 0)
+        row[8*live_member +: 8] = {1'b1, card_port};
+      return row;
+    endfunction
+
+    // LAGs 50 to 54 and groups 100 to 106, the same in every slice
+    task setup_prune_tables();
+      bit [127:0] members;
+      bit [31:0]  entries[$];
+
+      // The spec's example: a port entry for 0x25 and a LAG whose member is 0x21, beside a dead 0x25
+      members = sole_member_row(3, 7'h21);
+      members[8*7 +: 8] = {1'b0, 7'h25};
+      set_lag(50, members, {128{1'b1}});
+      set_lag(51, sole_member_row($urandom_range(15), 7'h4A), {128{1'b1}});
+      set_lag(52, sole_member_row($urandom_range(15), 7'h25), {128{1'b1}});
+      members = sole_member_row(-1, 7'h00);
+      members[8*2 +: 8] = {1'b1, 7'h61};
+      members[8*5 +: 8] = {1'b0, 7'h65};
+      members[8*9 +: 8] = {1'b1, 7'h6E};
+      set_lag(53, members, {128{1'b1}});
+      set_lag(54, sole_member_row($urandom_range(15), 7'h4A), 128'd0);
+
+      entries = '{card_port_entry(7'h25), lag_entry(50)};
+      set_list(8'hFF, 200, entries);
+      entries = '{lag_entry(51)};
+      set_list(8'hFF, 204, entries);
+      entries = '{card_port_entry(7'h4A)};
+      set_list(8'hFF, 208, entries);
+      entries = '{card_port_entry(7'h25), lag_entry(52)};
+      set_list(8'hFF, 212, entries);
+      entries = '{card_port_entry(7'h51), card_port_entry(7'h52), card_port_entry(7'h53), card_port_entry(7'h54)};
+      set_list(8'hFF, 216, entries);
+      entries = '{lag_entry(53), card_port_entry(7'h3A)};
+      set_list(8'hFF, 220, entries);
+      entries = '{lag_entry(54)};
+      set_list(8'hFF, 224, entries);
+      set_group(8'hFF, 100, 200, 2);
+      set_group(8'hFF, 101, 204, 1);
+      set_group(8'hFF, 102, 208, 1);
+      set_group(8'hFF, 103, 212, 2);
+      set_group(8'hFF, 104, 216, 4);
+      set_group(8'hFF, 105, 220, 2);
+      set_group(8'hFF, 106, 224, 1);
+    endtask
+
+    // Copies of the directed groups, with prune at the given value in every slice
+    task prune_cases(bit on);
+      bit [31:0] low_rank;
+      bit [31:0] high_rank;
+      low_rank = $urandom & 32'h7FFF_FFFF;
+      high_rank = $urandom | 32'h8000_0000;
+
+      // Port entry and chosen LAG member in slice 2
+      send_counted(100, $urandom, 8'h21, 2, on ? 1 : 2);
+      send_counted(100, $urandom, 8'h25, 2, on ? 1 : 2);
+      send_counted(100, $urandom, 8'hA1, 2, 2);
+      send_counted(100, $urandom, 8'hA5, 2, 2);
+      send_counted(100, $urandom, 8'h35, 2, 2);
+      send_counted(100, $urandom, 8'h01, 2, 2);
+      send_counted(100, $urandom, 8'h20, 2, 2);
+
+      // A LAG whose only live member is the source port, and a port entry of that port
+      for (int group = 101; group <= 102; group++) begin
+        send_counted(group, $urandom, 8'h4A, 4, on ? 0 : 1);
+        send_counted(group, $urandom, 8'hCA, 4, 1);
+        send_counted(group, $urandom, 8'h4B, 4, 1);
+        send_counted(group, $urandom, 8'h5A, 4, 1);
+        send_counted(group, $urandom, 8'h0A, 4, 1);
+        send_counted(group, $urandom, 8'h4E, 4, 1);
+      end
+
+      // Every copy of the group pruned, so its lanes send nothing
+      send_counted(103, $urandom, 8'h25, 2, on ? 0 : 2);
+      send_counted(103, $urandom, 8'h21, 2, 2);
+
+      // The chosen member decides, not a member that was not chosen
+      send_counted(105, low_rank, 8'h61, 6, on ? 0 : 1, 1);
+      send_counted(105, high_rank, 8'h61, 6, 1, 1);
+      send_counted(105, high_rank, 8'h6E, 6, on ? 0 : 1, 1);
+      send_counted(105, low_rank, 8'h65, 6, 1, 1);
+      send_counted(105, low_rank, 8'h3A, 3, on ? 0 : 1, 1);
+
+      // No copy without the DF bit, whatever the source
+      send_counted(106, $urandom, 8'h4A, 4, 0);
+      send_counted(106, $urandom, 8'hCA, 4, 0);
+    endtask
+
+    // Intake over 1,000 cycles once the stream has started
+    task measure_intake(string name, int minimum);
+      int start;
+      start = accepted_total;
+      wait (accepted_total >= start + 50);
+      @(posedge vif.clk);
+      intake_count = 0;
+      count_intake = 1;
+      clk_cycles(1000);
+      count_intake = 0;
+      $display("FIGURE %s %0d", name, intake_count);
+      if (intake_count < minimum)
+        fail($sformatf("%0d descriptors accepted in 1,000 cycles with pruning, expected at least %0d", intake_count, minimum));
+    endtask
+
+    task test_prune();
+      int        groups[$];
+      bit [95:0] desc;
+      bit [7:0]  sources[$];
+
+      // Reset value, read-back of every slice and through the all-slices window
+      check_ctrl_everywhere("CTRL after power-up");
+      for (int s = 0; s < SLICES; s++)
+        write_ctrl(s, {29'd0, 1'(s % 2), 1'b0, 1'b1});
+      check_ctrl_everywhere("CTRL with prune in odd slices");
+      for (int s = 0; s < SLICES; s++)
+        write_ctrl(s, {29'd0, 1'((s + 1) % 2), 1'b0, 1'b1});
+      check_ctrl_everywhere("CTRL with prune in even slices");
+      write_ctrl(ALL_SLICES, 32'hFFFF_FFFF);
+      check_ctrl_everywhere("CTRL after all ones");
+      write_ctrl(ALL_SLICES, 32'd1);
+      check_ctrl_everywhere("CTRL with prune off");
+      write_ctrl(ALL_SLICES, 32'hFFFF_FFFD);
+      check_ctrl_everywhere("CTRL with prune and enable");
+
+      // Directed cases with prune on, then off
+      setup_prune_tables();
+      prune_cases(1);
+      write_ctrl(ALL_SLICES, 32'd1);
+      prune_cases(0);
+      check_counters();
+
+      // Copies of the second issue group keep their latency when the first is pruned
+      write_ctrl(ALL_SLICES, 32'd5);
+      measure_latency = 1;
+      worst_latency = 0;
+      sources = '{8'h51, 8'h52, 8'h53, 8'h54, 8'hD1};
+      foreach (sources[i])
+        send_counted(104, $urandom, sources[i], 5, sources[i][7] ? 4 : 3);
+      send_counted(100, $urandom, 8'h21, 2, 1);
+      send_counted(100, $urandom, 8'h25, 2, 1);
+      measure_latency = 0;
+      $display("FIGURE prune_latency_cycles %0d", worst_latency);
+      if (worst_latency > 12)
+        fail($sformatf("a copy beside a pruned one took %0d cycles", worst_latency));
+
+      // Groups whose copies are all pruned go on at one a cycle while every copy port is stopped
+      ready_force_low = '1;
+      for (int i = 0; i < 1300; i++)
+        send_queue.push_back(make_sourced(103, $urandom, 8'h25));
+      measure_intake("prune_stopped_intake_per_kcycle", 1000);
+      wait (send_queue.size() == 0);
+      ready_force_low = '0;
+      wait_drained();
+
+      // Pruned and sent copies mixed at one descriptor a cycle
+      groups = '{100, 101, 102, 103, 105};
+      send_sourced(1300, groups);
+      measure_intake("prune_intake_per_kcycle", 1000);
+      wait_drained();
+      check_counters();
+
+      // Random tables and sources with random ready
+      setup_random_tables(8, 1);
+      groups = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 100, 104, 105, 1024};
+      random_ready = 1;
+      ready_pct = 50;
+      fab_gap_pct = 10;
+      for (int round = 0; round < 4; round++) begin
+        send_sourced(150, groups);
+        wait (send_queue.size() == 0);
+        ready_pct = 30 + $urandom_range(60);
+      end
+      random_ready = 0;
+      fab_gap_pct = 0;
+      wait_drained();
+      for (int s = 0; s < SLICES; s++) begin
+        check_read(slice_addr(s, OFFSET_STATUS), 32'h7, $sformatf("slice %0d SLICE_STATUS after pruned traffic", s));
+        if (pruned_expected[s] == 0)
+          fail($sformatf("bench error: no copy of slice %0d was pruned", s));
+      end
+      check_counters();
+
+      // A core reset clears prune, so copies of the source port go out again
+      pulse_core_reset(40.0);
+      settle_after_core_reset();
+      check_ctrl_everywhere("CTRL after the core reset");
+      setup_prune_tables();
+      write_ctrl(ALL_SLICES, 32'd1);
+      send_counted(101, $urandom, 8'h4A, 4, 1);
+      send_counted(100, $urandom, 8'h21, 2, 2);
+      write_ctrl(4, 32'd5);
+      send_counted(101, $urandom, 8'h4A, 4, 0);
+      send_counted(100, $urandom, 8'h21, 2, 2);
+      check_counters();
+    endtask
+
+    // One change of prune in some slices while traffic runs
+    task prune_change_round(bit by_window);
+      bit [7:0] targets;
+      bit       value;
+      if (by_window) begin
+        value = 1'($urandom);
+        write_ctrl(ALL_SLICES, {29'd0, value, 2'b01});
+      end else begin
+        targets = 8'($urandom) | 8'(1 << $urandom_range(7));
+        for (int s = 0; s < SLICES; s++) begin
+          if (targets[s])
+            write_ctrl(s, {29'd0, !mre_model::prune[s], 2'b01});
+        end
+      end
+    endtask
+
+    task test_prune_switch();
+      int groups[$];
+      int open_total;
+
+      enable_slices(8'hFF);
+      for (int s = 0; s < SLICES; s++)
+        write_ctrl(s, {29'd0, 1'($urandom), 2'b01});
+
+      // Queued traffic with random ready, where any copy not yet offered may go either way
+      setup_random_tables(8, 1);
+      groups = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15};
+      for (int round = 0; round < 8; round++) begin
+        random_ready = 1;
+        ready_pct = 40 + $urandom_range(50);
+        send_sourced(160, groups);
+        clk_cycles(30 + $urandom_range(60));
+        prune_change_round(round % 3 == 2);
+        clk_cycles($urandom_range(60));
+        random_ready = 0;
+        wait_drained();
+        check_ctrl_everywhere($sformatf("CTRL after change round %0d", round));
+      end
+      check_counters();
+
+      // No queue in the block: ready at 1 and at most one issue group of a group per slice, in one row
+      setup_spread_lags(0, 4, 100, 1);
+      setup_owned_lists();
+      groups = '{1, 2, 7};
+      prune_strict = 1;
+      for (int round = 0; round < 8; round++) begin
+        send_sourced(300, groups);
+        clk_cycles(40 + $urandom_range(40));
+        prune_change_round(round % 2 == 1);
+        wait_drained();
+      end
+      prune_strict = 0;
+      check_ctrl_everywhere("CTRL after the changes without queues");
+      check_counters();
+
+      open_total = 0;
+      for (int s = 0; s < SLICES; s++)
+        open_total += prune_open_count[s];
+      $display("prune changes left %0d copies open: %0d kept, %0d pruned", open_total, open_kept, open_pruned);
+      if (open_kept == 0 || open_pruned == 0)
+        fail("bench error: the prune changes left no copy open both ways");
+    endtask
+
+    // Discard of a pruning slice counts only the copies that it drops
+    task prune_discard(int slice, int groups[$]);
+      int quiet;
+      int left;
+      int pruned;
+      int lane;
+      lane = $urandom_range(LANES - 1);
+      ready_force_low[slice*LANES + lane] = 1;
+      quiet = 0;
+      for (int waited = 0; quiet < 200 && waited < 20000; waited++) begin
+        if (send_queue.size() < 4)
+          send_sourced(20, groups, slice);
+        @(posedge vif.clk);
+        quiet = (vif.fab_ready === 1'b1) ? 0 : quiet + 1;
+      end
+      if (quiet < 200)
+        fail($sformatf("the intake never filled with lane %0d of slice %0d stopped", lane, slice));
+      hold_fab = 1;
+      lenient[slice] = 1;
+      write_ctrl(slice, {29'd0, ctrl_shadow[slice][2], 2'b11});
+      clk_cycles(100);
+      ready_force_low = '0;
+      clk_cycles(100);
+      left = 0;
+      pruned = 0;
+      for (int l = 0; l < LANES; l++) begin
+        foreach (lane_queue[slice*LANES + l][k]) begin
+          if (possible(lane_queue[slice*LANES + l][k]) && certain(lane_queue[slice*LANES + l][k]))
+            left++;
+          else if (lane_queue[slice*LANES + l][k].source_match && df_certain(lane_queue[slice*LANES + l][k]))
+            pruned++;
+        end
+        lane_queue[slice*LANES + l].delete();
+      end
+      dropped_seen[slice] += left;
+      $display("slice %0d lane %0d stopped with prune at %0d, %0d copies dropped by discard, %0d pruned among them",
+               slice, lane, ctrl_shadow[slice][2], dropped_seen[slice], pruned);
+      if (ctrl_shadow[slice][2] && pruned == 0)
+        fail($sformatf("bench error: no copy was pruned while slice %0d discarded", slice));
+      check_read(slice_addr(slice, OFFSET_DISCARD_COUNT), 32'(dropped_seen[slice]), "DISCARD_COUNT of a pruning slice");
+      write_ctrl(slice, {29'd0, ctrl_shadow[slice][2], 2'b01});
+      clk_cycles(10);
+      lenient[slice] = 0;
+      hold_fab = 0;
+      send_queue.delete();
+    endtask
+
+    task test_prune_slices();
+      int       groups[$];
+      bit [7:0] mask;
+      int       slice;
+
+      // A mask with prune in some slices and not in others
+      mask = 8'($urandom);
+      mask[$urandom_range(3)] = 1;
+      mask[4 + $urandom_range(3)] = 0;
+      $display("prune mask %b", mask);
+      enable_slices(8'hFF);
+      for (int s = 0; s < SLICES; s++)
+        write_ctrl(s, {29'd0, mask[s], 2'b01});
+      check_ctrl_everywhere("CTRL with a prune mask");
+
+      setup_random_tables(8, 1);
+      groups = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 1500};
+      random_ready = 1;
+      ready_pct = 70;
+      send_sourced(700, groups);
+      random_ready = 0;
+      wait_drained();
+      for (int s = 0; s < SLICES; s++) begin
+        if (mask[s] && pruned_expected[s] == 0)
+          fail($sformatf("bench error: no copy of pruning slice %0d met its source port", s));
+        if (!mask[s] && matched_kept[s] == 0)
+          fail($sformatf("bench error: no copy of slice %0d without prune met its source port", s));
+      end
+      check_counters();
+
+      // Each slice turned over on its own in mid-traffic, one at a time
+      random_ready = 1;
+      for (int s = 0; s < SLICES; s++) begin
+        slice = (s * 3 + mask[2:0]) % SLICES;
+        send_sourced(60, groups);
+        clk_cycles(20 + $urandom_range(30));
+        write_ctrl(slice, {29'd0, !mre_model::prune[slice], 2'b01});
+        random_ready = 0;
+        wait_drained();
+        random_ready = 1;
+      end
+      random_ready = 0;
+      check_ctrl_everywhere("CTRL after each slice was turned over");
+      check_counters();
+
+      // Discard in a slice with prune and in one without
+      slice = $urandom_range(3);
+      write_ctrl(slice, {29'd0, 1'b1, 2'b01});
+      prune_discard(slice, groups);
+      slice = 4 + $urandom_range(3);
+      write_ctrl(slice, {29'd0, 1'b0, 2'b01});
+      prune_discard(slice, groups);
+      random_ready = 1;
+      ready_pct = 60;
+      send_sourced(200, groups);
+      random_ready = 0;
+      wait_drained();
+      check_ctrl_everywhere("CTRL after discard");
+      check_counters();
+    endtask
+
+    // Copies wait in slice 2's group FIFO while prune changes, for the prune hold check bound into the
+    // group FIFO. Group 100 gives two copies there, and its source makes one of them the source port.
+    task test_prune_hold();
+      bit value;
+
+      enable_slices(8'hFF);
+      setup_prune_tables();
+      value = 0;
+      for (int round = 0; round < 8; round++) begin
+        ready_force_low[2*LANES +: LANES] = '1;
+        for (int i = 0; i < 10; i++)
+          send_queue.push_back(make_sourced(100, $urandom, i % 2 ? 8'h21 : 8'h25));
+        clk_cycles(60);
+        value = !value;
+        write_ctrl(ALL_SLICES, {29'd0, value, 2'b01});
+        ready_force_low = '0;
+        wait_drained();
+      end
+      check_counters();
+
+      $display("prune hold check: %0d group FIFO exits in %0d slices, %0d across a prune change, %0d copies at stake",
+               prune_hold_exits, prune_hold_checkers, prune_hold_across, prune_hold_at_stake);
+      if (prune_hold_checkers == 0)
+        fail("the prune hold check is not bound to any group FIFO");
+      else if (prune_hold_at_stake == 0)
+        fail("bench error: no copy waited in a group FIFO while prune took the value that would turn its outcome");
+    endtask
+
     task run();
       $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
       void'($urandom(seed));
@@ -1806,6 +2498,10 @@
         "tables":   test_tables();
         "stop":     test_stop();
         "readback": test_readback();
+        "prune":        test_prune();
+        "prune_switch": test_prune_switch();
+        "prune_slices": test_prune_slices();
+        "prune_hold":   test_prune_hold();
         default:    fail($sformatf("unknown test %s", test_name));
       endcase
       wait_drained();
--- /dev/null
+++ b/tb/mre_prune_hold_check.sv
@@ -0,0 +1,124 @@
+`timescale 1ns / 1ps
+
+// Source-member pruning: a copy keeps the outcome of its member pick while it waits in the group FIFO
+module mre_prune_hold_check
+  import mre_pkg::*;
+  import mre_bench_pkg::*;
+(
+  input logic             clk,
+  input logic             rst,
+  input logic [47:0]      group_copy_fields,
+  input logic [3:0]       copy_port [LANES],
+  input logic             arrive,
+  input logic             load_out,
+  input logic             pop,
+  input logic [2:0]       count,
+  input logic [LANES-1:0] cpy_valid
+);
+
+  // Slice signals beside the group FIFO, reached upwards from its bind
+  logic [2:0]       slice_id;
+  logic             prune;
+  logic [LANES-1:0] pick_emit;
+
+  assign slice_id = g_lane[0].u_lane.slice_id;
+  assign prune = u_regs.prune;
+  for (genvar l = 0; l < LANES; l++) begin : g_pick
+    assign pick_emit[l] = g_lane[l].u_lane.pick_emit;
+  end
+
+  typedef struct {
+    logic [LANES-1:0] outcome;
+    logic [LANES-1:0] source_copy;
+    logic             prune;
+    int               changes;
+  } pick_t;
+
+  pick_t            waiting [$];
+  pick_t            entry;
+  pick_t            loaded;
+  bit               check_due;
+  logic             exit_prune;
+  logic [LANES-1:0] pick_q;
+  logic             prune_q;
+  int               changes_q;
+  logic             prune_last;
+  int               changes;
+  logic [7:0]       source;
+
+  initial prune_hold_checkers++;
+
+  always @(posedge clk) begin
+    if (rst !== 1'b0) begin
+      waiting.delete();
+      check_due = 0;
+      pick_q = '0;
+      prune_last = prune;
+    end else begin
+      if (prune !== prune_last)
+        changes++;
+      prune_last = prune;
+
+      // Copy outputs loaded at the last edge
+      if (check_due) begin
+        outcome_kept: assert (cpy_valid === loaded.outcome)
+          else $error("E5 prune hold: slice %0d loaded cpy_valid %b for an issue group whose member pick gave %b (prune %0d at the pick, %0d at the exit)",
+                      slice_id, cpy_valid, loaded.outcome, loaded.prune, exit_prune);
+      end
+      check_due = 0;
+
+      groups_followed: assert (waiting.size() == int'(count))
+        else $error("E5 prune hold: slice %0d group FIFO holds %0d issue groups where the check follows %0d",
+                    slice_id, count, waiting.size());
+
+      // Group from the lanes, with the outcome of the picks at the last edge
+      if (arrive) begin
+        source = group_copy_fields[7:0];
+        for (int l = 0; l < LANES; l++)
+          entry.source_copy[l] = pick_q[l] && !source[7] && (source[6:0] == {slice_id, copy_port[l]});
+        entry.outcome = pick_q & ~(prune_q ? entry.source_copy : '0);
+        entry.prune = prune_q;
+        entry.changes = changes_q;
+        waiting.push_back(entry);
+      end
+
+      // Head group to the copy outputs, or dropped under discard
+      if (load_out) begin
+        if (waiting.size() == 0) begin
+          $error("E5 prune hold: slice %0d loaded the copy outputs with no issue group waiting", slice_id);
+        end else begin
+          loaded = waiting.pop_front();
+          exit_prune = prune;
+          check_due = 1;
+          prune_hold_exits++;
+          if (loaded.changes != changes) begin
+            prune_hold_across++;
+            if (loaded.prune != prune)
+              prune_hold_at_stake += $countones(loaded.source_copy);
+          end
+        end
+      end else if (pop && waiting.size() != 0) begin
+        void'(waiting.pop_front());
+      end
+
+      // Member picks at this edge
+      pick_q = pick_emit;
+      prune_q = prune;
+      changes_q = changes;
+    end
+  end
+
+endmodule
+
+// Bound by module name, so each slice's group FIFO gets a check of its own
+bind mre_group_fifo mre_prune_hold_check u_prune_hold_check (
+  .clk               (clk),
+  .rst               (rst),
+  .group_copy_fields (group_copy_fields),
+  .copy_port         (copy_port),
+  .arrive            (arrive),
+  .load_out          (load_out),
+  .pop               (pop),
+  .count             (count),
+  .cpy_valid         (cpy_valid)
+);
