--- a/tb/bpu_tb.sv
+++ b/tb/bpu_tb.sv
@@ -209,6 +209,17 @@
   bit [5:0] release_redirect_id;
   bit release_redirect_wrap;
 
+`ifdef BPU_B1
+  // TBL_DIS as the core domain takes it: the register after each edge, the edge of its last
+  // change, and the value held in the cycle that ends at each recent edge
+  bit [4:0] tbl_dis_register;
+  int tbl_dis_edge;
+  bit [4:0] tbl_dis_held [64];
+  bit [2:0] axi_reset_samples;
+  bit [23:0] provider_log [64];
+  bit provider_log_valid [64];
+`endif
+
   // one clk cycle: edge, model step, comparison, checks, next inputs
   event cycle_done;
 
@@ -224,6 +235,9 @@
     cycle++;
     if (sample.axi_edge)
       axi_cycle++;
+`ifdef BPU_B1
+    tbl_dis_held[cycle % 64] = tbl_dis_register;
+`endif
     if (model_known)
       compare_outputs();
     track_queues();
@@ -238,6 +252,9 @@
     if (sample.axi_edge)
       handle_axi();
     check_axi();
+`ifdef BPU_B1
+    track_table_disable();
+`endif
     if (trace_axi && sample.axi_edge)
       $display("axi %0d: aw %b/%b w %b/%b b %b/%b %0d ar %b/%b r %b/%b %0d 0x%08h", cycle,
                sample.axi_awvalid, seen.axi_awready, sample.axi_wvalid, seen.axi_wready, seen.axi_bvalid,
@@ -460,7 +477,50 @@
         fail($sformatf("pred_provider of slot %0d is %0d", s, seen.pred_provider[3 * s +: 3]));
     if (!pred_enabled && cycle >= pred_enable_settled && seen.pred_dir != 0)
       fail("a slot predicted taken while PRED_EN is 0");
+`ifdef BPU_B1
+    for (int s = 0; s < 8; s++) begin
+      int provider;
+      provider = int'(seen.pred_provider[3 * s +: 3]);
+      if (provider >= 1 && provider <= 5 && tbl_dis_held[(cycle - 1) % 64][provider - 1])
+        fail($sformatf("slot %0d names table %0d as provider, which TBL_DIS 0x%02h disabled in the cycle before",
+                       s, provider, tbl_dis_held[(cycle - 1) % 64]));
+    end
+`endif
+  endtask
+
+`ifdef BPU_B1
+  // The register takes a CTRL write at its handshake edge w and the register-interface reset at
+  // the second axi_clk edge after each one that samples axi_aresetn low, which also ends a write
+  // at that edge. The first of those edges is the reset's edge. A table disabled in the cycle
+  // that ends at an update's forming edge gets no operation there.
+  task automatic track_table_disable();
+    bit [4:0] held;
+    if (sample.axi_edge) begin
+      if (axi_reset_samples[1]) begin
+        tbl_dis_register = 0;
+        if (!axi_reset_samples[2])
+          tbl_dis_edge = cycle;
+      end else if (sample.axi_awvalid && last.axi_awready && sample.axi_wvalid && last.axi_wready
+                   && sample.axi_awaddr[7:2] == REG_CTRL[7:2]) begin
+        tbl_dis_register = sample.axi_wdata[8:4];
+        tbl_dis_edge = cycle;
+      end
+      axi_reset_samples = {axi_reset_samples[1:0], !sample.axi_aresetn};
+    end
+    if (model_known && reference.axi.tbl_dis != tbl_dis_register)
+      fail($sformatf("the model holds TBL_DIS 0x%02h, the bench 0x%02h", reference.axi.tbl_dis, tbl_dis_register));
+    held = tbl_dis_held[cycle % 64];
+    for (int n = 1; n < 6; n++)
+      if (held[n - 1]) begin
+        if (reference.op_valid[n])
+          fail($sformatf("the model formed an operation for table %0d, disabled in the cycle that ended at the forming edge", n));
+        if (partition_view && partition[n].uq_valid)
+          fail($sformatf("table %0d received an operation formed while it was disabled", n));
+      end
+    provider_log[cycle % 64] = seen.pred_provider;
+    provider_log_valid[cycle % 64] = seen.pred_valid;
   endtask
+`endif
 
   task automatic drop_vanished(block_record record);
     foreach (rob[i])
@@ -738,7 +798,11 @@
   endtask
 
   function automatic void note_ctrl(bit [31:0] value);
+`ifdef BPU_B1
+    ctrl_value = value & 32'h1F3;
+`else
     ctrl_value = value & 32'h3;
+`endif
     if (pred_enabled != value[0])
       pred_enable_settled = cycle + 8;
     pred_enabled = value[0];
@@ -932,6 +996,13 @@
     read_response_due = -1;
     window_start = -1;
     window_end = -1;
+`ifdef BPU_B1
+    tbl_dis_register = 0;
+    tbl_dis_edge = -100;
+    axi_reset_samples = 0;
+    foreach (tbl_dis_held[i])
+      tbl_dis_held[i] = 0;
+`endif
     foreach (id_presentations[i])
       id_presentations[i] = 0;
     for (int n = 0; n < 6; n++) begin
--- a/tb/bpu_tb_tests.sv
+++ b/tb/bpu_tb_tests.sv
@@ -74,6 +74,9 @@
     axi_expect(REG_PRED_COUNT, 32'(predictions));
     axi_expect(REG_UPD_COUNT, 32'(updates_accepted));
     check_history();
+`ifdef BPU_B1
+    workload_disabled();
+`endif
   endtask
 
   // loops from cold tables, one figure each
@@ -473,6 +476,9 @@
     drain();
     axi_write(REG_PINJ, 0);
     check_history();
+`ifdef BPU_B1
+    test_provider_edges();
+`endif
   endtask
 
   // core reset alone in mid-traffic, at each cycle of a register write
@@ -532,6 +538,9 @@
     run(200);
     drain();
     check_history();
+`ifdef BPU_B1
+    reset_keeps_disable();
+`endif
   endtask
 
   // register interface reset alone while prediction and training go on
@@ -545,7 +554,11 @@
     requests_on = 1;
     run(200);
     for (int offset = 0; offset < 8; offset++) begin
+`ifdef BPU_B1
+      axi_write(REG_CTRL, 32'h2 | 32'(offset + 1) << 4);
+`else
       axi_write(REG_CTRL, 32'h2);
+`endif
       transfer = make_transfer(offset % 2, offset % 2 ? REG_PINJ : REG_CTRL, 32'h8000_0004, -1);
       if (offset >= 4)
         transfer.response_delay = 2;
@@ -571,6 +584,9 @@
     end
     drain();
     check_history();
+`ifdef BPU_B1
+    axi_reset_enables();
+`endif
   endtask
 
   // both resets at minimum length from a random state, accesses in the first cycle after
@@ -787,6 +803,9 @@
     drain();
     read_counter("tagged_queue_full_cycles", REG_QFULL_CYCLES, value);
     check_history();
+`ifdef BPU_B1
+    disable_in_traffic();
+`endif
   endtask
 
   // update-path runs, with PRED_EN at 0 so that the history stays zero and every taken branch is
@@ -1707,4 +1726,727 @@
     test_entry_pairs();
     restart();
     test_parity_chain();
+`ifdef BPU_B1
+    restart();
+    test_table_disable_updates();
+`endif
+  endtask
+
+`ifdef BPU_B1
+  // CTRL with TRAIN_EN set
+  function automatic bit [31:0] ctrl_word(bit pred_enable, bit [4:0] disabled);
+    return {23'd0, disabled, 2'b00, 1'b1, pred_enable};
+  endfunction
+
+  function automatic bit [4:0] table_bit(int table_number);
+    return 5'(1) << (table_number - 1);
+  endfunction
+
+  // a one-slot block that climbs one table per visit for its first visits, then resolves not taken
+  function automatic int climber(bit [41:0] address, int visits);
+    string script;
+    script = "";
+    for (int k = 0; k < visits; k++)
+      script = {script, "T"};
+    return scripted(address, {script, "/N"});
+  endfunction
+
+  // every block of the list visited until it has made its own number of visits
+  // The blocks go in groups of twelve, so that the queues stay far below near full and no lookup
+  // is displaced, which would drop an allocation.
+  task automatic climb(int order[$], int visits[$]);
+    int most;
+    int subset[$];
+    most = 0;
+    foreach (visits[i])
+      if (visits[i] > most)
+        most = visits[i];
+    for (int round = 0; round < most; round++) begin
+      subset.delete();
+      foreach (order[i])
+        if (visits[i] > round) begin
+          subset.push_back(order[i]);
+          if (subset.size() == 12) begin
+            rounds(subset, 1);
+            subset.delete();
+          end
+        end
+      if (subset.size() > 0)
+        rounds(subset, 1);
+    end
+  endtask
+
+  // the entries of every table the same in the partitions and in the model
+  task automatic compare_tables();
+    if (!partition_view)
+      return;
+    for (int n = 0; n < 6; n++)
+      for (int b = 0; b < 4; b++)
+        for (int address = 0; address < 256; address++)
+          if (partition_word[n][b][address] != reference.tables[n].sram.word[b][address])
+            fail($sformatf("table %0d bank %0d word 0x%02h holds 0x%016h, the model 0x%016h", n, b, address,
+                           partition_word[n][b][address], reference.tables[n].sram.word[b][address]));
+  endtask
+
+  // slot 0 providers of the predictions around one edge of TBL_DIS, the new value's from edge + 2
+  task automatic check_provider_edge(int changed, bit [2:0] earlier, bit [2:0] later, string what);
+    for (int p = changed - 2; p <= changed + 5; p++) begin
+      bit [2:0] provider;
+      bit [2:0] expected;
+      if (cycle - p >= 64 || p > cycle)
+        fail($sformatf("%s: edge %0d outside the prediction log at cycle %0d", what, p, cycle));
+      provider = provider_log[p % 64][2:0];
+      expected = (p >= changed + 2) ? later : earlier;
+      if (!provider_log_valid[p % 64])
+        fail($sformatf("%s: no prediction at edge %0d, %0d edges from TBL_DIS edge %0d", what, p, p - changed, changed));
+      if (provider != expected)
+        fail($sformatf("%s: prediction at edge %0d (TBL_DIS edge %0d + %0d) has slot 0 provider %0d, expected %0d",
+                       what, p, changed, p - changed, provider, expected));
+    end
+  endtask
+
+  // a write of TBL_DIS into a running stream, and the predictions around it
+  task automatic provider_write(bit [4:0] value, bit [2:0] earlier, bit [2:0] later, string what);
+    int changed;
+    axi_write(REG_CTRL, ctrl_word(0, value));
+    changed = tbl_dis_edge;
+    if (tbl_dis_register != value)
+      fail($sformatf("%s: TBL_DIS 0x%02h after the write of 0x%02h", what, tbl_dis_register, value));
+    while (cycle < changed + 6)
+      step_cycle();
+    check_provider_edge(changed, earlier, later, what);
+  endtask
+
+  // Climbed one-slot blocks, a group per table, each group predicted as a loop while TBL_DIS
+  // changes under it. Every prediction of a group names the group's table, the next one below it
+  // that is enabled, or table 0.
+  int level_first[6];
+  int level_size;
+
+  task automatic level_group(int level, output int group[$]);
+    group.delete();
+    for (int k = 0; k < level_size; k++)
+      group.push_back(level_first[level] + k);
+  endtask
+
+  task automatic climb_levels(bit [41:0] base, int per_level, int top_level);
+    int order[$];
+    int visits[$];
+    int count;
+    bit [2:0] providers[$];
+    zero_history_start();
+    count = 0;
+    level_size = per_level;
+    for (int level = 1; level <= top_level; level++)
+      for (int k = 0; k < per_level; k++) begin
+        int index;
+        index = climber(base + 42'(count), level);
+        count++;
+        if (k == 0)
+          level_first[level] = index;
+        order.push_back(index);
+        visits.push_back(level);
+      end
+    update_lag = 8;
+    climb(order, visits);
+    expect_zero_history();
+    chain(order);
+    pc = order[0];
+    present(order.size(), providers);
+    foreach (providers[i])
+      if (providers[i] != 3'(visits[i]))
+        fail($sformatf("block %0d of the climbed groups has slot 0 provider %0d, expected %0d", i, providers[i], visits[i]));
+    drain();
+  endtask
+
+  task automatic test_provider_edges();
+    int group[$];
+    bit [31:0] value;
+
+    // TBL_DIS reads back as written, beside PRED_EN and TRAIN_EN
+    for (int n = 1; n < 6; n++) begin
+      axi_write(REG_CTRL, ctrl_word(1, table_bit(n)));
+      axi_expect(REG_CTRL, ctrl_word(1, table_bit(n)));
+    end
+    axi_write(REG_CTRL, 32'hFFFF_FE03);
+    axi_expect(REG_CTRL, 32'h3);
+    axi_write(REG_CTRL, 32'h0000_01F1);
+    axi_expect(REG_CTRL, 32'h0000_01F1);
+    axi_write(REG_CTRL, 32'h3);
+
+    restart();
+    climb_levels(42'h0_0B10_0000, 4, 5);
+    update_lag = 40;
+    for (int level = 1; level < 6; level++) begin
+      level_group(level, group);
+      chain(group);
+      pc = group[0];
+      requests_on = 1;
+      run(20);
+      provider_write(5'h1F & ~table_bit(level), 3'(level), 3'(level), $sformatf("table %0d, the others disabled", level));
+      provider_write(5'h1F, 3'(level), 3'd0, $sformatf("table %0d, all disabled", level));
+      provider_write(table_bit(level), 3'd0, 3'(level - 1), $sformatf("table %0d, alone disabled", level));
+      provider_write(5'h00, 3'(level - 1), 3'(level), $sformatf("table %0d, enabled", level));
+      drain();
+    end
+    axi_read(REG_UPD_DROP, value);
+    if (value != 0)
+      fail($sformatf("UPD_DROP %0d after updates with tables disabled", value));
+    check_history();
+  endtask
+
+  // One update whose operations are formed around a change of TBL_DIS. The block to update is
+  // rob[0], presented with its update held. The change is a CTRL write pushed after axi_clk edge
+  // E, whose handshake w is E + 6, or a register-interface reset first sampled at E + 2, which
+  // resets the register at E + 6 (w) as well. The update is accepted at t and forms its
+  // operations at f = t + 3 + redirects, with the redirects to its own block from t on, one per
+  // edge. With the new value held from w + 1, offset = (w + 1) - f at or below 0 puts the update
+  // on the new value. No other table may take an allocation.
+  task automatic timed_update(int redirects, int offset, bit by_reset, bit [4:0] value, int table_number,
+                              bit expect_operation, bit allocation);
+    block_record record;
+    axi_transfer transfer;
+    longint accepted_before;
+    int start;
+    int write_edge;
+    int forming;
+    int accept_edge;
+    int later;
+    int limit;
+    bit seen_operation;
+    record = rob[0];
+    transfer = null;
+    if (!record.presented || rob.size() != 1 || updates_on)
+      fail("timed update: the block is not held alone");
+    while (sample.axi_edge)
+      step_cycle();
+    start = cycle;
+    later = 0;
+    while (5 + 2 * later - offset - redirects < 1)
+      later++;
+    write_edge = start + 7 + 2 * later;
+    forming = write_edge + 1 - offset;
+    accept_edge = forming - 3 - redirects;
+    if (!seen.upd_ready)
+      fail("timed update: upd_ready low");
+    accepted_before = updates_accepted;
+    seen_operation = 0;
+    limit = 0;
+    while (cycle < forming + 2 || transfer_open(transfer) || (by_reset && cycle <= start + 10 + 2 * later)) begin
+      if (cycle + 1 == accept_edge) begin
+        drive.upd_valid = 1;
+        drive.upd_addr = record.address;
+        drive.upd_id = record.id;
+        drive.upd_wrap = record.wrap;
+        drive.upd_dir = record.resolved;
+        drive.upd_mask = record.mask;
+        drive.upd_provider = record.provider;
+      end
+      if (cycle + 1 >= accept_edge && cycle + 1 < accept_edge + redirects) begin
+        drive.rdr_valid = 1;
+        drive.rdr_id = record.id;
+        drive.rdr_wrap = record.wrap;
+        drive.rdr_slot = 0;
+        drive.rdr_dir = 0;
+      end
+      if (by_reset && cycle == start + 2 + 2 * later)
+        drive.axi_aresetn = 0;
+      if (by_reset && cycle == start + 10 + 2 * later)
+        drive.axi_aresetn = 1;
+      step_cycle();
+      if (cycle == start + 1 + 2 * later && !by_reset) begin
+        transfer = make_transfer(1, REG_CTRL, ctrl_word(0, value), AXI_OKAY);
+        write_queue.push_back(transfer);
+      end
+      if (cycle == accept_edge && updates_accepted != accepted_before + 1)
+        fail($sformatf("timed update: not accepted at edge %0d", accept_edge));
+      if (reference.op_valid[table_number]) begin
+        if (cycle != forming)
+          fail($sformatf("timed update: an operation for table %0d at edge %0d, the forming edge is %0d", table_number,
+                         cycle, forming));
+        if (reference.op[table_number].alloc != allocation)
+          fail($sformatf("timed update: the operation for table %0d has allocation %0d", table_number,
+                         reference.op[table_number].alloc));
+        seen_operation = 1;
+      end
+      for (int n = 0; n < 6; n++)
+        if (n != table_number && ((reference.op_valid[n] && reference.op[n].alloc)
+                                  || (partition_view && partition[n].uq_valid && partition[n].uq_alloc)))
+          fail($sformatf("timed update: an allocation into table %0d, the trial's table is %0d", n, table_number));
+      if (partition_view && cycle == forming && partition[table_number].uq_valid != expect_operation)
+        fail($sformatf("timed update: table %0d %s an operation at the forming edge %0d, TBL_DIS edge %0d",
+                       table_number, expect_operation ? "received no" : "received", forming, write_edge));
+      limit++;
+      if (limit > 100)
+        fail("timed update: the write did not complete");
+    end
+    if (tbl_dis_edge != write_edge || tbl_dis_register != value)
+      fail($sformatf("timed update: TBL_DIS became 0x%02h at edge %0d, planned 0x%02h at %0d", tbl_dis_register,
+                     tbl_dis_edge, value, write_edge));
+    if (seen_operation != expect_operation)
+      fail($sformatf("timed update: %0d redirects, offset %0d: the model formed %0s operation for table %0d",
+                     redirects, offset, seen_operation ? "an" : "no", table_number));
+    drain();
+  endtask
+
+  // the first block waiting for its update has been predicted
+  function automatic bit head_presented();
+    if (rob.size() == 0)
+      return 0;
+    return rob[0].presented;
+  endfunction
+
+  function automatic bit transfer_open(axi_transfer transfer);
+    if (transfer == null)
+      return 0;
+    return !transfer.done;
+  endfunction
+
+  // one block from pc predicted, its update held
+  task automatic present_held(int index);
+    int limit;
+    if (rob.size() != 0)
+      fail("a held block is still waiting for its update");
+    updates_on = 0;
+    pc = index;
+    requests_on = 1;
+    limit = 100;
+    while (!head_presented()) begin
+      step_cycle();
+      if (rob.size() > 0) begin
+        requests_on = 0;
+        drive.req_valid = 0;
+      end
+      limit--;
+      if (limit == 0)
+        fail("the held block was not predicted");
+    end
+  endtask
+
+  // the held block's update, then every queue empty
+  task automatic release_held();
+    updates_on = 1;
+    drain();
+    settle();
+  endtask
+
+  // Updates formed on each edge around a change of TBL_DIS, behind up to three redirects. An
+  // allocation trial updates a block that mispredicts with provider n - 1, so that it allocates
+  // in table n; a training trial updates a block whose provider is table n, with its counter at 4,
+  // resolved not taken. The change disables table n, or enables it after an untimed write has
+  // disabled it. The outcome is read back once all trials have run: the provider of each
+  // allocation, and with PRED_EN set the direction of each trained counter.
+  task automatic update_trials(bit by_reset, int redirect_limit, int offset_limit, bit [41:0] base);
+    int blocks[$];
+    int visits[$];
+    int tables[$];
+    bit allocation[$];
+    bit applied[$];
+    int trial;
+    int count;
+    bit [31:0] value;
+    zero_history_start();
+    axi_write(REG_UPD_DROP, 0);
+    count = 0;
+    for (int redirects = 0; redirects <= redirect_limit; redirects++)
+      for (int offset = -offset_limit; offset <= offset_limit; offset++)
+        for (int kind = 0; kind < 4; kind++) begin
+          int n;
+          n = 1 + count % 5;
+          tables.push_back(n);
+          allocation.push_back(kind < 2);
+          blocks.push_back(climber(base + 42'(count), n));
+          count++;
+          visits.push_back(kind < 2 ? n - 1 : n);
+        end
+    update_lag = 8;
+    climb(blocks, visits);
+    expect_zero_history();
+
+    trial = 0;
+    for (int redirects = 0; redirects <= redirect_limit; redirects++)
+      for (int offset = -offset_limit; offset <= offset_limit; offset++)
+        for (int kind = 0; kind < 4; kind++) begin
+          int n;
+          bit disable_write;
+          bit enabled;
+          n = tables[trial];
+          disable_write = kind % 2 == 0 && !by_reset;
+          present_held(blocks[trial]);
+          if (rob[0].provider[2:0] != 3'(allocation[trial] ? n - 1 : n))
+            fail($sformatf("trial %0d: slot 0 provider %0d before the update, expected %0d", trial, rob[0].provider[2:0],
+                           allocation[trial] ? n - 1 : n));
+          if (!disable_write)
+            axi_write(REG_CTRL, ctrl_word(0, table_bit(n)));
+          enabled = disable_write ? offset > 0 : offset <= 0;
+          timed_update(redirects, offset, by_reset, disable_write ? table_bit(n) : 5'h00, n, enabled, allocation[trial]);
+          applied.push_back(enabled);
+          axi_write(REG_CTRL, ctrl_word(0, 0));
+          settle();
+          trial++;
+        end
+    expect_zero_history();
+
+    // allocations, with PRED_EN at 0
+    foreach (blocks[i])
+      if (allocation[i]) begin
+        present_held(blocks[i]);
+        if (rob[0].provider[2:0] != 3'(applied[i] ? tables[i] : tables[i] - 1))
+          fail($sformatf("trial %0d: slot 0 provider %0d after an update %0s table %0d was enabled, expected %0d", i,
+                         rob[0].provider[2:0], applied[i] ? "formed while" : "formed before", tables[i],
+                         applied[i] ? tables[i] : tables[i] - 1));
+        release_held();
+      end
+
+    // trained counters with PRED_EN at 1, a taken one redirected to keep the history zero
+    axi_write(REG_CTRL, ctrl_word(1, 0));
+    foreach (blocks[i])
+      if (!allocation[i]) begin
+        present_held(blocks[i]);
+        if (rob[0].provider[2:0] != 3'(tables[i]) || rob[0].predicted[0] != !applied[i])
+          fail($sformatf("trial %0d: table %0d slot 0 provider %0d predicted %0d, expected provider %0d predicted %0d", i,
+                         tables[i], rob[0].provider[2:0], rob[0].predicted[0], tables[i], !applied[i]));
+        if (rob[0].predicted[0]) begin
+          redirect(rob[0].id, rob[0].wrap, 3'd0, 1'b0);
+          run(3);
+        end
+        release_held();
+      end
+    axi_write(REG_CTRL, ctrl_word(0, 0));
+    expect_zero_history();
+    $display("FIGURE tbl_dis_%0s_update_trials %0d", by_reset ? "reset" : "write", trial);
+    axi_read(REG_UPD_DROP, value);
+    if (value != 0)
+      fail($sformatf("UPD_DROP %0d after the timed updates", value));
+    check_history();
+  endtask
+
+  // Blocks looked up while table n was disabled and updated after it was enabled again. A fresh
+  // block, with provider n - 1 in slot 0, allocates its slot 0 in table n through the victim that
+  // its lookup chose. A two-slot block whose entry in table n holds slot 0 adds slot 1 to that
+  // entry through the way that its lookup matched.
+  task automatic test_enabled_allocation();
+    int fresh[6];
+    int paired[6];
+    int order[$];
+    int visits[$];
+    zero_history_start();
+    for (int n = 1; n < 6; n++) begin
+      string script;
+      fresh[n] = climber(42'h0_0C40_0000 + 42'(2 * n), n);
+      order.push_back(fresh[n]);
+      visits.push_back(n - 1);
+      script = "";
+      for (int k = 0; k < n; k++)
+        script = {script, "T"};
+      paired[n] = block_like(42'h0_0C40_0000 + 42'(2 * n + 1), 8'b0000_0011, KIND_SCRIPT);
+      code.blocks[paired[n]].script[0] = {script, "/N"};
+      code.blocks[paired[n]].script[1] = {script, "/N"};
+      order.push_back(paired[n]);
+      visits.push_back(2 * n - 1);
+    end
+    update_lag = 8;
+    climb(order, visits);
+    expect_zero_history();
+
+    for (int n = 1; n < 6; n++)
+      for (int pair = 0; pair < 2; pair++) begin
+        int block;
+        int limit;
+        int released;
+        bit allocated;
+        block = pair ? paired[n] : fresh[n];
+        axi_write(REG_CTRL, ctrl_word(0, table_bit(n)));
+        present_held(block);
+        if (rob[0].provider[2:0] != 3'(n - 1) || (pair && rob[0].provider[5:3] != 3'(n - 1)))
+          fail($sformatf("table %0d disabled: providers 0x%06h of a block with %0s entry in it", n, rob[0].provider,
+                         pair ? "an" : "no"));
+        axi_write(REG_CTRL, ctrl_word(0, 0));
+        updates_on = 1;
+        allocated = 0;
+        released = cycle;
+        limit = 200;
+        while (rob.size() > 0 || cycle < released + 20 || !tables_settled()) begin
+          step_cycle();
+          if (reference.op_valid[n] && reference.op[n].alloc) begin
+            if (reference.op[n].alloc_slot != 3'(pair))
+              fail($sformatf("table %0d: allocation into slot %0d", n, reference.op[n].alloc_slot));
+            allocated = 1;
+          end
+          limit--;
+          if (limit == 0)
+            fail("the update after the table was enabled did not finish");
+        end
+        if (!allocated)
+          fail($sformatf("table %0d: no allocation from a block looked up while it was disabled", n));
+        present_held(block);
+        if (rob[0].provider[2:0] != 3'(n) || (pair && rob[0].provider[5:3] != 3'(n)))
+          fail($sformatf("table %0d enabled: providers 0x%06h after the allocation", n, rob[0].provider));
+        release_held();
+      end
+    expect_zero_history();
+    compare_tables();
+  endtask
+
+  // A counter of table 2 stepped from 5 to 4 by the second of two operations on one entry in
+  // consecutive cycles, the first of which fills the entry from the bank and trains another slot.
+  // A twin block differing in address bit 36 shares every tagged entry, and holds slot 1 where
+  // the block holds slot 0. Table 3 is disabled, so that a taken visit with PRED_EN at 0 leaves
+  // the slot's provider at table 2. Fillers on other entries of table 2 first push the entry out
+  // of the merge registers.
+  task automatic test_fill_decrement();
+    int block;
+    int twin;
+    int fillers[$];
+    int visits[$];
+    int order[$];
+    int chained;
+    bit [41:0] address;
+    bit [8:0] set;
+    bit held;
+    zero_history_start();
+    address = 42'h0_0C80_0000;
+    block = scripted(address, "TTT/N");
+    twin = block_like(address ^ (42'd1 << 36), 8'b0000_0010, KIND_SCRIPT);
+    code.blocks[twin].script[1] = "TT/N";
+    order = '{block, twin};
+    visits = '{2, 2};
+    for (int k = 1; k <= 12; k++) begin
+      fillers.push_back(climber(address + 42'(k), 2));
+      order.push_back(fillers[k - 1]);
+      visits.push_back(2);
+    end
+    update_lag = 8;
+    climb(order, visits);
+    axi_write(REG_CTRL, ctrl_word(0, table_bit(3)));
+    rounds('{block}, 1);
+
+    set = tagged_set(address, 0, 2);
+    for (int pass = 0; pass < 4; pass++) begin
+      rounds(fillers, 1);
+      held = 0;
+      foreach (reference.tables[2].queue.regs[i])
+        if (reference.tables[2].queue.regs[i].valid && reference.tables[2].queue.regs[i].set == set)
+          held = 1;
+      if (!held)
+        break;
+    end
+    if (held)
+      fail("the entry of table 2 stayed in a merge register");
+    chained = reference.tables[2].queue.rule_cycles[2];
+    rounds('{twin, block}, 1);
+    chained = reference.tables[2].queue.rule_cycles[2] - chained;
+    $display("FIGURE fill_decrement_rule2_cycles %0d", chained);
+    if (chained == 0)
+      fail("the update of the block did not chain to the fill of its twin's update");
+    rounds('{block}, 1);
+    expect_zero_history();
+
+    axi_write(REG_CTRL, ctrl_word(1, table_bit(3)));
+    present_held(block);
+    if (rob[0].provider[2:0] != 3'd2 || rob[0].predicted[0])
+      fail($sformatf("table 2 slot 0 provider %0d predicted %0d after the counter stepped from 5 down twice",
+                     rob[0].provider[2:0], rob[0].predicted[0]));
+    release_held();
+    axi_write(REG_CTRL, ctrl_word(0, 0));
+  endtask
+
+  // The update-path cases of revision B1. The register-interface reset takes the place of the
+  // write in the second set of trials, so that each update forms around the reset's edge.
+  task automatic test_table_disable_updates();
+    update_trials(0, 3, 2, 42'h0_0C20_0000);
+    restart();
+    test_enabled_allocation();
+    restart();
+    update_trials(1, 2, 1, 42'h0_0C60_0000);
+    restart();
+    test_fill_decrement();
+  endtask
+
+  // The sustained workload with sets of tagged tables disabled: one block per cycle, latency
+  // six, and no update dropped.
+  task automatic workload_disabled();
+    bit [4:0] patterns[3];
+    bit [31:0] drops;
+    bit [31:0] value;
+    real rate;
+    patterns = '{5'h1F, 5'h15, 5'h0A};
+    axi_read(REG_UPD_DROP, drops);
+    axi_write(REG_QFULL_CYCLES, 0);
+    requests_on = 1;
+    foreach (patterns[i]) begin
+      axi_write(REG_CTRL, ctrl_word(1, patterns[i]));
+      measure($sformatf("tbl_dis_%02h_blocks_per_cycle", patterns[i]), 200, 1500, rate);
+    end
+    axi_write(REG_CTRL, ctrl_word(1, 0));
+    run(500);
+    drain();
+    read_counter("tbl_dis_queue_full_cycles", REG_QFULL_CYCLES, value);
+    axi_expect(REG_UPD_DROP, drops);
+    check_history();
+  endtask
+
+  // Each tagged table disabled in dense traffic and enabled again. The first phase climbs with
+  // PRED_EN at 0, so that every table provides and receives operations; the last, with PRED_EN at
+  // 1, shows the counters trained after the tables came back.
+  task automatic disable_in_traffic();
+    int provided[6];
+    int operations[6];
+    bit [31:0] drops;
+    bit [31:0] value;
+    new_program();
+    pc = build_dense(96, 42'h0_0B0C_0000);
+    axi_read(REG_UPD_DROP, drops);
+    axi_write(REG_CTRL, ctrl_word(0, 0));
+    update_lag = 40;
+    requests_on = 1;
+    run(1500);
+    for (int n = 1; n < 6; n++) begin
+      for (int phase = 0; phase < 3; phase++) begin
+        foreach (provided[j]) begin
+          provided[j] = 0;
+          operations[j] = 0;
+        end
+        if (phase == 1)
+          axi_write(REG_CTRL, ctrl_word(0, table_bit(n)));
+        if (phase == 2)
+          axi_write(REG_CTRL, ctrl_word(0, 0));
+        repeat (300) begin
+          step_cycle();
+          if (seen.pred_valid)
+            for (int s = 0; s < 8; s++)
+              provided[seen.pred_provider[3 * s +: 3]]++;
+          for (int j = 0; j < 6; j++)
+            operations[j] += int'(reference.op_valid[j]);
+        end
+        $display("FIGURE tbl_dis_table%0d_phase%0d_provided %0d", n, phase, provided[n]);
+        $display("FIGURE tbl_dis_table%0d_phase%0d_operations %0d", n, phase, operations[n]);
+        if (phase != 1 && (provided[n] == 0 || operations[n] == 0))
+          fail($sformatf("table %0d provided %0d slots and took %0d operations while enabled", n, provided[n],
+                         operations[n]));
+      end
+    end
+    axi_write(REG_CTRL, ctrl_word(1, 5'h1F));
+    run(400);
+    axi_write(REG_CTRL, ctrl_word(1, 0));
+    run(800);
+
+    // a software clear that finds operations queued in the partitions
+    software_clear();
+    for (int n = 1; n < 6; n++)
+      $display("FIGURE tbl_dis_clear_table%0d_queued %0d", n, clear_queue_count[n]);
+    run(400);
+    drain();
+    settle();
+    compare_tables();
+    read_counter("tbl_dis_displaced", REG_DISPLACED, value);
+    axi_expect(REG_UPD_DROP, drops);
+    check_history();
+  endtask
+
+  // a block presented with updates held, every slot's provider table 0
+  task automatic expect_cold(int first, int count, string what);
+    bit [2:0] providers[$];
+    pc = first;
+    present(count, providers);
+    for (int i = rob.size() - count; i < rob.size(); i++)
+      if (rob[i].provider != 0)
+        fail($sformatf("%s: block %0d has providers 0x%06h", what, i, rob[i].provider));
+    drain();
+  endtask
+
+  // TBL_DIS kept through a core reset, and a CTRL write during the reset taken; the table clears
+  // after the reset and after a software clear write every table, disabled or not
+  task automatic reset_keeps_disable();
+    axi_transfer transfer;
+    bit [31:0] value;
+    int first;
+    new_program();
+    first = build_dense(40, 42'h0_0B0D_0000);
+    pc = first;
+    axi_write(REG_CTRL, ctrl_word(0, 0));
+    update_lag = 30;
+    requests_on = 1;
+    run(600);
+    axi_write(REG_CTRL, ctrl_word(0, 5'h15));
+    run(50);
+
+    transfer = make_transfer(1, REG_CTRL, ctrl_word(0, 5'h0A), AXI_OKAY);
+    write_queue.push_back(transfer);
+    hold_reset(1, 0, 8);
+    wait_transfer(transfer);
+    axi_read(REG_CTRL, value);
+    if (value[8:4] != 5'h0A)
+      fail($sformatf("CTRL 0x%08h after a write during the core reset", value));
+
+    // the checkpoints are cleared by now, the tables not
+    run(100);
+    axi_expect(REG_STATUS, 32'h2);
+    wait_request_ready();
+    axi_expect(REG_CTRL, ctrl_word(0, 5'h0A));
+    requests_on = 1;
+    run(200);
+
+    // a parity log read while the core domain is in reset
+    drive.rst_n = 0;
+    foreach (in_flight[i])
+      in_flight[i].may_vanish = 1;
+    foreach (rob[i])
+      rob[i].may_vanish = 1;
+    run(3);
+    transfer = make_transfer(0, REG_PERR0 + 8'h4, 0, AXI_SLVERR);
+    transfer.check_read = 1;
+    transfer.expect_read = 0;
+    read_queue.push_back(transfer);
+    run(5);
+    drive.rst_n = 1;
+    requests_on = 0;
+    wait_transfer(transfer);
+    wait_request_ready();
+    axi_expect(REG_CTRL, ctrl_word(0, 5'h0A));
+    axi_write(REG_CTRL, ctrl_word(0, 0));
+    expect_cold(first, 40, "after a core reset with tables 2 and 4 disabled");
+
+    pc = first;
+    requests_on = 1;
+    run(600);
+    drain();
+
+    // a software clear that waits for predictions alone, with the updates held
+    updates_on = 0;
+    requests_on = 1;
+    run(12);
+    software_clear();
+    requests_on = 0;
+    updates_on = 1;
+    drain();
+
+    axi_write(REG_CTRL, ctrl_word(0, 5'h1F));
+    software_clear();
+    axi_write(REG_CTRL, ctrl_word(0, 0));
+    expect_cold(first, 40, "after a software clear with every tagged table disabled");
+    check_history();
+  endtask
+
+  // The register-interface reset in a stream of blocks whose provider is table 5 while every
+  // tagged table is disabled: table 5 provides from the second clk edge after the reset's edge.
+  task automatic axi_reset_enables();
+    int group[$];
+    restart();
+    climb_levels(42'h0_0B20_0000, 4, 5);
+    update_lag = 40;
+    level_group(5, group);
+    chain(group);
+    pc = group[0];
+    axi_write(REG_CTRL, ctrl_word(0, 5'h1F));
+    requests_on = 1;
+    run(20);
+    hold_reset(0, 1, 8);
+    while (cycle < tbl_dis_edge + 6)
+      step_cycle();
+    check_provider_edge(tbl_dis_edge, 3'd0, 3'd5, "register-interface reset");
+    axi_expect(REG_CTRL, 32'h3);
+    drain();
+    check_history();
   endtask
+`endif
