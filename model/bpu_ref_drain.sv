module bpu_ref_drain;
  import bpu_ref_pkg::*;

  typedef struct {
    bit [41:0] addr;
    bit [5:0] id;
    bit wrap;
    bit [23:0] provider;
    bit [7:0] dir;
    int cycle;
  } retire_t;

  bpu_ref model;
  bpu_in_t in;
  bpu_out_t out;
  int cycle;
  int lag;

  task automatic tick();
    in.axi_edge = (cycle % 2) == 0;
    cycle++;
    out = model.step(in);
  endtask

  // consecutive blocks from 0x1000
  function automatic void consecutive(int length, ref bit [41:0] loop [$]);
    loop.delete();
    for (int k = 0; k < length; k++)
      loop.push_back(42'h1000 + 42'(k));
  endfunction

  // blocks from 0x1000 up whose table 0 sets all fall in bank pair 0
  function automatic void one_pair(int length, ref bit [41:0] loop [$]);
    bit [9:0] entry;
    loop.delete();
    for (int k = 0; loop.size() < length; k++) begin
      entry = base_entry(42'h1000 + 42'(k));
      if (^entry[8:0] == 1'b0)
        loop.push_back(42'h1000 + 42'(k));
    end
  endfunction

  // Random blocks resolve at random, and the blocks of a loop resolve as their mask.
  // At most 48 blocks wait for their update, which keeps every update within the ID window.
  task automatic run_case(string name, bit random, bit [41:0] loop [$], bit [7:0] mask, int cycles);
    retire_t waiting [$];
    bit [41:0] addr_of [int];
    int accepted = 0;
    int predictions = 0;
    int largest = 0;
    int held = 0;
    int refused = 0;
    int waits [8];
    int near_full_waits [8];
    bit [41:0] addr;

    model = new();
    in = '{default: 0};
    cycle = 0;
    repeat (10)
      tick();
    in.rst_n = 1;
    in.axi_aresetn = 1;
    while (!out.req_ready)
      tick();

    repeat (cycles) begin
      bit request_taken;
      bit update_taken;

      addr = random ? 42'({$urandom(), $urandom()}) : loop[accepted % loop.size()];
      in.req_valid = waiting.size() < 48;
      in.req_addr = addr;
      in.req_id = 6'(accepted);
      in.req_wrap = 1'(accepted / 64);
      in.req_mask = mask;
      in.upd_valid = waiting.size() > 0 && waiting[0].cycle + lag <= cycle;
      if (waiting.size() > 0) begin
        in.upd_addr = waiting[0].addr;
        in.upd_id = waiting[0].id;
        in.upd_wrap = waiting[0].wrap;
        in.upd_mask = mask;
        in.upd_provider = waiting[0].provider;
        in.upd_dir = waiting[0].dir;
      end
      request_taken = in.req_valid && out.req_ready;
      update_taken = in.upd_valid && out.upd_ready;
      held += !in.req_valid;
      refused += in.upd_valid && !out.upd_ready;
      tick();

      if (request_taken) begin
        addr_of[accepted % 128] = addr;
        accepted++;
      end
      if (update_taken)
        void'(waiting.pop_front());
      if (out.pred_valid) begin
        retire_t block;
        block.addr = addr_of[int'({out.pred_wrap, out.pred_id})];
        block.id = out.pred_id;
        block.wrap = out.pred_wrap;
        block.provider = out.pred_provider;
        block.dir = random ? 8'($urandom()) : mask;
        block.cycle = cycle;
        waiting.push_back(block);
        predictions++;
      end
      for (int j = 0; j < TABLES; j++)
        largest = (model.tables[j].queue.count() > largest) ? model.tables[j].queue.count() : largest;
    end

    for (int r = 0; r < 8; r++) begin
      waits[r] = 0;
      near_full_waits[r] = 0;
      for (int j = 0; j < TABLES; j++) begin
        waits[r] += model.tables[j].queue.rule_cycles[r];
        near_full_waits[r] += model.tables[j].queue.near_full_rule_cycles[r];
      end
    end

    $display("%-16s depth %0d lag %3d  blocks/cycle %.3f  queue-full %4d  displaced/cycle %.3f  largest %0d  dropped %0d",
             name, UQ_DEPTH, lag, real'(predictions) / cycles, model.counter(QFULL_CYCLES),
             real'(model.counter(DISPLACED)) / cycles, largest, model.counter(UPD_DROP));
    $display("%-16s   rule 2 %0d (near full %0d), waits rule 3 %0d (near full %0d), rule 7 %0d, requests held %0d, updates refused %0d, allocations dropped %0d",
             name, waits[2], near_full_waits[2], waits[3], near_full_waits[3], waits[7], held, refused,
             model.dropped_allocations);
  endtask

  initial begin
    bit [41:0] loop [$];
    lag = 16;
    void'($value$plusargs("lag=%d", lag));
    run_case("random 01", 1, loop, 8'h01, 20000);
    run_case("random ff", 1, loop, 8'hff, 20000);
    consecutive(1, loop);
    run_case("loop 1 01", 0, loop, 8'h01, 20000);
    run_case("loop 1 ff", 0, loop, 8'hff, 20000);
    consecutive(2, loop);
    run_case("loop 2 01", 0, loop, 8'h01, 20000);
    run_case("loop 2 ff", 0, loop, 8'hff, 20000);
    consecutive(128, loop);
    run_case("loop 128 01", 0, loop, 8'h01, 20000);
    run_case("loop 128 ff", 0, loop, 8'hff, 20000);
    consecutive(512, loop);
    run_case("loop 512 01", 0, loop, 8'h01, 20000);
    run_case("loop 512 ff", 0, loop, 8'hff, 20000);
    one_pair(48, loop);
    run_case("loop 48 pair 01", 0, loop, 8'h01, 20000);
    run_case("loop 48 pair ff", 0, loop, 8'hff, 20000);
    $finish;
  end
endmodule
