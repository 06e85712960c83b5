diff -ruN a/rtl/bpu_ckpt.sv b/rtl/bpu_ckpt.sv
--- a/rtl/bpu_ckpt.sv	2026-12-25 20:58:24.867683597 +0000
+++ b/rtl/bpu_ckpt.sv	2026-12-25 20:58:32.174300510 +0000
@@ -62,20 +62,34 @@
     );
   end
 
-  // valid bits, set by block writes, cleared by core reset only
-  always_ff @(posedge clk) begin
-    if (!reset_n) begin
-      valid_q <= '0;
-    end else if (block_write) begin
-      valid_q[block_id] <= 1'b1;
+  // Each ID's valid bit and displaced bits are clocked only when a block writes the ID or the core is
+  // in reset. The displaced bits then take whatever the block input holds in reset, which the cleared
+  // valid bit masks until the ID is written.
+  for (genvar i = 0; i < CKPT_DEPTH; i++) begin : g_id
+    logic id_write;
+    logic id_clk;
+    logic valid;
+    logic [TABLES-1:1] displaced;
+
+    assign id_write = block_write & (block_id == ID_W'(i));
+
+    bpu_clock_gate u_gate (
+      .clk       (clk),
+      .scan_en   (scan_en),
+      .enable    (id_write | ~reset_n),
+      .gated_clk (id_clk)
+    );
+
+    always_ff @(posedge id_clk) begin
+      valid <= reset_n;
     end
-  end
 
-  // displaced lookups of each block, beside the valid bits and without a reset
-  always_ff @(posedge clk) begin
-    if (block_write) begin
-      displaced_q[block_id] <= block_displaced;
+    always_ff @(posedge id_clk) begin
+      displaced <= block_displaced;
     end
+
+    assign valid_q[i] = valid;
+    assign displaced_q[i] = displaced;
   end
 
   // a read that meets a write of the same word has no defined data
diff -ruN a/rtl/bpu_clock_gate.sv b/rtl/bpu_clock_gate.sv
--- a/rtl/bpu_clock_gate.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/bpu_clock_gate.sv	2026-12-25 20:58:24.869078403 +0000
@@ -0,0 +1,16 @@
+module bpu_clock_gate (
+  input  logic clk,
+  input  logic scan_en,
+  input  logic enable,
+  output logic gated_clk
+);
+
+  // scan shift opens the gate, so that every register behind it stays on its chain
+  ICGx4_ASAP7_75t_R u_cell (
+    .GCLK (gated_clk),
+    .ENA  (enable),
+    .SE   (scan_en),
+    .CLK  (clk)
+  );
+
+endmodule
diff -ruN a/rtl/bpu_table.sv b/rtl/bpu_table.sv
--- a/rtl/bpu_table.sv	2026-12-25 20:58:24.867929187 +0000
+++ b/rtl/bpu_table.sv	2026-12-25 20:58:24.869107217 +0000
@@ -135,6 +135,7 @@
   // update queue
   bpu_table_queue u_queue (
     .clk        (clk),
+    .scan_en    (scan_en),
     .reset      (reset),
     .push       (op_valid_q),
     .push_op    (op_q),
@@ -205,6 +206,7 @@
   // merge registers and fill stage
   bpu_table_merge u_merge (
     .clk                 (clk),
+    .scan_en             (scan_en),
     .reset               (reset),
     .discard             (clear_q),
     .untagged            (cfg_untagged),
diff -ruN a/rtl/bpu_table_merge.sv b/rtl/bpu_table_merge.sv
--- a/rtl/bpu_table_merge.sv	2026-12-25 20:58:24.868042600 +0000
+++ b/rtl/bpu_table_merge.sv	2026-12-25 20:58:24.869139016 +0000
@@ -2,6 +2,7 @@
   import bpu_pkg::*;
 (
   input  logic                               clk,
+  input  logic                               scan_en,
   input  logic                               reset,
   input  logic                               discard,
   input  logic                               untagged,
@@ -133,12 +134,21 @@
       end
     end
 
-    always_ff @(posedge clk) begin
-      if (filled) begin
-        merge_data[i] <= fill_result;
-      end else if (merge_hit[i]) begin
-        merge_data[i] <= merge_result;
-      end
+    // data clocked only when filled or merged
+    logic data_load;
+    logic data_clk;
+
+    assign data_load = filled | merge_hit[i];
+
+    bpu_clock_gate u_data_gate (
+      .clk       (clk),
+      .scan_en   (scan_en),
+      .enable    (data_load),
+      .gated_clk (data_clk)
+    );
+
+    always_ff @(posedge data_clk) begin
+      merge_data[i] <= filled ? fill_result : merge_result;
     end
   end
 
diff -ruN a/rtl/bpu_table_queue.sv b/rtl/bpu_table_queue.sv
--- a/rtl/bpu_table_queue.sv	2026-12-25 20:58:24.868077756 +0000
+++ b/rtl/bpu_table_queue.sv	2026-12-25 20:58:24.869554536 +0000
@@ -2,6 +2,7 @@
   import bpu_pkg::*;
 (
   input  logic      clk,
+  input  logic      scan_en,
   input  logic      reset,
   input  logic      push,
   input  table_op_t push_op,
@@ -11,12 +12,24 @@
   output logic      near_full
 );
 
-  table_op_t           entry [UQ_DEPTH];
-  logic [UQ_DEPTH:0]   tail;
-  logic [UQ_DEPTH:0]   tail_next;
-  logic                near_full_grown;
-  logic                near_full_held;
-  logic                near_full_shrunk;
+  localparam int SLOTS_BEHIND = UQ_DEPTH - 1;
+
+  logic [UQ_DEPTH:0]     tail;
+  logic [UQ_DEPTH:0]     tail_next;
+  logic                  near_full_grown;
+  logic                  near_full_held;
+  logic                  near_full_shrunk;
+  logic                  empty;
+  logic                  single;
+  logic                  head_from_push;
+  logic                  head_from_slot;
+  logic                  slot_write;
+  logic                  slot_kept;
+  table_op_t             head_q;
+  table_op_t             slot_head;
+  table_op_t [SLOTS_BEHIND-1:0] slot_read;
+  logic [SLOTS_BEHIND-1:0] read_slot;
+  logic [SLOTS_BEHIND-1:0] write_slot;
 
   // occupancy, one-hot at the first empty entry
   always_comb begin
@@ -47,30 +60,72 @@
     end
   end
 
-  assign head_valid = ~tail[0];
-  assign head_op = entry[0];
+  assign empty = tail[0];
+  assign single = tail[1];
+
+  // head entry, then the entries behind it in a ring of slots
+  // A push into a non-empty queue always writes the slot under the write pointer, so that the slot
+  // gates see registers only; with one entry popped in the same cycle the write pointer stays, and
+  // the operation goes to the head.
+  assign head_from_push = push & (empty | (single & pop));
+  assign head_from_slot = pop & ~empty & ~single;
+  assign slot_write = push & ~empty;
+  assign slot_kept = slot_write & ~(single & pop);
+
+  always_ff @(posedge clk) begin
+    if (head_from_push) begin
+      head_q <= push_op;
+    end else if (head_from_slot) begin
+      head_q <= slot_head;
+    end
+  end
+
+  assign head_valid = ~empty;
+  assign head_op = head_q;
 
-  // entries shift toward the head on a pop
-  for (genvar i = 0; i < UQ_DEPTH; i++) begin : g_entry
-    logic load;
-
-    assign load = push & (pop ? tail[i+1] : tail[i]);
-
-    if (i == UQ_DEPTH - 1) begin : g_last
-      always_ff @(posedge clk) begin
-        if (load) begin
-          entry[i] <= push_op;
-        end
+  // ring pointers, one-hot
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      read_slot <= SLOTS_BEHIND'(1);
+      write_slot <= SLOTS_BEHIND'(1);
+    end else begin
+      if (head_from_slot) begin
+        read_slot <= {read_slot[SLOTS_BEHIND-2:0], read_slot[SLOTS_BEHIND-1]};
       end
-    end else begin : g_inner
-      always_ff @(posedge clk) begin
-        if (load) begin
-          entry[i] <= push_op;
-        end else if (pop) begin
-          entry[i] <= entry[i+1];
-        end
+      if (slot_kept) begin
+        write_slot <= {write_slot[SLOTS_BEHIND-2:0], write_slot[SLOTS_BEHIND-1]};
       end
     end
   end
 
+  // each slot clocked only when written
+  for (genvar i = 0; i < SLOTS_BEHIND; i++) begin : g_slot
+    logic      load;
+    logic      slot_clk;
+    table_op_t value;
+
+    assign load = slot_write & write_slot[i];
+
+    bpu_clock_gate u_gate (
+      .clk       (clk),
+      .scan_en   (scan_en),
+      .enable    (load),
+      .gated_clk (slot_clk)
+    );
+
+    always_ff @(posedge slot_clk) begin
+      value <= push_op;
+    end
+
+    assign slot_read[i] = read_slot[i] ? value : '0;
+  end
+
+  // slot under the read pointer
+  always_comb begin
+    slot_head = '0;
+    for (int i = 0; i < SLOTS_BEHIND; i++) begin
+      slot_head = slot_head | slot_read[i];
+    end
+  end
+
 endmodule
--- a/rtl/bpu.sv	2026-12-26 17:31:49.941109901 +0000
+++ b/rtl/bpu.sv	2026-12-26 17:31:53.222309950 +0000
@@ -154,9 +154,10 @@
     .reset_n    (axi_reset_n)
   );
 
-  // readys: registers gated by a redirect in recovery
-  assign req_ready = request_enable & ~hold_requests;
-  assign upd_ready = update_credit & ~flush;
+  // readys: registers, gated by the synchronized core reset so that both are low in every cycle of a
+  // core reset, and by a redirect in recovery
+  assign req_ready = core_reset_n & request_enable & ~hold_requests;
+  assign upd_ready = core_reset_n & update_credit & ~flush;
 
   // prediction pipeline
   bpu_predict u_predict (
@@ -359,6 +360,7 @@
   bpu_axi u_axi (
     .axi_clk          (axi_clk),
     .reset_n          (axi_reset_n),
+    .pin_reset_n      (axi_aresetn),
     .axi_awvalid      (axi_awvalid),
     .axi_awready      (axi_awready),
     .axi_awaddr       (axi_awaddr),
--- a/rtl/bpu_axi.sv	2026-12-26 13:17:42.500164116 +0000
+++ b/rtl/bpu_axi.sv	2026-12-26 13:17:42.502694064 +0000
@@ -3,6 +3,7 @@
 (
   input  logic                          axi_clk,
   input  logic                          reset_n,
+  input  logic                          pin_reset_n,
 
   input  logic                          axi_awvalid,
   output logic                          axi_awready,
@@ -100,9 +101,20 @@
   assign write_select[CLEAR_BIT] = (axi_awaddr == CTRL) & axi_wdata[2];
   assign write_select[SNAP_BIT] = (axi_awaddr == CTRL) & axi_wdata[3];
 
+  // The response valids also fall at the first edge that samples the pin low, two edges before the
+  // synchronized reset, so that neither is high in a cycle of a register-interface reset.
   always_ff @(posedge axi_clk) begin
-    if (!reset_n) begin
+    if (!reset_n | !pin_reset_n) begin
+      bvalid_q <= 1'b0;
+    end else if (write) begin
+      bvalid_q <= 1'b1;
+    end else if (axi_bready) begin
       bvalid_q <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge axi_clk) begin
+    if (!reset_n) begin
       bresp_q <= 1'b0;
       pred_enable_q <= 1'b1;
       train_enable_q <= 1'b1;
@@ -113,10 +125,7 @@
       command_select_q <= '0;
     end else begin
       if (write) begin
-        bvalid_q <= 1'b1;
         bresp_q <= write_error;
-      end else if (axi_bready) begin
-        bvalid_q <= 1'b0;
       end
       if (write & (axi_awaddr == CTRL)) begin
         pred_enable_q <= axi_wdata[0];
@@ -165,18 +174,22 @@
   end
 
   always_ff @(posedge axi_clk) begin
-    if (!reset_n) begin
+    if (!reset_n | !pin_reset_n) begin
       rvalid_q <= 1'b0;
+    end else if (read) begin
+      rvalid_q <= 1'b1;
+    end else if (axi_rready) begin
+      rvalid_q <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge axi_clk) begin
+    if (!reset_n) begin
       rdata_q <= '0;
       rresp_q <= 1'b0;
-    end else begin
-      if (read) begin
-        rvalid_q <= 1'b1;
-        rdata_q <= read_data;
-        rresp_q <= read_error;
-      end else if (axi_rready) begin
-        rvalid_q <= 1'b0;
-      end
+    end else if (read) begin
+      rdata_q <= read_data;
+      rresp_q <= read_error;
     end
   end
 
