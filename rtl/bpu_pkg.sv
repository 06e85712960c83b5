package bpu_pkg;

  // queue depth, overridden only by the project's depth test
`ifndef BPU_UQ_DEPTH
`define BPU_UQ_DEPTH 40
`endif
  localparam int UQ_DEPTH = `BPU_UQ_DEPTH;
  localparam int UQ_NEAR_FULL = UQ_DEPTH - 14;

  // Four credits above the depth stand for the operations and returns that are always in flight near
  // full, so that every queue entry can be reached.
  localparam int UQ_CREDIT_EXTRA = 4;
  localparam int UQ_CREDITS = UQ_DEPTH + UQ_CREDIT_EXTRA;

  // sizes
  localparam int ADDR_W = 42;
  localparam int ID_W = 6;
  localparam int SLOTS = 8;
  localparam int TABLES = 6;
  localparam int SET_W = 9;
  localparam int TAG_W = 12;
  localparam int CTR_W = 3;
  localparam int GHR_W = 128;
  localparam int FOLD_IDX_W = 9;
  localparam int FOLD_TAG_W = 12;
  localparam int WORD_W = 64;
  localparam int CKPT_W = 256;

  // table partition
  localparam int ENTRY_W = 60;
  localparam int BANKS = 4;
  localparam int BANK_ADDR_W = 8;
  localparam int MERGE_REGS = 8;
  localparam int SLOT_W = 3;

  typedef struct packed {
    logic [TAG_W-1:0] tag;
    logic [SLOTS-1:0] train;
    logic [SLOTS-1:0] dir;
    logic alloc;
    logic [SLOT_W-1:0] alloc_slot;
  } table_change_t;

  typedef struct packed {
    logic [SET_W-1:0] set;
    logic way;
    table_change_t change;
  } table_op_t;

  // hub
  localparam int PROVIDER_W = 3;
  localparam int FOLDS_W = (TABLES - 1) * (FOLD_IDX_W + FOLD_TAG_W);
  localparam int CKPT_DEPTH = 64;
  localparam int CKPT_BANKS = CKPT_W / WORD_W;
  localparam int CREDIT_W = $clog2(UQ_CREDITS + 1);
  localparam int COUNT_W = 4;
  localparam int PREFIX_W = 20;
  localparam int PREFIX_HOT_W = 36;
  localparam int PREFIX_EMPTY = PREFIX_HOT_W - 1;
  localparam int COUNTERS = 7;

  // checkpoint word
  localparam int CKPT_FOLDS_LSB = GHR_W;
  localparam int CKPT_WAY_LSB = CKPT_FOLDS_LSB + FOLDS_W;
  localparam int CKPT_MASK_LSB = CKPT_WAY_LSB + TABLES - 1;
  localparam int CKPT_DIR_LSB = CKPT_MASK_LSB + SLOTS;
  localparam int CKPT_WRAP_BIT = CKPT_DIR_LSB + SLOTS;

  // history bits of table j, 8 to 128 for tables 1 to 5
  function automatic int history_length(input int table_index);
    return table_index == 0 ? 0 : 4 << table_index;
  endfunction

  // prefix count of slot s ranges 0 to s + 1; slot 0's is its mask bit and is not carried
  function automatic int prefix_width(input int slot);
    return $clog2(slot + 2);
  endfunction

  function automatic int prefix_offset(input int slot);
    int offset;
    offset = 0;
    for (int i = 1; i < slot; i++) begin
      offset += prefix_width(i);
    end
    return offset;
  endfunction

  // one-hot count n = 1 to s + 1 of slots 1 to 7, then the empty mask
  function automatic int prefix_hot_index(input int slot, input int count);
    return (slot - 1) * (slot + 2) / 2 + count - 1;
  endfunction

  // history bits that fold into one fold bit
  function automatic logic [GHR_W-1:0] fold_select(input int table_index, input int width, input int bit_index);
    logic [GHR_W-1:0] select;
    select = '0;
    for (int i = 0; i < GHR_W; i++) begin
      if (i < history_length(table_index) && i % width == bit_index) begin
        select[i] = 1'b1;
      end
    end
    return select;
  endfunction

  // fold bit k of the 105-bit fold vector, table 1 first, index fold then tag fold
  function automatic int fold_table(input int k);
    return k / (FOLD_IDX_W + FOLD_TAG_W) + 1;
  endfunction

  function automatic int fold_width(input int k);
    return k % (FOLD_IDX_W + FOLD_TAG_W) < FOLD_IDX_W ? FOLD_IDX_W : FOLD_TAG_W;
  endfunction

  function automatic int fold_bit(input int k);
    int offset;
    offset = k % (FOLD_IDX_W + FOLD_TAG_W);
    return offset < FOLD_IDX_W ? offset : offset - FOLD_IDX_W;
  endfunction

  function automatic logic [GHR_W-1:0] fold_mask(input int k);
    return fold_select(fold_table(k), fold_width(k), fold_bit(k));
  endfunction

  // a fold bit of a single history bit, which is then that GHR bit
  function automatic logic fold_single(input int k);
    return fold_bit(k) < history_length(fold_table(k)) && fold_bit(k) + fold_width(k) >= history_length(fold_table(k));
  endfunction

  // the first fold bit with the same history bits, or -1 for a constant zero
  function automatic int fold_source(input int k);
    if (fold_bit(k) >= history_length(fold_table(k))) begin
      return -1;
    end
    if (fold_single(k)) begin
      for (int i = 0; i < k; i++) begin
        if (fold_single(i) && fold_bit(i) == fold_bit(k)) begin
          return i;
        end
      end
    end
    return k;
  endfunction

  // position of a distinct fold bit in the carried fold state
  function automatic int fold_state_index(input int k);
    int index;
    index = 0;
    for (int i = 0; i < k; i++) begin
      if (fold_source(i) == i) begin
        index++;
      end
    end
    return index;
  endfunction

  localparam int FOLD_STATE_W = fold_state_index(FOLDS_W);

endpackage
