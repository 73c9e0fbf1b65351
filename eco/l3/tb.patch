diff -ruN a/tb/mre_bench_pkg.sv b/tb/mre_bench_pkg.sv
--- a/tb/mre_bench_pkg.sv
+++ b/tb/mre_bench_pkg.sv
@@ -24,6 +24,16 @@
   localparam bit [7:0] OFFSET_STAGE = 8'h10;
   localparam bit [31:0] ID_VALUE = 32'h4D52_4531;
 
+  // Long-list groups of the workload, one for each start position in a row, and the list shapes of the
+  // walker test. A walker group has one start position, one length up to WALK_LENGTHS and one start row
+  // parity, and the two parities of a shape share a group-table row.
+  localparam int LONG_GROUP = 12;
+  localparam int LONG_ENTRY = 32;
+  localparam int WALK_LENGTHS = 12;
+  localparam int WALK_SHAPES = 4 * WALK_LENGTHS;
+  localparam int WALK_GROUP = 300;
+  localparam int WALK_ENTRY = 256;
+
   // Expected copy on one port
   typedef struct {
     bit [51:0] copy;
@@ -46,14 +56,16 @@
   int prune_hold_across = 0;
   int prune_hold_at_stake = 0;
 
-  // CTRL edges checked at the slice ports by the bound edge check, for one slice at a time
-  int       prune_edge_slice = -1;
-  bit [1:0] prune_edge_copy_lanes = '0;
-  bit [1:0] prune_edge_source_lanes = '0;
-  bit [1:0] prune_edge_lag_lanes = '0;
-  int       prune_edge_checked = 0;
-  int       prune_edge_before = 0;
-  int       prune_edge_after = 0;
+  // CTRL edges checked at the slice ports by the bound edge check, for one slice at a time. The lane
+  // masks are LANES bits wide, where two bits held only at two lanes, and a lane with no entry has its
+  // bit at 0.
+  int             prune_edge_slice = -1;
+  bit [LANES-1:0] prune_edge_copy_lanes = '0;
+  bit [LANES-1:0] prune_edge_source_lanes = '0;
+  bit [LANES-1:0] prune_edge_lag_lanes = '0;
+  int             prune_edge_checked = 0;
+  int             prune_edge_before = 0;
+  int             prune_edge_after = 0;
 
   // Methods of a class are compiled once, where module tasks would be inlined at every call
   class mre_bench;
@@ -90,9 +102,11 @@
       $finish;
     endtask
 
-    // Expected copies, one queue per copy port
+    // Expected copies, one queue per copy port. The array is sized to a power of two, because Verilator
+    // 5.046, which runs the sign-off's bench, appends to the wrong queue of an array of queues of any
+    // other size. COPY_PORTS was 16 at two lanes and is 24 at three, and only the first COPY_PORTS are used.
 
-    expect_t lane_queue [COPY_PORTS][$];
+    expect_t lane_queue [1 << $clog2(COPY_PORTS)][$];
     int      issue_seq [SLICES];
     int      seq_floor [SLICES];
     bit      lenient [SLICES];
@@ -140,6 +154,17 @@
     bit      measure_latency = 0;
     int      worst_latency = 0;
 
+    // Issue timing at the copy ports. With every cpy_ready at 1, a slice sends each issue group that has
+    // a copy a fixed number of edges after its issue, so the edge of a transfer less its issue group
+    // number stays the same while issue runs without a bubble.
+    bit      issue_watch = 0;
+    bit      issue_watch_set [SLICES];
+    longint  issue_watch_offset [SLICES];
+    int      issue_watch_groups [SLICES];
+    int      issue_watch_last [SLICES];
+    int      issue_watch_slips = 0;
+    int      walk_group_at [SLICES][int];
+
     function bit df_possible(expect_t entry);
       return (entry.may_up && entry.df_primary) || (entry.may_down && entry.df_fallback);
     endfunction
@@ -368,6 +393,8 @@
       end
       for (int s = 0; s < SLICES; s++) begin
         expect_slice_desc[s]++;
+        if (issue_watch)
+          walk_group_at[s][issue_seq[s]] = int'(desc[15:0]);
         reads_before = mre_model::unknown_reads;
         mre_model::walk(desc, s, outcomes);
         if (mre_model::unknown_reads != reads_before)
@@ -411,6 +438,69 @@
       end
     endfunction
 
+    // Start position, length and start row parity of a walker test group
+    function string walk_shape(int group);
+      int    shape;
+      string parity;
+      shape = (group - WALK_GROUP) / 2;
+      if (group < WALK_GROUP || shape >= WALK_SHAPES)
+        return $sformatf("group %0d", group);
+      if (group % 2)
+        parity = "odd";
+      else
+        parity = "even";
+      return $sformatf("%0d entries from position %0d of an %s row", shape % WALK_LENGTHS + 1, shape / WALK_LENGTHS,
+                       parity);
+    endfunction
+
+    // The descriptor that issue group seq of a slice belongs to, and the one before it
+    function string walk_place(int slice, int seq);
+      int first;
+      int previous;
+      first = seq;
+      while (first > 0 && !walk_group_at[slice].exists(first))
+        first--;
+      if (!walk_group_at[slice].exists(first))
+        return "a descriptor sent before the watch";
+      previous = first - 1;
+      while (previous > 0 && !walk_group_at[slice].exists(previous))
+        previous--;
+      return $sformatf("issue cycle %0d of %s, after %s", seq - first, walk_shape(walk_group_at[slice][first]),
+                       walk_group_at[slice].exists(previous) ? walk_shape(walk_group_at[slice][previous]) : "no descriptor");
+    endfunction
+
+    function void watch_issue(int slice, int seq);
+      longint offset;
+      string  slip;
+      string  direction;
+      offset = cycle - seq;
+      if (!issue_watch_set[slice]) begin
+        issue_watch_set[slice] = 1;
+        issue_watch_offset[slice] = offset;
+      end else if (offset != issue_watch_offset[slice]) begin
+        // Every slice slips at the same places, so only the first slip counts as a failure here and the
+        // test fails again at its end with the count
+        issue_watch_slips++;
+        if (offset > issue_watch_offset[slice])
+          direction = "later";
+        else
+          direction = "earlier";
+        slip = $sformatf("slice %0d sends issue group %0d %0d edges %s than back-to-back issue gives (%s)",
+                         slice, seq, offset > issue_watch_offset[slice] ? offset - issue_watch_offset[slice]
+                                                                       : issue_watch_offset[slice] - offset,
+                         direction, walk_place(slice, seq));
+        if (issue_watch_slips == 1)
+          fail(slip);
+        else if (issue_watch_slips <= 40)
+          $display("walker: %s", slip);
+        issue_watch_offset[slice] = offset;
+      end
+      if (seq != issue_watch_last[slice]) begin
+        issue_watch_groups[slice]++;
+        issue_watch_last[slice] = seq;
+      end
+    endfunction
+
     // Stimulus queues and controls
     bit [95:0] send_queue[$];
     bit [8:0]  link_queue[$];
@@ -514,7 +604,10 @@
           if (vif.cpy_valid[p] === 1'b1) begin
             data = vif.cpy_data[COPY_BITS*p +: COPY_BITS];
             match[p] = find_copy(p, data, lenient[p / LANES]);
-            if (match[p] < 0)
+            if (match[p] < 0 && issue_watch && lane_queue[p].size() > 0)
+              fail($sformatf("copy port %0d offers %h, where %h of %s is due", p, data, lane_queue[p][0].copy,
+                             walk_place(p / LANES, lane_queue[p][0].seq)));
+            else if (match[p] < 0)
               fail($sformatf("copy port %0d offers %h, which is not the next expected copy (%0d pending on the port)",
                              p, data, lane_queue[p].size()));
             taken[p] = (vif.cpy_ready[p] === 1'b1) && match[p] >= 0;
@@ -577,6 +670,8 @@
             resolve_prune(p / LANES, lane_queue[p][match[p]], 0);
           if (measure_latency && cycle - lane_queue[p][match[p]].accepted_at > worst_latency)
             worst_latency = int'(cycle - lane_queue[p][match[p]].accepted_at);
+          if (issue_watch)
+            watch_issue(p / LANES, lane_queue[p][match[p]].seq);
           repeat (match[p] + 1)
             void'(lane_queue[p].pop_front());
           copies_seen[p / LANES]++;
@@ -1083,9 +1178,133 @@
       end
     endtask
 
+    // Lists of 8 x LANES port entries in every slice, one group for each start position in a row
+    task setup_long_lists();
+      bit [31:0] entries[$];
+      for (int s = 0; s < SLICES; s++) begin
+        entries.delete();
+        for (int e = 0; e < 8 * LANES + 3; e++)
+          entries.push_back(port_entry(s, $urandom_range(15)));
+        set_list(8'(1 << s), LONG_ENTRY, entries);
+      end
+      for (int position = 0; position < 4; position++)
+        set_group(8'hFF, LONG_GROUP + position, LONG_ENTRY + position, 8 * LANES);
+    endtask
+
+    // Lowest count of any lane over 1,000 cycles of one group, after 200 cycles of it. The group is sent
+    // often enough to keep issue busy for 1,280 cycles, where the released count of 160 descriptors of 16
+    // entries did so only at two lanes.
+    task lane_window(int group, int entries, output int lowest);
+      int groups[$];
+      int cycles_each;
+      groups = '{group};
+      cycles_each = (entries + LANES - 1) / LANES;
+      send((1280 + cycles_each - 1) / cycles_each, groups, 0);
+      clk_cycles(200);
+      for (int p = 0; p < COPY_PORTS; p++)
+        lane_transfers[p] = 0;
+      count_lanes = 1;
+      clk_cycles(1000);
+      count_lanes = 0;
+      lowest = lane_transfers[0];
+      for (int p = 1; p < COPY_PORTS; p++)
+        lowest = (lane_transfers[p] < lowest) ? lane_transfers[p] : lowest;
+      wait_drained();
+    endtask
+
+    // Symbols in an order in which every symbol follows every symbol once (a de Bruijn sequence of order
+    // two, built by taking the highest symbol that gives a new pair)
+    function void pair_order(int symbols, ref int order[$]);
+      bit used [int];
+      bit found;
+      order = '{0, 0};
+      used[0] = 1;
+      do begin
+        found = 0;
+        for (int next = symbols - 1; next >= 0 && !found; next--) begin
+          if (!used.exists(order[$] * symbols + next)) begin
+            used[order[$] * symbols + next] = 1;
+            order.push_back(next);
+            found = 1;
+          end
+        end
+      end while (found);
+      if (used.num() != symbols * symbols)
+        fail($sformatf("bench error: the walk order holds %0d of %0d pairs", used.num(), symbols * symbols));
+    endfunction
+
+    // Walker: lists from every start position in a row, of 1 to 12 entries, each starting in an even and
+    // in an odd row, with a copy from every entry in every slice
+    task setup_walk_lists();
+      bit [31:0] entries[$];
+      bit [31:0] group_entry [2];
+      for (int s = 0; s < SLICES; s++) begin
+        entries.delete();
+        for (int e = 0; e < 4 * 5; e++)
+          entries.push_back(port_entry(s, e % 16));
+        set_list(8'(1 << s), WALK_ENTRY, entries);
+      end
+      for (int shape = 0; shape < WALK_SHAPES; shape++) begin
+        for (int odd = 0; odd < 2; odd++)
+          group_entry[odd] = {13'd0, 8'(shape % WALK_LENGTHS + 1), 11'(WALK_ENTRY + 4 * odd + shape / WALK_LENGTHS)};
+        write_row(TABLE_GROUP, (WALK_GROUP + 2 * shape) / 2, 8'hFF, {64'd0, group_entry[1], group_entry[0]});
+      end
+    endtask
+
+    task test_walker();
+      int order[$];
+      int odd [WALK_SHAPES];
+      int first_seq [SLICES];
+      int expected;
+
+      enable_slices(8'hFF);
+      setup_walk_lists();
+
+      // Back to back with every cpy_ready at 1, each shape after each, alternating the start row parity
+      pair_order(WALK_SHAPES, order);
+      foreach (order[i]) begin
+        send_queue.push_back(make_desc(WALK_GROUP + 2 * order[i] + odd[order[i]], $urandom));
+        odd[order[i]] ^= 1;
+      end
+      issue_watch_slips = 0;
+      for (int s = 0; s < SLICES; s++) begin
+        first_seq[s] = issue_seq[s];
+        issue_watch_set[s] = 0;
+        issue_watch_groups[s] = 0;
+        issue_watch_last[s] = -1;
+        walk_group_at[s].delete();
+      end
+      issue_watch = 1;
+      wait_drained();
+      issue_watch = 0;
+      expected = issue_seq[0] - first_seq[0];
+      $display("walker: %0d descriptors back to back, %0d issue groups a slice, %0d slips", order.size(), expected,
+               issue_watch_slips);
+      if (issue_watch_slips != 0)
+        fail($sformatf("issue slipped %0d times against back-to-back issue over all slices", issue_watch_slips));
+      for (int s = 0; s < SLICES; s++) begin
+        if (issue_seq[s] - first_seq[s] != expected || issue_watch_groups[s] != expected)
+          fail($sformatf("slice %0d sent %0d of %0d issue groups of the walk", s, issue_watch_groups[s],
+                         issue_seq[s] - first_seq[s]));
+      end
+      check_counters();
+
+      // The same lists with random cpy_ready and gaps in the intake, so that issue also stops inside walks
+      random_ready = 1;
+      ready_pct = 50;
+      fab_gap_pct = 20;
+      for (int i = 0; i < 400; i++)
+        send_queue.push_back(make_desc(WALK_GROUP + $urandom_range(2 * WALK_SHAPES - 1), $urandom));
+      wait_drained();
+      random_ready = 0;
+      fab_gap_pct = 0;
+      check_counters();
+    endtask
+
     task test_workload();
       int groups[$];
       int lowest;
+      int lane_copies;
       enable_slices(8'hFF);
       setup_spread_lags(0, 4, 100, 1);
       setup_owned_lists();
@@ -1117,20 +1336,10 @@
       $display("FIGURE intake_per_kcycle %0d", intake_count);
       wait_drained();
 
-      // Copies on every lane with long lists
-      groups = '{8};
-      send(160, groups, 0);
-      clk_cycles(200);
-      for (int p = 0; p < COPY_PORTS; p++)
-        lane_transfers[p] = 0;
-      count_lanes = 1;
-      clk_cycles(1000);
-      count_lanes = 0;
-      lowest = lane_transfers[0];
-      for (int p = 1; p < COPY_PORTS; p++)
-        lowest = (lane_transfers[p] < lowest) ? lane_transfers[p] : lowest;
-      $display("FIGURE lane_copies_per_kcycle %0d", lowest);
-      wait_drained();
+      // Copies on every lane with the released lists of 16 entries. They fill the lanes only where LANES
+      // divides 16, because an issue group holds entries of one descriptor.
+      lane_window(8, 16, lane_copies);
+      $display("FIGURE lane_copies_16_per_kcycle %0d", lane_copies);
 
       // Mixed traffic with random ready
       groups = '{0, 1, 2, 3, 4, 5, 7, 8, 9, 1500};
@@ -1140,6 +1349,18 @@
       wait_drained();
       random_ready = 0;
       check_counters();
+
+      // Copies on every lane with lists of 8 x LANES entries from each start position in a row, the lowest
+      // lane over all of them. They come last, so that the traffic before them stays as released.
+      setup_long_lists();
+      lowest = 1000000;
+      for (int position = 0; position < 4; position++) begin
+        lane_window(LONG_GROUP + position, 8 * LANES, lane_copies);
+        $display("FIGURE lane_copies_start%0d_per_kcycle %0d", position, lane_copies);
+        lowest = (lane_copies < lowest) ? lane_copies : lowest;
+      end
+      $display("FIGURE lane_copies_per_kcycle %0d", lowest);
+      check_counters();
     endtask
 
     task test_lag4();
@@ -1908,7 +2129,7 @@
       check_read(slice_addr($urandom_range(7), OFFSET_CTRL), 32'd0, "CTRL after the test-mode reset");
     endtask
 
-    // Table rows read back from every slice, and the lane tables from both lanes of several slices. Each
+    // Table rows read back from every slice, and the lane tables from every lane of several slices. Each
     // row is read next to its complement, so that every read-back bit is seen at 0 and at 1.
     task readback_tables();
       bit [127:0] row;
@@ -2554,7 +2775,7 @@
         fail("bench error: no member pick met the CTRL write on both sides of its edge");
     endtask
 
-    // Slice 2 prunes and both its lanes are stopped. Ten descriptors of group 100 from source 0x21 give a
+    // Slice 2 prunes and all its lanes are stopped. Ten descriptors of group 100 from source 0x21 give a
     // copy on lane 0 each, and twenty of group 103 from source 0x25 have every copy pruned. The slice holds
     // the issue groups in its copy outputs and group FIFO and then stops issuing, so the pruned ones wait
     // in the queue and fab_ready falls. prune is then cleared: the held groups keep their outcome and the
@@ -2607,12 +2828,16 @@
       ready_force_low = '0;
       wait_drained();
       transfer_log_slice = -1;
+      // Groups 100 and 103 have two entries, so lanes 0 and 1 carry every copy. Any other lane was taken
+      // as lane 1, which held only at two lanes.
       foreach (transfer_copies[i]) begin
         copy = transfer_copies[i];
         if (transfer_lanes[i] == 0)
           lane_zero[copy[51:12]]++;
-        else
+        else if (transfer_lanes[i] == 1)
           lane_one[copy[51:12]]++;
+        else
+          fail($sformatf("held copies: a copy on lane %0d, which no entry of groups 100 and 103 reaches", transfer_lanes[i]));
       end
       // Lane 0 of group 100 never meets the source, and group 103 meets it on both lanes
       foreach (handles[i]) begin
@@ -2992,7 +3217,7 @@
       check_counters();
     endtask
 
-    // Both lanes of slice 2 stopped while six issue groups are held, then keep_ports changes with prune at
+    // Every lane of slice 2 stopped while six issue groups are held, then keep_ports changes with prune at
     // 1. With keep_first, group 103 from source 0x25 gives a copy on lane 0 only (its port entry), and
     // nothing once keep_ports is 0. Otherwise group 100 from source 0x25 gives a copy on lane 1 only (the
     // LAG member 0x21), and one on both lanes once keep_ports is 1. Held groups keep their outcome.
@@ -3038,12 +3263,16 @@
       ready_force_low = '0;
       wait_drained();
       transfer_log_slice = -1;
+      // Groups 100 and 103 have two entries, as in the held copies of the revision B review
       foreach (transfer_copies[i]) begin
         copy = transfer_copies[i];
         if (transfer_lanes[i] == 0)
           lane_zero[copy[51:12]]++;
-        else
+        else if (transfer_lanes[i] == 1)
           lane_one[copy[51:12]]++;
+        else
+          fail($sformatf("keep_ports held copies: a copy on lane %0d, which no entry of groups 100 and 103 reaches",
+                         transfer_lanes[i]));
       end
       foreach (handles[i]) begin
         zero_expected = keep_first ? (i < held_groups) : (i >= held_groups);
@@ -3102,12 +3331,15 @@
         if (paired) begin
           lane_zero.delete();
           lane_one.delete();
+          // Group 103 has two entries, so only lanes 0 and 1 send
           foreach (transfer_copies[i]) begin
             copy = transfer_copies[i];
             if (transfer_lanes[i] == 0)
               lane_zero[copy[51:12]]++;
-            else
+            else if (transfer_lanes[i] == 1)
               lane_one[copy[51:12]]++;
+            else
+              fail($sformatf("keep_ports edge: a copy on lane %0d, which no entry of group 103 reaches", transfer_lanes[i]));
           end
           foreach (lane_zero[handle]) begin
             if (!lane_one.exists(handle))
@@ -3433,6 +3665,7 @@
         "prune_review": test_prune_review();
         "keep_ports":   test_keep_ports();
         "discard_rate": test_discard_rate();
+        "walker":       test_walker();
         default:    fail($sformatf("unknown test %s", test_name));
       endcase
       wait_drained();
