`ifndef BPU_UQ_DEPTH
`define BPU_UQ_DEPTH 40
`endif

package bpu_ref_pkg;

  localparam int UQ_DEPTH = `BPU_UQ_DEPTH;
  localparam int TABLES = 6;
  localparam int MERGE_REGS = 8;
  localparam int NEAR_FULL = UQ_DEPTH - 14;
  localparam int UQ_CREDITS = UQ_DEPTH + 4;

  localparam int PRED_COUNT = 0;
  localparam int UPD_COUNT = 1;
  localparam int UPD_DROP = 2;
  localparam int RDR_COUNT = 3;
  localparam int RDR_DROP = 4;
  localparam int QFULL_CYCLES = 5;
  localparam int DISPLACED = 6;
  localparam int COUNTERS = 7;

  // checkpoint word layout
  localparam int CP_FOLDS = 128;
  localparam int CP_WAYS = 233;
  localparam int CP_MASK = 238;
  localparam int CP_DIR = 246;
  localparam int CP_WRAP = 254;

  // register addresses
  localparam bit [7:0] ADDR_CTRL = 8'h00;
  localparam bit [7:0] ADDR_STATUS = 8'h04;
  localparam bit [7:0] ADDR_PINJ = 8'h08;
  localparam bit [7:0] ADDR_PERR0 = 8'h10;
  localparam bit [7:0] ADDR_COUNTER0 = 8'h30;
  localparam bit [7:0] ADDR_GHR0 = 8'h50;

  localparam bit [1:0] RESP_OKAY = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  typedef struct {
    bit rst_n;
    bit axi_aresetn;
    bit axi_edge;
    bit req_valid;
    bit [41:0] req_addr;
    bit [5:0] req_id;
    bit req_wrap;
    bit [7:0] req_mask;
    bit upd_valid;
    bit [41:0] upd_addr;
    bit [5:0] upd_id;
    bit upd_wrap;
    bit [7:0] upd_dir;
    bit [7:0] upd_mask;
    bit [23:0] upd_provider;
    bit rdr_valid;
    bit [5:0] rdr_id;
    bit rdr_wrap;
    bit [2:0] rdr_slot;
    bit rdr_dir;
    bit axi_awvalid;
    bit [7:0] axi_awaddr;
    bit axi_wvalid;
    bit [31:0] axi_wdata;
    bit axi_bready;
    bit axi_arvalid;
    bit [7:0] axi_araddr;
    bit axi_rready;
  } bpu_in_t;

  typedef struct {
    bit req_ready;
    bit upd_ready;
    bit pred_valid;
    bit [5:0] pred_id;
    bit pred_wrap;
    bit [7:0] pred_dir;
    bit pred_taken;
    bit [2:0] pred_slot;
    bit [3:0] pred_count;
    bit [23:0] pred_provider;
    bit axi_awready;
    bit axi_wready;
    bit axi_bvalid;
    bit [1:0] axi_bresp;
    bit axi_arready;
    bit axi_rvalid;
    bit [31:0] axi_rdata;
    bit [1:0] axi_rresp;
  } bpu_out_t;

  typedef struct {
    bit [8:0] set;
    bit way;
    bit [11:0] tag;
    bit [7:0] train;
    bit [7:0] dir;
    bit alloc;
    bit [2:0] alloc_slot;
  } table_op_t;

  typedef struct {
    bit rst_n;
    bit lk_valid;
    bit [8:0] lk_set;
    bit [11:0] lk_tag;
    bit uq_valid;
    table_op_t op;
    bit uq_clear;
    bit uq_perr_inject;
  } table_in_t;

  typedef struct {
    bit [7:0] res_hit;
    bit [23:0] res_ctr;
    bit res_way;
    bit res_perr;
    bit res_displaced;
    bit res_ready;
    bit uq_credit;
    bit uq_perr;
  } table_out_t;

  typedef struct {
    bit valid;
    bit [8:0] set;
    bit [11:0] tag;
  } lookup_t;

  typedef struct {
    bit unread;
    bit displaced;
    bit [1:0][63:0] word;
  } lookup_read_t;

  typedef struct {
    bit valid;
    bit [8:0] set;
    bit way;
    bit [63:0] data;
    bit dirty;
    bit pending;
  } merge_reg_t;

  typedef struct {
    bit valid;
    int index;
    table_op_t op;
    bit [63:0] word;
  } fill_stage_t;

  typedef struct {
    lookup_read_t read;
    bit credit;
    bit perr;
    bit wrote;
  } queue_cycle_t;

  typedef struct {
    bit valid;
    bit [41:0] addr;
    bit [5:0] id;
    bit wrap;
    bit [7:0] mask;
    bit [TABLES-1:0][8:0] set;
    bit [TABLES-1:0][11:0] tag;
    bit [104:0] folds;
    bit [7:0][3:0] prefix;
    bit [7:0] dir;
    bit [23:0] provider;
    bit [4:0] ways;
    bit [4:0] displaced;
  } pred_stage_t;

  typedef struct {
    bit valid;
    bit [41:0] addr;
    bit [5:0] id;
    bit wrap;
    bit [7:0] dir;
    bit [7:0] mask;
    bit [23:0] provider;
    bit [255:0] checkpoint;
    bit [4:0] displaced;
    bit stored_valid;
    bit collision;
    bit drop;
  } update_stage_t;

  typedef struct {
    bit valid;
    bit [5:0] id;
    bit wrap;
    bit [2:0] slot;
    bit dir;
    bit [255:0] checkpoint;
    bit stored_valid;
  } redirect_stage_t;

  typedef struct {
    bit in_reset;
    bit clear_busy;
    bit recovery;
    bit [127:0] ghr;
    bit [COUNTERS-1:0][31:0] counters;
    bit [TABLES-1:0][31:0] perr;
    bit pinj_sent;
  } core_view_t;

  // what a register write asks of the core domain
  typedef struct {
    bit [COUNTERS-1:0] counter_write;
    bit clear;
    bit snap;
  } axi_command_t;

  // entry fields
  function automatic bit entry_slot_valid(bit [63:0] entry, int slot);
    return entry[17 + 6 * slot];
  endfunction

  function automatic bit [2:0] entry_counter(bit [63:0] entry, int slot);
    return entry[12 + 6 * slot +: 3];
  endfunction

  function automatic bit [1:0] entry_useful(bit [63:0] entry, int slot);
    return entry[15 + 6 * slot +: 2];
  endfunction

  function automatic bit entry_has_useful(bit [63:0] entry);
    bit found = 0;
    for (int s = 0; s < 8; s++)
      if (entry_slot_valid(entry, s) && entry_useful(entry, s) != 0)
        found = 1;
    return found;
  endfunction

  function automatic bit [63:0] entry_data(bit [63:0] word);
    return {4'b0, word[59:0]};
  endfunction

  function automatic bit [63:0] entry_encode(bit [63:0] entry, bit invert);
    bit [63:0] word = entry_data(entry);
    word[60] = (^entry[29:0]) ^ invert;
    word[61] = (^entry[59:30]) ^ invert;
    return word;
  endfunction

  function automatic bit entry_parity_good(bit [63:0] word);
    return word[60] == (^word[29:0]) && word[61] == (^word[59:30]);
  endfunction

  // train, then allocate
  function automatic bit [63:0] entry_apply(bit [63:0] entry, table_op_t op, bit untagged);
    bit [63:0] result = entry_data(entry);
    bit tag_equal = result[11:0] == op.tag;
    int a = int'(op.alloc_slot);
    bit [2:0] start = op.dir[a] ? 3'd4 : 3'd3;

    for (int s = 0; s < 8; s++) begin
      bit [2:0] counter;
      bit [1:0] useful;
      if (op.train[s] && (untagged || (tag_equal && entry_slot_valid(result, s)))) begin
        counter = entry_counter(result, s);
        useful = entry_useful(result, s);
        if (counter[2] == op.dir[s])
          useful = (useful == 2'd3) ? useful : useful + 2'd1;
        else
          useful = (useful == 2'd0) ? useful : useful - 2'd1;
        if (op.dir[s])
          counter = (counter == 3'd7) ? counter : counter + 3'd1;
        else
          counter = (counter == 3'd0) ? counter : counter - 3'd1;
        result[12 + 6 * s +: 3] = counter;
        result[15 + 6 * s +: 2] = useful;
      end
    end

    if (op.alloc && !untagged) begin
      if (tag_equal) begin
        if (!entry_slot_valid(result, a)) begin
          result[12 + 6 * a +: 3] = start;
          result[15 + 6 * a +: 2] = 2'd0;
          result[17 + 6 * a] = 1'b1;
        end
      end else if (!entry_has_useful(result)) begin
        result = 0;
        result[11:0] = op.tag;
        result[12 + 6 * a +: 3] = start;
        result[17 + 6 * a] = 1'b1;
      end else begin
        for (int s = 0; s < 8; s++)
          if (entry_slot_valid(result, s) && entry_useful(result, s) != 0)
            result[15 + 6 * s +: 2] = entry_useful(result, s) - 2'd1;
      end
    end
    return result;
  endfunction

  // index, tag and bank
  function automatic int history_length(int table_index);
    return (table_index == 0) ? 0 : 4 << table_index;
  endfunction

  function automatic bit [8:0] index_fold(bit [127:0] history, int length);
    bit [8:0] fold = 0;
    for (int b = 0; b < length; b++)
      fold[b % 9] ^= history[b];
    return fold;
  endfunction

  function automatic bit [11:0] tag_fold(bit [127:0] history, int length);
    bit [11:0] fold = 0;
    for (int b = 0; b < length; b++)
      fold[b % 12] ^= history[b];
    return fold;
  endfunction

  function automatic bit [8:0] address_set(bit [41:0] addr);
    return addr[8:0] ^ addr[17:9] ^ addr[26:18];
  endfunction

  function automatic bit [11:0] address_tag(bit [41:0] addr);
    return addr[11:0] ^ addr[23:12] ^ addr[35:24];
  endfunction

  function automatic bit [9:0] base_entry(bit [41:0] addr);
    return addr[9:0] ^ addr[19:10] ^ addr[29:20] ^ addr[39:30] ^ {8'b0, addr[41:40]};
  endfunction

  function automatic bit base_way(bit [41:0] addr);
    bit [9:0] entry = base_entry(addr);
    return entry[9] ^ entry[0];
  endfunction

  // slots 0 to slot
  function automatic bit [7:0] mask_through(int slot);
    bit [8:0] mask = (9'd2 << slot) - 9'd1;
    return mask[7:0];
  endfunction

  function automatic bit [1:0] bank_of(bit [8:0] set, bit way);
    return {^set, way};
  endfunction

  // Tag bit 1, not bit 0: address bit 0 enters both set[0] and tag[0], so with tag[0] a loop
  // with unchanged history would allocate into one way.
  function automatic bit default_way(lookup_t lookup);
    return lookup.set[0] ^ lookup.tag[1];
  endfunction

  function automatic bit [8:0] checkpoint_index_fold(bit [255:0] word, int table_index);
    return word[CP_FOLDS + 21 * (table_index - 1) +: 9];
  endfunction

  function automatic bit [11:0] checkpoint_tag_fold(bit [255:0] word, int table_index);
    return word[CP_FOLDS + 21 * (table_index - 1) + 9 +: 12];
  endfunction

  class bpu_table_sram;
    bit [63:0] word [4][256];
  endclass

  class bpu_merge_queue;
    bit untagged;
    bpu_table_sram sram;
    table_op_t fifo [$];
    merge_reg_t regs [MERGE_REGS];
    fill_stage_t fill;

    // head decisions by rule, for the drain figures
    int rule_cycles [8];
    int near_full_rule_cycles [8];

    function new(bit untagged, bpu_table_sram sram);
      this.untagged = untagged;
      this.sram = sram;
      reset();
    endfunction

    function void discard();
      for (int i = 0; i < MERGE_REGS; i++)
        regs[i] = '{default: 0};
      fill = '{default: 0};
    endfunction

    function void reset();
      fifo.delete();
      discard();
    endfunction

    function int count();
      return fifo.size();
    endfunction

    function void push(table_op_t op);
      if (fifo.size() >= UQ_DEPTH)
        $error("bpu_ref: update queue overflow");
      fifo.push_back(op);
    endfunction

    function void drop_head();
      void'(fifo.pop_front());
    endfunction

    function bit [1:0] reg_bank(merge_reg_t r);
      return bank_of(r.set, r.way);
    endfunction

    // One bank cycle: the lookup of this cycle (S3), the head rule, fill, write-backs.
    function queue_cycle_t cycle(lookup_t lookup, bit inject);
      queue_cycle_t out = '{default: 0};
      merge_reg_t now [MERGE_REGS];
      table_op_t head;
      fill_stage_t fill_next = '{default: 0};
      int rule = 0;
      int hold = -1;
      int free_index = -1;
      bit lookup_pair = ^lookup.set;
      bit near_full = fifo.size() >= NEAR_FULL;
      bit displace = 0;
      bit [MERGE_REGS-1:0] inplace = 0;
      bit [MERGE_REGS-1:0] writeback = 0;
      bit [3:0] busy = 0;
      bit [63:0] merged;
      bit fill_good = 1;
      bit [63:0] fill_taken = 0;

      for (int i = 0; i < MERGE_REGS; i++)
        now[i] = regs[i];

      // A read with a parity error is taken as zero and makes the register dirty, so that
      // fresh parity is written back.
      if (fill.valid) begin
        bit [63:0] result;
        fill_good = entry_parity_good(fill.word);
        fill_taken = fill_good ? entry_data(fill.word) : 64'd0;
        result = entry_apply(fill_taken, fill.op, untagged);
        out.perr = !fill_good;
        regs[fill.index].data = result;
        regs[fill.index].dirty = !fill_good || result != fill_taken;
        regs[fill.index].pending = 0;
      end

      // head rule; the lowest-numbered free register is taken, invalid or clean alike
      if (fifo.size() > 0) begin
        head = fifo[0];
        for (int i = MERGE_REGS - 1; i >= 0; i--) begin
          if (now[i].valid && now[i].set == head.set && now[i].way == head.way)
            hold = i;
          if (!now[i].valid || (!now[i].dirty && !now[i].pending))
            free_index = i;
        end
        if (hold >= 0)
          rule = now[hold].pending ? 2 : 1;
        else if (free_index < 0)
          rule = 3;
        else if (lookup.valid && lookup.set == head.set)
          rule = 4;
        else if (!lookup.valid || (^head.set) != lookup_pair)
          rule = 5;
        else if (near_full)
          rule = 6;
        else
          rule = 7;
        rule_cycles[rule]++;
        if (near_full)
          near_full_rule_cycles[rule]++;
      end

      // Near full, the lookup gives up its pair to the head's read and to any write-back in
      // it, a dirty register of the looked-up set included, unless the head fills from it.
      if (lookup.valid && near_full && rule != 4) begin
        displace = rule == 6;
        for (int i = 0; i < MERGE_REGS; i++)
          if (now[i].valid && now[i].dirty && !now[i].pending && (^now[i].set) == lookup_pair)
            displace = 1;
      end

      // lookup reads and in-place writes
      if (lookup.valid && !displace) begin
        busy[{lookup_pair, 1'b0} +: 2] = 2'b11;
        for (int i = 0; i < MERGE_REGS; i++)
          inplace[i] = now[i].valid && now[i].dirty && now[i].set == lookup.set;
      end

      // fill read of rules 5 and 6
      if (rule == 5 || rule == 6)
        busy[bank_of(head.set, head.way)] = 1;

      // every other bank writes back its lowest-numbered dirty register
      for (int b = 0; b < 4; b++) begin
        int pick = -1;
        for (int i = MERGE_REGS - 1; i >= 0; i--)
          if (now[i].valid && now[i].dirty && !now[i].pending && reg_bank(now[i]) == 2'(b))
            pick = i;
        if (!busy[b] && pick >= 0)
          writeback[pick] = 1;
      end

      // lookup data; a way written in place gives the register's data with good parity
      out.read.displaced = displace;
      out.read.unread = displace;
      for (int w = 0; w < 2; w++) begin
        out.read.word[w] = sram.word[bank_of(lookup.set, w[0])][lookup.set[7:0]];
        for (int i = 0; i < MERGE_REGS; i++)
          if (inplace[i] && now[i].way == w[0])
            out.read.word[w] = entry_encode(now[i].data, 0);
      end

      // head read, from the lookup's read under rule 4
      if (rule == 4 || rule == 5 || rule == 6) begin
        fill_next.valid = 1;
        fill_next.index = free_index;
        fill_next.op = head;
        fill_next.word = sram.word[bank_of(head.set, head.way)][head.set[7:0]];
      end

      // bank writes; an armed parity injection inverts every write of the cycle
      for (int i = 0; i < MERGE_REGS; i++)
        if (inplace[i] || writeback[i]) begin
          out.wrote = 1;
          sram.word[reg_bank(now[i])][now[i].set[7:0]] = entry_encode(now[i].data, inject);
          regs[i].dirty = 0;
        end

      // head leaves the queue
      case (rule)
        1: begin
          merged = entry_apply(now[hold].data, head, untagged);
          if (merged != now[hold].data) begin
            regs[hold].data = merged;
            regs[hold].dirty = 1;
          end
          drop_head();
          out.credit = 1;
        end
        // The fill arrives in this cycle. The register ends dirty when either operation changed
        // the entry, so two operations that cancel still leave it dirty.
        2: begin
          if (!fill.valid || fill.index != hold)
            $error("bpu_ref: rule 2 without its fill");
          merged = entry_apply(regs[hold].data, head, untagged);
          regs[hold].dirty = regs[hold].dirty || merged != regs[hold].data;
          regs[hold].data = merged;
          drop_head();
          out.credit = 1;
        end
        4, 5, 6: begin
          regs[free_index] = '{valid: 1, set: head.set, way: head.way, data: 0, dirty: 0, pending: 1};
          drop_head();
          out.credit = 1;
        end
        default: ;
      endcase
      fill = fill_next;
      return out;
    endfunction
  endclass

  class bpu_table_ref;
    bit untagged;
    bpu_table_sram sram;
    bpu_merge_queue queue;
    bit reset_n;
    bit reset_seen;
    lookup_t lookup;
    lookup_t read_lookup;
    lookup_read_t read;
    table_out_t out;
    bit op_valid;
    table_op_t op;
    bit clear_start;
    bit inject_in;
    bit inject_armed;
    bit dropping;
    bit clearing;
    bit [7:0] clear_word;

    function new(bit untagged);
      this.untagged = untagged;
      sram = new();
      queue = new(untagged, sram);
      reset_n = 1;
      reset_seen = 0;
      reset();
    endfunction

    function void reset();
      queue.reset();
      lookup = '{default: 0};
      read_lookup = '{default: 0};
      read = '{default: 0};
      out = '{default: 0};
      op_valid = 0;
      op = '{default: 0};
      clear_start = 0;
      inject_in = 0;
      inject_armed = 0;
      dropping = 0;
      clearing = 1;
      clear_word = 0;
    endfunction

    // way match, hit, counter and victim of the lookup read last cycle
    function table_out_t lookup_result();
      table_out_t r = '{default: 0};
      bit [1:0] good;
      bit [1:0] match;
      bit [1:0] useful;
      bit way;

      if (!read_lookup.valid)
        return r;
      // without a bank read: no hit, counter 0, no parity error and the default victim
      if (read.unread) begin
        r.res_displaced = read.displaced;
        r.res_way = untagged ? read_lookup.tag[0] : default_way(read_lookup);
        return r;
      end
      for (int w = 0; w < 2; w++) begin
        good[w] = entry_parity_good(read.word[w]);
        match[w] = good[w] && read.word[w][11:0] == read_lookup.tag;
        useful[w] = good[w] && entry_has_useful(read.word[w]);
      end
      // Both ways are read, so a parity error in either raises res_perr, untagged too.
      r.res_perr = !good[0] || !good[1];

      if (untagged) begin
        way = read_lookup.tag[0];
        r.res_way = way;
        if (good[way]) begin
          r.res_hit = 8'hff;
          for (int s = 0; s < 8; s++)
            r.res_ctr[3 * s +: 3] = entry_counter(read.word[way], s);
        end
      end else if (match != 0) begin
        way = !match[0];
        r.res_way = way;
        for (int s = 0; s < 8; s++) begin
          r.res_hit[s] = entry_slot_valid(read.word[way], s);
          r.res_ctr[3 * s +: 3] = entry_counter(read.word[way], s);
        end
      end else begin
        // A way with a parity error is taken as all zero for the victim choice.
        if (useful[0] != useful[1])
          r.res_way = useful[0];
        else
          r.res_way = default_way(read_lookup);
      end
      return r;
    endfunction

    function void step(table_in_t in);
      table_out_t next_out;
      queue_cycle_t qc = '{default: 0};
      bit inject = inject_armed;

      // the hub's synchronized reset, registered once more
      if (!reset_n) begin
        reset_seen = 1;
        reset();
        reset_n = in.rst_n;
        return;
      end

      next_out = lookup_result();
      next_out.res_ready = out.res_ready;

      // The registered uq_clear spends one cycle discarding the merge registers and the
      // fill stage; the queue is then dropped one operation per cycle, and the zero writes
      // start in the cycle after one in which the queue is empty and no operation arrives.
      // A uq_clear during a clear starts it again.
      if (clear_start) begin
        queue.discard();
        qc.read.unread = 1;
        dropping = 1;
        clearing = 0;
        clear_word = 0;
        next_out.res_ready = 0;
      end else if (dropping) begin
        qc.read.unread = 1;
        if (queue.count() > 0) begin
          queue.drop_head();
          qc.credit = 1;
        end else if (!op_valid) begin
          dropping = 0;
          clearing = 1;
        end
      end else if (clearing) begin
        qc.read.unread = 1;
        qc.wrote = 1;
        for (int b = 0; b < 4; b++)
          sram.word[b][clear_word] = entry_encode(64'd0, inject);
        if (clear_word == 8'd255) begin
          clearing = 0;
          next_out.res_ready = 1;
        end else begin
          clear_word = clear_word + 8'd1;
        end
      end else begin
        qc = queue.cycle(lookup, inject);
      end

      // The registered pulse arms the flag at the next edge, and the flag waits for the next
      // cycle with a bank write, clear writes included.
      inject_armed = inject_in || (inject_armed && !qc.wrote);

      if (op_valid)
        queue.push(op);

      next_out.uq_credit = qc.credit;
      next_out.uq_perr = qc.perr;
      out = next_out;
      read_lookup = lookup;
      read = qc.read;
      lookup = '{valid: in.lk_valid, set: in.lk_set, tag: in.lk_tag};
      op_valid = in.uq_valid;
      op = in.op;
      clear_start = in.uq_clear;
      inject_in = in.uq_perr_inject;
      reset_n = in.rst_n;
    endfunction
  endclass

  class bpu_history;
    bit [127:0] ghr;

    function void reset();
      ghr = 0;
    endfunction

    function bit [8:0] index_fold_of(int table_index);
      return index_fold(ghr, history_length(table_index));
    endfunction

    function bit [11:0] tag_fold_of(int table_index);
      return tag_fold(ghr, history_length(table_index));
    endfunction

    function void shift(int count, bit taken);
      ghr = (ghr << count) | {127'd0, taken};
    endfunction

    function void restore(bit [127:0] saved, int below, bit dir);
      ghr = (saved << (below + 1)) | {127'd0, dir};
    endfunction
  endclass

  class bpu_checkpoint_store;
    bit [255:0] word [64];
    bit [63:0] valid;
    // no reset, since an update reads them only behind a set valid bit
    bit [4:0] displaced [64];
    int clear_word;
    bit clear_done;

    function void reset();
      valid = 0;
      clear_word = 0;
      clear_done = 0;
    endfunction

    function void write(bit [5:0] id, bit [255:0] data, bit [4:0] displaced_lookups);
      word[id] = data;
      valid[id] = 1;
      displaced[id] = displaced_lookups;
    endfunction

    // one word per cycle after a core reset
    function void clear_step();
      if (clear_done)
        return;
      word[clear_word] = 0;
      if (clear_word == 63)
        clear_done = 1;
      else
        clear_word++;
    endfunction
  endclass

  class bpu_axi_regs;
    bit sync1;
    bit sync2;
    bit reset_seen;
    bit awready;
    bit arready;
    bit bvalid;
    bit rvalid;
    bit [1:0] bresp;
    bit [1:0] rresp;
    bit [31:0] rdata;
    bit pred_en;
    bit train_en;
    bit [2:0] pinj_table;
    bit pinj_armed;
    bit [127:0] snapshot;
    axi_command_t command;

    function new();
      sync1 = 1;
      sync2 = 1;
      reset_seen = 0;
      reset();
    endfunction

    function void reset();
      awready = 0;
      arready = 0;
      bvalid = 0;
      rvalid = 0;
      bresp = 0;
      rresp = 0;
      rdata = 0;
      pred_en = 1;
      train_en = 1;
      pinj_table = 0;
      pinj_armed = 0;
      snapshot = 0;
      command = '{default: 0};
    endfunction

    function bit core_register(bit [7:0] word_addr);
      return (word_addr >= ADDR_PERR0 && word_addr < ADDR_PERR0 + 8'h18)
          || (word_addr >= ADDR_COUNTER0 && word_addr < ADDR_COUNTER0 + 8'h1c);
    endfunction

    // Address bits 1:0 are ignored: every transfer is a full word.
    function bit [1:0] register_write(bit [7:0] addr, bit [31:0] data, core_view_t core);
      bit [7:0] word_addr = {addr[7:2], 2'b00};
      if (word_addr == ADDR_CTRL) begin
        pred_en = data[0];
        train_en = data[1];
        command.clear = data[2];
        command.snap = data[3];
        return RESP_OKAY;
      end
      if (word_addr == ADDR_PINJ) begin
        pinj_table = data[2:0];
        pinj_armed = data[31];
        return RESP_OKAY;
      end
      if (word_addr >= ADDR_COUNTER0 && word_addr < ADDR_COUNTER0 + 8'h1c && !core.in_reset) begin
        command.counter_write[3'((word_addr - ADDR_COUNTER0) >> 2)] = 1;
        return RESP_OKAY;
      end
      return RESP_SLVERR;
    endfunction

    function void register_read(bit [7:0] addr, core_view_t core, bit armed, bit [2:0] table_index);
      bit [7:0] word_addr = {addr[7:2], 2'b00};
      rdata = 0;
      rresp = RESP_OKAY;
      if (core.in_reset && core_register(word_addr)) begin
        rresp = RESP_SLVERR;
      end else if (word_addr == ADDR_CTRL) begin
        rdata = {29'd0, core.clear_busy, train_en, pred_en};
      end else if (word_addr == ADDR_STATUS) begin
        rdata = {29'd0, core.recovery, core.clear_busy, core.in_reset};
      end else if (word_addr == ADDR_PINJ) begin
        rdata = {armed, 28'd0, table_index};
      end else if (word_addr >= ADDR_PERR0 && word_addr < ADDR_PERR0 + 8'h18) begin
        rdata = core.perr[(word_addr - ADDR_PERR0) >> 2];
      end else if (word_addr >= ADDR_COUNTER0 && word_addr < ADDR_COUNTER0 + 8'h1c) begin
        rdata = core.counters[(word_addr - ADDR_COUNTER0) >> 2];
      end else if (word_addr >= ADDR_GHR0 && word_addr < ADDR_GHR0 + 8'h10) begin
        rdata = snapshot[32 * ((word_addr - ADDR_GHR0) >> 2) +: 32];
      end else begin
        rresp = RESP_SLVERR;
      end
    endfunction

    // The command of a write reaches the core domain at the next clk edge, which is the
    // step after the write's axi_clk edge.
    function void step(bpu_in_t in, core_view_t core);
      bit in_reset = !sync2;
      bit armed = pinj_armed;
      bit [2:0] table_index = pinj_table;
      bit write_now;
      bit read_now;
      bit start_write;
      bit start_read;

      command = '{default: 0};
      if (!in.axi_edge)
        return;

      sync2 = sync1;
      sync1 = in.axi_aresetn;
      if (in_reset) begin
        reset_seen = 1;
        reset();
        return;
      end

      // PINJ[31] clears at the axi_clk edge that sees the hub's sent flag
      if (core.pinj_sent)
        pinj_armed = 0;

      // One transfer at a time, a write first when both are offered at one edge. arready
      // follows the rule of awready. A write takes effect at its handshake edge, and a read
      // registers the values that stood before that edge.
      write_now = awready && in.axi_awvalid && in.axi_wvalid;
      read_now = arready && in.axi_arvalid;
      start_write = !awready && !arready && !bvalid && !rvalid && in.axi_awvalid && in.axi_wvalid;
      start_read = !awready && !arready && !bvalid && !rvalid && in.axi_arvalid && !start_write;

      if (write_now) begin
        bresp = register_write(in.axi_awaddr, in.axi_wdata, core);
        bvalid = 1;
      end else if (bvalid && in.axi_bready) begin
        bvalid = 0;
      end

      if (read_now) begin
        register_read(in.axi_araddr, core, armed, table_index);
        rvalid = 1;
      end else if (rvalid && in.axi_rready) begin
        rvalid = 0;
      end

      awready = start_write;
      arready = start_read;
    endfunction
  endclass

  typedef enum int {
    CLEAR_IDLE,
    CLEAR_DRAIN,
    CLEAR_SEND,
    CLEAR_WAIT_LOW,
    CLEAR_WAIT_HIGH
  } clear_state_t;

  class bpu_ref;
    bpu_table_ref tables [TABLES];
    bpu_history history;
    bpu_checkpoint_store checkpoints;
    bpu_axi_regs axi;

    // reset synchronizer
    bit sync1;
    bit sync2;
    bit reset_seen;

    // hub registers
    bit req_ready;
    bit upd_ready;
    pred_stage_t stage [6];
    bit pred_valid;
    bit [5:0] pred_id;
    bit pred_wrap;
    bit [7:0] pred_dir;
    bit pred_taken;
    bit [2:0] pred_slot;
    bit [3:0] pred_count;
    bit [23:0] pred_provider;
    redirect_stage_t redirect [3];
    update_stage_t update [3];
    bit [TABLES-1:0] op_valid;
    table_op_t op [TABLES];
    bit uq_clear;
    bit [TABLES-1:0] inject;
    bit inject_sent;
    bit inject_sent_late;
    bit u3_valid;
    bit update_dropped;
    bit [TABLES-1:0] uq_credit;
    int credit [TABLES];
    clear_state_t clear_state;
    bit clear_busy;
    bit tables_ready;
    bit command_blocked;
    bit snap;
    bit [31:0] counters [COUNTERS];
    bit [TABLES-1:0] displaced;
    bit [TABLES-1:0] lookup_perr;
    bit [TABLES-1:0] update_perr;
    bit [15:0] perr_lookup [TABLES];
    bit [15:0] perr_update [TABLES];

    // allocations dropped for a displaced lookup, for the drain figures
    int dropped_allocations;

    function new();
      for (int j = 0; j < TABLES; j++)
        tables[j] = new(j == 0);
      history = new();
      checkpoints = new();
      axi = new();
      sync1 = 1;
      sync2 = 1;
      reset_seen = 0;
      command_blocked = 1;
      hub_reset();
    endfunction

    function void hub_reset();
      req_ready = 0;
      upd_ready = 0;
      for (int k = 0; k < 6; k++)
        stage[k] = '{default: 0};
      pred_valid = 0;
      pred_id = 0;
      pred_wrap = 0;
      pred_dir = 0;
      pred_taken = 0;
      pred_slot = 0;
      pred_count = 0;
      pred_provider = 0;
      for (int k = 0; k < 3; k++) begin
        redirect[k] = '{default: 0};
        update[k] = '{default: 0};
      end
      op_valid = 0;
      for (int j = 0; j < TABLES; j++) begin
        op[j] = '{default: 0};
        credit[j] = UQ_CREDITS;
        perr_lookup[j] = 0;
        perr_update[j] = 0;
      end
      uq_clear = 0;
      inject = 0;
      inject_sent = 0;
      inject_sent_late = 0;
      u3_valid = 0;
      update_dropped = 0;
      uq_credit = 0;
      snap = 0;
      displaced = 0;
      lookup_perr = 0;
      update_perr = 0;
      // STATUS[1] and CTRL[2] read 1 from reset until the post-reset clear ends
      clear_state = CLEAR_IDLE;
      clear_busy = 1;
      tables_ready = 0;
      for (int c = 0; c < COUNTERS; c++)
        counters[c] = 0;
      history.reset();
      checkpoints.reset();
    endfunction

    function bit known();
      bit all_tables = 1;
      for (int j = 0; j < TABLES; j++)
        all_tables &= tables[j].reset_seen;
      return reset_seen && all_tables && axi.reset_seen;
    endfunction

    function bit [127:0] ghr();
      return history.ghr;
    endfunction

    function bit [31:0] counter(int index);
      return counters[index];
    endfunction

    function core_view_t core_view();
      core_view_t v = '{default: 0};
      v.in_reset = !sync2;
      v.clear_busy = clear_busy;
      v.recovery = redirect[0].valid || redirect[1].valid || redirect[2].valid;
      v.ghr = history.ghr;
      v.pinj_sent = inject_sent || inject_sent_late;
      for (int c = 0; c < COUNTERS; c++)
        v.counters[c] = counters[c];
      for (int j = 0; j < TABLES; j++)
        v.perr[j] = {perr_lookup[j], perr_update[j]};
      return v;
    endfunction

    function table_in_t table_input(int j);
      table_in_t t = '{default: 0};
      t.rst_n = sync2;
      t.lk_valid = stage[1].valid;
      t.lk_set = stage[1].set[j];
      t.lk_tag = stage[1].tag[j];
      t.uq_valid = op_valid[j];
      t.op = op[j];
      t.uq_clear = uq_clear;
      t.uq_perr_inject = inject[j];
      return t;
    endfunction

    // set and tag of every table from the address and the fold registers
    function pred_stage_t hash_stage(pred_stage_t s0);
      pred_stage_t s = s0;
      bit [9:0] entry = base_entry(s0.addr);
      bit [8:0] fold_index;
      bit [11:0] fold_tag;
      s.set[0] = entry[8:0];
      s.tag[0] = {11'd0, entry[9] ^ entry[0]};
      for (int j = 1; j < TABLES; j++) begin
        fold_index = history.index_fold_of(j);
        fold_tag = history.tag_fold_of(j);
        s.set[j] = address_set(s0.addr) ^ fold_index;
        s.tag[j] = address_tag(s0.addr) ^ fold_tag;
        s.folds[21 * (j - 1) +: 9] = fold_index;
        s.folds[21 * (j - 1) + 9 +: 12] = fold_tag;
      end
      for (int k = 0; k < 8; k++)
        s.prefix[k] = 4'($countones(s0.mask & mask_through(k)));
      return s;
    endfunction

    // longest hitting history per slot
    function pred_stage_t select_stage(pred_stage_t s4, table_out_t res [TABLES], bit pred_en);
      pred_stage_t s = s4;
      bit [7:0] dir = 0;
      for (int k = 0; k < 8; k++) begin
        bit found = 0;
        s.provider[3 * k +: 3] = 0;
        for (int j = TABLES - 1; j >= 0; j--)
          if (!found && res[j].res_hit[k]) begin
            found = 1;
            s.provider[3 * k +: 3] = 3'(j);
            dir[k] = res[j].res_ctr[3 * k + 2];
          end
      end
      // PRED_EN is applied here, at S5; providers of unmasked slots are reported as selected
      s.dir = dir & s4.mask & {8{pred_en}};
      for (int j = 1; j < TABLES; j++) begin
        s.ways[j - 1] = res[j].res_way;
        s.displaced[j - 1] = res[j].res_displaced;
      end
      return s;
    endfunction

    // one operation per table from a checked update
    function void form_operations(update_stage_t u, ref bit [TABLES-1:0] valid,
                                  ref table_op_t ops [TABLES]);
      bit [7:0] resolved = u.mask & u.dir;
      bit [7:0] executed = u.mask;
      bit [7:0] predicted = u.checkpoint[CP_DIR +: 8];
      int mispredicted = -1;
      int alloc_table = -1;
      bit [9:0] entry = base_entry(u.addr);

      for (int k = 7; k >= 0; k--)
        if (resolved[k])
          executed = u.mask & mask_through(k);
      for (int k = 7; k >= 0; k--)
        if (executed[k] && u.dir[k] != predicted[k])
          mispredicted = k;
      if (mispredicted >= 0 && u.provider[3 * mispredicted +: 3] < 5)
        alloc_table = int'(u.provider[3 * mispredicted +: 3]) + 1;

      for (int j = 0; j < TABLES; j++) begin
        ops[j] = '{default: 0};
        for (int k = 0; k < 8; k++)
          ops[j].train[k] = executed[k] && int'(u.provider[3 * k +: 3]) == j;
        ops[j].dir = u.dir;
        ops[j].alloc = alloc_table == j && !(j > 0 && u.displaced[j - 1]);
        ops[j].alloc_slot = ops[j].alloc ? 3'(mispredicted) : 3'd0;
        if (alloc_table == j && !ops[j].alloc)
          dropped_allocations++;
        if (j == 0) begin
          ops[j].set = entry[8:0];
          ops[j].way = entry[9] ^ entry[0];
          ops[j].tag = {11'd0, entry[9] ^ entry[0]};
        end else begin
          ops[j].set = address_set(u.addr) ^ checkpoint_index_fold(u.checkpoint, j);
          ops[j].tag = address_tag(u.addr) ^ checkpoint_tag_fold(u.checkpoint, j);
          ops[j].way = u.checkpoint[CP_WAYS + j - 1];
        end
        valid[j] = ops[j].train != 0 || ops[j].alloc;
      end
    endfunction

    function bpu_out_t step(bpu_in_t in);
      table_out_t res [TABLES];
      table_in_t table_in [TABLES];
      core_view_t view = core_view();
      bit pred_en = axi.pred_en;
      bit train_en = axi.train_en;
      bit pinj_armed = axi.pinj_armed;
      bit [2:0] pinj_table = axi.pinj_table;
      axi_command_t command = axi.command;

      for (int j = 0; j < TABLES; j++) begin
        res[j] = tables[j].out;
        table_in[j] = table_input(j);
      end

      // The snapshot register is clocked by clk and reset with the register interface; it
      // takes the GHR as registered at the edge that took the SNAP command.
      if (snap)
        axi.snapshot = axi.sync2 ? history.ghr : 128'd0;

      axi.step(in, view);

      // A command written while the core domain was in reset is dropped, even when the
      // core domain leaves reset before the command reaches it.
      if (command_blocked)
        command = '{default: 0};

      // Without a flop with asynchronous reset, assertion also passes both synchronizer
      // stages: the hub takes the reset two edges after the pin, the partitions three.
      if (!sync2) begin
        reset_seen = 1;
        hub_reset();
      end else begin
        hub_step(in, res, command, pred_en, train_en, pinj_armed, pinj_table);
      end

      for (int j = 0; j < TABLES; j++)
        tables[j].step(table_in[j]);

      command_blocked = !sync2;
      sync2 = sync1;
      sync1 = in.rst_n;
      return outputs();
    endfunction

    function void hub_step(bpu_in_t in, table_out_t res [TABLES], axi_command_t command,
                           bit pred_en, bit train_en, bit pinj_armed, bit [2:0] pinj_table);
      pred_stage_t next_stage [6];
      redirect_stage_t next_redirect [3];
      update_stage_t next_update [3];
      bit [TABLES-1:0] next_op_valid = 0;
      table_op_t next_op [TABLES];
      bit [TABLES-1:0] credit_return = 0;
      bit [31:0] increment [COUNTERS];
      bit flush = redirect[0].valid;
      bit accept_request = in.req_valid && req_ready;
      bit accept_update = in.upd_valid && upd_ready;
      bit present = stage[5].valid && !flush;
      bit presented = pred_valid;
      bit inject_now = pinj_armed && pinj_table < 3'(TABLES) && !inject_sent && !inject_sent_late;
      bit update_reads = update[0].valid && !redirect[0].valid;
      bit checkpoint_done = checkpoints.clear_done;
      bit all_ready = 1;
      bit enable;
      bit pipeline_empty;
      bit qfull = 0;
      bit next_uq_clear = 0;
      bit credits_left = 1;
      bit [255:0] word;
      bit [7:0] below;

      for (int c = 0; c < COUNTERS; c++)
        increment[c] = 0;
      for (int j = 0; j < TABLES; j++) begin
        next_op[j] = '{default: 0};
        all_ready &= res[j].res_ready;
      end

      if (accept_request && flush)
        $error("bpu_ref: request accepted in a flush cycle");

      // prediction pipeline
      // S0 keeps the last accepted request, and its fields flow on behind invalid stages
      next_stage[0] = stage[0];
      next_stage[0].valid = accept_request;
      if (accept_request) begin
        next_stage[0].addr = in.req_addr;
        next_stage[0].id = in.req_id;
        next_stage[0].wrap = in.req_wrap;
        next_stage[0].mask = in.req_mask;
      end
      next_stage[1] = hash_stage(stage[0]);
      next_stage[2] = stage[1];
      next_stage[3] = stage[2];
      next_stage[4] = stage[3];
      next_stage[5] = select_stage(stage[4], res, pred_en);
      // A registered redirect clears S0 to S5 and the S5 to S6 transfer at the next edge.
      // The partitions still complete the lookups that they have already registered.
      for (int k = 1; k < 6; k++)
        next_stage[k].valid = stage[k - 1].valid && !flush;

      // taken position, count and history; pred_* other than pred_valid follow S5 in every cycle
      pred_taken = stage[5].dir != 0;
      pred_slot = 0;
      for (int k = 7; k >= 0; k--)
        if (stage[5].dir[k])
          pred_slot = 3'(k);
      pred_count = pred_taken ? stage[5].prefix[pred_slot] : stage[5].prefix[7];
      pred_id = stage[5].id;
      pred_wrap = stage[5].wrap;
      pred_dir = stage[5].dir;
      pred_provider = stage[5].provider;
      if (present) begin
        word = 0;
        word[127:0] = history.ghr;
        word[CP_FOLDS +: 105] = stage[5].folds;
        word[CP_WAYS +: 5] = stage[5].ways;
        word[CP_MASK +: 8] = stage[5].mask;
        word[CP_DIR +: 8] = stage[5].dir;
        word[CP_WRAP] = stage[5].wrap;
      end
      pred_valid = present;

      // checkpoint read port, a registered redirect first
      next_redirect[0] = '{default: 0};
      next_redirect[0].valid = in.rdr_valid;
      next_redirect[0].id = in.rdr_id;
      next_redirect[0].wrap = in.rdr_wrap;
      next_redirect[0].slot = in.rdr_slot;
      next_redirect[0].dir = in.rdr_dir;
      next_redirect[1] = redirect[0];
      next_redirect[1].checkpoint = checkpoints.word[redirect[0].id];
      next_redirect[1].stored_valid = checkpoints.valid[redirect[0].id];
      next_redirect[2] = redirect[1];

      next_update[1] = update[0];
      next_update[1].valid = update_reads;
      next_update[1].checkpoint = checkpoints.word[update[0].id];
      next_update[1].displaced = checkpoints.displaced[update[0].id];
      next_update[1].stored_valid = checkpoints.valid[update[0].id];
      next_update[1].collision = present && stage[5].id == update[0].id;
      if (update[0].valid && !update_reads) begin
        if (accept_update)
          $error("bpu_ref: update accepted while the skid buffer holds one");
        next_update[0] = update[0];
      end else begin
        next_update[0] = '{default: 0};
        next_update[0].valid = accept_update;
        next_update[0].addr = in.upd_addr;
        next_update[0].id = in.upd_id;
        next_update[0].wrap = in.upd_wrap;
        next_update[0].dir = in.upd_dir;
        next_update[0].mask = in.upd_mask;
        next_update[0].provider = in.upd_provider;
      end

      // checks registered at u2
      next_update[2] = update[1];
      next_update[2].drop = !update[1].stored_valid || update[1].checkpoint[CP_WRAP] != update[1].wrap
                         || update[1].collision;

      // operations formed at u3, where TRAIN_EN is applied; a table with no operation
      // returns its credit one edge later
      if (update[2].valid && !update[2].drop && train_en)
        form_operations(update[2], next_op_valid, next_op);
      if (u3_valid)
        credit_return = ~op_valid;

      if (present)
        checkpoints.write(stage[5].id, word, stage[5].displaced);

      // history: the S6 shift, or a checked redirect at t + 3
      if (present)
        history.shift(int'(pred_count), pred_taken);
      if (redirect[2].valid) begin
        if (redirect[2].stored_valid && redirect[2].checkpoint[CP_WRAP] == redirect[2].wrap) begin
          if (present)
            $error("bpu_ref: history restore meets a prediction");
          below = redirect[2].checkpoint[CP_MASK +: 8] & ((8'd1 << redirect[2].slot) - 8'd1);
          history.restore(redirect[2].checkpoint[127:0], $countones(below), redirect[2].dir);
        end else begin
          increment[RDR_DROP] = 1;
        end
      end

      // credits; a uq_credit pulse is registered in the hub before it counts
      for (int j = 0; j < TABLES; j++) begin
        qfull |= credit[j] == 0;
        credit[j] = credit[j] - accept_update + credit_return[j] + uq_credit[j];
        credits_left &= credit[j] > 0;
        if (credit[j] < 0 || credit[j] > UQ_CREDITS)
          $error("bpu_ref: credit count %0d out of range", credit[j]);
        uq_credit[j] = res[j].uq_credit;
      end
      increment[QFULL_CYCLES] = {31'd0, qfull};

      // partition events, registered in the hub before they count
      for (int j = 0; j < TABLES; j++) begin
        increment[DISPLACED] += {31'd0, displaced[j]};
        if (lookup_perr[j] && perr_lookup[j] != 16'hffff)
          perr_lookup[j]++;
        if (update_perr[j] && perr_update[j] != 16'hffff)
          perr_update[j]++;
        displaced[j] = res[j].res_displaced;
        lookup_perr[j] = res[j].res_perr;
        update_perr[j] = res[j].uq_perr;
      end

      // Each counter counts its event one edge after a hub register holds it: a prediction
      // one edge after pred_valid, an update one edge after its checkpoint read (u1), its
      // drop one edge after u3, a redirect at t + 1 and its drop at t + 3. A counter write
      // wins over an event of the same edge.
      increment[PRED_COUNT] = {31'd0, presented};
      increment[UPD_COUNT] = {31'd0, update[1].valid};
      increment[UPD_DROP] = {31'd0, update_dropped};
      increment[RDR_COUNT] = {31'd0, redirect[0].valid};
      for (int c = 0; c < COUNTERS; c++)
        counters[c] = command.counter_write[c] ? 32'd0 : counters[c] + increment[c];
      update_dropped = update[2].valid && (update[2].drop || !train_en);
      u3_valid = update[2].valid;

      // A software clear starts at the clk edge after the CTRL write, waits for S0 to S5 and
      // u0 to u3 to empty, sends uq_clear one edge later, and ends when every res_ready has
      // fallen and risen again. The hub registers res_ready before it uses it. A CLEAR written
      // while a clear runs, or before the post-reset clear has ended, is ignored.
      pipeline_empty = 1;
      for (int k = 0; k < 6; k++)
        pipeline_empty &= !stage[k].valid;
      for (int k = 0; k < 3; k++)
        pipeline_empty &= !update[k].valid;
      pipeline_empty &= op_valid == 0;
      case (clear_state)
        CLEAR_IDLE:
          if (command.clear && checkpoint_done && tables_ready)
            clear_state = CLEAR_DRAIN;
        CLEAR_DRAIN:
          if (pipeline_empty)
            clear_state = CLEAR_SEND;
        CLEAR_SEND: begin
          next_uq_clear = 1;
          clear_state = CLEAR_WAIT_LOW;
        end
        CLEAR_WAIT_LOW:
          if (!tables_ready)
            clear_state = CLEAR_WAIT_HIGH;
        CLEAR_WAIT_HIGH:
          if (tables_ready)
            clear_state = CLEAR_IDLE;
        default: ;
      endcase
      checkpoints.clear_step();
      enable = clear_state == CLEAR_IDLE && checkpoints.clear_done && tables_ready;
      tables_ready = all_ready;
      clear_busy = !checkpoints.clear_done || clear_state != CLEAR_IDLE || !tables_ready;

      // readys from registers and the redirect pin; the credits are those after this edge
      req_ready = enable && !in.rdr_valid && !redirect[0].valid;
      upd_ready = enable && !in.rdr_valid && credits_left;

      for (int k = 0; k < 6; k++)
        stage[k] = next_stage[k];
      for (int k = 0; k < 3; k++) begin
        redirect[k] = next_redirect[k];
        update[k] = next_update[k];
      end
      op_valid = next_op_valid;
      for (int j = 0; j < TABLES; j++) begin
        op[j] = next_op[j];
        inject[j] = inject_now && int'(pinj_table) == j;
      end
      uq_clear = next_uq_clear;

      // The injection pulse goes out once per arming, for a table that exists, and the sent
      // flag lasts two clk cycles so that exactly one axi_clk edge sees it.
      inject_sent_late = inject_sent;
      inject_sent = inject_now;
      snap = command.snap;
    endfunction

    function bpu_out_t outputs();
      bpu_out_t o;
      o.req_ready = req_ready;
      o.upd_ready = upd_ready;
      o.pred_valid = pred_valid;
      o.pred_id = pred_id;
      o.pred_wrap = pred_wrap;
      o.pred_dir = pred_dir;
      o.pred_taken = pred_taken;
      o.pred_slot = pred_slot;
      o.pred_count = pred_count;
      o.pred_provider = pred_provider;
      o.axi_awready = axi.awready;
      o.axi_wready = axi.awready;
      o.axi_bvalid = axi.bvalid;
      o.axi_bresp = axi.bresp;
      o.axi_arready = axi.arready;
      o.axi_rvalid = axi.rvalid;
      o.axi_rdata = axi.rdata;
      o.axi_rresp = axi.rresp;
      return o;
    endfunction
  endclass

endpackage
