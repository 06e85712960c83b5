module bpu_tb_table_checks
  import bpu_pkg::*;
  import bpu_tb_pkg::*;
(
  input logic                                clk,
  input logic                                rst_n,
  input logic                                untagged,
  input logic                                lk_valid,
  input logic [SET_W-1:0]                    lk_set,
  input logic [SLOTS-1:0]                    res_hit,
  input logic                                res_ready,
  input logic                                uq_valid,
  input logic                                uq_alloc,
  input logic                                uq_way,
  input logic [SET_W-1:0]                    uq_set,
  input logic [TAG_W-1:0]                    uq_tag,
  input logic                                uq_clear,
  input logic                                uq_credit,
  input logic [MERGE_REGS-1:0]               merge_valid,
  input logic [MERGE_REGS-1:0]               merge_dirty,
  input logic [MERGE_REGS-1:0]               merge_pending,
  input logic [MERGE_REGS-1:0][SET_W-1:0]    merge_set,
  input logic [UQ_DEPTH:0]                   tail,
  input logic [BANKS-1:0]                    bank_enable,
  input logic [BANKS-1:0]                    bank_write,
  input logic [BANKS-1:0][BANK_ADDR_W-1:0]   bank_address,
  input logic [WORD_W-1:0]                   memory0 [256],
  input logic [WORD_W-1:0]                   memory1 [256],
  input logic [WORD_W-1:0]                   memory2 [256],
  input logic [WORD_W-1:0]                   memory3 [256]
);

  localparam int NEAR_FULL = UQ_NEAR_FULL;

  typedef struct {
    bit rst_n;
    bit uq_valid;
    bit uq_clear;
    bit uq_credit;
    bit res_ready;
    bit [7:0] merge_valid;
    bit [7:0] merge_dirty;
    bit [7:0] merge_pending;
    bit [3:0] bank_write;
    bit [3:0][7:0] bank_address;
  } sample_t;

  int number;
  int cycle;
  real period_ns;
  sample_t now;
  sample_t previous;
  bit reset_older;
  bit op_registered;
  bit received_full;
  int count;
  int count_last;
  bit [1:0] clear_history;

  // The instance name gives the table, since every partition gets the same bind.
  initial begin
    string path;
    number = -1;
    path = $sformatf("%m");
    for (int i = 0; i + 7 < path.len(); i++)
      if (path.substr(i, i + 6) == "u_table")
        number = path.getc(i + 7) - "0";
    if (number < 0 || number > 5)
      $fatal(1, "BENCH FAIL: partition checker at %s has no table number", path);
    period_ns = 1.041667;
    void'($value$plusargs("period_ns=%f", period_ns));
    partition_view = 1;
    cycle = 0;
    count = 0;
    reset_older = 0;
    op_registered = 0;
    received_full = 0;
    clear_history = 0;
  end

  function automatic bit [63:0] stored(int bank, bit [7:0] address);
    case (bank)
      0: return memory0[address];
      1: return memory1[address];
      2: return memory2[address];
      default: return memory3[address];
    endcase
  endfunction

  // one sample per cycle, an eighth of a period after the edge, ahead of the testbench
  always begin
    @(posedge clk);
    #(period_ns / 8.0);
    cycle++;
    previous = now;
    now.rst_n = rst_n;
    now.uq_valid = uq_valid;
    now.uq_clear = uq_clear;
    now.uq_credit = uq_credit;
    now.res_ready = res_ready;
    now.merge_valid = merge_valid;
    now.merge_dirty = merge_dirty;
    now.merge_pending = merge_pending;
    now.bank_write = bank_enable & bank_write;
    now.bank_address = bank_address;
    publish();
    check_queue();
    check_head();
    check_tags();
    note_clear();
  end

  task automatic publish();
    if (cycle == 1)
      for (int b = 0; b < 4; b++)
        for (int address = 0; address < 256; address++)
          partition_word[number][b][address] = stored(b, 8'(address));
    for (int b = 0; b < 4; b++)
      if (previous.bank_write[b])
        partition_word[number][b][previous.bank_address[b]] = stored(b, previous.bank_address[b]);
    partition[number].lk_valid = lk_valid;
    partition[number].lk_set = lk_set;
    partition[number].res_hit = res_hit;
    partition[number].uq_valid = uq_valid;
    partition[number].uq_alloc = uq_alloc;
    partition[number].uq_set = uq_set;
    partition[number].uq_tag = uq_tag;
    if (uq_valid && uq_alloc)
      partition_allocations[number][uq_way][^uq_set]++;
  endtask

  // Occupancy is counted from the partition's ports: an operation on uq_valid is registered at
  // the next edge and written into the queue at the one after, and uq_credit follows each
  // departure by one edge. The count is held against the queue's own tail.
  task automatic check_queue();
    bit in_reset;
    int by_tail;
    in_reset = !reset_older;
    count_last = count;
    if (in_reset)
      count = 0;
    else
      count = count + int'(op_registered) - int'(now.uq_credit);
    op_registered = !in_reset && previous.uq_valid;
    reset_older = previous.rst_n;
    if (count > partition_queue_largest[number])
      partition_queue_largest[number] = count;
    if (count < 0 || count > UQ_DEPTH)
      partition_violation("queue", cycle, $sformatf("table %0d queue holds %0d operations, outside 0 to %0d", number,
                                                    count, UQ_DEPTH));

    // A full queue may take an operation only in the cycle in which its head leaves, which
    // shows on uq_credit one edge later.
    if (!in_reset && received_full && !now.uq_credit)
      partition_violation("overflow", cycle - 1, $sformatf("table %0d received an operation while holding %0d, and the head stayed",
                                                           number, UQ_DEPTH));
    received_full = op_registered && count >= UQ_DEPTH;

    by_tail = -1;
    if ($countones(tail) == 1)
      for (int i = 0; i <= UQ_DEPTH; i++)
        if (tail[i])
          by_tail = i;
    if (count != by_tail)
      partition_violation("count", cycle, $sformatf("table %0d queue holds %0d operations by its ports and %0d by its tail",
                                                    number, count, by_tail));
  endtask

  // Near full in the last cycle, the head waits only when no merge register is free. A
  // registered uq_clear holds the head for one cycle previous res_ready falls, so that cycle is
  // skipped.
  task automatic check_head();
    bit quiet;
    bit [7:0] free;
    clear_history = {clear_history[0], previous.uq_clear};
    quiet = !reset_older || !previous.res_ready || clear_history != 0;
    free = ~previous.merge_valid | (~previous.merge_dirty & ~previous.merge_pending);
    if (!quiet && count_last >= NEAR_FULL && !now.uq_credit && free != 0)
      partition_violation("head", cycle - 1, $sformatf("table %0d head waited with %0d queued and merge registers 0x%02h free",
                                                       number, count_last, free));
  endtask

  // a write of a tagged table never leaves one tag in both ways of a set
  task automatic check_tags();
    if (untagged)
      return;
    for (int b = 0; b < 4; b++)
      if (previous.bank_write[b]) begin
        bit [7:0] address;
        bit [8:0] set;
        bit [63:0] way0;
        bit [63:0] way1;
        address = previous.bank_address[b];
        set = {b[1] ^ (^address), address};
        way0 = stored({b[1], 1'b0}, address);
        way1 = stored({b[1], 1'b1}, address);
        if (entry_parity_good(way0) && entry_parity_good(way1) && entry_any_valid(way0) && entry_any_valid(way1)
            && way0[11:0] == way1[11:0])
          partition_violation("tag", cycle, $sformatf("table %0d set 0x%03h holds tag 0x%03h in both ways after a write of bank %0d",
                                                      number, set, way0[11:0], b));
      end
  endtask

  // merge registers left dirty when a clear reaches the partition
  task automatic note_clear();
    if (!previous.uq_clear)
      return;
    partition_clear_dirty[number].delete();
    for (int i = 0; i < 8; i++)
      if (now.merge_valid[i] && now.merge_dirty[i])
        partition_clear_dirty[number].push_back(int'(merge_set[i]));
  endtask

endmodule

bind bpu_table bpu_tb_table_checks u_bench_checks (
  .clk           (clk),
  .rst_n         (rst_n),
  .untagged      (cfg_untagged),
  .lk_valid      (lk_valid),
  .lk_set        (lk_set),
  .res_hit       (res_hit),
  .res_ready     (res_ready),
  .uq_valid      (uq_valid),
  .uq_alloc      (uq_alloc),
  .uq_way        (uq_way),
  .uq_set        (uq_set),
  .uq_tag        (uq_tag),
  .uq_clear      (uq_clear),
  .uq_credit     (uq_credit),
  .merge_valid   (merge_valid),
  .merge_dirty   (merge_dirty),
  .merge_pending (merge_pending),
  .merge_set     (merge_set),
  .tail          (u_queue.tail),
  .bank_enable   (bank_enable),
  .bank_write    (bank_write),
  .bank_address  (bank_address),
  .memory0       (g_bank[0].u_bank.u_ram.memory),
  .memory1       (g_bank[1].u_bank.u_ram.memory),
  .memory2       (g_bank[2].u_bank.u_ram.memory),
  .memory3       (g_bank[3].u_bank.u_ram.memory)
);
