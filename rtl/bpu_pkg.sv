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

endpackage
