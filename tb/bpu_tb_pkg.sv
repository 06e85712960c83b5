package bpu_tb_pkg;

  // branch behaviour of one slot
  typedef enum int {
    KIND_NEVER,
    KIND_ALWAYS,
    KIND_MOSTLY_TAKEN,
    KIND_MOSTLY_NOT,
    KIND_RANDOM,
    KIND_LOOP,
    KIND_SCRIPT
  } branch_kind_t;

  // deterministic generator, so that every simulator and every start state sees one program
  class bench_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
    endfunction

    function bit [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned below(int unsigned limit);
      bit [63:0] value;
      value = next();
      return int'(value[62:31] % limit);
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction
  endclass

  // table 0 entry of an address, as the specification hashes it
  function automatic bit [9:0] table0_entry(bit [41:0] address);
    return address[9:0] ^ address[19:10] ^ address[29:20] ^ address[39:30] ^ {8'd0, address[41:40]};
  endfunction

  function automatic bit table0_pair(bit [41:0] address);
    bit [9:0] entry;
    entry = table0_entry(address);
    return ^entry[8:0];
  endfunction

  // set and tag of tables 1 to 5, as the specification hashes them
  function automatic bit [8:0] tagged_set(bit [41:0] address, bit [127:0] history, int table_number);
    bit [8:0] fold;
    fold = 0;
    for (int i = 0; i < (4 << table_number); i++)
      fold[i % 9] ^= history[i];
    return address[8:0] ^ address[17:9] ^ address[26:18] ^ fold;
  endfunction

  function automatic bit [11:0] tagged_tag(bit [41:0] address, bit [127:0] history, int table_number);
    bit [11:0] fold;
    fold = 0;
    for (int i = 0; i < (4 << table_number); i++)
      fold[i % 12] ^= history[i];
    return address[11:0] ^ address[23:12] ^ address[35:24] ^ fold;
  endfunction

  // entry fields
  function automatic bit entry_parity_good(bit [63:0] word);
    return word[60] == ^word[29:0] && word[61] == ^word[59:30];
  endfunction

  function automatic bit entry_any_valid(bit [63:0] word);
    for (int s = 0; s < 8; s++)
      if (word[17 + 6 * s])
        return 1;
    return 0;
  endfunction

  function automatic bit entry_any_useful(bit [63:0] word);
    for (int s = 0; s < 8; s++)
      if (word[17 + 6 * s] && word[15 + 6 * s +: 2] != 0)
        return 1;
    return 0;
  endfunction

  function automatic bit [2:0] entry_counter(bit [63:0] word, int slot);
    return word[12 + 6 * slot +: 3];
  endfunction

  // one letter per visit, T or N; the letters after the slash repeat
  function automatic bit scripted_direction(string script, int visit);
    int start;
    start = 0;
    while (start < script.len() && script[start] != "/")
      start++;
    if (visit >= start)
      visit = start + 1 + (visit - start) % (script.len() - start - 1);
    return script[visit] == "T";
  endfunction

  class static_block;
    bit [41:0] address;
    bit [7:0] mask;
    branch_kind_t kind[8];
    int target[8];
    int fall;
    int period[8];
    int visits[8];
    string script[8];
  endclass

  // a program of fetch blocks and its true path
  class synthetic_program;
    static_block blocks[$];

    function int add(bit [41:0] address, bit [7:0] mask, int fall);
      static_block block;
      block = new();
      block.address = address;
      block.mask = mask;
      block.fall = fall;
      for (int s = 0; s < 8; s++) begin
        block.kind[s] = KIND_NEVER;
        block.target[s] = fall;
        block.period[s] = 4;
        block.visits[s] = 0;
      end
      blocks.push_back(block);
      return blocks.size() - 1;
    endfunction

    function bit [7:0] random_mask(bench_random generator);
      bit [7:0] mask;
      int branches;
      branches = int'(generator.below(4));
      if (generator.chance(10))
        branches = 4 + int'(generator.below(5));
      mask = 0;
      for (int b = 0; b < branches; b++)
        mask[generator.below(8)] = 1'b1;
      return mask;
    endfunction

    function branch_kind_t random_kind(bench_random generator);
      int unsigned roll;
      roll = generator.below(100);
      if (roll < 50)
        return KIND_NEVER;
      if (roll < 62)
        return KIND_ALWAYS;
      if (roll < 72)
        return KIND_MOSTLY_TAKEN;
      if (roll < 84)
        return KIND_MOSTLY_NOT;
      if (roll < 92)
        return KIND_RANDOM;
      return KIND_LOOP;
    endfunction

    // large footprint: forward skips, short loops, then a jump back to the start
    function void build_footprint(bench_random generator, int count, bit [41:0] base);
      int first;
      first = blocks.size();
      for (int k = 0; k < count; k++) begin
        int index;
        index = add(base + 42'(k), random_mask(generator), (k + 1 < count) ? first + k + 1 : first);
        for (int s = 0; s < 8; s++) begin
          if (blocks[index].mask[s]) begin
            blocks[index].kind[s] = random_kind(generator);
            if (blocks[index].kind[s] == KIND_LOOP) begin
              blocks[index].target[s] = first + ((k >= 6) ? k - 1 - int'(generator.below(6)) : k);
              blocks[index].period[s] = 3 + int'(generator.below(6));
            end else begin
              blocks[index].target[s] = first + ((k + 2 + int'(generator.below(4))) % count);
            end
          end
        end
      end
    endfunction

    // loop of blocks at base, base + stride, ...; taken branches stay in the loop
    function int build_loop(bench_random generator, int length, bit [41:0] base, int stride, bit biased_only);
      int first;
      first = blocks.size();
      for (int k = 0; k < length; k++) begin
        int index;
        index = add(base + 42'(k * stride), random_mask(generator), first + (k + 1) % length);
        for (int s = 0; s < 8; s++) begin
          if (blocks[index].mask[s] && !biased_only)
            blocks[index].kind[s] = random_kind(generator);
          if (blocks[index].kind[s] == KIND_LOOP)
            blocks[index].kind[s] = KIND_MOSTLY_TAKEN;
        end
      end
      return first;
    endfunction

    // resolved directions of the executed slots and the next block on the true path
    function void resolve(int index, bench_random generator, output bit [7:0] direction, output int next);
      static_block block;
      block = blocks[index];
      direction = 0;
      next = block.fall;
      for (int s = 0; s < 8; s++) begin
        bit taken;
        if (!block.mask[s])
          continue;
        case (block.kind[s])
          KIND_NEVER:        taken = 0;
          KIND_ALWAYS:       taken = 1;
          KIND_MOSTLY_TAKEN: taken = generator.chance(92);
          KIND_MOSTLY_NOT:   taken = generator.chance(8);
          KIND_RANDOM:       taken = generator.chance(50);
          KIND_SCRIPT:       taken = scripted_direction(block.script[s], block.visits[s]++);
          default: begin
            block.visits[s]++;
            taken = (block.visits[s] % block.period[s]) != 0;
          end
        endcase
        if (taken) begin
          direction[s] = 1'b1;
          next = block.target[s];
          break;
        end
      end
    endfunction
  endclass

  // one fetch block from acceptance to its update
  class block_record;
    int serial;
    int program_index;
    int next_index;
    bit [41:0] address;
    bit [7:0] mask;
    bit [5:0] id;
    bit wrap;
    bit [7:0] resolved;
    int accept_cycle;
    int lag;
    bit may_vanish;
    bit presented;
    int present_cycle;
    longint present_number;
    bit [7:0] predicted;
    bit [23:0] provider;
  endclass

  // register transfer on the AXI4-Lite port
  class axi_transfer;
    bit write;
    bit [7:0] address;
    bit [31:0] data;
    int write_data_delay;
    int response_delay;
    bit overlap;
    int expect_response;
    bit check_read;
    bit [31:0] expect_read;
    bit done;
    bit aborted;
    int address_cycle;
    bit [1:0] response;
    bit [31:0] read_data;
  endclass

  // partition internals
  // Only the project's own build binds a checker into each partition, which fills these an
  // eighth of a period after every clk edge. The sign-off build has no checker, so
  // partition_view stays 0 there and every test must pass on the ports alone.
  typedef struct {
    bit lk_valid;
    bit [8:0] lk_set;
    bit [7:0] res_hit;
    bit uq_valid;
    bit uq_alloc;
    bit [8:0] uq_set;
    bit [11:0] uq_tag;
  } partition_signals_t;

  bit partition_view;
  partition_signals_t partition [6];
  int partition_queue_largest [6];
  int partition_allocations [6][2][2];
  int partition_clear_dirty [6][$];
  bit [63:0] partition_word [6][4][256];
  int partition_violations [string];
  string partition_first_violation [string];

  function automatic void partition_violation(string kind, int cycle, string message);
    if (!partition_violations.exists(kind)) begin
      partition_violations[kind] = 0;
      partition_first_violation[kind] = $sformatf("cycle %0d: %s", cycle, message);
      $display("CHECK %s at %s", kind, partition_first_violation[kind]);
    end
    partition_violations[kind]++;
  endfunction

  // word of (set, way) in a table
  function automatic bit [63:0] partition_entry(int table_number, bit [8:0] set, bit way);
    return partition_word[table_number][{^set, way}][set[7:0]];
  endfunction

  // register map
  localparam bit [7:0] REG_CTRL = 8'h00;
  localparam bit [7:0] REG_STATUS = 8'h04;
  localparam bit [7:0] REG_PINJ = 8'h08;
  localparam bit [7:0] REG_PERR0 = 8'h10;
  localparam bit [7:0] REG_PRED_COUNT = 8'h30;
  localparam bit [7:0] REG_UPD_COUNT = 8'h34;
  localparam bit [7:0] REG_UPD_DROP = 8'h38;
  localparam bit [7:0] REG_RDR_COUNT = 8'h3C;
  localparam bit [7:0] REG_RDR_DROP = 8'h40;
  localparam bit [7:0] REG_QFULL_CYCLES = 8'h44;
  localparam bit [7:0] REG_DISPLACED = 8'h48;
  localparam bit [7:0] REG_GHR0 = 8'h50;

  localparam bit [1:0] AXI_OKAY = 2'b00;
  localparam bit [1:0] AXI_SLVERR = 2'b10;

endpackage
