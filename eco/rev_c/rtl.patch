diff -ruN a/rtl/slice/mre_copy_lane.sv b/rtl/slice/mre_copy_lane.sv
--- a/rtl/slice/mre_copy_lane.sv
+++ b/rtl/slice/mre_copy_lane.sv
@@ -5,7 +5,8 @@
 // while counting the live members below each member, and last pick the live
 // member of that rank. A port entry passes the stages unchanged. The lane
 // never stalls. With prune set, a copy to the descriptor's own source port is
-// dropped at the pick, for both kinds of entry.
+// dropped at the pick, for both kinds of entry, or only for LAG entries while
+// keep_ports is set too.
 module mre_copy_lane
   import mre_pkg::*;
 (
@@ -30,6 +31,7 @@
   input  logic [15:0]  member_hash,
   input  logic [7:0]   pick_source,
   input  logic         prune,
+  input  logic         keep_ports,
 
   // remote-down lookup of the first stage
   output logic [7:0]   lag,
@@ -260,17 +262,19 @@
   logic [3:0] pick_port;
   logic       pick_emit;
   logic       pick_is_source;
+  logic       pick_pruned;
 
   assign pick_port = s3_lag ? chosen_port : s3_entry_port;
   assign pick_emit = s3_valid && (s3_lag ? (s3_fire && chosen_own) : s3_entry_own);
   assign pick_is_source = (pick_source == {1'b0, slice_id, pick_port});
+  assign pick_pruned = prune && pick_is_source && (s3_lag || !keep_ports);
 
   always_ff @(posedge clk) begin
     if (rst) begin
       copy_emit <= 1'b0;
       copy_port <= '0;
     end else begin
-      copy_emit <= pick_emit && !(prune && pick_is_source);
+      copy_emit <= pick_emit && !pick_pruned;
       copy_port <= pick_port;
     end
   end
diff -ruN a/rtl/slice/mre_slice.sv b/rtl/slice/mre_slice.sv
--- a/rtl/slice/mre_slice.sv
+++ b/rtl/slice/mre_slice.sv
@@ -98,6 +98,7 @@
   logic         enable;
   logic         discard;
   logic         prune;
+  logic         keep_ports;
   logic         no_copy;
   logic [1:0]   sent;
   logic [1:0]   dropped;
@@ -122,6 +123,7 @@
     .enable           (enable),
     .discard          (discard),
     .prune            (prune),
+    .keep_ports       (keep_ports),
     .clear_done       (clear_done),
     .queue_occupancy  (queue_occupancy),
     .no_copy          (no_copy),
@@ -259,6 +261,7 @@
       .member_hash   (member_hash),
       .pick_source   (pick_source),
       .prune         (prune),
+      .keep_ports    (keep_ports),
       .lag           (lane_lag[j]),
       .lag_down      (lane_down[j]),
       .read_load     (lane_read_load[j]),
diff -ruN a/rtl/slice/mre_slice_regs.sv b/rtl/slice/mre_slice_regs.sv
--- a/rtl/slice/mre_slice_regs.sv
+++ b/rtl/slice/mre_slice_regs.sv
@@ -21,6 +21,7 @@
   output logic         enable,
   output logic         discard,
   output logic         prune,
+  output logic         keep_ports,
 
   // status and counts
   input  logic         clear_done,
@@ -83,10 +84,12 @@
       enable <= 1'b0;
       discard <= 1'b0;
       prune <= 1'b0;
+      keep_ports <= 1'b0;
     end else if (write_ctrl) begin
       enable <= req_wdata[0];
       discard <= req_wdata[1];
       prune <= req_wdata[2];
+      keep_ports <= req_wdata[3];
     end
   end
 
@@ -149,7 +152,7 @@
       read_data = stage_word[req_addr[1:0]];
     end else begin
       case (req_addr)
-        8'h00: read_data = {29'd0, prune, discard, enable};
+        8'h00: read_data = {28'd0, keep_ports, prune, discard, enable};
         8'h01: read_data = {24'd0, queue_occupancy, 1'b0, no_copy, (queue_occupancy == 4'd0), clear_done};
         8'h02: read_data = copy_count;
         8'h03: read_data = discard_count;
