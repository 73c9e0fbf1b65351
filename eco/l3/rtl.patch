diff -ruN a/rtl/common/mre_memory_clock_gate.sv b/rtl/common/mre_memory_clock_gate.sv
--- a/rtl/common/mre_memory_clock_gate.sv
+++ b/rtl/common/mre_memory_clock_gate.sv
@@ -2,13 +2,16 @@
 module mre_memory_clock_gate (
   input  logic clk,
   input  logic enable,
+  input  logic scan_en,
   output logic gated_clk
 );
 
   logic gate_out;
 
-  // The gate stays out of scan: a memory needs no clock while the chains shift.
-  ICGx1_ASAP7_75t_R u_icg (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gate_out));
+  // The gate is held closed while scan_en is high, so the macro sees no clock
+  // edge and takes no write while the chains shift. Its own test enable stays
+  // low, which keeps it out of scan.
+  ICGx1_ASAP7_75t_R u_icg (.CLK(clk), .ENA(enable && !scan_en), .SE(1'b0), .GCLK(gate_out));
 
   // The macro's clock pin is 25 fF, too much for the gate itself within the
   // clock-path slew limit.
diff -ruN a/rtl/common/mre_sram_256x128.sv b/rtl/common/mre_sram_256x128.sv
--- a/rtl/common/mre_sram_256x128.sv
+++ b/rtl/common/mre_sram_256x128.sv
@@ -1,6 +1,7 @@
 // Single-port SRAM, 256 rows of 128 bits
 module mre_sram_256x128 (
   input  logic         clk,
+  input  logic         scan_en,
   input  logic         enable,
   input  logic         write,
   input  logic [7:0]   addr,
@@ -14,6 +15,7 @@
   mre_memory_clock_gate u_clock_gate (
     .clk       (clk),
     .enable    (enable),
+    .scan_en   (scan_en),
     .gated_clk (macro_clk)
   );
 
diff -ruN a/rtl/common/mre_sram_256x64.sv b/rtl/common/mre_sram_256x64.sv
--- a/rtl/common/mre_sram_256x64.sv
+++ b/rtl/common/mre_sram_256x64.sv
@@ -1,6 +1,7 @@
 // Single-port SRAM, 256 rows of 64 bits
 module mre_sram_256x64 (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        enable,
   input  logic        write,
   input  logic [7:0]  addr,
@@ -14,6 +15,7 @@
   mre_memory_clock_gate u_clock_gate (
     .clk       (clk),
     .enable    (enable),
+    .scan_en   (scan_en),
     .gated_clk (macro_clk)
   );
 
diff -ruN a/rtl/mre_pkg.sv b/rtl/mre_pkg.sv
--- a/rtl/mre_pkg.sv
+++ b/rtl/mre_pkg.sv
@@ -2,7 +2,7 @@
 package mre_pkg;
 
   // Copy lanes per slice, shared by both levels
-  localparam int LANES = 2;
+  localparam int LANES = 3;
   localparam int SLICES = 8;
   localparam int COPY_PORTS = SLICES * LANES;
 
diff -ruN a/rtl/slice/mre_copy_lane.sv b/rtl/slice/mre_copy_lane.sv
--- a/rtl/slice/mre_copy_lane.sv
+++ b/rtl/slice/mre_copy_lane.sv
@@ -60,21 +60,23 @@
   assign table_addr = lane_token ? lane_row : entry_payload;
 
   mre_sram_256x128 u_member (
-    .clk    (clk),
-    .enable (member_access),
-    .write  (lane_write),
-    .addr   (table_addr),
-    .wdata  (stage_words),
-    .rdata  (member_rdata)
+    .clk     (clk),
+    .scan_en (scan_en),
+    .enable  (member_access),
+    .write   (lane_write),
+    .addr    (table_addr),
+    .wdata   (stage_words),
+    .rdata   (member_rdata)
   );
 
   mre_sram_256x128 u_df (
-    .clk    (clk),
-    .enable (df_access),
-    .write  (lane_write),
-    .addr   (table_addr),
-    .wdata  (stage_words),
-    .rdata  (df_rdata)
+    .clk     (clk),
+    .scan_en (scan_en),
+    .enable  (df_access),
+    .write   (lane_write),
+    .addr    (table_addr),
+    .wdata   (stage_words),
+    .rdata   (df_rdata)
   );
 
   // Stage 1: macro read in flight
diff -ruN a/rtl/slice/mre_walker.sv b/rtl/slice/mre_walker.sv
--- a/rtl/slice/mre_walker.sv
+++ b/rtl/slice/mre_walker.sv
@@ -4,8 +4,9 @@
 // is addressed straight from that read data. The even and odd list rows sit in
 // separate macros, so the two rows that a list starts in are read together and
 // loaded into a two-row window, from which LANES entries are issued a cycle.
-// While a long list is issued the walker reads the row after the window into
-// one macro, and the stages behind it hold and read their own row again.
+// While a long list is issued the walker reads the row after the window in the
+// cycle before the window shifts onto it, so the row loads at the shift, and
+// the stages behind it hold and read their own row again.
 module mre_walker
   import mre_pkg::*;
 (
@@ -92,7 +93,6 @@
   logic [7:0]           w_left;
   logic [8:0]           w_row;
   logic                 w_fill;
-  logic                 w_fill_odd;
 
   logic [63:0]          group_rdata_low;
   logic [63:0]          group_rdata_high;
@@ -106,7 +106,11 @@
   logic       w_more_rows;
   logic       l_more_rows;
   logic       w_finish;
+  logic       load_prefetch;
+  logic       issue_prefetch;
+  logic       hold_prefetch;
   logic       walker_read;
+  logic [8:0] prefetch_row;
   logic       l_advance;
   logic       g_advance;
   logic       g_list_write;
@@ -118,7 +122,30 @@
   assign pos_next = {1'b0, w_pos} + 3'(LANES);
   assign w_shift = pos_next[2];
   assign w_more_rows = ({7'd0, w_pos} + {1'b0, w_left}) > 9'd8;
-  assign walker_read = issue && w_shift && w_more_rows;
+
+  // Row prefetch. A window that shifts at its next issue and still has rows to
+  // come takes the row after it at that shift, so the walker reads that row one
+  // cycle ahead, from the window state after this edge. At three lanes the issue
+  // after a shift from entry 3 already needs it. A stalled issue reads the row
+  // again, because a macro output is lost after an idle cycle.
+  assign load_prefetch = (({1'b0, l_start[1:0]} + 3'(LANES)) >= 3'd4)
+                      && (({7'd0, l_start[1:0]} + {1'b0, l_count}) > 9'd8);
+  assign issue_prefetch = (({1'b0, pos_next[1:0]} + 3'(LANES)) >= 3'd4)
+                       && (({7'd0, w_pos} + {1'b0, w_left}) > (w_shift ? 9'd12 : 9'd8));
+  assign hold_prefetch = w_shift && w_more_rows;
+
+  always_comb begin
+    if (l_advance) begin
+      walker_read = load_prefetch;
+      prefetch_row = l_start[10:2] + 9'd2;
+    end else if (issue) begin
+      walker_read = issue_prefetch;
+      prefetch_row = w_row + (w_shift ? 9'd3 : 9'd2);
+    end else begin
+      walker_read = w_valid && hold_prefetch;
+      prefetch_row = w_row + 9'd2;
+    end
+  end
 
   // A list write must not pass a list whose later rows are still to be read,
   // either in the window or moving into it at this edge
@@ -196,21 +223,23 @@
   end
 
   mre_sram_256x64 u_group_low (
-    .clk    (clk),
-    .enable (clearing || (group_port_access && !group_port_high)),
-    .write  (clearing || group_port_write),
-    .addr   (clearing ? clear_row : group_port_addr),
-    .wdata  (clearing ? 64'd0 : stage_words[63:0]),
-    .rdata  (group_rdata_low)
+    .clk     (clk),
+    .scan_en (scan_en),
+    .enable  (clearing || (group_port_access && !group_port_high)),
+    .write   (clearing || group_port_write),
+    .addr    (clearing ? clear_row : group_port_addr),
+    .wdata   (clearing ? 64'd0 : stage_words[63:0]),
+    .rdata   (group_rdata_low)
   );
 
   mre_sram_256x64 u_group_high (
-    .clk    (clk),
-    .enable (clearing || (group_port_access && group_port_high)),
-    .write  (clearing || group_port_write),
-    .addr   (clearing ? clear_row : group_port_addr),
-    .wdata  (clearing ? 64'd0 : stage_words[63:0]),
-    .rdata  (group_rdata_high)
+    .clk     (clk),
+    .scan_en (scan_en),
+    .enable  (clearing || (group_port_access && group_port_high)),
+    .write   (clearing || group_port_write),
+    .addr    (clearing ? clear_row : group_port_addr),
+    .wdata   (clearing ? 64'd0 : stage_words[63:0]),
+    .rdata   (group_rdata_high)
   );
 
   // Group entry of the descriptor in the group stage
@@ -295,24 +324,26 @@
   assign list_read = g_advance || (l_valid && !l_advance);
   assign list_write_even = g_advance && g_list_write && !g_start[2];
   assign list_write_odd = g_advance && g_list_write && g_start[2];
-  assign walker_addr = w_row[8:1] + 8'd1;
+  assign walker_addr = prefetch_row[8:1];
 
   mre_sram_256x128 u_list_even (
-    .clk    (clk),
-    .enable (list_read || (walker_read && !w_row[0])),
-    .write  (list_write_even),
-    .addr   ((walker_read && !w_row[0]) ? walker_addr : list_addr_even),
-    .wdata  (stage_words),
-    .rdata  (list_rdata_even)
+    .clk     (clk),
+    .scan_en (scan_en),
+    .enable  (list_read || (walker_read && !prefetch_row[0])),
+    .write   (list_write_even),
+    .addr    ((walker_read && !prefetch_row[0]) ? walker_addr : list_addr_even),
+    .wdata   (stage_words),
+    .rdata   (list_rdata_even)
   );
 
   mre_sram_256x128 u_list_odd (
-    .clk    (clk),
-    .enable (list_read || (walker_read && w_row[0])),
-    .write  (list_write_odd),
-    .addr   ((walker_read && w_row[0]) ? walker_addr : list_addr_odd),
-    .wdata  (stage_words),
-    .rdata  (list_rdata_odd)
+    .clk     (clk),
+    .scan_en (scan_en),
+    .enable  (list_read || (walker_read && prefetch_row[0])),
+    .write   (list_write_odd),
+    .addr    ((walker_read && prefetch_row[0]) ? walker_addr : list_addr_odd),
+    .wdata   (stage_words),
+    .rdata   (list_rdata_odd)
   );
 
   // Token reads into the staging words, and token completion
@@ -343,10 +374,8 @@
     if (rst) begin
       w_valid <= 1'b0;
       w_fill <= 1'b0;
-      w_fill_odd <= 1'b0;
     end else begin
       w_fill <= walker_read;
-      w_fill_odd <= w_row[0];
       if (l_advance) begin
         w_valid <= 1'b1;
       end else if (w_finish) begin
@@ -398,15 +427,15 @@
     end
   end
 
-  // Window rows. The second row is refilled one cycle after a shift, which is
-  // early enough because the two entries after a shift both lie in the first row.
+  // Window rows. At a shift the second row takes the prefetched row, which lies
+  // two rows after the first and so comes out of the first row's macro.
   logic first_row_clk;
   logic second_row_clk;
   logic first_row_load;
   logic second_row_load;
 
   assign first_row_load = l_advance || (issue && !w_last && w_shift);
-  assign second_row_load = l_advance || w_fill;
+  assign second_row_load = l_advance || (first_row_load && w_fill);
 
   mre_clock_gate u_first_row_gate (
     .clk       (clk),
@@ -450,7 +479,7 @@
     end else if (l_advance) begin
       w_row_second <= row_fields(l_start[2] ? list_rdata_even : list_rdata_odd);
     end else begin
-      w_row_second <= row_fields(w_fill_odd ? list_rdata_odd : list_rdata_even);
+      w_row_second <= row_fields(w_row[0] ? list_rdata_odd : list_rdata_even);
     end
   end
 
