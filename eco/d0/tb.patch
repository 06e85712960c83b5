--- a/tb/bpu_tb.sv
+++ b/tb/bpu_tb.sv
@@ -209,6 +209,21 @@
   bit [5:0] release_redirect_id;
   bit release_redirect_wrap;
 
+  // response valids cut by a register-interface reset, from its first axi_clk edge (edge a) until
+  // a ready after it, and the resets that found a response waiting
+  bit responses_cut;
+  int cut_edge;
+  int cut_reads;
+  int cut_writes;
+
+  // rst_n as sampled at this clk edge and the two before, the edges a and b of the last core reset,
+  // and the transfers taken at edge a + 1, which the reset loses
+  bit [2:0] core_reset_samples;
+  int core_reset_edge;
+  int core_release_edge;
+  int lost_requests;
+  int lost_updates;
+
 `ifdef BPU_B1
   // TBL_DIS as the core domain takes it: the register after each edge, the edge of its last
   // change, and the value held in the cycle that ends at each recent edge
@@ -244,6 +259,7 @@
 `ifdef BPU_B1
     tbl_dis_held[cycle % 64] = tbl_dis_register;
 `endif
+    check_reset_valids();
     if (model_known)
       compare_outputs();
     track_queues();
@@ -281,8 +297,13 @@
 
   // reset bookkeeping
   task automatic track_resets();
+    core_reset_samples = {core_reset_samples[1:0], !sample.rst_n};
     if (!sample.rst_n) begin
       core_low_run++;
+      if (core_low_run == 1) begin
+        core_reset_edge = cycle;
+        core_release_edge = -1;
+      end
       if (core_low_run == 3) begin
         predictions = 0;
         updates_accepted = 0;
@@ -290,8 +311,10 @@
       end
       core_high_run = 0;
     end else begin
-      if (core_low_run > 0)
+      if (core_low_run > 0) begin
         core_last_low_run = core_low_run;
+        core_release_edge = cycle;
+      end
       core_low_run = 0;
       core_high_run++;
     end
@@ -398,12 +421,53 @@
       fail({"partition checks:", summary});
   endtask
 
+  // A register-interface reset ends every transfer without a response, and the registers reset
+  // synchronously, so both response valids must be low after edge a and stay low until a ready
+  // takes a new transfer.
+  task automatic check_reset_valids();
+    bit pin_low;
+    pin_low = sample.axi_edge ? !sample.axi_aresetn : (axi_low_run > 0);
+    if (pin_low && !responses_cut) begin
+      responses_cut = 1;
+      cut_edge = axi_cycle;
+      cut_reads += int'(last.axi_rvalid);
+      cut_writes += int'(last.axi_bvalid);
+    end else if (!pin_low && (seen.axi_awready || seen.axi_arready)) begin
+      responses_cut = 0;
+    end
+    if (!responses_cut)
+      return;
+    if (seen.axi_rvalid || seen.axi_bvalid)
+      fail($sformatf("axi_%0s high after axi_clk edge a + %0d of a register interface reset",
+                     seen.axi_rvalid ? "rvalid" : "bvalid", axi_cycle - cut_edge));
+  endtask
+
+  function automatic string core_reset_edge_name(int clock_edge);
+    if (core_release_edge >= 0 && clock_edge >= core_release_edge)
+      return clock_edge == core_release_edge ? "b" : $sformatf("b + %0d", clock_edge - core_release_edge);
+    return $sformatf("a + %0d", clock_edge - core_reset_edge);
+  endfunction
+
   // ready rules of the interface
   task automatic check_readys();
+    // A cycle is in a core reset (a + 2 to b + 1) when the edge before it follows one that
+    // sampled rst_n low. The rule holds from the first edge, so the run's own checks do not gate it.
+    if (core_reset_samples[2]) begin
+      if (sample.req_valid && last.req_ready)
+        fail($sformatf("request taken at edge %s of a core reset", core_reset_edge_name(cycle)));
+      if (sample.upd_valid && last.upd_ready)
+        fail($sformatf("update taken at edge %s of a core reset", core_reset_edge_name(cycle)));
+    end else if (core_reset_samples[1]) begin
+      lost_requests += int'(sample.req_valid && last.req_ready);
+      lost_updates += int'(sample.upd_valid && last.upd_ready);
+    end
+    if (core_reset_samples[1] && (seen.req_ready || seen.upd_ready))
+      fail($sformatf("%0s high in the cycle that ends at edge %s of a core reset",
+                     seen.req_ready ? "req_ready" : "upd_ready", core_reset_edge_name(cycle + 1)));
     if (!own_checks)
       return;
-    if (core_low_run >= 3 && (seen.req_ready || seen.upd_ready || seen.pred_valid))
-      fail("req_ready, upd_ready or pred_valid high while the core domain is in reset");
+    if (core_low_run >= 3 && seen.pred_valid)
+      fail("pred_valid high while the core domain is in reset");
     if (core_low_run == 0 && core_last_low_run >= 3 && core_high_run <= 256 && (seen.req_ready || seen.upd_ready))
       fail($sformatf("req_ready or upd_ready high %0d cycles after core reset, before the table clear can end", core_high_run));
     if (redirect_edge >= 0 && (cycle == redirect_edge || cycle == redirect_edge + 1) && seen.req_ready)
@@ -994,6 +1058,15 @@
     ctrl_value = 32'h3;
     checkpoint_drops_expected = 0;
     redirect_at_release = 0;
+    responses_cut = 0;
+    cut_edge = 0;
+    cut_reads = 0;
+    cut_writes = 0;
+    core_reset_samples = 0;
+    core_reset_edge = -1;
+    core_release_edge = -1;
+    lost_requests = 0;
+    lost_updates = 0;
     write_active = null;
     read_active = null;
     write_waiting = null;
@@ -1044,8 +1117,14 @@
       "reuse":       test_reuse();
       "parity":      test_parity();
       "axi":         test_axi();
-      "reset_core":  test_reset_core();
-      "reset_axi":   test_reset_axi();
+      "reset_core":  begin
+        test_reset_core();
+        test_reset_traffic();
+      end
+      "reset_axi":   begin
+        test_reset_axi();
+        test_reset_valids();
+      end
       "reset_both":  test_reset_both();
       "review":      test_review();
       "tagged":      test_tagged();
--- a/tb/bpu_tb_tests.sv
+++ b/tb/bpu_tb_tests.sv
@@ -2858,3 +2858,126 @@
     check_history();
   endtask
 `endif
