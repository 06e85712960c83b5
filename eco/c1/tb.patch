--- a/tb/bpu_tb.sv
+++ b/tb/bpu_tb.sv
@@ -219,6 +219,12 @@
   bit [23:0] provider_log [64];
   bit provider_log_valid [64];
 `endif
+`ifdef BPU_C1
+  // timed allocation trials by the source of the TBL_DIS change (write, reset) and the redirect
+  // count, and those that C1 moved past the disabled table
+  int edge_trials [2][4];
+  int edge_moved [2][4];
+`endif
 
   // one clk cycle: edge, model step, comparison, checks, next inputs
   event cycle_done;
--- a/tb/bpu_tb_tests.sv
+++ b/tb/bpu_tb_tests.sv
@@ -716,6 +716,10 @@
     run(300);
     drain();
     check_history();
+`ifdef BPU_C1
+    restart();
+    test_allocation_past_disabled();
+`endif
   endtask
 
   // loop of blocks with two to five branches each, most of them hard to predict
@@ -1901,7 +1905,8 @@
   // resets the register at E + 6 (w) as well. The update is accepted at t and forms its
   // operations at f = t + 3 + redirects, with the redirects to its own block from t on, one per
   // edge. With the new value held from w + 1, offset = (w + 1) - f at or below 0 puts the update
-  // on the new value. No other table may take an allocation.
+  // on the new value. No other table may take an allocation, except in C1 the next enabled table
+  // above n when n is disabled at f.
   task automatic timed_update(int redirects, int offset, bit by_reset, bit [4:0] value, int table_number,
                               bit expect_operation, bit allocation);
     block_record record;
@@ -1914,6 +1919,10 @@
     int later;
     int limit;
     bit seen_operation;
+`ifdef BPU_C1
+    int moved;
+    bit seen_moved;
+`endif
     record = rob[0];
     transfer = null;
     if (!record.presented || rob.size() != 1 || updates_on)
@@ -1931,6 +1940,12 @@
       fail("timed update: upd_ready low");
     accepted_before = updates_accepted;
     seen_operation = 0;
+`ifdef BPU_C1
+    moved = 0;
+    if (allocation && !expect_operation)
+      moved = allocation_target(table_number - 1, table_bit(table_number));
+    seen_moved = 0;
+`endif
     limit = 0;
     while (cycle < forming + 2 || transfer_open(transfer) || (by_reset && cycle <= start + 10 + 2 * later)) begin
       if (cycle + 1 == accept_edge) begin
@@ -1969,9 +1984,29 @@
                          reference.op[table_number].alloc));
         seen_operation = 1;
       end
+`ifdef BPU_C1
+      if (moved != 0) begin
+        if (cycle == forming && !(reference.op_valid[moved] && reference.op[moved].alloc))
+          fail($sformatf("timed update: table %0d disabled at the forming edge %0d, and the model allocated nothing in %0d",
+                         table_number, forming, moved));
+        if (partition_view && cycle == forming && !(partition[moved].uq_valid && partition[moved].uq_alloc))
+          fail($sformatf("timed update: table %0d disabled at the forming edge %0d, and table %0d received no allocation",
+                         table_number, forming, moved));
+        if (cycle != forming && reference.op_valid[moved])
+          fail($sformatf("timed update: an operation for table %0d at edge %0d, the forming edge is %0d", moved, cycle,
+                         forming));
+        if (cycle == forming)
+          seen_moved = 1;
+      end
+`endif
       for (int n = 0; n < 6; n++)
+`ifdef BPU_C1
+        if (n != table_number && n != moved && ((reference.op_valid[n] && reference.op[n].alloc)
+                                                || (partition_view && partition[n].uq_valid && partition[n].uq_alloc)))
+`else
         if (n != table_number && ((reference.op_valid[n] && reference.op[n].alloc)
                                   || (partition_view && partition[n].uq_valid && partition[n].uq_alloc)))
+`endif
           fail($sformatf("timed update: an allocation into table %0d, the trial's table is %0d", n, table_number));
       if (partition_view && cycle == forming && partition[table_number].uq_valid != expect_operation)
         fail($sformatf("timed update: table %0d %s an operation at the forming edge %0d, TBL_DIS edge %0d",
@@ -1986,6 +2021,14 @@
     if (seen_operation != expect_operation)
       fail($sformatf("timed update: %0d redirects, offset %0d: the model formed %0s operation for table %0d",
                      redirects, offset, seen_operation ? "an" : "no", table_number));
+`ifdef BPU_C1
+    if (moved != 0 && !seen_moved)
+      fail($sformatf("timed update: %0d redirects, offset %0d: no allocation in table %0d", redirects, offset, moved));
+    if (moved != 0)
+      edge_moved[by_reset][redirects]++;
+    if (allocation)
+      edge_trials[by_reset][redirects]++;
+`endif
     drain();
   endtask
 
@@ -2035,7 +2078,8 @@
   // in table n; a training trial updates a block whose provider is table n, with its counter at 4,
   // resolved not taken. The change disables table n, or enables it after an untimed write has
   // disabled it. The outcome is read back once all trials have run: the provider of each
-  // allocation, and with PRED_EN set the direction of each trained counter.
+  // allocation, and with PRED_EN set the direction of each trained counter. In C1 an allocation
+  // trial that finds table n disabled allocates in table n + 1, or nowhere for table 5.
   task automatic update_trials(bit by_reset, int redirect_limit, int offset_limit, bit [41:0] base);
     int blocks[$];
     int visits[$];
@@ -2045,6 +2089,13 @@
     int trial;
     int count;
     bit [31:0] value;
+`ifdef BPU_C1
+    int expected;
+    for (int r = 0; r < 4; r++) begin
+      edge_trials[by_reset][r] = 0;
+      edge_moved[by_reset][r] = 0;
+    end
+`endif
     zero_history_start();
     axi_write(REG_UPD_DROP, 0);
     count = 0;
@@ -2091,10 +2142,19 @@
     foreach (blocks[i])
       if (allocation[i]) begin
         present_held(blocks[i]);
+`ifdef BPU_C1
+        expected = applied[i] ? tables[i] : allocation_target(tables[i] - 1, table_bit(tables[i]));
+        if (expected == 0)
+          expected = tables[i] - 1;
+        if (rob[0].provider[2:0] != 3'(expected))
+          fail($sformatf("trial %0d: slot 0 provider %0d after an update formed while table %0d was %0s, expected %0d", i,
+                         rob[0].provider[2:0], tables[i], applied[i] ? "enabled" : "disabled", expected));
+`else
         if (rob[0].provider[2:0] != 3'(applied[i] ? tables[i] : tables[i] - 1))
           fail($sformatf("trial %0d: slot 0 provider %0d after an update %0s table %0d was enabled, expected %0d", i,
                          rob[0].provider[2:0], applied[i] ? "formed while" : "formed before", tables[i],
                          applied[i] ? tables[i] : tables[i] - 1));
+`endif
         release_held();
       end
 
@@ -2115,6 +2175,14 @@
     axi_write(REG_CTRL, ctrl_word(0, 0));
     expect_zero_history();
     $display("FIGURE tbl_dis_%0s_update_trials %0d", by_reset ? "reset" : "write", trial);
+`ifdef BPU_C1
+    for (int r = 0; r <= redirect_limit; r++) begin
+      $display("FIGURE alloc_past_%0s_edge_redirects%0d_trials %0d", by_reset ? "reset" : "write", r,
+               edge_trials[by_reset][r]);
+      $display("FIGURE alloc_past_%0s_edge_redirects%0d_moved %0d", by_reset ? "reset" : "write", r,
+               edge_moved[by_reset][r]);
+    end
+`endif
     axi_read(REG_UPD_DROP, value);
     if (value != 0)
       fail($sformatf("UPD_DROP %0d after the timed updates", value));
@@ -2192,8 +2260,9 @@
   // consecutive cycles, the first of which fills the entry from the bank and trains another slot.
   // A twin block differing in address bit 36 shares every tagged entry, and holds slot 1 where
   // the block holds slot 0. Table 3 is disabled, so that a taken visit with PRED_EN at 0 leaves
-  // the slot's provider at table 2. Fillers on other entries of table 2 first push the entry out
-  // of the merge registers.
+  // the slot's provider at table 2. C1 would allocate past it, so there tables 4 and 5 are
+  // disabled too. Fillers on other entries of table 2 first push the entry out of the merge
+  // registers.
   task automatic test_fill_decrement();
     int block;
     int twin;
@@ -2218,7 +2287,11 @@
     end
     update_lag = 8;
     climb(order, visits);
+`ifdef BPU_C1
+    axi_write(REG_CTRL, ctrl_word(0, 5'h1C));
+`else
     axi_write(REG_CTRL, ctrl_word(0, table_bit(3)));
+`endif
     rounds('{block}, 1);
 
     set = tagged_set(address, 0, 2);
@@ -2450,3 +2523,338 @@
     check_history();
   endtask
 `endif
+
+`ifdef BPU_C1
+  // the table that takes the allocation of a slot mispredicted with this provider, 0 for none
+  function automatic int allocation_target(int provider, bit [4:0] disabled);
+    for (int n = provider + 1; n < 6; n++)
+      if (!disabled[n - 1])
+        return n;
+    return 0;
+  endfunction
+
+  typedef enum int {
+    CASE_NONE_DISABLED,
+    CASE_NEXT_ENABLED,
+    CASE_DISABLED_RUN,
+    CASE_TARGET_DISPLACED,
+    CASE_SKIPPED_DISPLACED,
+    CASE_TARGET_DISPLACED_PAST_SKIPPED,
+    CASE_NONE_ENABLED
+  } allocation_kind_t;
+
+  localparam int ALLOCATION_KINDS = 7;
+
+  function automatic string kind_name(allocation_kind_t kind);
+    case (kind)
+      CASE_NONE_DISABLED:                 return "none_disabled";
+      CASE_NEXT_ENABLED:                  return "next_enabled";
+      CASE_DISABLED_RUN:                  return "disabled_run";
+      CASE_TARGET_DISPLACED:              return "target_displaced";
+      CASE_SKIPPED_DISPLACED:             return "skipped_displaced";
+      CASE_TARGET_DISPLACED_PAST_SKIPPED: return "target_displaced_past_skipped";
+      default:                            return "none_enabled";
+    endcase
+  endfunction
+
+  // One block of a C1 case. Its slot 0 mispredicts with the given provider, its lookup is
+  // displaced in table displaced (0 for none) while TBL_DIS holds lookup_disabled, and its update
+  // forms its operations while TBL_DIS holds disabled. The target is the table that then takes
+  // the allocation (Interface, Allocation past a disabled table), 0 for none.
+  typedef struct {
+    allocation_kind_t kind;
+    int block;
+    int provider;
+    int displaced;
+    bit [4:0] lookup_disabled;
+    bit [4:0] disabled;
+    int target;
+  } allocation_case_t;
+
+  typedef struct packed {
+    bit [2:0] table_number;
+    bit [8:0] set;
+    bit [11:0] tag;
+  } allocation_t;
+
+  int case_address_next [2];
+  int case_allocations;
+
+  // Case blocks stand at consecutive addresses from a base aligned to 512, so that each has a
+  // set of its own under a zero history. Blocks with displaced lookups share bank pair 1 with
+  // the fillers.
+  function automatic bit [41:0] pair_address(bit pair);
+    bit [41:0] address;
+    address = 42'h0_0C90_0000 + 42'(case_address_next[pair]);
+    while (^tagged_set(address, 0, 1) != pair) begin
+      case_address_next[pair]++;
+      address = 42'h0_0C90_0000 + 42'(case_address_next[pair]);
+    end
+    case_address_next[pair]++;
+    return address;
+  endfunction
+
+  function automatic allocation_case_t make_case(allocation_kind_t kind, int provider, int displaced,
+                                                 bit [4:0] lookup_disabled, bit [4:0] disabled);
+    allocation_case_t test_case;
+    test_case.kind = kind;
+    test_case.block = climber(pair_address(displaced != 0), provider + 1);
+    test_case.provider = provider;
+    test_case.displaced = displaced;
+    test_case.lookup_disabled = lookup_disabled;
+    test_case.disabled = disabled;
+
+    // only the lookup in the target decides, not one in a table passed over
+    test_case.target = allocation_target(provider, disabled);
+    if (test_case.target == displaced)
+      test_case.target = 0;
+    return test_case;
+  endfunction
+
+  function automatic string case_text(allocation_case_t test_case);
+    string text;
+    text = $sformatf("%0s case, provider %0d, TBL_DIS 0x%02h at the update", kind_name(test_case.kind),
+                     test_case.provider, test_case.disabled);
+    if (test_case.displaced != 0)
+      text = {text, $sformatf(", lookup displaced in table %0d", test_case.displaced)};
+    return text;
+  endfunction
+
+  function automatic allocation_t make_allocation(int table_number, bit [8:0] set, bit [11:0] tag);
+    allocation_t allocation;
+    allocation.table_number = 3'(table_number);
+    allocation.set = set;
+    allocation.tag = tag;
+    return allocation;
+  endfunction
+
+  task automatic match_allocations(string source, allocation_t expected[$], allocation_t observed[$], string what);
+    string missing;
+    string extra;
+    missing = "";
+    extra = "";
+    foreach (expected[i]) begin
+      int found;
+      found = -1;
+      foreach (observed[k])
+        if (found < 0 && observed[k] == expected[i])
+          found = k;
+      if (found >= 0)
+        observed.delete(found);
+      else
+        missing = {missing, $sformatf(" table %0d set 0x%03h tag 0x%03h;", expected[i].table_number, expected[i].set,
+                                      expected[i].tag)};
+    end
+    foreach (observed[k])
+      extra = {extra, $sformatf(" table %0d set 0x%03h tag 0x%03h;", observed[k].table_number, observed[k].set,
+                                observed[k].tag)};
+    if (missing != "" || extra != "")
+      fail($sformatf("%0s: allocations by the %0s missing:%0s unexpected:%0s", what, source,
+                     missing == "" ? " none;" : missing, extra == "" ? " none" : extra));
+  endtask
+
+  // The held updates released, and every allocation sent to a partition until the tables settle
+  // held against the case's target, in the model's operations and at the partitions' ports.
+  task automatic release_allocations(allocation_case_t test_case);
+    allocation_t expected[$];
+    allocation_t by_model[$];
+    allocation_t by_partition[$];
+    bit [41:0] address;
+    int released;
+    int limit;
+    if (tbl_dis_register != test_case.disabled)
+      fail($sformatf("%0s: TBL_DIS 0x%02h at the release", case_text(test_case), tbl_dis_register));
+    address = code.blocks[test_case.block].address;
+    if (test_case.target != 0)
+      expected.push_back(make_allocation(test_case.target, tagged_set(address, 0, test_case.target),
+                                         tagged_tag(address, 0, test_case.target)));
+    updates_on = 1;
+    released = cycle;
+    limit = 2000;
+    while (rob.size() > 0 || cycle < released + 20 || !tables_settled()) begin
+      step_cycle();
+      for (int n = 0; n < 6; n++) begin
+        if (reference.op_valid[n] && reference.op[n].alloc) begin
+          by_model.push_back(make_allocation(n, reference.op[n].set, reference.op[n].tag));
+          if (reference.op[n].alloc_slot != 0)
+            fail($sformatf("%0s: the model allocated slot %0d", case_text(test_case), reference.op[n].alloc_slot));
+        end
+        if (partition_view && partition[n].uq_valid && partition[n].uq_alloc)
+          by_partition.push_back(make_allocation(n, partition[n].uq_set, partition[n].uq_tag));
+      end
+      limit--;
+      if (limit == 0)
+        fail($sformatf("%0s: the updates did not finish", case_text(test_case)));
+    end
+    match_allocations("model", expected, by_model, case_text(test_case));
+    if (partition_view)
+      match_allocations("partitions", expected, by_partition, case_text(test_case));
+    case_allocations += by_model.size();
+  endtask
+
+  // a case without displacement
+  task automatic clean_case(allocation_case_t test_case);
+    axi_write(REG_CTRL, ctrl_word(0, test_case.lookup_disabled));
+    present_held(test_case.block);
+    if (rob[0].provider[2:0] != 3'(test_case.provider))
+      fail($sformatf("%0s: slot 0 provider %0d before the update", case_text(test_case), rob[0].provider[2:0]));
+    if (test_case.disabled != test_case.lookup_disabled)
+      axi_write(REG_CTRL, ctrl_word(0, test_case.disabled));
+    release_allocations(test_case);
+  endtask
+
+  // A case with a displaced lookup. The fillers stream until the queue of the displaced table is
+  // near full, with lookups in its bank pair that keep its head waiting below the mark. The block
+  // is looked up then, and its update waits behind the fillers' for the write of TBL_DIS.
+  task automatic displaced_case(allocation_case_t test_case, int fillers[$]);
+    block_record record;
+    int limit;
+    axi_write(REG_CTRL, ctrl_word(0, test_case.lookup_disabled));
+    chain(fillers);
+    pc = fillers[0];
+    update_lag = 16;
+    requests_on = 1;
+    limit = 300;
+    while (queue_count[test_case.displaced] < NEAR_FULL) begin
+      step_cycle();
+      limit--;
+      if (limit == 0)
+        fail($sformatf("%0s: the queue of table %0d did not reach near full", case_text(test_case),
+                       test_case.displaced));
+    end
+    insert_block(test_case.block);
+    record = null;
+    limit = 100;
+    while (record == null || !record.presented) begin
+      step_cycle();
+      foreach (rob[i])
+        if (rob[i].program_index == test_case.block)
+          record = rob[i];
+      limit--;
+      if (limit == 0)
+        fail($sformatf("%0s: the block was not predicted", case_text(test_case)));
+    end
+    requests_on = 0;
+    drive.req_valid = 0;
+    updates_on = 0;
+    drive.upd_valid = 0;
+    if (record.provider[2:0] != 3'(test_case.provider))
+      fail($sformatf("%0s: slot 0 provider %0d before the update", case_text(test_case), record.provider[2:0]));
+    if (reference.checkpoints.displaced[record.id] != table_bit(test_case.displaced))
+      fail($sformatf("%0s: lookups displaced in tables 0x%02h (bit n - 1 for table n), the case needs table %0d alone",
+                     case_text(test_case), reference.checkpoints.displaced[record.id], test_case.displaced));
+    axi_write(REG_CTRL, ctrl_word(0, test_case.disabled));
+    release_allocations(test_case);
+  endtask
+
+  // Allocation past disabled tables (revision C1). Each case block climbs to its provider with
+  // PRED_EN at 0, and its next visit mispredicts slot 0 with TBL_DIS set for the case. Once every
+  // case has run, each block is predicted again with every table enabled, and its provider must
+  // be the case's target, or its old provider where nothing was to be allocated.
+  task automatic test_allocation_past_disabled();
+    allocation_case_t cases[$];
+    int fillers[$];
+    int order[$];
+    int visits[$];
+    int passed[ALLOCATION_KINDS];
+    int placed;
+    bit [2:0] providers[$];
+    zero_history_start();
+    case_address_next[0] = 0;
+    case_address_next[1] = 0;
+    case_allocations = 0;
+    foreach (passed[k])
+      passed[k] = 0;
+
+    // no table disabled
+    for (int p = 0; p < 5; p++)
+      cases.push_back(make_case(CASE_NONE_DISABLED, p, 0, 5'b00000, 5'b00000));
+
+    // the next table disabled, the one after it enabled
+    cases.push_back(make_case(CASE_NEXT_ENABLED, 0, 0, 5'b00001, 5'b00001));
+    cases.push_back(make_case(CASE_NEXT_ENABLED, 1, 0, 5'b00010, 5'b00010));
+    cases.push_back(make_case(CASE_NEXT_ENABLED, 2, 0, 5'b00100, 5'b00100));
+    cases.push_back(make_case(CASE_NEXT_ENABLED, 3, 0, 5'b01000, 5'b01000));
+    cases.push_back(make_case(CASE_NEXT_ENABLED, 0, 0, 5'b10101, 5'b10101));
+    cases.push_back(make_case(CASE_NEXT_ENABLED, 3, 0, 5'b01011, 5'b01011));
+    cases.push_back(make_case(CASE_NEXT_ENABLED, 2, 0, 5'b00000, 5'b00110));
+
+    // two or more disabled in a row
+    cases.push_back(make_case(CASE_DISABLED_RUN, 0, 0, 5'b00011, 5'b00011));
+    cases.push_back(make_case(CASE_DISABLED_RUN, 1, 0, 5'b00110, 5'b00110));
+    cases.push_back(make_case(CASE_DISABLED_RUN, 2, 0, 5'b01100, 5'b01100));
+    cases.push_back(make_case(CASE_DISABLED_RUN, 1, 0, 5'b01110, 5'b01110));
+    cases.push_back(make_case(CASE_DISABLED_RUN, 0, 0, 5'b01111, 5'b01111));
+
+    // every table above the provider disabled
+    cases.push_back(make_case(CASE_NONE_ENABLED, 4, 0, 5'b10000, 5'b10000));
+    cases.push_back(make_case(CASE_NONE_ENABLED, 2, 0, 5'b11100, 5'b11100));
+    cases.push_back(make_case(CASE_NONE_ENABLED, 0, 0, 5'b11111, 5'b11111));
+    cases.push_back(make_case(CASE_NONE_ENABLED, 5, 0, 5'b00000, 5'b00000));
+    cases.push_back(make_case(CASE_NONE_ENABLED, 5, 0, 5'b01111, 5'b01111));
+
+    // displaced lookups, in table 3 or in table 2 while table 3 is disabled
+    cases.push_back(make_case(CASE_TARGET_DISPLACED, 2, 3, 5'b00000, 5'b00000));
+    cases.push_back(make_case(CASE_TARGET_DISPLACED_PAST_SKIPPED, 1, 3, 5'b00000, 5'b00010));
+    cases.push_back(make_case(CASE_TARGET_DISPLACED_PAST_SKIPPED, 0, 3, 5'b00000, 5'b00011));
+    cases.push_back(make_case(CASE_SKIPPED_DISPLACED, 1, 2, 5'b00100, 5'b00010));
+    cases.push_back(make_case(CASE_SKIPPED_DISPLACED, 0, 2, 5'b00100, 5'b00011));
+
+    // fillers of bank pair 1 with entries up to table 3
+    for (int k = 0; k < 40; k++)
+      fillers.push_back(climber(pair_address(1), 3));
+
+    foreach (cases[i]) begin
+      order.push_back(cases[i].block);
+      visits.push_back(cases[i].provider);
+    end
+    update_lag = 8;
+    climb(order, visits);
+    update_lag = 48;
+    rounds(fillers, 3);
+    expect_zero_history();
+    placed = 0;
+    foreach (fillers[i]) begin
+      bit [41:0] address;
+      address = code.blocks[fillers[i]].address;
+      for (int w = 0; w < 2; w++) begin
+        bit [63:0] word;
+        word = model_entry(3, tagged_set(address, 0, 3), w[0]);
+        if (word[11:0] == tagged_tag(address, 0, 3) && word[17])
+          placed++;
+      end
+    end
+    if (placed != fillers.size())
+      fail($sformatf("only %0d of %0d fillers hold an entry in table 3", placed, fillers.size()));
+
+    update_lag = 8;
+    foreach (cases[i])
+      if (cases[i].displaced == 0)
+        clean_case(cases[i]);
+    foreach (cases[i])
+      if (cases[i].displaced != 0)
+        displaced_case(cases[i], fillers);
+
+    // every case block once more, every table enabled
+    axi_write(REG_CTRL, ctrl_word(0, 5'b00000));
+    chain(order);
+    pc = order[0];
+    update_lag = 40;
+    present(order.size(), providers);
+    foreach (cases[i]) begin
+      int expected;
+      expected = (cases[i].target != 0) ? cases[i].target : cases[i].provider;
+      if (providers[i] != 3'(expected))
+        fail($sformatf("%0s: slot 0 provider %0d once every table is enabled, expected %0d", case_text(cases[i]),
+                       providers[i], expected));
+      passed[cases[i].kind]++;
+    end
+    drain();
+    settle();
+    expect_zero_history();
+    for (int k = 0; k < ALLOCATION_KINDS; k++)
+      $display("FIGURE alloc_past_%0s_cases %0d", kind_name(allocation_kind_t'(k)), passed[k]);
+    $display("FIGURE alloc_past_allocations %0d", case_allocations);
+    check_history();
+  endtask
+`endif
