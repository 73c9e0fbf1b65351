diff -ruN a/rtl/slice/mre_copy_lane.sv b/rtl/slice/mre_copy_lane.sv
--- a/rtl/slice/mre_copy_lane.sv
+++ b/rtl/slice/mre_copy_lane.sv
@@ -4,7 +4,8 @@
 // the DF bit and the live count, then scale the member hash by the live count
 // while counting the live members below each member, and last pick the live
 // member of that rank. A port entry passes the stages unchanged. The lane
-// never stalls.
+// never stalls. With prune set, a copy to the descriptor's own source port is
+// dropped at the pick, for both kinds of entry.
 module mre_copy_lane
   import mre_pkg::*;
 (
@@ -27,6 +28,8 @@
   // group fields of the matching stages
   input  logic [5:0]   bucket,
   input  logic [15:0]  member_hash,
+  input  logic [7:0]   pick_source,
+  input  logic         prune,
 
   // remote-down lookup of the first stage
   output logic [7:0]   lag,
@@ -253,13 +256,22 @@
     end
   end
 
+  // Source-member pruning
+  logic [3:0] pick_port;
+  logic       pick_emit;
+  logic       pick_is_source;
+
+  assign pick_port = s3_lag ? chosen_port : s3_entry_port;
+  assign pick_emit = s3_valid && (s3_lag ? (s3_fire && chosen_own) : s3_entry_own);
+  assign pick_is_source = (pick_source == {1'b0, slice_id, pick_port});
+
   always_ff @(posedge clk) begin
     if (rst) begin
       copy_emit <= 1'b0;
       copy_port <= '0;
     end else begin
-      copy_emit <= s3_valid && (s3_lag ? (s3_fire && chosen_own) : s3_entry_own);
-      copy_port <= s3_lag ? chosen_port : s3_entry_port;
+      copy_emit <= pick_emit && !(prune && pick_is_source);
+      copy_port <= pick_port;
     end
   end
 
diff -ruN a/rtl/slice/mre_issue.sv b/rtl/slice/mre_issue.sv
--- a/rtl/slice/mre_issue.sv
+++ b/rtl/slice/mre_issue.sv
@@ -12,6 +12,7 @@
   output logic [15:0] member_hash,
   output logic        group_valid,
   output logic [47:0] group_copy_fields,
+  output logic [7:0]  pick_source,
   output logic        lanes_busy,
   output logic [2:0]  in_flight_next
 );
@@ -89,6 +90,7 @@
   assign member_hash = s2_member_hash;
   assign group_valid = stage_valid[3];
   assign group_copy_fields = stage_fields[3];
+  assign pick_source = stage_fields[2][7:0];
 
   // Groups that may need a FIFO slot after this edge
   assign lanes_busy = (stage_valid != 4'd0);
diff -ruN a/rtl/slice/mre_slice.sv b/rtl/slice/mre_slice.sv
--- a/rtl/slice/mre_slice.sv
+++ b/rtl/slice/mre_slice.sv
@@ -97,6 +97,7 @@
   // Registers
   logic         enable;
   logic         discard;
+  logic         prune;
   logic         no_copy;
   logic [1:0]   sent;
   logic [1:0]   dropped;
@@ -120,6 +121,7 @@
     .ctl_rdata        (ctl_rdata),
     .enable           (enable),
     .discard          (discard),
+    .prune            (prune),
     .clear_done       (clear_done),
     .queue_occupancy  (queue_occupancy),
     .no_copy          (no_copy),
@@ -212,6 +214,7 @@
   logic [47:0] group_copy_fields;
   logic        lanes_busy;
   logic [2:0]  in_flight_next;
+  logic [7:0]  pick_source;
 
   mre_issue u_issue (
     .clk               (clk),
@@ -226,6 +229,7 @@
     .member_hash       (member_hash),
     .group_valid       (group_valid),
     .group_copy_fields (group_copy_fields),
+    .pick_source       (pick_source),
     .lanes_busy        (lanes_busy),
     .in_flight_next    (in_flight_next)
   );
@@ -253,6 +257,8 @@
       .stage_words   (stage_words),
       .bucket        (bucket),
       .member_hash   (member_hash),
+      .pick_source   (pick_source),
+      .prune         (prune),
       .lag           (lane_lag[j]),
       .lag_down      (lane_down[j]),
       .read_load     (lane_read_load[j]),
diff -ruN a/rtl/slice/mre_slice_regs.sv b/rtl/slice/mre_slice_regs.sv
--- a/rtl/slice/mre_slice_regs.sv
+++ b/rtl/slice/mre_slice_regs.sv
@@ -20,6 +20,7 @@
   // control
   output logic         enable,
   output logic         discard,
+  output logic         prune,
 
   // status and counts
   input  logic         clear_done,
@@ -76,14 +77,16 @@
   assign rdown_word = req_addr[2:0];
   assign rdown_write_data = req_wdata;
 
-  // CTRL. Bit 2 is kept free for source-member pruning and reads 0.
+  // CTRL
   always_ff @(posedge clk) begin
     if (rst) begin
       enable <= 1'b0;
       discard <= 1'b0;
+      prune <= 1'b0;
     end else if (write_ctrl) begin
       enable <= req_wdata[0];
       discard <= req_wdata[1];
+      prune <= req_wdata[2];
     end
   end
 
@@ -146,7 +149,7 @@
       read_data = stage_word[req_addr[1:0]];
     end else begin
       case (req_addr)
-        8'h00: read_data = {30'd0, discard, enable};
+        8'h00: read_data = {29'd0, prune, discard, enable};
         8'h01: read_data = {24'd0, queue_occupancy, 1'b0, no_copy, (queue_occupancy == 4'd0), clear_done};
         8'h02: read_data = copy_count;
         8'h03: read_data = discard_count;
