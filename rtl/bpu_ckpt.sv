module bpu_ckpt
  import bpu_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  input  logic                  block_write,
  input  logic [ID_W-1:0]       block_id,
  input  logic [CKPT_W-1:0]     block_data,
  input  logic [TABLES-1:1]     block_displaced,
  input  logic                  clear_write,
  input  logic [ID_W-1:0]       clear_id,

  input  logic                  redirect_read,
  input  logic [ID_W-1:0]       redirect_id,
  input  logic                  update_read,
  input  logic [ID_W-1:0]       update_id,

  output logic                  read_valid,
  output logic [CKPT_W-1:0]     read_data,
  output logic [GHR_W-2:0]      saved_ghr,
  output logic [FOLDS_W-1:0]    saved_folds,
  output logic [TABLES-1:1]     saved_way,
  output logic [SLOTS-1:0]      saved_dir,
  output logic [TABLES-1:1]     saved_displaced
);

  logic                  write;
  logic [ID_W-1:0]       write_id;
  logic                  read;
  logic [ID_W-1:0]       read_id;
  logic [CKPT_DEPTH-1:0] valid_q;
  logic [CKPT_DEPTH-1:0][TABLES-1:1] displaced_q;
  logic                  read_valid_q;
  logic [ID_W-1:0]       read_id_q;
  logic [GHR_W-2:0]      ghr_q;
  logic [FOLD_STATE_W-1:0] folds_q;
  logic [FOLD_STATE_W-1:0] read_folds;
  logic [TABLES-1:1]     way_q;
  logic [SLOTS-1:0]      dir_q;
  logic [TABLES-1:1]     displaced_saved_q;

  // write port: blocks at s6, zero words after a core reset
  assign write = block_write | clear_write;
  assign write_id = clear_write ? clear_id : block_id;

  // read port: a redirect first
  assign read = redirect_read | update_read;
  assign read_id = redirect_read ? redirect_id : update_id;

  for (genvar b = 0; b < CKPT_BANKS; b++) begin : g_bank
    bpu_ckpt_bank u_bank (
      .clk        (clk),
      .scan_en    (scan_en),
      .write      (write),
      .write_addr (write_id),
      .write_data (block_data[b * WORD_W +: WORD_W]),
      .read       (read),
      .read_addr  (read_id),
      .read_data  (read_data[b * WORD_W +: WORD_W])
    );
  end

  // valid bits, set by block writes, cleared by core reset only
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= '0;
    end else if (block_write) begin
      valid_q[block_id] <= 1'b1;
    end
  end

  // displaced lookups of each block, beside the valid bits and without a reset
  always_ff @(posedge clk) begin
    if (block_write) begin
      displaced_q[block_id] <= block_displaced;
    end
  end

  // a read that meets a write of the same word has no defined data
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid_q <= 1'b0;
      read_id_q <= '0;
    end else begin
      read_valid_q <= valid_q[read_id] & ~(write & (write_id == read_id));
      read_id_q <= read_id;
    end
  end

  // read word register; the macro holds its output between reads, so it loads every cycle. A restore shifts
  // by one bit at least, so the oldest history bit is not kept, and repeated or zero fold bits are not kept
  for (genvar k = 0; k < FOLDS_W; k++) begin : g_fold_state
    localparam int SOURCE = fold_source(k);
    localparam int STATE = fold_state_index(k);
    if (SOURCE == k) begin : g_distinct
      assign read_folds[STATE] = read_data[CKPT_FOLDS_LSB + k];
    end
  end

  // The displaced bits are selected a cycle after the read address, as the macro reads, and an ID not
  // written since power-up gives zero rather than the unknown state of its flops.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ghr_q <= '0;
      folds_q <= '0;
      way_q <= '0;
      dir_q <= '0;
      displaced_saved_q <= '0;
    end else begin
      ghr_q <= read_data[GHR_W-2:0];
      folds_q <= read_folds;
      way_q <= read_data[CKPT_WAY_LSB +: TABLES - 1];
      dir_q <= read_data[CKPT_DIR_LSB +: SLOTS];
      displaced_saved_q <= displaced_q[read_id_q] & {(TABLES-1){valid_q[read_id_q]}};
    end
  end

  assign read_valid = read_valid_q;
  assign saved_ghr = ghr_q;
  for (genvar k = 0; k < FOLDS_W; k++) begin : g_fold_expand
    localparam int SOURCE = fold_source(k);
    localparam int STATE = SOURCE < 0 ? 0 : fold_state_index(SOURCE);
    if (SOURCE < 0) begin : g_zero
      assign saved_folds[k] = 1'b0;
    end else begin : g_bit
      assign saved_folds[k] = folds_q[STATE];
    end
  end
  assign saved_way = way_q;
  assign saved_dir = dir_q;
  assign saved_displaced = displaced_saved_q;

endmodule
