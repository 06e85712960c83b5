--- a/model/bpu_ref_pkg.sv
+++ b/model/bpu_ref_pkg.sv
@@ -792,6 +792,7 @@
     bit [31:0] rdata;
     bit pred_en;
     bit train_en;
+    bit [4:0] tbl_dis;
     bit [2:0] pinj_table;
     bit pinj_armed;
     bit [127:0] snapshot;
@@ -814,6 +815,7 @@
       rdata = 0;
       pred_en = 1;
       train_en = 1;
+      tbl_dis = 0;
       pinj_table = 0;
       pinj_armed = 0;
       snapshot = 0;
@@ -831,6 +833,7 @@
       if (word_addr == ADDR_CTRL) begin
         pred_en = data[0];
         train_en = data[1];
+        tbl_dis = data[8:4];
         command.clear = data[2];
         command.snap = data[3];
         return RESP_OKAY;
@@ -854,7 +857,7 @@
       if (core.in_reset && core_register(word_addr)) begin
         rresp = RESP_SLVERR;
       end else if (word_addr == ADDR_CTRL) begin
-        rdata = {29'd0, core.clear_busy, train_en, pred_en};
+        rdata = {23'd0, tbl_dis, 1'b0, core.clear_busy, train_en, pred_en};
       end else if (word_addr == ADDR_STATUS) begin
         rdata = {29'd0, core.recovery, core.clear_busy, core.in_reset};
       end else if (word_addr == ADDR_PINJ) begin
@@ -1103,15 +1106,15 @@
       return s;
     endfunction
 
-    // longest hitting history per slot
-    function pred_stage_t select_stage(pred_stage_t s4, table_out_t res [TABLES], bit pred_en);
+    // longest hitting history per slot, a disabled table taken as a miss
+    function pred_stage_t select_stage(pred_stage_t s4, table_out_t res [TABLES], bit pred_en, bit [4:0] tbl_dis);
       pred_stage_t s = s4;
       bit [7:0] dir = 0;
       for (int k = 0; k < 8; k++) begin
         bit found = 0;
         s.provider[3 * k +: 3] = 0;
         for (int j = TABLES - 1; j >= 0; j--)
-          if (!found && res[j].res_hit[k]) begin
+          if (!found && res[j].res_hit[k] && (j == 0 || !tbl_dis[j - 1])) begin
             found = 1;
             s.provider[3 * k +: 3] = 3'(j);
             dir[k] = res[j].res_ctr[3 * k + 2];
@@ -1126,8 +1129,8 @@
       return s;
     endfunction
 
-    // one operation per table from a checked update
-    function void form_operations(update_stage_t u, ref bit [TABLES-1:0] valid,
+    // one operation per table from a checked update; a disabled table gets none
+    function void form_operations(update_stage_t u, bit [4:0] tbl_dis, ref bit [TABLES-1:0] valid,
                                   ref table_op_t ops [TABLES]);
       bit [7:0] resolved = u.mask & u.dir;
       bit [7:0] executed = u.mask;
@@ -1146,13 +1149,14 @@
         alloc_table = int'(u.provider[3 * mispredicted +: 3]) + 1;
 
       for (int j = 0; j < TABLES; j++) begin
+        bit enabled = j == 0 || !tbl_dis[j - 1];
         ops[j] = '{default: 0};
         for (int k = 0; k < 8; k++)
-          ops[j].train[k] = executed[k] && int'(u.provider[3 * k +: 3]) == j;
+          ops[j].train[k] = enabled && executed[k] && int'(u.provider[3 * k +: 3]) == j;
         ops[j].dir = u.dir;
-        ops[j].alloc = alloc_table == j && !(j > 0 && u.displaced[j - 1]);
+        ops[j].alloc = enabled && alloc_table == j && !(j > 0 && u.displaced[j - 1]);
         ops[j].alloc_slot = ops[j].alloc ? 3'(mispredicted) : 3'd0;
-        if (alloc_table == j && !ops[j].alloc)
+        if (enabled && alloc_table == j && !ops[j].alloc)
           dropped_allocations++;
         if (j == 0) begin
           ops[j].set = entry[8:0];
@@ -1173,6 +1177,7 @@
       core_view_t view = core_view();
       bit pred_en = axi.pred_en;
       bit train_en = axi.train_en;
+      bit [4:0] tbl_dis = axi.tbl_dis;
       bit pinj_armed = axi.pinj_armed;
       bit [2:0] pinj_table = axi.pinj_table;
       axi_command_t command = axi.command;
@@ -1200,7 +1205,7 @@
         reset_seen = 1;
         hub_reset();
       end else begin
-        hub_step(in, res, command, pred_en, train_en, pinj_armed, pinj_table);
+        hub_step(in, res, command, pred_en, train_en, tbl_dis, pinj_armed, pinj_table);
       end
 
       for (int j = 0; j < TABLES; j++)
@@ -1213,7 +1218,7 @@
     endfunction
 
     function void hub_step(bpu_in_t in, table_out_t res [TABLES], axi_command_t command,
-                           bit pred_en, bit train_en, bit pinj_armed, bit [2:0] pinj_table);
+                           bit pred_en, bit train_en, bit [4:0] tbl_dis, bit pinj_armed, bit [2:0] pinj_table);
       pred_stage_t next_stage [6];
       redirect_stage_t next_redirect [3];
       update_stage_t next_update [3];
@@ -1262,7 +1267,7 @@
       next_stage[2] = stage[1];
       next_stage[3] = stage[2];
       next_stage[4] = stage[3];
-      next_stage[5] = select_stage(stage[4], res, pred_en);
+      next_stage[5] = select_stage(stage[4], res, pred_en, tbl_dis);
       // A registered redirect clears S0 to S5 and the S5 to S6 transfer at the next edge.
       // The partitions still complete the lookups that they have already registered.
       for (int k = 1; k < 6; k++)
@@ -1331,7 +1336,7 @@
       // operations formed at u3, where TRAIN_EN is applied; a table with no operation
       // returns its credit one edge later
       if (update[2].valid && !update[2].drop && train_en)
-        form_operations(update[2], next_op_valid, next_op);
+        form_operations(update[2], tbl_dis, next_op_valid, next_op);
       if (u3_valid)
         credit_return = ~op_valid;
 
