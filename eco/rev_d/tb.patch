diff -ruN a/tb/mre_bench_pkg.sv b/tb/mre_bench_pkg.sv
--- a/tb/mre_bench_pkg.sv
+++ b/tb/mre_bench_pkg.sv
@@ -3171,6 +3171,221 @@
         keep_edge_rounds();
     endtask
 
+    // Descriptors of the given groups from source 0x80, which fab_valid holds from the next edge on
+    task discard_send(int groups[$], int count);
+      for (int i = 0; i < count; i++)
+        send_queue.push_back(make_sourced(groups[$urandom_range(groups.size() - 1)], $urandom, 8'h80));
+    endtask
+
+    // Descriptors taken over 1,000 cycles from the 100th, then the rest of the stream
+    task discard_window(output int taken);
+      clk_cycles(100);
+      intake_count = 0;
+      count_intake = 1;
+      clk_cycles(1000);
+      count_intake = 0;
+      taken = intake_count;
+      if (send_queue.size() == 0)
+        fail("bench error: the discard stream ran out inside its window");
+      wait (send_queue.size() == 0);
+    endtask
+
+    // Once slice 3 is idle, every copy that the model gave it and that it did not send was dropped, and
+    // its discard counter must hold them all. Its copy count must stand at sent_before, a negative
+    // expected count leaves the drops to the model alone, and the other slices' copies must all arrive.
+    task discard_account(int sent_before, int expected_drops, string what);
+      int left;
+      clk_cycles(40);
+      check_read(slice_addr(3, OFFSET_STATUS), 32'h7, $sformatf("%s: SLICE_STATUS of the discarding slice", what));
+      if (copies_seen[3] != sent_before)
+        fail($sformatf("%s: slice 3 sent %0d copies with discard at 1", what, copies_seen[3] - sent_before));
+      left = 0;
+      for (int port = 3*LANES; port < 4*LANES; port++) begin
+        for (int k = 0; k < lane_queue[port].size(); k++) begin
+          if (possible(lane_queue[port][k]) && certain(lane_queue[port][k]))
+            left++;
+        end
+        lane_queue[port].delete();
+      end
+      if (expected_drops >= 0 && left != expected_drops)
+        fail($sformatf("bench error: %s gives %0d copies in slice 3 in the model, expected %0d", what, left, expected_drops));
+      dropped_seen[3] += left;
+      $display("discard_rate: %s, %0d copies of slice 3 never offered, %0d dropped since the reset", what, left,
+               dropped_seen[3]);
+      check_read(slice_addr(3, OFFSET_DISCARD_COUNT), 32'(dropped_seen[3]), $sformatf("%s: DISCARD_COUNT of slice 3", what));
+      wait_drained();
+    endtask
+
+    // Slice 3 discards while a descriptor arrives every cycle. Group k (1 to LANES) walks LANES entries of
+    // list row k, whose first k are port entries of slice 3 and the rest empty, so slice 3 drops k copies
+    // of every descriptor and no other slice has one. Discard is then set in mid-stream, once behind
+    // stopped lanes and then on and off while the lanes take copies at random. Last, the stream takes
+    // random lists of at most LANES entries with slice 3's lanes stopped, and every copy of the other
+    // slices must arrive.
+    task test_discard_rate();
+      bit [31:0] entries[$];
+      int        groups[$];
+      int        taken;
+      int        lowest;
+      int        first_accepted;
+      int        sent_before;
+      int        others_before;
+      int        dropped_before;
+      int        quiet;
+      int        count;
+      int        start;
+      int        kind;
+      int        expected;
+
+      // From a core reset, so that the group tables are clear
+      pulse_core_reset(40.0);
+      settle_after_core_reset();
+      for (int k = 1; k <= LANES; k++) begin
+        entries.delete();
+        for (int e = 0; e < 4; e++)
+          entries.push_back((e < k) ? port_entry(3, e) : {2'b00, 30'($urandom)});
+        set_list(8'hFF, 4 * k, entries);
+        set_group(8'hFF, k, 4 * k, LANES);
+      end
+      write_ctrl(ALL_SLICES, 32'h1);
+      write_ctrl(3, 32'h3);
+      check_read(slice_addr(3, OFFSET_CTRL), 32'h3, "CTRL of the discarding slice");
+
+      // Every cpy_ready at 1
+      lowest = 1000000;
+      for (int k = 1; k <= LANES; k++) begin
+        groups = '{k};
+        first_accepted = accepted_total;
+        sent_before = copies_seen[3];
+        discard_send(groups, 1250);
+        discard_window(taken);
+        $display("discard_rate: group %0d with %0d of %0d entries in slice 3, %0d descriptors in 1,000 cycles",
+                 k, k, LANES, taken);
+        if (taken < 1000)
+          fail($sformatf("discard intake: %0d descriptors of group %0d in 1,000 cycles with slice 3 discarding and every cpy_ready at 1, expected 1,000",
+                         taken, k));
+        lowest = (taken < lowest) ? taken : lowest;
+        discard_account(sent_before, k * (accepted_total - first_accepted), $sformatf("group %0d", k));
+      end
+      $display("FIGURE discard_intake_per_kcycle %0d", lowest);
+
+      // Slice 3 fills behind its stopped lanes, and discard is set while fab_valid stays at 1. The group
+      // in the copy outputs is sent once the lanes run again, and every later copy is dropped.
+      write_ctrl(3, 32'h1);
+      for (int l = 0; l < LANES; l++)
+        ready_force_low[3*LANES + l] = 1;
+      groups = '{LANES};
+      first_accepted = accepted_total;
+      sent_before = copies_seen[3];
+      discard_send(groups, 1400);
+      quiet = 0;
+      for (int waited = 0; quiet < 60 && waited < 2000; waited++) begin
+        @(posedge vif.clk);
+        quiet = (vif.fab_ready === 1'b1) ? 0 : quiet + 1;
+      end
+      if (quiet < 60)
+        fail("the intake never stopped behind slice 3's stopped lanes");
+      lenient[3] = 1;
+      write_ctrl(3, 32'h3);
+      discard_window(taken);
+      $display("discard_rate: discard set behind stopped lanes, %0d descriptors in 1,000 cycles", taken);
+      if (taken < 1000)
+        fail($sformatf("discard intake: %0d descriptors in 1,000 cycles once discard was set behind slice 3's stopped lanes, expected 1,000",
+                       taken));
+      lowest = taken;
+      clk_cycles(20);
+      ready_force_low = '0;
+      discard_account(sent_before + LANES, LANES * (accepted_total - first_accepted) - LANES, "discard set behind stopped lanes");
+      lenient[3] = 0;
+
+      // Discard turned on and off in mid-stream while slice 3's lanes take copies at random. Groups then
+      // wait in the group FIFO and in the lanes when discard is set, so the head group and an arriving
+      // group are dropped in the same cycle, and the counter must take both.
+      write_ctrl(3, 32'h1);
+      lenient[3] = 1;
+      random_ready = 1;
+      ready_pct = 60;
+      sent_before = copies_seen[3];
+      dropped_before = dropped_seen[3];
+      groups = '{LANES};
+      for (int round = 0; round < 6; round++) begin
+        if (send_queue.size() < 300)
+          discard_send(groups, 300);
+        clk_cycles(40 + $urandom_range(40));
+        write_ctrl(3, 32'h3);
+        clk_cycles($urandom_range(40));
+        write_ctrl(3, 32'h1);
+      end
+      wait (send_queue.size() == 0);
+      random_ready = 0;
+      clk_cycles(60);
+      discard_account(copies_seen[3], -1, "discard turned on and off");
+      lenient[3] = 0;
+      $display("discard_rate: discard turned on and off, %0d copies sent and %0d dropped in slice 3",
+               copies_seen[3] - sent_before, dropped_seen[3] - dropped_before);
+      if (copies_seen[3] == sent_before || dropped_seen[3] == dropped_before)
+        fail("bench error: discard turned on and off left no copy sent or none dropped in slice 3");
+
+      // Slice 3's lanes stopped, random lists
+      write_ctrl(3, 32'h3);
+      for (int l = 0; l < LANES; l++)
+        ready_force_low[3*LANES + l] = 1;
+      setup_spread_lags(0, 4, 70, 0);
+      dropped_before = dropped_seen[3];
+      others_before = total_copies() - copies_seen[3];
+      for (int round = 0; round < 2; round++) begin
+        groups.delete();
+        for (int g = 0; g < 6; g++) begin
+          entries.delete();
+          count = 1 + $urandom_range(LANES - 1);
+          for (int e = 0; e < count; e++) begin
+            kind = $urandom_range(99);
+            if (kind < 35)
+              entries.push_back(port_entry(3, $urandom_range(15)));
+            else if (kind < 60)
+              entries.push_back(port_entry($urandom_range(7), $urandom_range(15)));
+            else if (kind < 85)
+              entries.push_back(lag_entry($urandom_range(3)));
+            else if (kind < 95)
+              entries.push_back({2'b00, 30'($urandom)});
+            else
+              entries.push_back({2'b11, 30'($urandom)});
+          end
+          start = 4 * (16 + 2 * g) + $urandom_range(3);
+          set_list(8'hFF, start, entries);
+          set_group(8'hFF, 16 + g, start, count);
+          groups.push_back(16 + g);
+        end
+        sent_before = copies_seen[3];
+        discard_send(groups, 1250);
+        discard_window(taken);
+        $display("discard_rate: random lists, round %0d, slice 3 stopped, %0d descriptors in 1,000 cycles", round, taken);
+        if (taken < 1000)
+          fail($sformatf("discard intake: %0d descriptors in 1,000 cycles with slice 3 discarding and its lanes stopped, round %0d of random lists, expected 1,000",
+                         taken, round));
+        lowest = (taken < lowest) ? taken : lowest;
+        discard_account(sent_before, -1, $sformatf("random lists, round %0d", round));
+      end
+      $display("FIGURE discard_stopped_intake_per_kcycle %0d", lowest);
+      if (dropped_seen[3] == dropped_before || total_copies() - copies_seen[3] == others_before)
+        fail("bench error: the random lists gave no copy in slice 3 or none in the other slices");
+
+      // Discard off, and slice 3 sends again
+      ready_force_low = '0;
+      write_ctrl(3, 32'h1);
+      clk_cycles(10);
+      sent_before = copies_seen[3];
+      expected = 0;
+      for (int i = 0; i < 40; i++) begin
+        send_queue.push_back(make_sourced(1 + i % LANES, $urandom, 8'h80));
+        expected += 1 + i % LANES;
+      end
+      wait_drained();
+      if (copies_seen[3] - sent_before != expected)
+        fail($sformatf("slice 3 sent %0d copies after discard was cleared, expected %0d", copies_seen[3] - sent_before, expected));
+      check_counters();
+    endtask
+
     task run();
       $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
       void'($urandom(seed));
@@ -3178,6 +3393,31 @@
         watchdog();
       join_none
       start_up();
+
+      // A run may name several tests, separated by commas, which follow each other after a drain. The
+      // sign-off takes at most 12 runs, so some tests share one.
+      begin
+        string names[$];
+        int    first = 0;
+        for (int k = 0; k <= test_name.len(); k++) begin
+          if (k == test_name.len() || test_name[k] == ",") begin
+            names.push_back(test_name.substr(first, k - 1));
+            first = k + 1;
+          end
+        end
+        foreach (names[n]) begin
+          test_name = names[n];
+          run_one();
+        end
+      end
+      if (failures == 0)
+        $display("BENCH PASS");
+      else
+        $display("BENCH FAIL %0d failures", failures);
+      $finish;
+    endtask
+
+    task run_one();
       case (test_name)
         "workload": test_workload();
         "lag4":     test_lag4();
@@ -3192,14 +3432,10 @@
         "prune_hold":   test_prune_hold();
         "prune_review": test_prune_review();
         "keep_ports":   test_keep_ports();
+        "discard_rate": test_discard_rate();
         default:    fail($sformatf("unknown test %s", test_name));
       endcase
       wait_drained();
-      if (failures == 0)
-        $display("BENCH PASS");
-      else
-        $display("BENCH FAIL %0d failures", failures);
-      $finish;
     endtask
 
   endclass
