diff -ruN a/rtl/bpu_clock_gate.sv b/rtl/bpu_clock_gate.sv
--- a/rtl/bpu_clock_gate.sv
+++ b/rtl/bpu_clock_gate.sv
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
--- a/rtl/bpu_table.sv
+++ b/rtl/bpu_table.sv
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
--- a/rtl/bpu_table_merge.sv
+++ b/rtl/bpu_table_merge.sv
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
--- a/rtl/bpu_table_queue.sv
+++ b/rtl/bpu_table_queue.sv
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