+
+  // Register interface resets, each asserted while a read or a write response waits with its ready
+  // low. The pin falls after an axi_clk edge or after the clk edge between two, so that edge a
+  // comes two or one clk cycles later, and is held for the minimum of 8 clk cycles or for 9.
+  task automatic test_reset_valids();
+    axi_transfer held;
+    axi_transfer transfer;
+    bit write;
+    int limit;
+    cut_reads = 0;
+    cut_writes = 0;
+    new_program();
+    code.build_footprint(generator, 200, 42'h8_0000_0500);
+    wait_request_ready();
+    update_lag = 30;
+    requests_on = 1;
+    run(100);
+    for (int round = 0; round < 8; round++) begin
+      write = round % 2;
+      held = make_transfer(write, write ? REG_PINJ : REG_PRED_COUNT, 32'h8000_0007, -1);
+      held.response_delay = 1000;
+      if (write)
+        write_queue.push_back(held);
+      else
+        read_queue.push_back(held);
+      limit = 40;
+      while (!(write ? seen.axi_bvalid : seen.axi_rvalid) || sample.axi_edge != (round % 4 < 2)) begin
+        step_cycle();
+        limit--;
+        if (limit == 0)
+          fail($sformatf("no %0s response waiting before reset %0d", write ? "write" : "read", round));
+      end
+
+      // a read in the first cycle after the reset
+      transfer = make_transfer(0, REG_CTRL, 0, AXI_OKAY);
+      transfer.check_read = 1;
+      transfer.expect_read = 32'h3;
+      at_release.push_back(transfer);
+      hold_reset(0, 1, 8 + round / 4);
+      if (held.done || !held.aborted)
+        fail($sformatf("the waiting %0s response of reset %0d was taken", write ? "write" : "read", round));
+      wait_transfer(transfer);
+      if (transfer.aborted)
+        fail("the access in the first cycle after the reset did not complete");
+      run(10);
+    end
+    $display("FIGURE reset_valids_cut_reads %0d", cut_reads);
+    $display("FIGURE reset_valids_cut_writes %0d", cut_writes);
+    if (cut_reads != 4 || cut_writes != 4)
+      fail($sformatf("%0d read and %0d write responses waiting at edge a, expected 4 of each", cut_reads, cut_writes));
+
+    // normal accesses after the resets
+    axi_expect(REG_PINJ, 32'h0);
+    axi_write(REG_PINJ, 32'h8000_0007);
+    axi_expect(REG_PINJ, 32'h8000_0007);
+    axi_write(REG_PINJ, 32'h0);
+    drain();
+    axi_expect(REG_PRED_COUNT, 32'(predictions));
+    axi_expect(REG_UPD_COUNT, 32'(updates_accepted));
+    check_history();
+  endtask
+
+  // Core resets in a stream of requests and updates, both readys high and both ports offered in
+  // every cycle. rst_n falls in the clk cycle before edge a, with edge a on either clk edge of an
+  // axi_clk cycle, and is held 8 to 11 cycles.
+  task automatic test_reset_traffic();
+    int length;
+    int limit;
+    int requests_before;
+    longint updates_before;
+    axi_write(REG_CTRL, 32'h3);
+    new_program();
+    code.build_footprint(generator, 300, 42'h9_0000_0600);
+    update_lag = 30;
+    request_gap_percent = 0;
+    updates_on = 1;
+    lost_requests = 0;
+    lost_updates = 0;
+    wait_request_ready();
+    requests_on = 1;
+    run(100);
+    for (int round = 0; round < 8; round++) begin
+      length = 8 + round / 2;
+      limit = 200;
+      while (!(seen.req_ready && seen.upd_ready && drive.req_valid && drive.upd_valid)
+             || sample.axi_edge == bit'(round % 2)) begin
+        step_cycle();
+        limit--;
+        if (limit == 0)
+          fail($sformatf("no cycle with both readys high and both ports offered before core reset %0d", round));
+      end
+      drive.rst_n = 0;
+      foreach (in_flight[i])
+        in_flight[i].may_vanish = 1;
+      foreach (rob[i])
+        rob[i].may_vanish = 1;
+      for (int k = 0; k <= length + 1; k++) begin
+        step_cycle();
+        if (k >= 1 && !(sample.req_valid && sample.upd_valid))
+          fail($sformatf("core reset %0d: request and update not both offered at edge a + %0d", round, k));
+        if (k == length - 1)
+          drive.rst_n = 1;
+      end
+
+      // the table clear ends, and both ports take transfers again
+      requests_before = serial;
+      updates_before = updates_accepted;
+      limit = 1000;
+      while (serial == requests_before || updates_accepted == updates_before) begin
+        step_cycle();
+        limit--;
+        if (limit == 0)
+          fail($sformatf("no request or no update taken after core reset %0d", round));
+      end
+      run(100);
+    end
+    $display("FIGURE core_reset_lost_requests %0d", lost_requests);
+    $display("FIGURE core_reset_lost_updates %0d", lost_updates);
+    drain();
+    axi_expect(REG_PRED_COUNT, 32'(predictions));
+    axi_expect(REG_UPD_COUNT, 32'(updates_accepted));
+    check_history();
+  endtask
