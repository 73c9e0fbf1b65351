diff -ruN a/rtl/common/mre_memory_clock_gate.sv b/rtl/common/mre_memory_clock_gate.sv
--- a/rtl/common/mre_memory_clock_gate.sv
+++ b/rtl/common/mre_memory_clock_gate.sv
@@ -0,0 +1,17 @@
+// Memory clock gate with an output stage for the macro's clock pin
+module mre_memory_clock_gate (
+  input  logic clk,
+  input  logic enable,
+  output logic gated_clk
+);
+
+  logic gate_out;
+
+  // The gate stays out of scan: a memory needs no clock while the chains shift.
+  ICGx1_ASAP7_75t_R u_icg (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gate_out));
+
+  // The macro's clock pin is 25 fF, too much for the gate itself within the
+  // clock-path slew limit.
+  BUFx12f_ASAP7_75t_R u_drive (.A(gate_out), .Y(gated_clk));
+
+endmodule
diff -ruN a/rtl/common/mre_sram_256x128.sv b/rtl/common/mre_sram_256x128.sv
--- a/rtl/common/mre_sram_256x128.sv
+++ b/rtl/common/mre_sram_256x128.sv
@@ -8,12 +8,21 @@
   output logic [127:0] rdata
 );
 
+  logic macro_clk;
+
+  // The macro sees a clock edge only in a cycle in which it is read or written.
+  mre_memory_clock_gate u_clock_gate (
+    .clk       (clk),
+    .enable    (enable),
+    .gated_clk (macro_clk)
+  );
+
   fakeram_256x128 u_macro (
     .rd_out  (rdata),
     .addr_in (addr),
     .we_in   (write),
     .wd_in   (wdata),
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable)
   );
 
diff -ruN a/rtl/common/mre_sram_256x64.sv b/rtl/common/mre_sram_256x64.sv
--- a/rtl/common/mre_sram_256x64.sv
+++ b/rtl/common/mre_sram_256x64.sv
@@ -8,12 +8,21 @@
   output logic [63:0] rdata
 );
 
+  logic macro_clk;
+
+  // The macro sees a clock edge only in a cycle in which it is read or written.
+  mre_memory_clock_gate u_clock_gate (
+    .clk       (clk),
+    .enable    (enable),
+    .gated_clk (macro_clk)
+  );
+
   fakeram_256x64 u_macro (
     .rd_out  (rdata),
     .addr_in (addr),
     .we_in   (write),
     .wd_in   (wdata),
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable)
   );
 
diff -ruN a/rtl/slice/mre_group_fifo.sv b/rtl/slice/mre_group_fifo.sv
--- a/rtl/slice/mre_group_fifo.sv
+++ b/rtl/slice/mre_group_fifo.sv
@@ -3,8 +3,10 @@
 // Each issue group that has a copy takes one FIFO slot with a place for every
 // lane. The head group moves into the output registers once every lane of the
 // group there has sent or had nothing, in the cycle of the last transfer, and
-// goes straight in when the FIFO is empty. With discard set the head group is
-// dropped instead, while copies already offered wait for their transfer.
+// goes straight in when the FIFO is empty. With discard set an arriving group
+// is dropped as it arrives and takes no slot, and a group already in the FIFO
+// is dropped from the head a group a cycle, while copies already offered wait
+// for their transfer.
 module mre_group_fifo
   import mre_pkg::*;
 (
@@ -28,7 +30,7 @@
 
   // counts and status
   output logic [1:0]                   sent,
-  output logic [1:0]                   dropped,
+  output logic [2:0]                   dropped,
   output logic                         empty
 );
 
