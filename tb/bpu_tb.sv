`timescale 1ns/1ps

module bpu_tb;
  import bpu_ref_pkg::bpu_ref;
  import bpu_ref_pkg::bpu_in_t;
  import bpu_ref_pkg::bpu_out_t;
  import bpu_tb_pkg::*;

  // top ports
  logic clk;
  logic axi_clk;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic [2:0] axi_awprot;
  logic [2:0] axi_arprot;
  logic [3:0] axi_wstrb;

  bpu_in_t drive;
  bpu_out_t seen;

  bpu dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(drive.rst_n),
    .axi_aresetn(drive.axi_aresetn),
    .req_valid(drive.req_valid),
    .req_ready(seen.req_ready),
    .req_addr(drive.req_addr),
    .req_id(drive.req_id),
    .req_wrap(drive.req_wrap),
    .req_mask(drive.req_mask),
    .pred_valid(seen.pred_valid),
    .pred_id(seen.pred_id),
    .pred_wrap(seen.pred_wrap),
    .pred_dir(seen.pred_dir),
    .pred_taken(seen.pred_taken),
    .pred_slot(seen.pred_slot),
    .pred_count(seen.pred_count),
    .pred_provider(seen.pred_provider),
    .upd_valid(drive.upd_valid),
    .upd_ready(seen.upd_ready),
    .upd_addr(drive.upd_addr),
    .upd_id(drive.upd_id),
    .upd_wrap(drive.upd_wrap),
    .upd_dir(drive.upd_dir),
    .upd_mask(drive.upd_mask),
    .upd_provider(drive.upd_provider),
    .rdr_valid(drive.rdr_valid),
    .rdr_id(drive.rdr_id),
    .rdr_wrap(drive.rdr_wrap),
    .rdr_slot(drive.rdr_slot),
    .rdr_dir(drive.rdr_dir),
    .axi_awvalid(drive.axi_awvalid),
    .axi_awready(seen.axi_awready),
    .axi_awaddr(drive.axi_awaddr),
    .axi_awprot(axi_awprot),
    .axi_wvalid(drive.axi_wvalid),
    .axi_wready(seen.axi_wready),
    .axi_wdata(drive.axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(seen.axi_bvalid),
    .axi_bready(drive.axi_bready),
    .axi_bresp(seen.axi_bresp),
    .axi_arvalid(drive.axi_arvalid),
    .axi_arready(seen.axi_arready),
    .axi_araddr(drive.axi_araddr),
    .axi_arprot(axi_arprot),
    .axi_rvalid(seen.axi_rvalid),
    .axi_rready(drive.axi_rready),
    .axi_rdata(seen.axi_rdata),
    .axi_rresp(seen.axi_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  real period_ns;

  initial begin
    period_ns = 1.041667;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 0;
    axi_clk = 0;
    forever begin
      #(period_ns / 2.0);
      // axi_clk toggles on every clk rising edge, so its rising edges fall on every other one
      if (!clk)
        axi_clk = !axi_clk;
      clk = !clk;
    end
  end

  // watchdog
  int watchdog_cycles;

  initial begin
    watchdog_cycles = 150000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    #(real'(watchdog_cycles) * 1.041667 * 1.1);
    fail("watchdog expired");
  end

  string test_name;
  bit [63:0] seed;
  bpu_ref reference;
  bench_random generator;
  synthetic_program code;

  bpu_in_t sample;
  bpu_out_t expected;
  bpu_out_t last;
  bit model_known;
  int cycle;
  int axi_cycle;

  task automatic fail(string message);
    $display("BENCH FAIL test=%s cycle=%0d time=%0t: %s", test_name, cycle, $time, message);
    $fatal(1, "BENCH FAIL");
  endtask

  // comparison with the reference model
  function automatic string field_diff(string name, longint unsigned want, longint unsigned got);
    if (want == got)
      return "";
    return $sformatf(" %s expected 0x%0h got 0x%0h;", name, want, got);
  endfunction

  task automatic compare_outputs();
    string diff;
    diff = "";
    diff = {diff, field_diff("req_ready", expected.req_ready, seen.req_ready)};
    diff = {diff, field_diff("upd_ready", expected.upd_ready, seen.upd_ready)};
    diff = {diff, field_diff("pred_valid", expected.pred_valid, seen.pred_valid)};
    diff = {diff, field_diff("pred_id", expected.pred_id, seen.pred_id)};
    diff = {diff, field_diff("pred_wrap", expected.pred_wrap, seen.pred_wrap)};
    diff = {diff, field_diff("pred_dir", expected.pred_dir, seen.pred_dir)};
    diff = {diff, field_diff("pred_taken", expected.pred_taken, seen.pred_taken)};
    diff = {diff, field_diff("pred_slot", expected.pred_slot, seen.pred_slot)};
    diff = {diff, field_diff("pred_count", expected.pred_count, seen.pred_count)};
    diff = {diff, field_diff("pred_provider", expected.pred_provider, seen.pred_provider)};
    diff = {diff, field_diff("axi_awready", expected.axi_awready, seen.axi_awready)};
    diff = {diff, field_diff("axi_wready", expected.axi_wready, seen.axi_wready)};
    diff = {diff, field_diff("axi_bvalid", expected.axi_bvalid, seen.axi_bvalid)};
    diff = {diff, field_diff("axi_bresp", expected.axi_bresp, seen.axi_bresp)};
    diff = {diff, field_diff("axi_arready", expected.axi_arready, seen.axi_arready)};
    diff = {diff, field_diff("axi_rvalid", expected.axi_rvalid, seen.axi_rvalid)};
    diff = {diff, field_diff("axi_rdata", expected.axi_rdata, seen.axi_rdata)};
    diff = {diff, field_diff("axi_rresp", expected.axi_rresp, seen.axi_rresp)};
    if (diff != "")
      fail($sformatf("output differs from the reference model:%s", diff));
  endtask

  // bench state
  bit requests_on;
  bit updates_on;
  int window_limit;
  int update_lag;
  int request_gap_percent;
  bit [5:0] next_id;
  bit next_wrap;
  int pc;
  int serial;
  block_record rob[$];
  block_record in_flight[$];

  longint predictions;
  longint updates_accepted;
  longint redirects_registered;
  int id_presentations[64];
  int latency_max;
  int taken_counts[8][9];
  bit own_checks;
  int core_low_run;
  int core_high_run;
  int core_last_low_run;
  int axi_low_run;
  int axi_high_run;
  int axi_last_low_run;
  int redirect_edge;
  bit pred_enabled;
  int pred_enable_settled;
  bit overrun;
  bit trace_axi;
  int checkpoint_drops_expected;
  block_record drop_review[$];
  int drop_review_cycle[$];

  // per-cycle record of the workload's window
  int window_start;
  int window_end;
  longint window_predictions;

  // AXI engine state, one engine per channel
  axi_transfer write_queue[$];
  axi_transfer read_queue[$];
  axi_transfer write_active;
  axi_transfer read_active;
  axi_transfer write_waiting;
  axi_transfer read_waiting;
  int write_wait_count;
  int read_wait_count;
  int write_response_due;
  int read_response_due;
  bit [31:0] ctrl_value;
  axi_transfer at_release[$];
  bit redirect_at_release;
  bit [5:0] release_redirect_id;
  bit release_redirect_wrap;

  // one clk cycle: edge, model step, comparison, checks, next inputs
  event cycle_done;

  // runs wait on cycle_done rather than calling the work, which Verilator would inline at every call

  always begin
    @(posedge clk);
    sample = drive;
    sample.axi_edge = axi_clk;
    expected = reference.step(sample);
    model_known = reference.known();
    #(period_ns / 4.0);
    cycle++;
    if (sample.axi_edge)
      axi_cycle++;
    if (model_known)
      compare_outputs();
    track_queues();
    track_resets();
    check_readys();
    monitor_predictions();
    accept_request();
    accept_update();
    handle_redirect();
    offer_request();
    offer_update();
    if (sample.axi_edge)
      handle_axi();
    check_axi();
    if (trace_axi && sample.axi_edge)
      $display("axi %0d: aw %b/%b w %b/%b b %b/%b %0d ar %b/%b r %b/%b %0d 0x%08h", cycle,
               sample.axi_awvalid, seen.axi_awready, sample.axi_wvalid, seen.axi_wready, seen.axi_bvalid,
               sample.axi_bready, seen.axi_bresp, sample.axi_arvalid, seen.axi_arready, seen.axi_rvalid,
               sample.axi_rready, seen.axi_rresp, seen.axi_rdata);
    last = seen;
    -> cycle_done;
  end

  task automatic step_cycle();
    @(cycle_done);
  endtask

  task automatic run(int cycles);
    repeat (cycles)
      step_cycle();
  endtask

  // reset bookkeeping
  task automatic track_resets();
    if (!sample.rst_n) begin
      core_low_run++;
      if (core_low_run == 3) begin
        predictions = 0;
        updates_accepted = 0;
        redirects_registered = 0;
      end
      core_high_run = 0;
    end else begin
      if (core_low_run > 0)
        core_last_low_run = core_low_run;
      core_low_run = 0;
      core_high_run++;
    end
    if (sample.axi_edge) begin
      if (!sample.axi_aresetn) begin
        axi_low_run++;
        axi_high_run = 0;
      end else begin
        if (axi_low_run > 0)
          axi_last_low_run = axi_low_run;
        axi_low_run = 0;
        axi_high_run++;
      end
    end
    if (core_low_run >= 3 && axi_low_run >= 3)
      own_checks = 1;
  endtask

  // update queues as the reference model holds them
  // The model matches the design cycle by cycle at the ports, so the runs steer by its queues
  // and merge registers. The design's own queues are seen only through the partition view.
  localparam int QUEUE_DEPTH = bpu_ref_pkg::UQ_DEPTH;
  localparam int NEAR_FULL = bpu_ref_pkg::NEAR_FULL;

  int queue_count[6];
  int queue_largest[6];
  int near_full_cycles[6];
  int allocations[6][2][2];
  int clear_dirty_sets[6][$];
  bit [11:0] clear_dirty_tags[6][$];
  int clear_held_tables[$];
  int clear_held_sets[$];
  bit [11:0] clear_held_tags[$];
  int clear_queue_count[6];
  bit clear_sent;

  function automatic int dirty_registers(int table_number);
    int count;
    count = 0;
    foreach (reference.tables[table_number].queue.regs[i])
      if (reference.tables[table_number].queue.regs[i].valid && reference.tables[table_number].queue.regs[i].dirty)
        count++;
    return count;
  endfunction

  // every queue, operation and merge register of the model empty
  function automatic bit tables_settled();
    for (int n = 0; n < 6; n++) begin
      if (reference.op_valid[n] || reference.tables[n].op_valid || reference.tables[n].queue.count() != 0)
        return 0;
      foreach (reference.tables[n].queue.regs[i])
        if (reference.tables[n].queue.regs[i].valid
            && (reference.tables[n].queue.regs[i].dirty || reference.tables[n].queue.regs[i].pending))
          return 0;
    end
    return 1;
  endfunction

  // a word of a table's SRAM in the model
  function automatic bit [63:0] model_entry(int table_number, bit [8:0] set, bit way);
    return reference.tables[table_number].sram.word[{^set, way}][set[7:0]];
  endfunction

  task automatic track_queues();
    for (int n = 0; n < 6; n++) begin
      queue_count[n] = reference.tables[n].queue.count();
      if (queue_count[n] > queue_largest[n])
        queue_largest[n] = queue_count[n];
      if (queue_count[n] >= NEAR_FULL)
        near_full_cycles[n]++;
      if (reference.op_valid[n] && reference.op[n].alloc)
        allocations[n][reference.op[n].way][^reference.op[n].set]++;
      if (clear_sent) begin
        clear_dirty_sets[n].delete();
        clear_dirty_tags[n].delete();
        if (n == 0) begin
          clear_held_tables.delete();
          clear_held_sets.delete();
          clear_held_tags.delete();
        end
        clear_queue_count[n] = queue_count[n];
        foreach (reference.tables[n].queue.regs[i])
          if (reference.tables[n].queue.regs[i].valid) begin
            clear_held_tables.push_back(n);
            clear_held_sets.push_back(int'(reference.tables[n].queue.regs[i].set));
            clear_held_tags.push_back(reference.tables[n].queue.regs[i].data[11:0]);
            if (reference.tables[n].queue.regs[i].dirty) begin
              clear_dirty_sets[n].push_back(int'(reference.tables[n].queue.regs[i].set));
              clear_dirty_tags[n].push_back(reference.tables[n].queue.regs[i].data[11:0]);
            end
          end
      end
    end
    clear_sent = reference.uq_clear;
  endtask

  task automatic finish_checks();
    string summary;
    summary = "";
    foreach (partition_violations[kind])
      summary = {summary, $sformatf(" %s check failed %0d times, first at %s;", kind, partition_violations[kind],
                                    partition_first_violation[kind])};
    if (summary != "")
      fail({"partition checks:", summary});
  endtask

  // ready rules of the interface
  task automatic check_readys();
    if (!own_checks)
      return;
    if (core_low_run >= 3 && (seen.req_ready || seen.upd_ready || seen.pred_valid))
      fail("req_ready, upd_ready or pred_valid high while the core domain is in reset");
    if (core_low_run == 0 && core_last_low_run >= 3 && core_high_run <= 256 && (seen.req_ready || seen.upd_ready))
      fail($sformatf("req_ready or upd_ready high %0d cycles after core reset, before the table clear can end", core_high_run));
    if (redirect_edge >= 0 && (cycle == redirect_edge || cycle == redirect_edge + 1) && seen.req_ready)
      fail("req_ready high within two cycles of a registered redirect");
    if (redirect_edge >= 0 && cycle == redirect_edge && seen.upd_ready)
      fail("upd_ready high in the cycle after a registered redirect");
    if (axi_low_run >= 3 && (seen.axi_awready || seen.axi_wready || seen.axi_arready || seen.axi_bvalid || seen.axi_rvalid))
      fail("AXI ready or response high while the register interface is in reset");
    if (axi_low_run == 0 && axi_last_low_run >= 3 && axi_high_run <= 2 && (seen.axi_awready || seen.axi_wready || seen.axi_arready))
      fail("AXI ready high in the first cycles after the register interface reset");
  endtask

  // prediction order, latency and field consistency
  function automatic int popcount8(bit [7:0] value);
    int count;
    count = 0;
    for (int s = 0; s < 8; s++)
      count += value[s];
    return count;
  endfunction

  task automatic monitor_predictions();
    block_record head;
    bit [7:0] mask;
    int first;
    int count;
    while (in_flight.size() > 0 && in_flight[0].may_vanish && cycle - in_flight[0].accept_cycle > 6)
      drop_vanished(in_flight.pop_front());
    if (in_flight.size() > 0 && !in_flight[0].may_vanish && cycle - in_flight[0].accept_cycle > 6 && own_checks)
      fail($sformatf("prediction of id %0d accepted at cycle %0d missing", in_flight[0].id, in_flight[0].accept_cycle));
    if (!seen.pred_valid)
      return;
    predictions++;
    if (cycle >= window_start && cycle < window_end)
      window_predictions++;
    id_presentations[seen.pred_id]++;
    if (!own_checks)
      return;
    while (in_flight.size() > 0 && in_flight[0].may_vanish
           && (in_flight[0].id != seen.pred_id || cycle - in_flight[0].accept_cycle != 6))
      drop_vanished(in_flight.pop_front());
    if (in_flight.size() == 0)
      fail($sformatf("pred_valid with id %0d and no request in flight", seen.pred_id));
    head = in_flight.pop_front();
    if (head.id != seen.pred_id || head.wrap != seen.pred_wrap)
      fail($sformatf("prediction id %0d wrap %0d, expected id %0d wrap %0d in acceptance order",
                     seen.pred_id, seen.pred_wrap, head.id, head.wrap));
    if (cycle - head.accept_cycle != 6)
      fail($sformatf("prediction latency %0d cycles, expected 6", cycle - head.accept_cycle));
    if (cycle - head.accept_cycle > latency_max)
      latency_max = cycle - head.accept_cycle;
    head.presented = 1;
    head.present_cycle = cycle;
    head.present_number = id_presentations[seen.pred_id];
    head.predicted = seen.pred_dir;
    head.provider = seen.pred_provider;
    if (seen.pred_taken)
      taken_counts[seen.pred_slot][seen.pred_count]++;

    // fields agree with each other and with the request's mask
    mask = head.mask;
    first = 0;
    for (int s = 7; s >= 0; s--)
      if (seen.pred_dir[s])
        first = s;
    count = seen.pred_taken ? popcount8(mask & ((9'd2 << first) - 1)) : popcount8(mask);
    if ((seen.pred_dir & ~mask) != 0)
      fail($sformatf("pred_dir 0x%02h has a slot outside the mask 0x%02h", seen.pred_dir, mask));
    if (seen.pred_taken != (seen.pred_dir != 0))
      fail("pred_taken disagrees with pred_dir");
    if (seen.pred_slot != 3'(first))
      fail($sformatf("pred_slot %0d is not the first taken slot of 0x%02h", seen.pred_slot, seen.pred_dir));
    if (seen.pred_count != 4'(count))
      fail($sformatf("pred_count %0d, expected %0d for mask 0x%02h dir 0x%02h", seen.pred_count, count, mask, seen.pred_dir));
    for (int s = 0; s < 8; s++)
      if (seen.pred_provider[3 * s +: 3] > 5)
        fail($sformatf("pred_provider of slot %0d is %0d", s, seen.pred_provider[3 * s +: 3]));
    if (!pred_enabled && cycle >= pred_enable_settled && seen.pred_dir != 0)
      fail("a slot predicted taken while PRED_EN is 0");
  endtask

  task automatic drop_vanished(block_record record);
    foreach (rob[i])
      if (rob[i] == record) begin
        rob.delete(i);
        break;
      end
  endtask

  // redirect bookkeeping
  task automatic handle_redirect();
    block_record target;
    int target_position;
    if (drive.rdr_valid) begin
      drive.rdr_valid = 0;
    end
    if (!sample.rdr_valid)
      return;
    if (core_low_run > 0 || core_high_run < 3)
      return;
    redirects_registered++;
    redirect_edge = cycle;
    target_position = -1;
    foreach (rob[i])
      if (rob[i].presented && rob[i].id == sample.rdr_id && rob[i].wrap == sample.rdr_wrap)
        target_position = i;
    // flush what was not yet presented
    if (in_flight.size() > 0)
      pc = in_flight[0].program_index;
    while (in_flight.size() > 0)
      drop_vanished(in_flight.pop_back());
    if (target_position < 0)
      return;
    target = rob[target_position];
    while (rob.size() > target_position + 1)
      void'(rob.pop_back());
    target.resolved = 0;
    target.resolved[sample.rdr_slot] = sample.rdr_dir;
    target.next_index = sample.rdr_dir ? code.blocks[target.program_index].target[sample.rdr_slot]
                                       : code.blocks[target.program_index].fall;
    pc = target.next_index;
  endtask

  task automatic redirect(bit [5:0] id, bit wrap, bit [2:0] slot, bit direction);
    drive.rdr_valid = 1;
    drive.rdr_id = id;
    drive.rdr_wrap = wrap;
    drive.rdr_slot = slot;
    drive.rdr_dir = direction;
    step_cycle();
  endtask

  // request engine
  task automatic accept_request();
    block_record record;
    bit [7:0] resolved;
    int next;
    if (!(sample.req_valid && last.req_ready))
      return;
    record = new();
    record.serial = serial++;
    record.program_index = pc;
    record.address = sample.req_addr;
    record.mask = sample.req_mask;
    record.id = sample.req_id;
    record.wrap = sample.req_wrap;
    record.accept_cycle = cycle;
    record.lag = update_lag;
    record.may_vanish = (core_low_run > 0);
    code.resolve(pc, generator, resolved, next);
    record.resolved = resolved;
    record.next_index = next;
    rob.push_back(record);
    in_flight.push_back(record);
    pc = next;
    next_id++;
    if (next_id == 0)
      next_wrap = !next_wrap;
  endtask

  task automatic offer_request();
    drive.req_valid = 0;
    if (requests_on && rob.size() < window_limit
        && (request_gap_percent == 0 || !generator.chance(request_gap_percent))) begin
      drive.req_valid = 1;
      drive.req_addr = code.blocks[pc].address;
      drive.req_mask = code.blocks[pc].mask;
      drive.req_id = next_id;
      drive.req_wrap = next_wrap;
    end
  endtask

  // update engine with the 64-ID bound checker
  task automatic accept_update();
    block_record head;
    int reuses;
    while (drop_review.size() > 0 && drop_review_cycle[0] <= cycle) begin
      head = drop_review.pop_front();
      void'(drop_review_cycle.pop_front());
      if (id_presentations[head.id] > head.present_number)
        checkpoint_drops_expected++;
    end
    if (!(sample.upd_valid && last.upd_ready))
      return;
    head = rob.pop_front();
    if (head == null || head.id != sample.upd_id)
      fail("update engine lost its place");
    updates_accepted++;
    reuses = id_presentations[head.id] - int'(head.present_number);
    if (reuses >= 2)
      fail($sformatf("update of id %0d (accepted at %0d, lag %0d) taken after its id was given to %0d later blocks: past the 64-prediction bound",
                     head.id, head.accept_cycle, head.lag, reuses));
    drop_review.push_back(head);
    drop_review_cycle.push_back(cycle + 1);
  endtask

  task automatic offer_update();
    block_record head;
    drive.upd_valid = 0;
    while (rob.size() > 0 && rob[0].may_vanish && !rob[0].presented && cycle - rob[0].accept_cycle > 6)
      void'(rob.pop_front());
    if (!updates_on || rob.size() == 0)
      return;
    head = rob[0];
    if (!head.presented || cycle + 1 < head.accept_cycle + head.lag)
      return;
    drive.upd_valid = 1;
    drive.upd_addr = head.address;
    drive.upd_id = head.id;
    drive.upd_wrap = head.wrap;
    drive.upd_dir = head.resolved;
    drive.upd_mask = head.mask;
    drive.upd_provider = head.provider;
  endtask

  // AXI engine: one write and one read channel, changed only after axi_clk edges
  task automatic handle_axi();
    if (!sample.axi_aresetn) begin
      abort_axi();
      return;
    end

    // write channel
    if (write_active != null) begin
      if (sample.axi_awvalid && last.axi_awready && sample.axi_wvalid && last.axi_wready) begin
        drive.axi_awvalid = 0;
        drive.axi_wvalid = 0;
        if (write_active.address == REG_CTRL)
          note_ctrl(write_active.data);
        write_waiting = write_active;
        write_active = null;
        write_wait_count = write_waiting.response_delay;
        write_response_due = axi_cycle;
      end else if (write_active.write_data_delay > 0) begin
        write_active.write_data_delay--;
        if (write_active.write_data_delay == 0)
          drive.axi_wvalid = 1;
      end else if (write_active.write_data_delay < 0) begin
        write_active.write_data_delay++;
        if (write_active.write_data_delay == 0)
          drive.axi_awvalid = 1;
      end
    end
    if (write_waiting != null) begin
      if (sample.axi_bready && last.axi_bvalid) begin
        write_waiting.response = last.axi_bresp;
        write_waiting.done = 1;
        if (write_waiting.expect_response >= 0 && last.axi_bresp != 2'(write_waiting.expect_response))
          fail($sformatf("write of 0x%02h answered %0d, expected %0d", write_waiting.address, last.axi_bresp,
                         write_waiting.expect_response));
        write_waiting = null;
      end else if (write_wait_count > 0) begin
        write_wait_count--;
      end
    end
    drive.axi_bready = (write_waiting != null && write_wait_count == 0);

    // read channel
    if (read_active != null && sample.axi_arvalid && last.axi_arready) begin
      drive.axi_arvalid = 0;
      read_active.address_cycle = cycle;
      read_waiting = read_active;
      read_active = null;
      read_wait_count = read_waiting.response_delay;
      read_response_due = axi_cycle;
    end
    if (read_waiting != null) begin
      if (sample.axi_rready && last.axi_rvalid) begin
        read_waiting.response = last.axi_rresp;
        read_waiting.read_data = last.axi_rdata;
        read_waiting.done = 1;
        if (read_waiting.expect_response >= 0 && last.axi_rresp != 2'(read_waiting.expect_response))
          fail($sformatf("read of 0x%02h answered %0d, expected %0d", read_waiting.address, last.axi_rresp,
                         read_waiting.expect_response));
        if (read_waiting.check_read && last.axi_rdata != read_waiting.expect_read)
          fail($sformatf("read of 0x%02h gave 0x%08h, expected 0x%08h", read_waiting.address, last.axi_rdata,
                         read_waiting.expect_read));
        read_waiting = null;
      end else if (read_wait_count > 0) begin
        read_wait_count--;
      end
    end
    drive.axi_rready = (read_waiting != null && read_wait_count == 0);
    start_axi_transfers();
  endtask

  task automatic start_axi_transfers();
    if (write_active == null && write_queue.size() > 0 && (write_waiting == null || write_queue[0].overlap)) begin
      write_active = write_queue.pop_front();
      drive.axi_awaddr = write_active.address;
      drive.axi_wdata = write_active.data;
      drive.axi_awvalid = (write_active.write_data_delay >= 0);
      drive.axi_wvalid = (write_active.write_data_delay <= 0);
      axi_awprot = 3'(generator.below(8));
      axi_wstrb = 4'(generator.below(16));
    end
    if (read_active == null && read_queue.size() > 0 && (read_waiting == null || read_queue[0].overlap)) begin
      read_active = read_queue.pop_front();
      drive.axi_araddr = read_active.address;
      drive.axi_arvalid = 1;
      axi_arprot = 3'(generator.below(8));
    end
  endtask

  task automatic abort_axi();
    foreach (write_queue[i])
      write_queue[i].aborted = 1;
    foreach (read_queue[i])
      read_queue[i].aborted = 1;
    if (write_active != null)
      write_active.aborted = 1;
    if (read_active != null)
      read_active.aborted = 1;
    if (write_waiting != null)
      write_waiting.aborted = 1;
    if (read_waiting != null)
      read_waiting.aborted = 1;
    write_queue.delete();
    read_queue.delete();
    write_active = null;
    read_active = null;
    write_waiting = null;
    read_waiting = null;
    drive.axi_awvalid = 0;
    drive.axi_wvalid = 0;
    drive.axi_arvalid = 0;
    drive.axi_bready = 0;
    drive.axi_rready = 0;
    write_response_due = -1;
    read_response_due = -1;
    ctrl_value = 32'h3;
    note_ctrl(ctrl_value);
  endtask

  // AXI rules that need no model
  task automatic check_axi();
    if (!own_checks || axi_low_run > 0 || axi_high_run < 3)
      return;
    if (seen.axi_awready != seen.axi_wready)
      fail("axi_awready and axi_wready differ");
    if (seen.axi_awready && (seen.axi_bvalid || seen.axi_rvalid || seen.axi_arready))
      fail("a write accepted while another transfer is held");
    if (seen.axi_arready && (seen.axi_bvalid || seen.axi_rvalid))
      fail("a read accepted while a response is waiting");
    if (sample.axi_edge && write_response_due == axi_cycle) begin
      write_response_due = -1;
      if (!seen.axi_bvalid)
        fail("no write response in the axi_clk cycle after the write was taken");
    end
    if (sample.axi_edge && read_response_due == axi_cycle) begin
      read_response_due = -1;
      if (!seen.axi_rvalid)
        fail("no read response in the axi_clk cycle after the address was taken");
    end
  endtask

  function automatic void note_ctrl(bit [31:0] value);
    ctrl_value = value & 32'h3;
    if (pred_enabled != value[0])
      pred_enable_settled = cycle + 8;
    pred_enabled = value[0];
  endfunction

  // register access helpers
  function automatic axi_transfer make_transfer(bit write, bit [7:0] address, bit [31:0] data, int expect_response);
    axi_transfer transfer;
    transfer = new();
    transfer.write = write;
    transfer.address = address;
    transfer.data = data;
    transfer.expect_response = expect_response;
    transfer.write_data_delay = 0;
    transfer.response_delay = 0;
    return transfer;
  endfunction

  task automatic wait_transfer(axi_transfer transfer);
    int limit;
    limit = 200;
    while (!transfer.done && !transfer.aborted) begin
      step_cycle();
      limit--;
      if (limit == 0)
        fail($sformatf("register transfer at 0x%02h did not complete", transfer.address));
    end
  endtask

  task automatic axi_write(bit [7:0] address, bit [31:0] data, int expect_response = AXI_OKAY);
    axi_transfer transfer;
    transfer = make_transfer(1, address, data, expect_response);
    write_queue.push_back(transfer);
    wait_transfer(transfer);
  endtask

  task automatic axi_read(bit [7:0] address, output bit [31:0] data, input int expect_response = AXI_OKAY);
    axi_transfer transfer;
    transfer = make_transfer(0, address, 0, expect_response);
    read_queue.push_back(transfer);
    wait_transfer(transfer);
    data = transfer.read_data;
  endtask

  task automatic axi_expect(bit [7:0] address, bit [31:0] value, int expect_response = AXI_OKAY);
    axi_transfer transfer;
    transfer = make_transfer(0, address, 0, expect_response);
    transfer.check_read = 1;
    transfer.expect_read = value;
    read_queue.push_back(transfer);
    wait_transfer(transfer);
  endtask

  // resets
  task automatic hold_reset(bit core, bit axi, int cycles);
    if (core) begin
      drive.rst_n = 0;
      foreach (in_flight[i])
        in_flight[i].may_vanish = 1;
      foreach (rob[i])
        rob[i].may_vanish = 1;
    end
    if (axi)
      drive.axi_aresetn = 0;
    run(cycles);
    drive.rst_n = 1;
    drive.axi_aresetn = 1;

    // accesses in the first cycle after the reset
    foreach (at_release[i])
      if (at_release[i].write)
        write_queue.push_back(at_release[i]);
      else
        read_queue.push_back(at_release[i]);
    at_release.delete();
    if (sample.axi_edge)
      start_axi_transfers();
    if (redirect_at_release) begin
      drive.rdr_valid = 1;
      drive.rdr_id = release_redirect_id;
      drive.rdr_wrap = release_redirect_wrap;
      drive.rdr_slot = 3'(generator.below(8));
      drive.rdr_dir = generator.chance(50);
      redirect_at_release = 0;
    end
  endtask

  task automatic wait_request_ready(int limit = 2000);
    while (!seen.req_ready) begin
      step_cycle();
      limit--;
      if (limit == 0)
        fail("req_ready did not rise");
    end
  endtask

  // let updates finish with no new requests
  task automatic drain();
    int limit;
    requests_on = 0;
    limit = 3000;
    while (rob.size() > 0 || in_flight.size() > 0 || drive.upd_valid) begin
      step_cycle();
      limit--;
      if (limit == 0)
        fail("updates did not drain");
    end
    run(40);
  endtask

  // the GHR snapshot against the model's history
  task automatic check_history();
    bit [31:0] word;
    bit [127:0] history;
    axi_write(REG_CTRL, ctrl_value | 32'h8);
    run(4);
    for (int w = 0; w < 4; w++) begin
      axi_read(REG_GHR0 + 8'(4 * w), word);
      history[32 * w +: 32] = word;
    end
    if (history != reference.ghr())
      fail($sformatf("GHR snapshot 0x%032h, model history 0x%032h", history, reference.ghr()));
    $display("history after %0d predictions: 0x%032h", predictions, history);
  endtask

  task automatic read_counter(string name, bit [7:0] address, output bit [31:0] value);
    axi_read(address, value);
    $display("FIGURE %s %0d", name, value);
  endtask

  // measured window of one block per cycle
  task automatic measure(string figure, int warmup, int length, output real rate, input bit require_full_rate = 1);
    run(warmup);
    window_start = cycle + 1;
    window_end = cycle + 1 + length;
    window_predictions = 0;
    run(length);
    rate = real'(window_predictions) / real'(length);
    $display("FIGURE %s %0.3f", figure, rate);
    if (require_full_rate && window_predictions != length)
      fail($sformatf("%s: %0d predictions in %0d cycles", figure, window_predictions, length));
  endtask

  task automatic new_program();
    code = new();
    pc = 0;
  endtask

  task automatic start_bench();
    drive = '{default: 0};
    drive.rst_n = 0;
    drive.axi_aresetn = 0;
    scan_en = 0;
    scan_in = 0;
    axi_awprot = 0;
    axi_arprot = 0;
    axi_wstrb = 4'hF;
    last = '{default: 0};
    cycle = 0;
    axi_cycle = 0;
    serial = 0;
    next_id = 0;
    next_wrap = 0;
    requests_on = 0;
    updates_on = 1;
    window_limit = 64;
    update_lag = 40;
    request_gap_percent = 0;
    predictions = 0;
    updates_accepted = 0;
    redirects_registered = 0;
    latency_max = 0;
    own_checks = 0;
    core_low_run = 0;
    core_high_run = 0;
    core_last_low_run = 0;
    axi_low_run = 0;
    axi_high_run = 0;
    axi_last_low_run = 0;
    redirect_edge = -10;
    pred_enabled = 1;
    pred_enable_settled = 0;
    ctrl_value = 32'h3;
    checkpoint_drops_expected = 0;
    redirect_at_release = 0;
    write_active = null;
    read_active = null;
    write_waiting = null;
    read_waiting = null;
    write_response_due = -1;
    read_response_due = -1;
    window_start = -1;
    window_end = -1;
    foreach (id_presentations[i])
      id_presentations[i] = 0;
    for (int n = 0; n < 6; n++) begin
      queue_count[n] = 0;
      queue_largest[n] = 0;
      near_full_cycles[n] = 0;
      foreach (allocations[n][w, p])
        allocations[n][w][p] = 0;
    end
    clear_sent = 0;
    reference = new();
    generator = new(seed);
    new_program();
    void'(code.add(42'h100, 8'h00, 0));
  endtask

  `include "bpu_tb_tests.sv"

  initial begin
    test_name = "workload";
    seed = 1;
    overrun = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    overrun = $test$plusargs("overrun");
    trace_axi = $test$plusargs("trace_axi");
    start_bench();
    hold_reset(1, 1, 12);
    case (test_name)
      "workload":    test_workload();
      "loops":       test_loops();
      "redirect":    test_redirect();
      "reuse":       test_reuse();
      "parity":      test_parity();
      "axi":         test_axi();
      "reset_core":  test_reset_core();
      "reset_axi":   test_reset_axi();
      "reset_both":  test_reset_both();
      "review":      test_review();
      "tagged":      test_tagged();
      "review2":     test_review2();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    if (latency_max == 0)
      fail("no prediction was seen");
    finish_checks();
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("predictions %0d, updates %0d, redirects %0d, cycles %0d", predictions, updates_accepted,
             redirects_registered, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
