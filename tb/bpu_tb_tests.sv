  // helpers shared by the runs
  function automatic int block_like(bit [41:0] address, bit [7:0] mask, branch_kind_t kind);
    int index;
    index = code.add(address, mask, 0);
    code.blocks[index].fall = index;
    for (int s = 0; s < 8; s++) begin
      code.blocks[index].kind[s] = mask[s] ? kind : KIND_NEVER;
      code.blocks[index].target[s] = index;
    end
    return index;
  endfunction

  // chain blocks first..last into a loop
  function automatic void close_loop(int first, int last);
    for (int k = first; k <= last; k++) begin
      code.blocks[k].fall = (k == last) ? first : k + 1;
      for (int s = 0; s < 8; s++)
        code.blocks[k].target[s] = code.blocks[k].fall;
    end
  endfunction

  task automatic software_clear();
    int limit;
    int low_cycles;
    axi_write(REG_CTRL, ctrl_value | 32'h4);
    limit = 200;
    while (seen.req_ready) begin
      step_cycle();
      limit--;
      if (limit == 0)
        fail("req_ready stayed high after CTRL.CLEAR");
    end
    axi_expect(REG_CTRL, ctrl_value | 32'h4);
    axi_expect(REG_STATUS, 32'h2);
    low_cycles = 0;
    while (!seen.req_ready) begin
      if (seen.upd_ready)
        fail("upd_ready high during a table clear");
      step_cycle();
      low_cycles++;
      if (low_cycles > 2000)
        fail("table clear did not end");
    end
    if (low_cycles < 240)
      fail($sformatf("table clear ended after %0d cycles", low_cycles));
    axi_expect(REG_CTRL, ctrl_value);
  endtask

  task automatic pick_presented(output block_record record, input int from);
    block_record candidates[$];
    record = null;
    for (int i = from; i < rob.size(); i++)
      if (rob[i].presented)
        candidates.push_back(rob[i]);
    if (candidates.size() > 0)
      record = candidates[generator.below(candidates.size())];
  endtask

  // sustained workload from cold tables
  task automatic test_workload();
    real rate;
    bit [31:0] value;
    new_program();
    code.build_footprint(generator, 1536, 42'h0_3A5C_2000);
    wait_request_ready();
    update_lag = 48;
    window_limit = 64;
    requests_on = 1;
    measure("blocks_per_cycle", 600, 4000, rate);
    drain();
    read_counter("queue_full_cycles", REG_QFULL_CYCLES, value);
    read_counter("displaced_lookups", REG_DISPLACED, value);
    read_counter("dropped_updates", REG_UPD_DROP, value);
    axi_expect(REG_PRED_COUNT, 32'(predictions));
    axi_expect(REG_UPD_COUNT, 32'(updates_accepted));
    check_history();
  endtask

  // loops from cold tables, one figure each
  task automatic loop_case(string name, int warmup, int length, int displaced_percent_limit, bit expect_displaced,
                           bit require_full_rate = 1);
    real rate;
    bit [31:0] displaced;
    bit [31:0] full;
    software_clear();
    axi_write(REG_DISPLACED, 0);
    axi_write(REG_QFULL_CYCLES, 0);
    update_lag = 40;
    requests_on = 1;
    measure({name, "_blocks_per_cycle"}, warmup, length, rate, require_full_rate);
    drain();
    read_counter({name, "_displaced"}, REG_DISPLACED, displaced);
    read_counter({name, "_queue_full_cycles"}, REG_QFULL_CYCLES, full);
    if (displaced_percent_limit >= 0 && 100 * longint'(displaced) > longint'(displaced_percent_limit) * (warmup + length))
      fail($sformatf("%s: %0d displaced lookups in %0d blocks", name, displaced, warmup + length));
    if (expect_displaced && displaced == 0)
      fail($sformatf("%s: no lookup was displaced", name));
  endtask

  task automatic test_loops();
    int first;
    int second;
    bit [41:0] base;
    wait_request_ready();

    // one block
    new_program();
    first = code.build_loop(generator, 1, 42'h0_0123_4560, 1, 0);
    code.blocks[first].mask = 8'b1010_0110;
    code.blocks[first].kind[1] = KIND_RANDOM;
    code.blocks[first].kind[2] = KIND_MOSTLY_NOT;
    code.blocks[first].kind[5] = KIND_NEVER;
    code.blocks[first].kind[7] = KIND_ALWAYS;
    pc = first;
    loop_case("loop1", 200, 1500, -1, 0);

    // two blocks whose table 0 sets share one bank pair
    new_program();
    base = 42'h0_0222_0400;
    second = 1;
    while (table0_pair(base + 42'(second)) != table0_pair(base))
      second++;
    first = block_like(base, 8'b0001_0011, KIND_MOSTLY_NOT);
    void'(block_like(base + 42'(second), 8'b1000_0100, KIND_RANDOM));
    close_loop(first, first + 1);
    pc = first;
    loop_case("loop2_one_pair", 200, 1500, -1, 0);

    // loops of consecutive blocks
    new_program();
    pc = code.build_loop(generator, 2, 42'h0_0444_0000, 1, 0);
    loop_case("loop2", 200, 1200, -1, 0);
    new_program();
    pc = code.build_loop(generator, 7, 42'h0_0555_0000, 1, 0);
    loop_case("loop7", 200, 1200, -1, 0);
    new_program();
    pc = code.build_loop(generator, 64, 42'h0_0666_0000, 1, 0);
    loop_case("loop64", 200, 1500, -1, 0);

    // every slot predicted by table 0, which then takes an operation every cycle
    // Near full the head's read displaces table 0's lookup whenever both are in one pair, so the
    // limit is the drain rate table's largest figure for a loop of 128 blocks, 0.146 per cycle.
    new_program();
    pc = code.build_loop(generator, 128, 42'h0_0777_0000, 1, 1);
    loop_case("loop128", 200, 2000, 15, 0);
    new_program();
    pc = code.build_loop(generator, 512, 42'h0_0888_0000, 1, 0);
    loop_case("loop512", 200, 2000, -1, 0);

    // distinct sets all in one bank pair: the queue backs up and displaces table 0
    new_program();
    base = 42'h0_0999_0000;
    for (int k = 0; code.blocks.size() < 48; k++)
      if (table0_pair(base + 42'(k)) == 1'b0)
        void'(block_like(base + 42'(k), 8'b0000_0101, KIND_MOSTLY_TAKEN));
    close_loop(0, 47);
    pc = 0;
    loop_case("loop48_one_pair", 200, 1500, -1, 1, 0);

    // a taken slot at every position behind every count of not-taken branches
    new_program();
    base = 42'h0_0AAA_0000;
    foreach (taken_counts[s, n])
      taken_counts[s][n] = 0;
    for (int slot = 0; slot < 8; slot++)
      for (int count = 1; count <= slot + 1; count++) begin
        bit [7:0] mask;
        mask = 8'(1) << slot;
        while ($countones(mask) < count)
          mask[generator.below(slot)] = 1'b1;
        first = block_like(base + 42'(code.blocks.size()), mask, KIND_NEVER);
        code.blocks[first].kind[slot] = KIND_ALWAYS;
      end
    close_loop(0, code.blocks.size() - 1);
    pc = 0;
    loop_case("loop36_counts", 200, 800, -1, 0);
    foreach (taken_counts[s, n])
      if (n >= 1 && n <= s + 1 && taken_counts[s][n] == 0)
        fail($sformatf("no prediction taken at slot %0d with count %0d", s, n));
  endtask

  // redirects at every kind of slot, back to back, with updates streaming
  task automatic test_redirect();
    block_record target;
    block_record second;
    bit [31:0] value;
    int slot;
    int mode;
    int drops;
    bit found;

    // a redirect in the first cycle after reset, then one to an ID never written
    redirect_at_release = 1;
    release_redirect_id = 6'd9;
    release_redirect_wrap = 0;
    hold_reset(1, 0, 8);
    wait_request_ready();
    redirect(6'd5, 0, 3'd2, 1);
    run(8);
    axi_expect(REG_RDR_COUNT, 32'd1);
    axi_expect(REG_RDR_DROP, 32'd1);
    drops = 1;

    new_program();
    code.build_footprint(generator, 400, 42'h1_0000_0800);
    update_lag = 30;
    requests_on = 1;
    run(300);
    for (int event_number = 0; event_number < 90; event_number++) begin
      run(6 + int'(generator.below(30)));
      pick_presented(target, 1);
      if (target == null)
        continue;
      mode = event_number % 6;
      slot = int'(generator.below(8));
      case (mode)
        // the first mispredicted slot, corrected
        0: begin
          found = 0;
          for (int s = 0; s < 8 && !found; s++)
            if (target.mask[s] && target.predicted[s] != target.resolved[s]) begin
              slot = s;
              found = 1;
            end
          redirect(target.id, target.wrap, 3'(slot), found ? target.resolved[slot] : !target.predicted[slot]);
        end
        // an unmasked slot above a masked branch
        1: begin
          slot = 7;
          while (slot > 0 && target.mask[slot])
            slot--;
          redirect(target.id, target.wrap, 3'(slot), generator.chance(50));
        end
        // an unmasked slot with no masked branch below it
        2: begin
          slot = 0;
          while (slot < 7 && !target.mask[slot] && !target.mask[slot + 1] && generator.chance(60))
            slot++;
          if (target.mask[slot])
            slot = 0;
          redirect(target.id, target.wrap, 3'(slot), generator.chance(70));
        end
        // wrong wrap bit: dropped
        3: begin
          redirect(target.id, !target.wrap, 3'(slot), 1);
          drops++;
        end
        // two or three back to back
        4: begin
          pick_presented(second, 1);
          redirect(target.id, target.wrap, 3'(slot), generator.chance(50));
          if (second != null && second.serial < target.serial)
            redirect(second.id, second.wrap, 3'(generator.below(8)), generator.chance(50));
          else
            redirect(target.id, target.wrap, 3'(generator.below(8)), generator.chance(50));
          if (generator.chance(50) && rob.size() > 1 && rob[1].presented)
            redirect(rob[1].id, rob[1].wrap, 3'(generator.below(8)), generator.chance(50));
        end
        // an ID whose block is still in flight
        default: begin
          if (in_flight.size() > 0)
            redirect(in_flight[in_flight.size() - 1].id, in_flight[in_flight.size() - 1].wrap, 3'(slot), 1);
        end
      endcase
    end
    drain();

    // the restored history itself, read back before later blocks shift it out
    requests_on = 1;
    run(200);
    for (int event_number = 0; event_number < 8; event_number++) begin
      run(20 + int'(generator.below(20)));
      pick_presented(target, 1);
      if (target == null)
        continue;
      requests_on = 0;
      redirect(target.id, target.wrap, 3'(generator.below(8)), generator.chance(50));
      run(8);
      check_history();
      requests_on = 1;
    end
    drain();
    axi_read(REG_RDR_COUNT, value);
    if (value != 32'(redirects_registered))
      fail($sformatf("RDR_COUNT %0d, bench registered %0d", value, redirects_registered));
    axi_read(REG_RDR_DROP, value);
    if (value < 32'(drops))
      fail($sformatf("RDR_DROP %0d, at least %0d redirects carried a wrong wrap bit", value, drops));
    check_history();
  endtask

  // updates delayed up to the reuse bound, and across the first reuse's checkpoint write
  task automatic test_reuse();
    bit [31:0] value;
    new_program();
    code.build_footprint(generator, 300, 42'h2_0000_1000);
    wait_request_ready();
    window_limit = 1000;
    update_lag = 20;
    requests_on = 1;
    run(300);
    for (int lag = 60; lag <= 76; lag++) begin
      update_lag = lag;
      run(30);
    end
    update_lag = 20;
    run(200);
    update_lag = 128;
    run(150);
    update_lag = 132;
    run(150);
    update_lag = overrun ? 134 : 133;
    run(200);
    drain();
    axi_read(REG_UPD_DROP, value);
    $display("FIGURE reuse_dropped_updates %0d", value);
    if (value != 32'(checkpoint_drops_expected))
      fail($sformatf("UPD_DROP %0d, expected %0d updates whose ID was reused first", value, checkpoint_drops_expected));
    if (checkpoint_drops_expected == 0)
      fail("no update met a reused ID");
    check_history();
  endtask

  // parity errors injected into table writes
  task automatic test_parity();
    bit [31:0] value;
    new_program();
    code.build_footprint(generator, 48, 42'h3_0000_0040);
    wait_request_ready();
    update_lag = 24;
    axi_write(REG_PINJ, 32'h8000_0000);
    requests_on = 1;
    run(600);
    axi_expect(REG_PINJ, 32'h0000_0000);
    for (int table_number = 1; table_number < 6; table_number++) begin
      axi_write(REG_PINJ, 32'h8000_0000 | table_number);
      run(500);
    end
    axi_write(REG_PINJ, 32'h8000_0000);
    run(400);
    drain();
    axi_read(REG_PERR0, value);
    $display("FIGURE table0_lookup_parity_errors %0d", value[31:16]);
    $display("FIGURE table0_update_parity_errors %0d", value[15:0]);
    if (value[31:16] == 0 || value[15:0] == 0)
      fail($sformatf("PERR0 0x%08h: expected errors on lookups and on update reads", value));
    for (int table_number = 1; table_number < 6; table_number++)
      axi_read(REG_PERR0 + 8'(4 * table_number), value);
    axi_write(REG_PINJ, 32'h0000_0007);
    axi_expect(REG_PINJ, 32'h0000_0007);
    check_history();
  endtask

  // every register, error responses, counter clear and handshake orders
  task automatic test_axi();
    bit [31:0] value;
    axi_transfer transfer;
    axi_transfer other;
    int accepted;
    bit [7:0] read_only[11];
    bit [7:0] unmapped[7];
    bit [7:0] counters[7];
    read_only = '{REG_STATUS, 8'h10, 8'h14, 8'h18, 8'h1C, 8'h20, 8'h24, 8'h50, 8'h54, 8'h58, 8'h5C};
    unmapped = '{8'h0C, 8'h28, 8'h2C, 8'h4C, 8'h60, 8'h80, 8'hFC};
    counters = '{8'h30, 8'h34, 8'h38, 8'h3C, 8'h40, 8'h44, 8'h48};

    // reset values
    wait_request_ready();
    axi_expect(REG_CTRL, 32'h3);
    axi_expect(REG_STATUS, 32'h0);
    axi_expect(REG_PINJ, 32'h0);
    for (int k = 0; k < 6; k++)
      axi_expect(REG_PERR0 + 8'(4 * k), 0);
    foreach (counters[k])
      axi_expect(counters[k], 0);

    // traffic for the counters
    new_program();
    code.build_footprint(generator, 200, 42'h4_0000_0100);
    wait_request_ready();
    update_lag = 24;
    requests_on = 1;
    run(300);
    for (int address = 0; address < 8'h60; address += 4)
      axi_read(8'(address), value, -1);
    foreach (unmapped[k])
      axi_expect(unmapped[k], 0, AXI_SLVERR);
    foreach (read_only[k]) begin
      axi_write(read_only[k], 32'hFFFF_FFFF, AXI_SLVERR);
      axi_read(read_only[k], value, AXI_OKAY);
    end
    foreach (unmapped[k])
      axi_write(unmapped[k], 32'h1234_5678, AXI_SLVERR);

    // a counter write meets core events and wins
    foreach (counters[k]) begin
      axi_write(counters[k], 32'hDEAD_BEEF);
      axi_read(counters[k], value);
    end
    drain();
    foreach (counters[k]) begin
      axi_write(counters[k], 32'h5A5A_0001);
      axi_expect(counters[k], 0);
    end

    // PRED_EN off: every direction not taken
    requests_on = 1;
    axi_write(REG_CTRL, 32'h2);
    axi_expect(REG_CTRL, 32'h2);
    run(200);
    axi_write(REG_CTRL, 32'h3);
    run(50);

    // TRAIN_EN off: every update dropped
    drain();
    axi_write(REG_UPD_DROP, 0);
    axi_write(REG_UPD_COUNT, 0);
    axi_write(REG_CTRL, 32'h1);
    accepted = int'(updates_accepted);
    requests_on = 1;
    run(150);
    drain();
    axi_write(REG_CTRL, 32'h3);
    accepted = int'(updates_accepted) - accepted;
    axi_expect(REG_UPD_DROP, 32'(accepted));
    axi_expect(REG_UPD_COUNT, 32'(accepted));

    // write address and data apart, in either order
    transfer = make_transfer(1, REG_PINJ, 32'h0000_0003, AXI_OKAY);
    transfer.write_data_delay = 3;
    write_queue.push_back(transfer);
    wait_transfer(transfer);
    axi_expect(REG_PINJ, 32'h0000_0003);
    transfer = make_transfer(1, REG_PINJ, 32'h0000_0005, AXI_OKAY);
    transfer.write_data_delay = -2;
    write_queue.push_back(transfer);
    wait_transfer(transfer);
    axi_expect(REG_PINJ, 32'h0000_0005);

    // a held response keeps the next transfer waiting
    transfer = make_transfer(1, REG_PINJ, 32'h0000_0001, AXI_OKAY);
    transfer.response_delay = 4;
    other = make_transfer(1, REG_PINJ, 32'h0000_0002, AXI_OKAY);
    other.overlap = 1;
    write_queue.push_back(transfer);
    write_queue.push_back(other);
    wait_transfer(other);
    axi_expect(REG_PINJ, 32'h0000_0002);
    transfer = make_transfer(0, REG_CTRL, 0, AXI_OKAY);
    transfer.response_delay = 3;
    other = make_transfer(0, REG_STATUS, 0, AXI_OKAY);
    other.overlap = 1;
    read_queue.push_back(transfer);
    read_queue.push_back(other);
    wait_transfer(other);

    // a read and a write offered together
    requests_on = 1;
    for (int k = 0; k < 4; k++) begin
      transfer = make_transfer(1, REG_PRED_COUNT, 0, AXI_OKAY);
      other = make_transfer(0, REG_PRED_COUNT, 0, AXI_OKAY);
      write_queue.push_back(transfer);
      read_queue.push_back(other);
      wait_transfer(transfer);
      wait_transfer(other);
      run(k);
    end

    // snapshot during traffic, then after draining
    axi_write(REG_CTRL, 32'hB);
    for (int w = 0; w < 4; w++)
      axi_read(REG_GHR0 + 8'(4 * w), value);
    drain();
    axi_write(REG_PINJ, 0);
    check_history();
  endtask

  // core reset alone in mid-traffic, at each cycle of a register write
  task automatic test_reset_core();
    block_record saved[$];
    axi_transfer transfer;
    bit [31:0] value;
    new_program();
    code.build_footprint(generator, 300, 42'h5_0000_0200);
    wait_request_ready();
    update_lag = 30;
    requests_on = 1;
    for (int offset = 0; offset < 4; offset++) begin
      run(250 + 7 * offset);
      saved.delete();
      foreach (rob[i])
        if (rob[i].presented)
          saved.push_back(rob[i]);
      transfer = make_transfer(1, REG_CTRL, 32'h3, AXI_OKAY);
      transfer.expect_response = -1;
      write_queue.push_back(transfer);
      run(offset);
      drive.rst_n = 0;
      foreach (in_flight[i])
        in_flight[i].may_vanish = 1;
      foreach (rob[i])
        rob[i].may_vanish = 1;
      run(3);

      // core registers refuse while the core domain is in reset
      transfer = make_transfer(0, REG_PRED_COUNT, 0, AXI_SLVERR);
      transfer.check_read = 1;
      transfer.expect_read = 0;
      read_queue.push_back(transfer);
      run(9);
      drive.rst_n = 1;
      if (saved.size() > 0) begin
        drive.rdr_valid = 1;
        drive.rdr_id = saved[0].id;
        drive.rdr_wrap = saved[0].wrap;
        drive.rdr_slot = 0;
        drive.rdr_dir = 1;
      end
      wait_transfer(transfer);
      run(10);
      axi_expect(REG_STATUS, 32'h2);
      wait_request_ready();

      // redirects to blocks from before the reset are dropped
      for (int k = 0; k < 3 && k < saved.size(); k++)
        redirect(saved[k].id, saved[k].wrap, 3'(generator.below(8)), 1);
      run(20);
      axi_read(REG_RDR_DROP, value);
      if (value < 32'(saved.size() < 3 ? saved.size() : 3))
        fail($sformatf("RDR_DROP %0d after redirects to blocks from before the reset", value));
    end
    run(200);
    drain();
    check_history();
  endtask

  // register interface reset alone while prediction and training go on
  task automatic test_reset_axi();
    axi_transfer transfer;
    real rate;
    new_program();
    code.build_footprint(generator, 300, 42'h6_0000_0300);
    wait_request_ready();
    update_lag = 30;
    requests_on = 1;
    run(200);
    for (int offset = 0; offset < 8; offset++) begin
      axi_write(REG_CTRL, 32'h2);
      transfer = make_transfer(offset % 2, offset % 2 ? REG_PINJ : REG_CTRL, 32'h8000_0004, -1);
      if (offset >= 4)
        transfer.response_delay = 2;
      if (offset % 2)
        write_queue.push_back(transfer);
      else
        read_queue.push_back(transfer);
      run(offset);
      window_start = cycle + 1;
      window_end = cycle + 1 + 8;
      window_predictions = 0;
      transfer = make_transfer(offset % 2 == 0, offset % 2 ? REG_CTRL : REG_PINJ, 32'h0, -1);
      at_release.push_back(transfer);
      hold_reset(0, 1, 8);
      if (window_predictions != 8)
        fail($sformatf("%0d predictions in the 8 cycles of a register interface reset", window_predictions));
      wait_transfer(transfer);
      if (transfer.aborted)
        fail("the access in the first cycle after the reset did not complete");
      axi_expect(REG_CTRL, 32'h3);
      axi_expect(REG_PINJ, 32'h0);
      run(20);
    end
    drain();
    check_history();
  endtask

  // both resets at minimum length from a random state, accesses in the first cycle after
  task automatic test_reset_both();
    block_record target;
    axi_transfer transfer;
    new_program();
    code.build_footprint(generator, 200, 42'h7_0000_0400);
    for (int round = 0; round < 3; round++) begin
      wait_request_ready();
      update_lag = 10 + int'(generator.below(40));
      request_gap_percent = int'(generator.below(30));
      requests_on = 1;
      repeat (20 + int'(generator.below(30))) begin
        run(1 + int'(generator.below(12)));
        if (generator.chance(30)) begin
          pick_presented(target, 1);
          if (target != null)
            redirect(target.id, target.wrap, 3'(generator.below(8)), generator.chance(50));
        end
        if (generator.chance(30))
          write_queue.push_back(make_transfer(1, generator.chance(50) ? REG_CTRL : REG_PINJ,
                                              32'(generator.below(4)) | 32'h1, -1));
        if (generator.chance(30))
          read_queue.push_back(make_transfer(0, 8'(4 * generator.below(24)), 0, -1));
      end
      run(int'(generator.below(4)));
      transfer = make_transfer(0, REG_PRED_COUNT, 0, -1);
      at_release.push_back(transfer);
      redirect_at_release = 1;
      release_redirect_id = rob.size() > 0 ? rob[0].id : 6'd0;
      release_redirect_wrap = rob.size() > 0 ? rob[0].wrap : 1'b0;
      hold_reset(1, 1, 8);
      wait_transfer(transfer);
    end
    request_gap_percent = 0;
    wait_request_ready();
    run(300);
    drain();
    check_history();
  endtask

  // review cases: per-slot valid bits, and a software clear with blocks in flight
  task automatic test_review();
    int hard;
    int simple;
    int others;
    int split_providers;
    block_record record;
    block_record in_clear[$];
    bit [31:0] drops_before;
    bit [31:0] drops_after;

    // slot 6 always taken, trained in table 0 under many histories
    new_program();
    simple = block_like(42'h0_0ABC_0010, 8'b0100_0000, KIND_ALWAYS);
    others = code.build_loop(generator, 3, 42'h0_0ABC_0100, 1, 0);
    for (int k = others; k < others + 3; k++) begin
      code.blocks[k].mask = 8'b0000_1001;
      code.blocks[k].kind[0] = KIND_RANDOM;
      code.blocks[k].kind[3] = KIND_RANDOM;
    end
    code.blocks[simple].fall = others;
    for (int s = 0; s < 8; s++)
      code.blocks[simple].target[s] = others;
    code.blocks[others + 2].fall = simple;
    for (int s = 0; s < 8; s++)
      code.blocks[others + 2].target[s] = simple;
    wait_request_ready();
    update_lag = 20;
    pc = simple;
    requests_on = 1;
    run(1200);
    drain();

    // the same block with a hard branch found at slot 1
    hard = block_like(42'h0_0ABC_0010, 8'b0100_0010, KIND_ALWAYS);
    code.blocks[hard].kind[1] = KIND_RANDOM;
    code.blocks[hard].fall = others;
    for (int s = 0; s < 8; s++)
      code.blocks[hard].target[s] = others;
    code.blocks[others + 2].fall = hard;
    for (int s = 0; s < 8; s++)
      code.blocks[others + 2].target[s] = hard;
    pc = hard;
    split_providers = 0;
    requests_on = 1;
    repeat (1500) begin
      step_cycle();
      if (seen.pred_valid && seen.pred_provider[5:3] != 0 && seen.pred_provider[20:18] == 0)
        split_providers++;
    end
    drain();
    $display("FIGURE slot1_tagged_slot6_base %0d", split_providers);
    if (split_providers == 0)
      fail("slot 6 never kept table 0 while slot 1 hit a tagged table");

    // software clear while blocks are in flight, then a redirect to one of them
    new_program();
    code.build_footprint(generator, 200, 42'h0_0DEF_0000);
    update_lag = 40;
    requests_on = 1;
    run(400);
    axi_read(REG_RDR_DROP, drops_before);
    write_queue.push_back(make_transfer(1, REG_CTRL, 32'h7, AXI_OKAY));
    while (seen.req_ready)
      step_cycle();
    foreach (in_flight[i])
      in_clear.push_back(in_flight[i]);
    if (in_clear.size() == 0)
      fail("no block in flight when the clear began");
    run(8);
    foreach (in_clear[i])
      if (!in_clear[i].presented)
        fail("a block in flight at a software clear was not predicted");
    wait_request_ready();
    axi_expect(REG_CTRL, 32'h3);
    run(10);
    record = in_clear[in_clear.size() - 1];
    if (rob.size() < 2 || record.serial <= rob[0].serial)
      fail("the block in flight at the clear was already updated");
    redirect(record.id, record.wrap, 3'(generator.below(8)), 1);
    run(12);
    axi_read(REG_RDR_DROP, drops_after);
    if (drops_after != drops_before)
      fail("a redirect to a block in flight at a software clear was dropped");
    run(300);
    drain();
    check_history();
  endtask

  // loop of blocks with two to five branches each, most of them hard to predict
  function automatic int build_dense(int length, bit [41:0] base);
    int first;
    first = code.blocks.size();
    for (int k = 0; k < length; k++) begin
      int index;
      bit [7:0] mask;
      mask = 0;
      while ($countones(mask) < 2 + int'(generator.below(4)))
        mask[generator.below(8)] = 1'b1;
      index = block_like(base + 42'(k), mask, KIND_RANDOM);
      for (int s = 0; s < 8; s++)
        if (mask[s] && generator.chance(40))
          code.blocks[index].kind[s] = generator.chance(50) ? KIND_MOSTLY_NOT : KIND_MOSTLY_TAKEN;
    end
    close_loop(first, first + length - 1);
    return first;
  endfunction

  // long-history tables under allocation, replacement and decay
  // With PRED_EN at 0 every block shifts in zeros, so the history stays zero and each block names
  // one set and tag in every tagged table. Each taken branch is then mispredicted and allocates one
  // table higher than its last provider, which brings traffic up to tables 3 to 5.
  task automatic test_tagged();
    int first;
    bit [7:0] mask;
    bit [31:0] value;
    new_program();
    pc = build_dense(96, 42'h0_0B0B_0000);
    wait_request_ready();
    update_lag = 40;
    axi_write(REG_CTRL, 32'h2);
    requests_on = 1;
    run(3000);

    // a clear in full traffic, then slots of one entry that climb the tables at different rates
    software_clear();
    new_program();
    pc = block_like(42'h0_0C0C_0100, 8'b0010_0101, KIND_RANDOM);
    code.blocks[pc].kind[0] = KIND_MOSTLY_NOT;
    first = block_like(42'h0_0C0C_0200, 8'b1001_0001, KIND_RANDOM);
    code.blocks[first].kind[0] = KIND_MOSTLY_NOT;
    void'(block_like(42'h0_0C0C_0300, 8'b0100_0011, KIND_MOSTLY_TAKEN));
    close_loop(0, 2);
    run(1500);

    // four tags on each set of the tagged tables, so that useful fields decide the replacement
    new_program();
    for (int k = 0; k < 64; k++)
      void'(block_like((42'h0_0000_0010 + 42'(2 * (k / 4))) ^ 42'(k % 4 * 'h201), 8'b0010_0010, KIND_RANDOM));
    close_loop(0, 63);
    pc = 0;
    run(2500);

    // table 0 sets in one pair, so that dirty registers wait for lookups of their sets
    axi_write(REG_CTRL, 32'h3);
    new_program();
    for (int k = 0; code.blocks.size() < 40; k++)
      if (table0_pair(42'h0_0D0D_0000 + 42'(k)) == 1'b0) begin
        mask = 8'b0001_0000;
        mask[generator.below(4)] = 1'b1;
        mask[4 + generator.below(4)] = 1'b1;
        first = block_like(42'h0_0D0D_0000 + 42'(k), mask, KIND_RANDOM);
        code.blocks[first].kind[4] = KIND_NEVER;
      end
    close_loop(0, 39);
    pc = 0;
    run(2000);
    drain();

    // parity counters, which the model checks at the read
    for (int table_number = 0; table_number < 6; table_number++)
      axi_read(REG_PERR0 + 8'(4 * table_number), value);

    // neighbouring blocks on one table 0 entry, so that the second waits for the first one's fill
    new_program();
    for (int k = 0; k < 128; k++)
      void'(block_like((42'h0_0E0E_0000 + 42'(4 * (k / 2))) ^ 42'(k % 2 * 'h401), 8'b1000_0101, KIND_RANDOM));
    close_loop(0, 127);
    pc = 0;
    requests_on = 1;
    run(3000);
    drain();
    read_counter("tagged_queue_full_cycles", REG_QFULL_CYCLES, value);
    check_history();
  endtask

  // update-path runs, with PRED_EN at 0 so that the history stays zero and every taken branch is
  // mispredicted: a block then names one set and tag in every tagged table, and climbs one table
  // per taken visit

  // a one-slot block that resolves by script
  function automatic int scripted(bit [41:0] address, string script);
    int index;
    index = block_like(address, 8'b0000_0001, KIND_SCRIPT);
    code.blocks[index].script[0] = script;
    return index;
  endfunction

  // an address with this set and tag in tables 1 to 5 under a zero history
  // The tag stands in address bits 11:0. One change to bits 8:0 and to bits 32:24 leaves the tag
  // as it is and moves the set by change ^ {change[2:0], 6'b0}, which is solved for the set.
  function automatic bit [41:0] address_of(bit [8:0] set, bit [11:0] tag);
    bit [41:0] address;
    bit [8:0] shift;
    bit [8:0] change;
    address = {30'd0, tag};
    shift = set ^ tagged_set(address, 0, 1);
    change = {shift[8:6] ^ shift[2:0], shift[5:0]};
    return address ^ 42'(change) ^ (42'(change) << 24);
  endfunction

  // blocks in the given order, as a loop
  function automatic void chain(int order[$]);
    foreach (order[i]) begin
      code.blocks[order[i]].fall = order[(i + 1) % order.size()];
      for (int s = 0; s < 8; s++)
        code.blocks[order[i]].target[s] = code.blocks[order[i]].fall;
    end
  endfunction

  // every queue empty and every merge register written back
  task automatic settle();
    int limit;
    limit = 1000;
    while (!tables_settled()) begin
      step_cycle();
      limit--;
      if (limit == 0)
        fail("the update queues did not empty");
    end
  endtask

  // the next count blocks from pc, then their updates
  task automatic issue(int count);
    int target;
    int limit;
    target = serial + count;
    limit = 20 * count + 200;
    requests_on = 1;
    while (serial < target) begin
      step_cycle();
      limit--;
      if (limit == 0)
        fail("requests were not accepted");
    end
    requests_on = 0;
    drive.req_valid = 0;
    drain();
    settle();
  endtask

  task automatic rounds(int order[$], int count);
    chain(order);
    for (int round = 0; round < count; round++) begin
      pc = order[0];
      issue(order.size());
    end
  endtask

  // one block slipped into the running program before its next request
  task automatic insert_block(int index);
    code.blocks[index].fall = pc;
    for (int s = 0; s < 8; s++)
      code.blocks[index].target[s] = pc;
    pc = index;
    if (drive.req_valid) begin
      drive.req_addr = code.blocks[pc].address;
      drive.req_mask = code.blocks[pc].mask;
    end
  endtask

  task automatic zero_history_start();
    wait_request_ready();
    axi_write(REG_CTRL, 32'h2);
    new_program();
  endtask

  task automatic expect_zero_history();
    if (reference.ghr() != 0)
      fail($sformatf("history 0x%032h, the run needs it zero", reference.ghr()));
  endtask

  // both resets once more, so that the next case of a run starts from cold tables and a zero history
  task automatic restart();
    updates_on = 1;
    drain();
    hold_reset(1, 1, 12);
    new_program();
    void'(code.add(42'h100, 8'h00, 0));
    update_lag = 40;
    window_limit = 64;
    request_gap_percent = 0;
  endtask

  // next count blocks from pc with their updates held, each one's slot 0 provider in the order given
  task automatic present(int count, output bit [2:0] providers[$]);
    int first;
    int limit;
    updates_on = 0;
    first = rob.size();
    window_limit = 64 + count;
    limit = 20 * count + 200;
    requests_on = 1;
    while (rob.size() < first + count || !rob[rob.size() - 1].presented) begin
      step_cycle();
      if (rob.size() >= first + count) begin
        requests_on = 0;
        drive.req_valid = 0;
      end
      limit--;
      if (limit == 0)
        fail("requests were not predicted");
    end
    providers.delete();
    for (int i = first; i < first + count; i++)
      providers.push_back(rob[i].provider[2:0]);
    window_limit = 64;
    updates_on = 1;
  endtask

  // neighbouring blocks on one table 1 entry while the queue of table 1 is near full
  task automatic test_same_entry();
    int leaders[$];
    int near_before;
    int ready_low;
    bit [31:0] full;
    zero_history_start();
    for (int k = 0; leaders.size() < 64; k++) begin
      bit [41:0] address;
      address = 42'h0_0E00_0000 + 42'(k);
      if (^tagged_set(address, 0, 1) == 1'b0) begin
        leaders.push_back(scripted(address, "T/N"));
        void'(scripted(address ^ (42'd1 << 36), "/N"));
      end
    end

    // one allocation into table 1 per pair
    update_lag = 48;
    rounds(leaders, 1);
    expect_zero_history();

    // the pairs in turn, every update training one entry twice in a row
    close_loop(0, code.blocks.size() - 1);
    pc = 0;
    update_lag = 40;
    axi_write(REG_QFULL_CYCLES, 0);
    near_before = near_full_cycles[1];
    queue_largest[1] = 0;
    partition_queue_largest[1] = 0;
    ready_low = 0;
    requests_on = 1;
    repeat (1500) begin
      step_cycle();
      ready_low += int'(!seen.upd_ready);
    end
    requests_on = 0;
    while (rob.size() > 0 || in_flight.size() > 0 || drive.upd_valid) begin
      step_cycle();
      ready_low += int'(!seen.upd_ready);
    end
    run(40);
    read_counter("same_entry_queue_full_cycles", REG_QFULL_CYCLES, full);
    $display("FIGURE same_entry_near_full_cycles %0d", near_full_cycles[1] - near_before);
    $display("FIGURE same_entry_largest_queue %0d", queue_largest[1]);
    if (partition_view && partition_queue_largest[1] != queue_largest[1])
      fail($sformatf("the queue of table 1 held at most %0d operations, the model's %0d", partition_queue_largest[1],
                     queue_largest[1]));
    if (near_full_cycles[1] - near_before < 500)
      fail($sformatf("the queue of table 1 was near full in only %0d cycles", near_full_cycles[1] - near_before));
    if (ready_low != 0 || full != 0)
      fail($sformatf("upd_ready low in %0d cycles, QFULL_CYCLES %0d, while updates named one table 1 entry in pairs",
                     ready_low, full));
  endtask

  // a block whose lookup of the set that holds its tag is displaced, and whose update then allocates there
  task automatic test_displaced_alloc();
    int other;
    int holder;
    int twin;
    int idle;
    int placed;
    int fillers[$];
    bit filler_sets[int];
    block_record record;
    bit [63:0] way0;
    bit [63:0] way1;
    bit [31:0] value;
    bit [2:0] providers[$];
    int trained;
    int limit;
    zero_history_start();
    other = scripted(address_of(9'h0A4, 12'h2B4), "TTTNN/T");
    holder = scripted(address_of(9'h0A4, 12'h5C2), "/T");
    twin = scripted(code.blocks[holder].address ^ (42'd1 << 36), "/T");
    for (int k = 0; fillers.size() < 40; k++) begin
      bit [41:0] address;
      address = 42'h0_0F0A_0000 + 42'(k);
      if (^tagged_set(address, 0, 3) == 1'b1 && tagged_set(address, 0, 3) != 9'h0A4) begin
        fillers.push_back(scripted(address, "TTT/N"));
        filler_sets[int'(tagged_set(address, 0, 3))] = 1;
      end
    end

    // a block without branches, looked up in bank pair 1 of table 3 on a set of its own
    idle = -1;
    for (int k = 0; idle < 0; k++) begin
      bit [41:0] address;
      bit [8:0] set;
      address = 42'h0_0F0B_3000 + 42'(k);
      set = tagged_set(address, 0, 3);
      if (^set == 1'b1 && set != 9'h0A4 && !filler_sets.exists(int'(set)))
        idle = block_like(address, 8'h00, KIND_NEVER);
    end

    // fillers into table 3; the other tag into way 0 of table 3 with a useful slot
    update_lag = 48;
    fillers.push_front(other);
    rounds(fillers, 3);
    void'(fillers.pop_front());
    update_lag = 8;
    rounds('{other}, 2);

    // the tag into way 1, then way 0 made free again
    rounds('{holder}, 3);
    rounds('{other}, 1);
    expect_zero_history();
    way0 = model_entry(3, 9'h0A4, 0);
    way1 = model_entry(3, 9'h0A4, 1);
    if (way1[11:0] != 12'h5C2 || !entry_any_valid(way1) || way0[11:0] != 12'h2B4 || entry_any_useful(way0))
      fail($sformatf("table 3 set 0x0A4 holds 0x%016h in way 0 and 0x%016h in way 1 before the displaced lookup",
                     way0, way1));
    if (partition_view && (partition_entry(3, 9'h0A4, 0) != way0 || partition_entry(3, 9'h0A4, 1) != way1))
      fail($sformatf("table 3 set 0x0A4 holds 0x%016h and 0x%016h, the model 0x%016h and 0x%016h",
                     partition_entry(3, 9'h0A4, 0), partition_entry(3, 9'h0A4, 1), way0, way1));
    placed = 0;
    foreach (fillers[i]) begin
      bit [41:0] address;
      address = code.blocks[fillers[i]].address;
      for (int w = 0; w < 2; w++) begin
        bit [63:0] word;
        word = model_entry(3, tagged_set(address, 0, 3), w[0]);
        if (word[11:0] == tagged_tag(address, 0, 3) && word[17])
          placed++;
      end
    end
    if (placed != fillers.size())
      fail($sformatf("only %0d of %0d fillers hold an entry in table 3", placed, fillers.size()));

    // one pass of the fillers, each changing its table 3 entry, then the idle block
    // Below near full the lookups hold bank pair 1, so the head waits and the queue of table 3 climbs.
    chain(fillers);
    code.blocks[fillers[$]].fall = idle;
    code.blocks[fillers[$]].target[0] = idle;
    pc = fillers[0];
    update_lag = 16;
    requests_on = 1;
    limit = 300;
    while (queue_count[3] < NEAR_FULL) begin
      step_cycle();
      limit--;
      if (limit == 0)
        fail("the queue of table 3 did not reach near full");
    end

    // the block with the held tag while the head reads or writes back in pair 1
    insert_block(twin);
    record = null;
    limit = 100;
    while (record == null || !record.presented) begin
      step_cycle();
      foreach (rob[i])
        if (rob[i].program_index == twin)
          record = rob[i];
      limit--;
      if (limit == 0)
        fail("the block with the held tag was not predicted");
    end
    $display("FIGURE displaced_alloc_provider %0d", record.provider[2:0]);
    if (record.provider[2:0] != 3'd2)
      fail($sformatf("the lookup of table 3 set 0x0A4 was not displaced: provider %0d", record.provider[2:0]));

    // its update trains table 2, and its allocation into table 3 is dropped
    trained = -1;
    limit = 200;
    while (trained < 0 || cycle < trained + 4) begin
      step_cycle();
      if (reference.op_valid[3] && reference.op[3].alloc && reference.op[3].set == 9'h0A4)
        fail($sformatf("the model allocated tag 0x%03h into table 3 set 0x0A4 after the displaced lookup",
                       reference.op[3].tag));
      if (partition_view && partition[3].uq_valid && partition[3].uq_alloc && partition[3].uq_set == 9'h0A4)
        fail($sformatf("an allocation of tag 0x%03h into table 3 set 0x0A4 followed the displaced lookup",
                       partition[3].uq_tag));
      if (trained < 0 && reference.op_valid[2] && reference.op[2].set == 9'h0A4 && reference.op[2].tag == 12'h5C2)
        trained = cycle;
      limit--;
      if (limit == 0)
        fail("the update of the block with the held tag did not reach table 2");
    end
    drain();
    settle();
    read_counter("displaced_alloc_displaced", REG_DISPLACED, value);
    axi_expect(REG_UPD_DROP, 32'd0);
    if (partition_view) begin
      way0 = partition_entry(3, 9'h0A4, 0);
      way1 = partition_entry(3, 9'h0A4, 1);
      if (way0[11:0] == way1[11:0] && entry_any_valid(way0) && entry_any_valid(way1))
        fail($sformatf("table 3 set 0x0A4 holds tag 0x%03h in both ways after the displaced block's update", way0[11:0]));
    end

    // both tags of the set still found in table 3 or above
    pc = other;
    code.blocks[other].fall = holder;
    code.blocks[other].target[0] = holder;
    code.blocks[holder].fall = other;
    code.blocks[holder].target[0] = other;
    present(2, providers);
    $display("FIGURE displaced_alloc_other_provider %0d", providers[0]);
    $display("FIGURE displaced_alloc_held_provider %0d", providers[1]);
    if (providers[0] < 3'd3 || providers[1] != 3'd3)
      fail($sformatf("after the displaced block, the other tag has provider %0d and the held tag %0d", providers[0],
                     providers[1]));
  endtask

  // cold consecutive blocks under one history: allocations over both ways of both pairs
  task automatic test_way_spread();
    string missing;
    bit [2:0] providers[$];
    int hits[6];
    zero_history_start();
    for (int k = 0; k < 128; k++)
      void'(scripted(42'h1000 + 42'(k), "/T"));
    close_loop(0, 127);
    pc = 0;
    update_lag = 40;
    foreach (allocations[n, w, p]) begin
      allocations[n][w][p] = 0;
      partition_allocations[n][w][p] = 0;
    end
    requests_on = 1;
    run(128 * 8);
    drain();
    expect_zero_history();
    missing = "";
    for (int n = 1; n < 6; n++)
      for (int w = 0; w < 2; w++)
        for (int p = 0; p < 2; p++) begin
          $display("FIGURE table%0d_allocations_way%0d_pair%0d %0d", n, w, p, allocations[n][w][p]);
          if (allocations[n][w][p] == 0)
            missing = {missing, $sformatf(" table %0d way %0d pair %0d;", n, w, p)};
          if (partition_view && partition_allocations[n][w][p] != allocations[n][w][p])
            fail($sformatf("table %0d took %0d allocations into way %0d of pair %0d, the model %0d", n,
                           partition_allocations[n][w][p], w, p, allocations[n][w][p]));
        end
    if (missing != "")
      fail({"no allocation into", missing});

    // every block found again in a tagged table
    pc = 0;
    present(128, providers);
    foreach (hits[n])
      hits[n] = 0;
    foreach (providers[k])
      hits[providers[k]]++;
    for (int n = 0; n < 6; n++)
      $display("FIGURE way_spread_provider%0d_blocks %0d", n, hits[n]);
    if (hits[0] != 0)
      fail($sformatf("%0d of 128 blocks hit no tagged table after their allocations", hits[0]));
  endtask

  // UPD_COUNT read in every other axi_clk cycle around one update, in four phases
  // The update waits behind a redirect at its own edge and another at the next, as many as asked.
  // A read shows the count that stood before its address edge, so the reads bound the edge at
  // which the count moved, and the four phases of the update against the reads pin it down.
  task automatic count_trial(int first, int redirects, int phase, inout int lower, inout int upper);
    axi_transfer reads[$];
    axi_transfer transfer;
    bit [31:0] count_before;
    longint accepted_before;
    int target;
    int accepted;
    int limit;
    pc = first;
    target = serial + 2;
    updates_on = 0;
    requests_on = 1;
    while (serial < target)
      step_cycle();
    requests_on = 0;
    drive.req_valid = 0;
    while (rob.size() < 2 || !rob[1].presented)
      step_cycle();
    run(4);
    axi_read(REG_UPD_COUNT, count_before);
    for (int k = 0; k < 8; k++) begin
      transfer = make_transfer(0, REG_UPD_COUNT, 0, AXI_OKAY);
      transfer.overlap = 1;
      read_queue.push_back(transfer);
      reads.push_back(transfer);
    end
    limit = 40;
    while (reads[1].address_cycle == 0) begin
      step_cycle();
      limit--;
      if (limit == 0)
        fail("the second read of UPD_COUNT was not taken");
    end
    run(phase);
    if (!seen.upd_ready)
      fail("upd_ready low before the update");

    // update of the first block, with the redirects to the second
    drive.upd_valid = 1;
    drive.upd_addr = rob[0].address;
    drive.upd_id = rob[0].id;
    drive.upd_wrap = rob[0].wrap;
    drive.upd_dir = rob[0].resolved;
    drive.upd_mask = rob[0].mask;
    drive.upd_provider = rob[0].provider;
    if (redirects > 0) begin
      drive.rdr_valid = 1;
      drive.rdr_id = rob[1].id;
      drive.rdr_wrap = rob[1].wrap;
      drive.rdr_slot = 0;
      drive.rdr_dir = 0;
    end
    accepted_before = updates_accepted;
    step_cycle();
    if (updates_accepted != accepted_before + 1 || rob.size() != 1)
      fail("the update was not accepted");
    accepted = cycle;
    if (redirects > 1)
      redirect(rob[0].id, rob[0].wrap, 3'd0, 1'b0);
    foreach (reads[k])
      wait_transfer(reads[k]);
    foreach (reads[k]) begin
      int offset;
      offset = reads[k].address_cycle - accepted;
      if (reads[k].read_data == count_before + 1 && offset - 1 < upper)
        upper = offset - 1;
      else if (reads[k].read_data == count_before && offset > lower)
        lower = offset;
      else if (reads[k].read_data != count_before && reads[k].read_data != count_before + 1)
        fail($sformatf("UPD_COUNT read %0d around one update from %0d", reads[k].read_data, count_before));
    end
    updates_on = 1;
    drain();
  endtask

  task automatic test_count_delay();
    int first;
    int second;
    int lower;
    int upper;
    bit [41:0] address;
    bit [9:0] entry;
    bit [63:0] word;
    bit [8:0] set;
    bit [11:0] tag;
    bit found;
    wait_request_ready();
    new_program();
    first = scripted(42'h0_0123_4000, "/T");
    second = scripted(42'h0_0123_4100, "/N");
    close_loop(first, second);
    pc = first;
    address = code.blocks[first].address;
    for (int redirects = 2; redirects >= 0; redirects--) begin
      lower = -100;
      upper = 100;
      for (int phase = 0; phase < 4; phase++) begin
        count_trial(first, redirects, phase, lower, upper);

        // the first update, held behind both redirects, trained table 0 and allocated into table 1
        if (redirects == 2 && phase == 0) begin
          axi_expect(REG_UPD_DROP, 32'd0);
          if (partition_view) begin
            entry = table0_entry(address);
            word = partition_entry(0, entry[8:0], entry[9] ^ entry[0]);
            if (entry_counter(word, 0) != 3'd1)
              fail($sformatf("table 0 entry 0x%03h holds 0x%016h, slot 0 counter expected 1", entry, word));
            set = tagged_set(address, 0, 1);
            tag = tagged_tag(address, 0, 1);
            found = 0;
            for (int w = 0; w < 2; w++) begin
              word = partition_entry(1, set, w[0]);
              if (word[11:0] == tag && word[17] && entry_counter(word, 0) == 3'd4)
                found = 1;
            end
            if (!found)
              fail($sformatf("table 1 set 0x%03h has no entry with tag 0x%03h and slot 0 allocated taken", set, tag));
          end
        end
      end
      if (lower == upper)
        $display("FIGURE count_delay_edges_%0d_redirects %0d", redirects, lower);
      if (lower != upper || lower != 2 + redirects)
        fail($sformatf("UPD_COUNT counted an update behind %0d redirects %0d to %0d edges after it was accepted, expected %0d",
                       redirects, lower, upper, 2 + redirects));
    end
    axi_expect(REG_UPD_DROP, 32'd0);
  endtask

  // blocks climbed to table 5 whose entries share bank 2 (pair 1, way 0) and change at every update
  task automatic table5_stream(output int fillers[$]);
    int placed;
    zero_history_start();
    for (int k = 0; fillers.size() < 48; k++) begin
      bit [41:0] address;
      bit [8:0] set;
      bit [11:0] tag;
      address = 42'h0_0D50_0000 + 42'(k);
      set = tagged_set(address, 0, 5);
      tag = tagged_tag(address, 0, 5);
      // the default way is 0 under either choice of tag bit
      if (^set == 1'b1 && tag[0] == tag[1] && set[0] == tag[0])
        fillers.push_back(scripted(address, "TTTTT/NT"));
    end
    update_lag = 48;
    rounds(fillers, 5);
    expect_zero_history();
    placed = 0;
    foreach (fillers[i]) begin
      bit [63:0] word;
      word = model_entry(5, tagged_set(code.blocks[fillers[i]].address, 0, 5), 0);
      if (word[11:0] == tagged_tag(code.blocks[fillers[i]].address, 0, 5) && word[17])
        placed++;
    end
    if (placed < 40)
      fail($sformatf("only %0d of %0d blocks reached way 0 of table 5", placed, fillers.size()));
    pc = fillers[0];
    update_lag = 16;
  endtask

  // table 5's queue brought to all of its entries, then a software clear while its merge registers are dirty
  task automatic test_table5();
    int fillers[$];
    int limit;
    int target;
    int ready_low;
    int depth_cycles;
    bit looked_up[int];
    bit [31:0] full;
    table5_stream(fillers);
    axi_write(REG_QFULL_CYCLES, 0);
    queue_largest[5] = 0;
    partition_queue_largest[5] = 0;

    // the stream until 150 cycles after the queue first holds all its entries
    // Near full a displaced lookup sends its block's operation to table 4, so the queue stops
    // climbing once the updates of lookups from below the mark have arrived. The long lag
    // leaves enough of those in flight to fill the queue.
    update_lag = 48;
    ready_low = 0;
    depth_cycles = 0;
    limit = 3000;
    requests_on = 1;
    while (limit > 0) begin
      step_cycle();
      ready_low += int'(!seen.upd_ready);
      depth_cycles += int'(queue_count[5] == QUEUE_DEPTH);
      limit--;
      if (queue_largest[5] == QUEUE_DEPTH && limit > 150)
        limit = 150;
    end
    requests_on = 0;
    drive.req_valid = 0;
    while (rob.size() > 0 || in_flight.size() > 0 || drive.upd_valid) begin
      step_cycle();
      ready_low += int'(!seen.upd_ready);
    end
    settle();
    read_counter("table5_queue_full_cycles", REG_QFULL_CYCLES, full);
    $display("FIGURE table5_largest_queue %0d", queue_largest[5]);
    $display("FIGURE table5_cycles_at_depth %0d", depth_cycles);
    if (partition_view && partition_queue_largest[5] != queue_largest[5])
      fail($sformatf("the queue of table 5 held at most %0d operations, the model's %0d", partition_queue_largest[5],
                     queue_largest[5]));
    if (queue_largest[5] != QUEUE_DEPTH)
      fail($sformatf("the queue of table 5 held at most %0d of %0d operations", queue_largest[5], QUEUE_DEPTH));
    if (full != 32'(ready_low))
      fail($sformatf("upd_ready low in %0d cycles, QFULL_CYCLES %0d", ready_low, full));
    axi_expect(REG_UPD_DROP, 32'd0);

    // clears with the queue near full and as it empties
    clear_trial(fillers, 0);
    table5_stream(fillers);
    clear_trial(fillers, 3);
    table5_stream(fillers);
    clear_trial(fillers, 6);
    refill_held(5);
  endtask

  // the entries that a table's merge registers held at the last clear, allocated once more from cold
  // A register that kept its entry through the clear would take the allocation in place of the
  // cleared word, and its old slots would hit again in the lookups of the last rounds.
  task automatic refill_held(int table_number);
    int order[$];
    zero_history_start();
    foreach (clear_held_tables[i])
      if (clear_held_tables[i] == table_number)
        order.push_back(scripted(address_of(9'(clear_held_sets[i]), clear_held_tags[i]), "/T"));
    if (order.size() == 0)
      fail($sformatf("no merge register of table %0d was valid when the clear reached it", table_number));
    $display("FIGURE table%0d_refilled_entries %0d", table_number, order.size());
    update_lag = 16;
    rounds(order, table_number + 2);
    expect_zero_history();
  endtask

  // a software clear while merge registers of table 5 are dirty, then lookups that must not hit
  // At threshold 0 the clear meets a queue near full. Otherwise requests stop, the last updates
  // fill the queue once more, and the clear is written when it has drained to the threshold, so
  // that it arrives with the registers still dirty and few operations to drop. A register that a
  // clear left dirty would be written back in place of the zero words, from row 0 of its bank on,
  // so the lookups also probe the first rows of bank 2 with the tags that the dirty registers held.
  task automatic clear_trial(int fillers[$], int threshold);
    int probes[$];
    int limit;
    int target;
    bit looked_up[int];
    update_lag = 16;
    requests_on = 1;
    limit = 3000;
    while (queue_count[5] < NEAR_FULL || dirty_registers(5) < 2) begin
      step_cycle();
      limit--;
      if (limit == 0)
        fail("the queue of table 5 did not fill with dirty merge registers");
    end
    requests_on = 0;
    drive.req_valid = 0;
    if (threshold == 0) begin
      updates_on = 0;
      drive.upd_valid = 0;
    end else begin
      limit = 1000;
      while (rob.size() > 0 || in_flight.size() > 0 || drive.upd_valid || queue_count[5] > threshold) begin
        step_cycle();
        limit--;
        if (limit == 0)
          fail($sformatf("the queue of table 5 did not drain to %0d operations", threshold));
      end
    end
    software_clear();
    $display("FIGURE table5_clear%0d_queued %0d", threshold, clear_queue_count[5]);
    $display("FIGURE table5_clear%0d_dirty_registers %0d", threshold, clear_dirty_sets[5].size());
    if (clear_dirty_sets[5].size() == 0)
      fail("no merge register of table 5 was dirty when the clear reached it");
    if (partition_view && partition_clear_dirty[5].size() != clear_dirty_sets[5].size())
      fail($sformatf("%0d merge registers of table 5 were dirty at the clear, the model's %0d",
                     partition_clear_dirty[5].size(), clear_dirty_sets[5].size()));

    // every block once and the probes, with updates held so that no operation reaches table 5
    probes = fillers;
    for (int row = 0; row < 8; row++)
      foreach (clear_dirty_tags[5][i])
        probes.push_back(scripted(address_of({1'b1 ^ (^row[7:0]), row[7:0]}, clear_dirty_tags[5][i]), "/N"));
    chain(probes);
    pc = probes[0];
    updates_on = 0;
    window_limit = 64 + probes.size();
    target = serial + probes.size();
    requests_on = 1;
    limit = 1000;
    for (int settled = 0; settled < 8; settled += int'(serial >= target)) begin
      step_cycle();
      if (serial >= target) begin
        requests_on = 0;
        drive.req_valid = 0;
      end
      if (seen.pred_valid && seen.pred_provider != 0)
        fail($sformatf("a prediction after the clear has providers 0x%06h", seen.pred_provider));
      if (partition_view && partition[5].res_hit != 0)
        fail($sformatf("a lookup of table 5 hit slots 0x%02h after the clear", partition[5].res_hit));
      if (partition_view && partition[5].lk_valid)
        looked_up[int'(partition[5].lk_set)] = 1;
      limit--;
      if (limit == 0)
        fail("requests stopped after the clear");
    end
    if (partition_view) begin
      foreach (partition_clear_dirty[5][i])
        if (!looked_up.exists(partition_clear_dirty[5][i]))
          fail($sformatf("set 0x%03h of a dirty register was not looked up after the clear", partition_clear_dirty[5][i]));
      run(10);
      for (int b = 0; b < 4; b++)
        for (int address = 0; address < 256; address++)
          if (partition_word[5][b][address] != 0)
            fail($sformatf("table 5 bank %0d word 0x%02h holds 0x%016h after the clear", b, address,
                           partition_word[5][b][address]));
    end
    window_limit = 64;
    updates_on = 1;
    drain();
  endtask

  // table 0's queue brought to all of its entries
  // Every block resolves not taken in slot 0 and misses in the tagged tables, so that each update
  // trains table 0 alone. The blocks' table 0 entries are the 256 words of bank 2, and each of the
  // first three visits raises the useful field, so that every operation needs a fill read and a
  // write-back in that one bank and near full the head leaves only in every other cycle.
  task automatic test_full_queue();
    int length;
    int first_serial;
    int requested;
    int ready_low;
    int depth_cycles;
    int limit;
    longint accepted_before;
    bit [31:0] full;
    wait_request_ready();
    new_program();
    for (int k = 0; code.blocks.size() < 256; k++) begin
      bit [9:0] entry;
      entry = table0_entry(42'h0_0F50_0000 + 42'(k));
      if (^entry[8:0] == 1'b1 && entry[9] == entry[0])
        void'(block_like(42'h0_0F50_0000 + 42'(k), 8'b0000_0001, KIND_NEVER));
    end
    length = code.blocks.size();
    close_loop(0, length - 1);
    pc = 0;
    update_lag = 16;
    axi_write(REG_QFULL_CYCLES, 0);
    axi_write(REG_UPD_COUNT, 0);
    accepted_before = updates_accepted;
    first_serial = serial;
    queue_largest[0] = 0;
    partition_queue_largest[0] = 0;

    // a request in every cycle the window allows, until 200 cycles after the queue first held all its entries
    ready_low = 0;
    depth_cycles = 0;
    limit = 2000;
    requests_on = 1;
    while (limit > 0) begin
      step_cycle();
      ready_low += int'(!seen.upd_ready);
      depth_cycles += int'(queue_count[0] == QUEUE_DEPTH);
      limit--;
      if (queue_largest[0] == QUEUE_DEPTH && limit > 200)
        limit = 200;
    end
    requests_on = 0;
    drive.req_valid = 0;
    requested = serial - first_serial;
    while (rob.size() > 0 || in_flight.size() > 0 || drive.upd_valid) begin
      step_cycle();
      ready_low += int'(!seen.upd_ready);
      depth_cycles += int'(queue_count[0] == QUEUE_DEPTH);
    end
    settle();
    read_counter("full_queue_cycles", REG_QFULL_CYCLES, full);
    $display("FIGURE full_queue_largest %0d", queue_largest[0]);
    $display("FIGURE full_queue_cycles_at_depth %0d", depth_cycles);
    $display("FIGURE full_queue_blocks %0d", requested);

    // every update counted and applied once, and upd_ready low only on missing credits
    axi_expect(REG_UPD_COUNT, 32'(updates_accepted - accepted_before));
    axi_expect(REG_UPD_DROP, 32'd0);
    if (updates_accepted - accepted_before != requested)
      fail($sformatf("%0d blocks requested and %0d updates accepted", requested, updates_accepted - accepted_before));
    if (full != 32'(ready_low))
      fail($sformatf("upd_ready low in %0d cycles, QFULL_CYCLES %0d", ready_low, full));
    if (queue_largest[0] != QUEUE_DEPTH)
      fail($sformatf("the queue of table 0 held at most %0d of %0d operations", queue_largest[0], QUEUE_DEPTH));
    if (partition_view) begin
      if (partition_queue_largest[0] != QUEUE_DEPTH)
        fail($sformatf("the queue of table 0 held at most %0d of %0d operations by its ports", partition_queue_largest[0],
                       QUEUE_DEPTH));
      for (int k = 0; k < length; k++) begin
        bit [9:0] entry;
        bit [63:0] word;
        int visits;
        entry = table0_entry(code.blocks[k].address);
        word = partition_entry(0, entry[8:0], entry[9] ^ entry[0]);
        visits = requested / length + int'(k < requested % length);
        if (!entry_parity_good(word) || entry_counter(word, 0) != 0 || int'(word[16:15]) != (visits < 3 ? visits : 3))
          fail($sformatf("table 0 entry 0x%03h holds 0x%016h after %0d updates", entry, word, visits));
      end
    end
  endtask

  // neighbouring blocks on one entry of every table, so that the second operation follows the first one's fill
  // Each tagged pair differs in address bit 36 alone and each table 0 pair in bits 0 and 10. Three tags share
  // every tagged set, so that allocations decay and replace held entries, and the directions change between
  // the phases, so that counters leave saturation.
  task automatic test_entry_pairs();
    branch_kind_t kinds[3];
    int length;
    kinds = '{KIND_MOSTLY_NOT, KIND_RANDOM, KIND_MOSTLY_TAKEN};
    zero_history_start();
    for (int set_index = 0; set_index < 4; set_index++)
      for (int tag_index = 0; tag_index < 3; tag_index++) begin
        bit [41:0] address;
        address = address_of(9'h046 + 9'(set_index * 'h5B), 12'h3A5 ^ 12'(tag_index * 'h2C6) ^ 12'(set_index << 9));
        for (int twin = 0; twin < 2; twin++) begin
          bit [7:0] mask;
          int index;
          mask = 8'b0000_1001;
          mask[1 + generator.below(7)] = 1'b1;
          index = block_like(address ^ (42'(twin) << 36), mask, KIND_RANDOM);
          for (int s = 0; s < 8; s++)
            if (mask[s])
              code.blocks[index].kind[s] = kinds[generator.below(3)];
        end
      end
    for (int k = 0; k < 8; k++)
      for (int twin = 0; twin < 2; twin++)
        void'(block_like((42'h0_0E1E_0000 + 42'(8 * k)) ^ 42'(twin * 'h401), 8'b0000_1001 | 8'(1 << (1 + k % 7)),
                         kinds[(k + twin) % 3]));
    length = code.blocks.size();
    close_loop(0, length - 1);
    pc = 0;
    update_lag = 40;
    requests_on = 1;
    for (int phase = 0; phase < 4; phase++) begin
      run(1500);
      for (int k = 0; k < length; k++)
        for (int s = 0; s < 8; s++)
          if (code.blocks[k].mask[s] && generator.chance(50))
            code.blocks[k].kind[s] = kinds[generator.below(3)];
    end
    drain();
    expect_zero_history();
    check_history();
  endtask

  // a table 0 entry stored with bad parity, then a pair of updates on it, the second chained to the
  // fill that is taken as zero
  // Every block address below differs from the first by k * 'h401, which keeps the table 0 entry
  // and moves the tag of every tagged table, so that table 0 stays the provider.
  task automatic test_parity_chain();
    int blocks[7];
    int order[$];
    int chained;
    int fillers[$];
    bit [31:0] value;
    bit [7:0] masks[7];
    branch_kind_t kinds[7];
    masks = '{8'b0000_0100, 8'b0000_0100, 8'b0010_0000, 8'b0000_0100, 8'b0000_0100, 8'b0000_0100, 8'b0010_0100};
    kinds = '{KIND_NEVER, KIND_ALWAYS, KIND_ALWAYS, KIND_NEVER, KIND_NEVER, KIND_NEVER, KIND_NEVER};
    zero_history_start();
    for (int k = 0; k < 7; k++)
      blocks[k] = block_like(42'h0_0F0F_0000 ^ 42'(k * 'h401), masks[k], kinds[k]);
    for (int k = 0; fillers.size() < 8; k++)
      if (table0_entry(42'h0_0F1F_0000 + 42'(k)) != table0_entry(code.blocks[blocks[0]].address))
        fillers.push_back(block_like(42'h0_0F1F_0000 + 42'(k), 8'b0000_0001, KIND_NEVER));

    // bad parity from the first write-back
    axi_write(REG_PINJ, 32'h8000_0000);
    order = '{blocks[0]};
    rounds(order, 1);
    axi_expect(REG_PINJ, 32'h0000_0000);

    // other entries through every merge register, so that the next update reads the bank
    rounds(fillers, 1);

    // slot 2 then slot 5 trained taken, back to back
    chained = reference.tables[0].queue.rule_cycles[2];
    order = '{blocks[1], blocks[2]};
    rounds(order, 1);
    chained = reference.tables[0].queue.rule_cycles[2] - chained;
    $display("FIGURE parity_chain_rule2_cycles %0d", chained);
    if (chained == 0)
      fail("the second update on the table 0 entry did not chain to the fill with the parity error");

    // slot 2 not taken until its useful field saturates, the last write-back with bad parity again
    // The third step changes the entry only while the useful field left by the zero fill was 0, so
    // the next lookup sees a parity error exactly when that write-back took place.
    for (int k = 3; k < 6; k++) begin
      if (k == 5)
        axi_write(REG_PINJ, 32'h8000_0000);
      order = '{blocks[k]};
      rounds(order, 1);
    end
    axi_expect(REG_PINJ, 32'h0000_0000);
    order = '{blocks[6]};
    rounds(order, 1);
    axi_read(REG_PERR0, value);
    $display("FIGURE parity_chain_lookup_errors %0d", value[31:16]);
    $display("FIGURE parity_chain_update_errors %0d", value[15:0]);
    if (value[31:16] != 3 || value[15:0] != 1)
      fail($sformatf("PERR0 0x%08h after the chained case, expected 3 lookup errors and 1 update error", value));
    expect_zero_history();
    check_history();
  endtask

  // the update-path cases of the second review, one after another from cold tables
  task automatic test_review2();
    test_count_delay();
    restart();
    test_same_entry();
    restart();
    test_way_spread();
    restart();
    test_displaced_alloc();
    restart();
    test_full_queue();
    restart();
    test_table5();
    restart();
    test_entry_pairs();
    restart();
    test_parity_chain();
  endtask