@@ -61,7 +63,7 @@
   assign arrive = group_valid && (copy_emit != '0);
   assign advance = &(~out_valid | cpy_ready);
   assign bypass = (count == 3'd0) && advance && !discard;
-  assign push = arrive && !bypass;
+  assign push = arrive && !bypass && !discard;
   assign pop = (count != 3'd0) && (advance || discard);
   assign load_out = advance && !discard && ((count != 3'd0) || arrive);
 
@@ -201,7 +203,8 @@
 
   assign head_emit = slot_emit[head];
 
-  // Transfers are counted a cycle late to keep the counter adder off the cpy_ready path
+  // Transfers are counted a cycle late to keep the counter adder off the cpy_ready path.
+  // Dropped copies are those of the head group and of the arriving group.
   logic [1:0] sent_now;
 
   always_comb begin
@@ -209,7 +212,8 @@
     dropped = '0;
     for (int l = 0; l < LANES; l++) begin
       sent_now = sent_now + 2'(out_valid[l] && cpy_ready[l]);
-      dropped = dropped + 2'(discard && (count != 3'd0) && head_emit[l]);
+      dropped = dropped + 3'(discard && (count != 3'd0) && head_emit[l])
+                        + 3'(discard && group_valid && copy_emit[l]);
     end
   end
 
diff -ruN a/rtl/slice/mre_slice.sv b/rtl/slice/mre_slice.sv
--- a/rtl/slice/mre_slice.sv
+++ b/rtl/slice/mre_slice.sv
@@ -66,6 +66,7 @@
   mre_slice_clear u_clear (
     .clk          (clk),
     .rst          (rst_q),
+    .scan_en      (scan_en),
     .clearing     (clearing),
     .clear_row    (clear_row),
     .clear_done   (clear_done),
@@ -101,7 +102,7 @@
   logic         keep_ports;
   logic         no_copy;
   logic [1:0]   sent;
-  logic [1:0]   dropped;
+  logic [2:0]   dropped;
   logic         rdown_write;
   logic [2:0]   rdown_word;
   logic [31:0]  rdown_write_data;
diff -ruN a/rtl/slice/mre_slice_clear.sv b/rtl/slice/mre_slice_clear.sv
--- a/rtl/slice/mre_slice_clear.sv
+++ b/rtl/slice/mre_slice_clear.sv
@@ -7,6 +7,7 @@
 module mre_slice_clear (
   input  logic       clk,
   input  logic       rst,
+  input  logic       scan_en,
   output logic       clearing,
   output logic [7:0] clear_row,
   output logic       clear_done,
@@ -15,11 +16,20 @@
 );
 
   logic [8:0] step;
+  logic       step_clk;
 
-  always_ff @(posedge clk) begin
+  // The count stops once the slice runs
+  mre_clock_gate u_step_gate (
+    .clk       (clk),
+    .enable    (!running || rst),
+    .scan_en   (scan_en),
+    .gated_clk (step_clk)
+  );
+
+  always_ff @(posedge step_clk) begin
     if (rst) begin
       step <= '0;
-    end else if (!running) begin
+    end else begin
       step <= step + 9'd1;
     end
   end
diff -ruN a/rtl/slice/mre_slice_regs.sv b/rtl/slice/mre_slice_regs.sv
--- a/rtl/slice/mre_slice_regs.sv
+++ b/rtl/slice/mre_slice_regs.sv
@@ -29,7 +29,7 @@
   input  logic         no_copy,
   input  logic         taken,
   input  logic [1:0]   sent,
-  input  logic [1:0]   dropped,
+  input  logic [2:0]   dropped,
 
   // remote-down vector
   output logic         rdown_write,
@@ -79,13 +79,22 @@
   assign rdown_write_data = req_wdata;
 
   // CTRL
-  always_ff @(posedge clk) begin
+  logic ctrl_clk;
+
+  mre_clock_gate u_ctrl_gate (
+    .clk       (clk),
+    .enable    (write_ctrl || rst),
+    .scan_en   (scan_en),
+    .gated_clk (ctrl_clk)
+  );
+
+  always_ff @(posedge ctrl_clk) begin
     if (rst) begin
       enable <= 1'b0;
       discard <= 1'b0;
       prune <= 1'b0;
       keep_ports <= 1'b0;
-    end else if (write_ctrl) begin
+    end else begin
       enable <= req_wdata[0];
       discard <= req_wdata[1];
       prune <= req_wdata[2];
@@ -105,7 +114,7 @@
       desc_count <= '0;
     end else begin
       copy_count <= copy_count + {30'd0, sent};
-      discard_count <= discard_count + {30'd0, dropped};
+      discard_count <= discard_count + {29'd0, dropped};
       desc_count <= desc_count + {31'd0, taken};
     end
   end
diff -ruN a/rtl/slice/mre_walker.sv b/rtl/slice/mre_walker.sv
--- a/rtl/slice/mre_walker.sv
+++ b/rtl/slice/mre_walker.sv
@@ -131,20 +131,35 @@
   assign take = running && head_valid && (!g_valid || g_advance);
 
   // Group stage registers
+  logic group_clk;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       g_valid <= 1'b0;
-      g_token <= 1'b0;
-      g_data <= '0;
     end else if (take) begin
       g_valid <= 1'b1;
-      g_token <= head_token;
-      g_data <= head_data;
     end else if (g_advance) begin
       g_valid <= 1'b0;
     end
   end
 
+  mre_clock_gate u_group_gate (
+    .clk       (clk),
+    .enable    (take || rst),
+    .scan_en   (scan_en),
+    .gated_clk (group_clk)
+  );
+
+  always_ff @(posedge group_clk) begin
+    if (rst) begin
+      g_token <= 1'b0;
+      g_data <= '0;
+    end else begin
+      g_token <= head_token;
+      g_data <= head_data;
+    end
+  end
+
   // Group table ports
   logic       head_group_table;
   logic       head_group_write;
@@ -217,16 +232,33 @@
   assign g_start = g_token ? {g_data[11:3], 2'b00} : group_start;
 
   // List stage registers
+  logic list_clk;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       l_valid <= 1'b0;
+    end else if (g_advance) begin
+      l_valid <= 1'b1;
+    end else if (l_advance) begin
+      l_valid <= 1'b0;
+    end
+  end
+
+  mre_clock_gate u_list_gate (
+    .clk       (clk),
+    .enable    (g_advance || rst),
+    .scan_en   (scan_en),
+    .gated_clk (list_clk)
+  );
+
+  always_ff @(posedge list_clk) begin
+    if (rst) begin
       l_token <= 1'b0;
       l_desc <= '0;
       l_command <= '0;
       l_start <= '0;
       l_count <= '0;
-    end else if (g_advance) begin
-      l_valid <= 1'b1;
+    end else begin
       l_token <= g_token;
       l_desc <= g_data[95:16];
       l_command <= g_data[10:0];
@@ -236,8 +268,6 @@
       end else begin
         l_count <= group_count;
       end
-    end else if (l_advance) begin
-      l_valid <= 1'b0;
     end
   end
 
@@ -305,15 +335,13 @@
                    || (l_advance && l_token && (l_command[2:1] == TABLE_LIST));
 
   // Window control
+  logic window_clk;
+  logic walk_clk;
+  logic walk_load;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       w_valid <= 1'b0;
-      w_token <= 1'b0;
-      w_desc <= '0;
-      w_command <= '0;
-      w_pos <= '0;
-      w_left <= '0;
-      w_row <= '0;
       w_fill <= 1'b0;
       w_fill_odd <= 1'b0;
     end else begin
@@ -321,24 +349,55 @@
       w_fill_odd <= w_row[0];
       if (l_advance) begin
         w_valid <= 1'b1;
-        w_token <= l_token;
-        w_desc <= l_desc;
-        w_command <= l_command;
-        w_pos <= l_start[1:0];
-        w_left <= l_count;
-        w_row <= l_start[10:2];
       end else if (w_finish) begin
         w_valid <= 1'b0;
-      end else if (issue) begin
-        w_pos <= pos_next[1:0];
-        w_left <= w_left - 8'(LANES);
-        if (w_shift) begin
-          w_row <= w_row + 9'd1;
-        end
       end
     end
   end
 
+  // Window descriptor
+  mre_clock_gate u_window_gate (
+    .clk       (clk),
+    .enable    (l_advance || rst),
+    .scan_en   (scan_en),
+    .gated_clk (window_clk)
+  );
+
+  always_ff @(posedge window_clk) begin
+    if (rst) begin
+      w_token <= 1'b0;
+      w_desc <= '0;
+      w_command <= '0;
+    end else begin
+      w_token <= l_token;
+      w_desc <= l_desc;
+      w_command <= l_command;
+    end
+  end
+
+  // Walk position and entries left
+  assign walk_load = l_advance || (issue && !w_last);
+
+  mre_clock_gate u_walk_gate (
+    .clk       (clk),
+    .enable    (walk_load || rst),
+    .scan_en   (scan_en),
+    .gated_clk (walk_clk)
+  );
+
+  always_ff @(posedge walk_clk) begin
+    if (rst) begin
+      w_pos <= '0;
+      w_left <= '0;
+    end else if (l_advance) begin
+      w_pos <= l_start[1:0];
+      w_left <= l_count;
+    end else begin
+      w_pos <= pos_next[1:0];
+      w_left <= w_left - 8'(LANES);
+    end
+  end
+
   // Window rows. The second row is refilled one cycle after a shift, which is
   // early enough because the two entries after a shift both lie in the first row.
   logic first_row_clk;
@@ -363,6 +422,18 @@
     .gated_clk (second_row_clk)
   );
 
+  // The window's row number moves exactly when the first row loads, so it
+  // takes the first row's gated clock.
+  always_ff @(posedge first_row_clk) begin
+    if (rst) begin
+      w_row <= '0;
+    end else if (l_advance) begin
+      w_row <= l_start[10:2];
+    end else begin
+      w_row <= w_row + 9'd1;
+    end
+  end
+
   always_ff @(posedge first_row_clk) begin
     if (rst) begin
       w_row_first <= '0;
diff -ruN a/rtl/top/mre_reg_core.sv b/rtl/top/mre_reg_core.sv
--- a/rtl/top/mre_reg_core.sv
+++ b/rtl/top/mre_reg_core.sv
@@ -60,6 +60,8 @@
   logic              abandoned;
   logic              capture_clk;
   logic              answer_clk;
+  logic              pending_clk;
+  logic              select_clk;
   logic              answer_load;
   logic              cap_write;
   logic [15:0]       cap_addr;
@@ -173,8 +175,6 @@
       state <= IDLE;
       answer <= 1'b0;
       abandoned <= 1'b0;
-      pending <= '0;
-      select <= '0;
     end else begin
       case (state)
         IDLE: begin
@@ -187,13 +187,10 @@
           abandoned <= abandoned || give_up;
           if (send) begin
             state <= WAIT;
-            pending <= target;
-            select <= cap_write ? '0 : (cap_addr[11] ? SLICES'(1) : target);
           end
         end
         WAIT: begin
           abandoned <= abandoned || give_up;
-          pending <= pending_next;
         end
         ANSWER: begin
           if (give_up) begin
@@ -216,6 +213,40 @@
     end
   end
 
+  // Slices still to reply
+  mre_clock_gate u_pending_gate (
+    .clk       (clk),
+    .enable    (send || (state == WAIT) || core_rst),
+    .scan_en   (scan_en),
+    .gated_clk (pending_clk)
+  );
+
+  always_ff @(posedge pending_clk) begin
+    if (core_rst) begin
+      pending <= '0;
+    end else if (send) begin
+      pending <= target;
+    end else begin
+      pending <= pending_next;
+    end
+  end
+
+  // Read data select of the slices
+  mre_clock_gate u_select_gate (
+    .clk       (clk),
+    .enable    (send || core_rst),
+    .scan_en   (scan_en),
+    .gated_clk (select_clk)
+  );
+
+  always_ff @(posedge select_clk) begin
+    if (core_rst) begin
+      select <= '0;
+    end else begin
+      select <= cap_write ? '0 : (cap_addr[11] ? SLICES'(1) : target);
+    end
+  end
+
   // Answer data, held until the next request is decoded
   assign answer_load = (state == DECODE) || ((state == WAIT) && (reply_valid != '0));
 
diff -ruN a/rtl/top/mre_reg_port.sv b/rtl/top/mre_reg_port.sv
--- a/rtl/top/mre_reg_port.sv
+++ b/rtl/top/mre_reg_port.sv
@@ -7,6 +7,7 @@
 module mre_reg_port (
   input  logic        reg_clk,
   input  logic        reg_rst,
+  input  logic        scan_en,
 
   input  logic        reg_req,
   input  logic        reg_wr,
@@ -32,6 +33,9 @@
   logic core_in_reset;
   logic launch;
   logic answer_taken;
+  logic ack_load;
+  logic ack_clk;
+  logic hold_clk;
 
   // Crossings from the core
   mre_sync u_answer_sync (
@@ -55,8 +59,6 @@
       request_pin <= 1'b0;
       request <= 1'b0;
       request_tag <= 1'b0;
-      reg_ack <= 1'b0;
-      reg_rdata <= '0;
     end else begin
       request_pin <= reg_req;
       if (launch) begin
@@ -65,25 +67,46 @@
       end else if (answer_taken) begin
         request <= 1'b0;
       end
-      if (answer_taken) begin
-        reg_ack <= 1'b1;
-        reg_rdata <= answer_data;
-      end else if (reg_ack && !request_pin) begin
-        reg_ack <= 1'b0;
-        reg_rdata <= '0;
-      end
+    end
+  end
+
+  // Acknowledge and read data
+  assign ack_load = answer_taken || (reg_ack && !request_pin);
+
+  mre_clock_gate u_ack_gate (
+    .clk       (reg_clk),
+    .enable    (ack_load || reg_rst),
+    .scan_en   (scan_en),
+    .gated_clk (ack_clk)
+  );
+
+  always_ff @(posedge ack_clk) begin
+    if (reg_rst) begin
+      reg_ack <= 1'b0;
+      reg_rdata <= '0;
+    end else if (answer_taken) begin
+      reg_ack <= 1'b1;
+      reg_rdata <= answer_data;
+    end else begin
+      reg_ack <= 1'b0;
+      reg_rdata <= '0;
     end
   end
 
   // The holding flops have no reset. They change only at a launch, which a
   // register-port reset delays by several reg_clk cycles, so the core never
   // sees them move while it may still be capturing an abandoned request.
-  always_ff @(posedge reg_clk) begin
-    if (launch) begin
-      hold_write <= reg_wr;
-      hold_addr <= reg_addr;
-      hold_wdata <= reg_wdata;
-    end
+  mre_clock_gate u_hold_gate (
+    .clk       (reg_clk),
+    .enable    (launch),
+    .scan_en   (scan_en),
+    .gated_clk (hold_clk)
+  );
+
+  always_ff @(posedge hold_clk) begin
+    hold_write <= reg_wr;
+    hold_addr <= reg_addr;
+    hold_wdata <= reg_wdata;
   end
 
 endmodule
diff -ruN a/rtl/top/mre_table_cmd.sv b/rtl/top/mre_table_cmd.sv
--- a/rtl/top/mre_table_cmd.sv
+++ b/rtl/top/mre_table_cmd.sv
@@ -7,6 +7,7 @@
 (
   input  logic              clk,
   input  logic              core_rst,
+  input  logic              scan_en,
 
   input  logic              stage_write,
   input  logic [1:0]        stage_index,
@@ -35,6 +36,13 @@
   logic              lacking;
   logic [SLICES-1:0] applied;
   logic [SLICES-1:0] applied_next;
+  logic              all_applied;
+  logic              applied_load;
+  logic              staged_clear;
+  logic              staged_set;
+  logic              command_clk;
+  logic              applied_clk;
+  logic              staged_clk;
 
   // Command checks
   assign needed = (command_data[2:1] == TABLE_GROUP) ? 4'b0011 : 4'b1111;
@@ -44,27 +52,21 @@
   assign refuse = (command_write || stage_write) && busy;
 
   assign applied_next = applied | token_done;
+  assign all_applied = &applied_next;
 
-  // Command and progress
+  // Progress
   always_ff @(posedge clk) begin
     if (core_rst) begin
-      command <= '0;
       busy <= 1'b0;
       done <= 1'b0;
       token_pending <= 1'b0;
-      applied <= '0;
-      staged <= '0;
     end else begin
       if (token_taken) begin
-        command <= command_data;
         busy <= 1'b1;
         done <= 1'b0;
-        applied <= '0;
-      end else if (busy && (&applied_next)) begin
+      end else if (busy && all_applied) begin
         busy <= 1'b0;
         done <= 1'b1;
-      end else if (busy) begin
-        applied <= applied_next;
       end
 
       if (token_taken) begin
@@ -72,12 +74,67 @@
       end else if (token_sent) begin
         token_pending <= 1'b0;
       end
+    end
+  end
 
-      if (token_taken && command_data[0]) begin
-        staged <= '0;
-      end else if (stage_write && !busy) begin
-        staged[stage_index] <= 1'b1;
-      end
+  // Command
+  mre_clock_gate u_command_gate (
+    .clk       (clk),
+    .enable    (token_taken || core_rst),
+    .scan_en   (scan_en),
+    .gated_clk (command_clk)
+  );
+
+  always_ff @(posedge command_clk) begin
+    if (core_rst) begin
+      command <= '0;
+    end else begin
+      command <= command_data;
+    end
+  end
+
+  // Slices that applied the token
+  // The gate stays shut in the cycle in which the last slice reports, because
+  // applied keeps its old value there.
+  assign applied_load = token_taken || (busy && !all_applied);
+
+  mre_clock_gate u_applied_gate (
+    .clk       (clk),
+    .enable    (applied_load || core_rst),
+    .scan_en   (scan_en),
+    .gated_clk (applied_clk)
+  );
+
+  always_ff @(posedge applied_clk) begin
+    if (core_rst) begin
+      applied <= '0;
+    end else if (token_taken) begin
+      applied <= '0;
+    end else begin
+      applied <= applied_next;
+    end
+  end
+
+  // Staged words
+  // A staging write loads all four flops and sets only the written word's
+  // bit, which keeps the bank free of enables for each bit.
+  assign staged_clear = token_taken && command_data[0];
+  assign staged_set = stage_write && !busy;
+
+  mre_clock_gate u_staged_gate (
+    .clk       (clk),
+    .enable    (staged_clear || staged_set || core_rst),
+    .scan_en   (scan_en),
+    .gated_clk (staged_clk)
+  );
+
+  always_ff @(posedge staged_clk) begin
+    if (core_rst) begin
+      staged <= '0;
+    end else if (staged_clear) begin
+      staged <= '0;
+    end else begin
+      staged <= staged | (4'd1 << stage_index);
     end
   end
 
diff -ruN a/rtl/top/mre_top.sv b/rtl/top/mre_top.sv
--- a/rtl/top/mre_top.sv
+++ b/rtl/top/mre_top.sv
@@ -141,6 +141,7 @@
   mre_reg_port u_reg_port (
     .reg_clk     (reg_clk),
     .reg_rst     (reg_rst),
+    .scan_en     (scan_en),
     .reg_req     (reg_req),
     .reg_wr      (reg_wr),
     .reg_addr    (reg_addr),
@@ -196,6 +197,7 @@
   mre_table_cmd u_table_cmd (
     .clk           (clk),
     .core_rst      (core_rst),
+    .scan_en       (scan_en),
     .stage_write   (stage_write),
     .stage_index   (stage_index),
     .command_write (command_write),
