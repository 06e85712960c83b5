--- a/rtl/bpu.sv
+++ b/rtl/bpu.sv
@@ -132,6 +132,7 @@
   logic                               snap;
   logic                               pred_enable;
   logic                               train_enable;
+  logic [TABLES-1:1]                  table_disable;
   logic                               pinj_armed;
   logic [SLOT_W-1:0]                  pinj_table;
   logic                               pinj_sent;
@@ -169,6 +170,7 @@
     .req_mask         (req_mask),
     .flush            (flush),
     .pred_enable      (pred_enable),
+    .table_disable    (table_disable),
     .folds            (folds),
     .ghr              (ghr),
     .lk_valid         (lk_valid),
@@ -287,6 +289,7 @@
     .saved_dir       (saved_dir),
     .saved_displaced (saved_displaced),
     .train_enable    (train_enable),
+    .table_disable   (table_disable),
     .uq_valid        (uq_valid),
     .uq_set          (uq_set),
     .uq_way          (uq_way),
@@ -381,6 +384,7 @@
     .pinj_sent        (pinj_sent),
     .pred_enable      (pred_enable),
     .train_enable     (train_enable),
+    .table_disable    (table_disable),
     .pinj_armed       (pinj_armed),
     .pinj_table       (pinj_table),
     .command          (command),
--- a/rtl/bpu_axi.sv
+++ b/rtl/bpu_axi.sv
@@ -31,6 +31,7 @@
 
   output logic                          pred_enable,
   output logic                          train_enable,
+  output logic [TABLES-1:1]             table_disable,
   output logic                          pinj_armed,
   output logic [SLOT_W-1:0]             pinj_table,
   output logic                          command,
@@ -66,6 +67,7 @@
   logic                  read_error;
   logic                  pred_enable_q;
   logic                  train_enable_q;
+  logic [TABLES-1:1]     table_disable_q;
   logic                  pinj_armed_q;
   logic [SLOT_W-1:0]     pinj_table_q;
   logic                  command_q;
@@ -104,6 +106,7 @@
       bresp_q <= 1'b0;
       pred_enable_q <= 1'b1;
       train_enable_q <= 1'b1;
+      table_disable_q <= '0;
       pinj_armed_q <= 1'b0;
       pinj_table_q <= '0;
       command_q <= 1'b0;
@@ -118,6 +121,7 @@
       if (write & (axi_awaddr == CTRL)) begin
         pred_enable_q <= axi_wdata[0];
         train_enable_q <= axi_wdata[1];
+        table_disable_q <= axi_wdata[TABLES+2:4];
       end
       if (write & (axi_awaddr == PINJ)) begin
         pinj_armed_q <= axi_wdata[31];
@@ -137,7 +141,7 @@
     read_data = '0;
     read_error = 1'b0;
     case (axi_araddr)
-      CTRL: read_data = {28'b0, 1'b0, clear_running, train_enable_q, pred_enable_q};
+      CTRL: read_data = {23'b0, table_disable_q, 1'b0, clear_running, train_enable_q, pred_enable_q};
       STATUS: read_data = {29'b0, recovery_running, clear_running, core_in_reset};
       PINJ: read_data = {pinj_armed_q, 28'b0, pinj_table_q};
       GHR0: read_data = snapshot[31:0];
@@ -186,6 +190,7 @@
   assign axi_rresp = rresp_q ? SLVERR : OKAY;
   assign pred_enable = pred_enable_q;
   assign train_enable = train_enable_q;
+  assign table_disable = table_disable_q;
   assign pinj_armed = pinj_armed_q;
   assign pinj_table = pinj_table_q;
   assign command = command_q;
--- a/rtl/bpu_predict.sv
+++ b/rtl/bpu_predict.sv
@@ -13,6 +13,7 @@
 
   input  logic                             flush,
   input  logic                             pred_enable,
+  input  logic [TABLES-1:1]                table_disable,
   input  logic [FOLDS_W-1:0]               folds,
   input  logic [GHR_W-1:0]                 ghr,
 
@@ -73,6 +74,7 @@
   logic [TABLES-1:1][TAG_W-1:0]     lk_tag_q;
   logic [LOOKUP_STAGES-1:0]         valid_q;
   block_t [LOOKUP_STAGES-1:0]       block_q;
+  logic [TABLES-1:0][SLOTS-1:0]     hit_enabled;
   logic [SLOTS-1:0]                 select_dir;
   logic [SLOTS*PROVIDER_W-1:0]      select_provider;
   logic [PREFIX_HOT_W-1:0]          s4_prefix_hot;
@@ -170,9 +172,14 @@
     end
   end
 
-  // s5 provider selection
+  // s5 provider selection; a disabled table's lookup is made but hits in no slot here
+  assign hit_enabled[0] = res_hit[0];
+  for (genvar j = 1; j < TABLES; j++) begin : g_hit_enabled
+    assign hit_enabled[j] = res_hit[j] & ~{SLOTS{table_disable[j]}};
+  end
+
   bpu_provider u_provider (
-    .hit      (res_hit),
+    .hit      (hit_enabled),
     .ctr      (res_ctr),
     .dir      (select_dir),
     .provider (select_provider)
--- a/rtl/bpu_update.sv
+++ b/rtl/bpu_update.sv
@@ -23,6 +23,7 @@
   input  logic [SLOTS-1:0]                 saved_dir,
   input  logic [TABLES-1:1]                saved_displaced,
   input  logic                             train_enable,
+  input  logic [TABLES-1:1]                table_disable,
 
   output logic [TABLES-1:0]                uq_valid,
   output logic [TABLES-1:0][SET_W-1:0]     uq_set,
@@ -69,6 +70,7 @@
   logic [SLOT_W-1:0]                wrong_slot;
   logic [TABLES-1:0][SLOTS-1:0]     train_mask;
   logic [TABLES-1:0]                allocate;
+  logic [TABLES-1:0]                table_enabled;
   logic [TABLES-1:0]                operation;
   logic                             u3_valid_q;
   logic                             dropped_q;
@@ -154,6 +156,9 @@
     end
   end
 
+  // a disabled table gets no operation and returns its credit at once
+  assign table_enabled = {~table_disable, 1'b1};
+
   for (genvar j = 0; j < TABLES; j++) begin : g_table
     for (genvar s = 0; s < SLOTS; s++) begin : g_slot
       assign train_mask[j][s] = executed[s] & (u2_q.provider[s * PROVIDER_W +: PROVIDER_W] == PROVIDER_W'(j));
@@ -164,7 +169,7 @@
       // A displaced lookup chose its way without reading the set, so that way is no victim.
       assign allocate[j] = (|wrong) & (wrong_provider == PROVIDER_W'(j - 1)) & ~saved_displaced[j];
     end
-    assign operation[j] = train & ((|train_mask[j]) | allocate[j]);
+    assign operation[j] = train & ((|train_mask[j]) | allocate[j]) & table_enabled[j];
   end
 
   always_ff @(posedge clk) begin
