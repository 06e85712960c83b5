package bpu_pkg;

  // queue depth, overridden only by the project's depth test
`ifndef BPU_UQ_DEPTH
`define BPU_UQ_DEPTH 32
`endif
  localparam int UQ_DEPTH = `BPU_UQ_DEPTH;
  localparam int UQ_NEAR_FULL = UQ_DEPTH - 10;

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
  localparam int MERGE_REGS = 4;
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
  localparam int CREDIT_W = $clog2(UQ_DEPTH + 1);
  localparam int COUNT_W = 4;
  localparam int PREFIX_W = 21;
  localparam int PREFIX_HOT_W = 44;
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

  // prefix count of slot s ranges 0 to s + 1
  function automatic int prefix_width(input int slot);
    return $clog2(slot + 2);
  endfunction

  function automatic int prefix_offset(input int slot);
    int offset;
    offset = 0;
    for (int i = 0; i < slot; i++) begin
      offset += prefix_width(i);
    end
    return offset;
  endfunction

  function automatic int prefix_hot_offset(input int slot);
    return slot * (slot + 3) / 2;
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

endpackage
