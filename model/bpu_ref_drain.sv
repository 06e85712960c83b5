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

  // A loop of `loop` consecutive blocks resolves as its mask, random blocks resolve at random.
  // At most 48 blocks wait for their update, which keeps every update within the ID window.
  task automatic run_case(string name, bit random, int loop, bit [7:0] mask, int cycles);
    retire_t waiting [$];
    bit [41:0] addr_of [int];
    int accepted = 0;
    int predictions = 0;
    int largest = 0;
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

      addr = random ? 42'({$urandom(), $urandom()}) : 42'h1000 + 42'(accepted % loop);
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

    $display("%-14s depth %0d lag %3d  blocks/cycle %.3f  queue-full %4d  displaced/cycle %.3f  largest %0d  dropped %0d",
             name, UQ_DEPTH, lag, real'(predictions) / cycles, model.counter(QFULL_CYCLES),
             real'(model.counter(DISPLACED)) / cycles, largest, model.counter(UPD_DROP));
  endtask

  initial begin
    lag = 16;
    void'($value$plusargs("lag=%d", lag));
    run_case("random 01", 1, 0, 8'h01, 20000);
    run_case("random ff", 1, 0, 8'hff, 20000);
    run_case("loop 1 01", 0, 1, 8'h01, 20000);
    run_case("loop 1 ff", 0, 1, 8'hff, 20000);
    run_case("loop 2 01", 0, 2, 8'h01, 20000);
    run_case("loop 2 ff", 0, 2, 8'hff, 20000);
    run_case("loop 128 01", 0, 128, 8'h01, 20000);
    run_case("loop 128 ff", 0, 128, 8'hff, 20000);
    run_case("loop 512 01", 0, 512, 8'h01, 20000);
    run_case("loop 512 ff", 0, 512, 8'hff, 20000);
    $finish;
  end
endmodule
