--- a/tb/bpu_tb.sv
+++ b/tb/bpu_tb.sv
@@ -209,6 +209,13 @@
   bit [5:0] release_redirect_id;
   bit release_redirect_wrap;
 
+  // response valids cut by a register-interface reset, from its first axi_clk edge (edge a) until
+  // a ready after it, and the resets that found a response waiting
+  bit responses_cut;
+  int cut_edge;
+  int cut_reads;
+  int cut_writes;
+
 `ifdef BPU_B1
   // TBL_DIS as the core domain takes it: the register after each edge, the edge of its last
   // change, and the value held in the cycle that ends at each recent edge
@@ -244,6 +251,7 @@
 `ifdef BPU_B1
     tbl_dis_held[cycle % 64] = tbl_dis_register;
 `endif
+    check_reset_valids();
     if (model_known)
       compare_outputs();
     track_queues();
@@ -398,6 +406,27 @@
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
   // ready rules of the interface
   task automatic check_readys();
     if (!own_checks)
@@ -994,6 +1023,10 @@
     ctrl_value = 32'h3;
     checkpoint_drops_expected = 0;
     redirect_at_release = 0;
+    responses_cut = 0;
+    cut_edge = 0;
+    cut_reads = 0;
+    cut_writes = 0;
     write_active = null;
     read_active = null;
     write_waiting = null;
@@ -1045,7 +1078,10 @@
       "parity":      test_parity();
       "axi":         test_axi();
       "reset_core":  test_reset_core();
-      "reset_axi":   test_reset_axi();
+      "reset_axi":   begin
+        test_reset_axi();
+        test_reset_valids();
+      end
       "reset_both":  test_reset_both();
       "review":      test_review();
       "tagged":      test_tagged();
--- a/tb/bpu_tb_tests.sv
+++ b/tb/bpu_tb_tests.sv
@@ -2858,3 +2858,64 @@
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
