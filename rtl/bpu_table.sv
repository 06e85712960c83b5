module bpu_table
  import bpu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   cfg_untagged,

  input  logic                   lk_valid,
  input  logic [SET_W-1:0]       lk_set,
  input  logic [TAG_W-1:0]       lk_tag,
  output logic [SLOTS-1:0]       res_hit,
  output logic [SLOTS*CTR_W-1:0] res_ctr,
  output logic                   res_way,
  output logic                   res_perr,
  output logic                   res_displaced,
  output logic                   res_ready,

  input  logic                   uq_valid,
  input  logic [SET_W-1:0]       uq_set,
  input  logic                   uq_way,
  input  logic [TAG_W-1:0]       uq_tag,
  input  logic [SLOTS-1:0]       uq_train,
  input  logic [SLOTS-1:0]       uq_dir,
  input  logic                   uq_alloc,
  input  logic [SLOT_W-1:0]      uq_alloc_slot,
  input  logic                   uq_clear,
  input  logic                   uq_perr_inject,
  output logic                   uq_credit,
  output logic                   uq_perr,

  input  logic                   scan_en,
  input  logic                   scan_in,
  output logic                   scan_out
);

  logic                                reset_n_q;
  logic                                reset;
  logic                                lookup_valid_q;
  logic [SET_W-1:0]                    lookup_set_q;
  logic [TAG_W-1:0]                    lookup_tag_q;
  logic                                op_valid_q;
  table_op_t                           op_q;
  logic                                clear_q;
  logic                                inject_q;
  logic                                inject_armed;
  logic                                head_valid;
  table_op_t                           head_op;
  logic                                near_full;
  logic                                dropping;
  logic                                clear_writing;
  logic [BANK_ADDR_W-1:0]              clear_row;
  logic                                clear_active;
  logic                                lookup_read;
  logic                                displaced;
  logic                                pop;
  logic [MERGE_REGS-1:0]               holds;
  logic [MERGE_REGS-1:0]               merge_hit;
  logic [MERGE_REGS-1:0]               take;
  logic [1:0]                          head_bank;
  logic [MERGE_REGS-1:0]               write_select;
  logic [MERGE_REGS-1:0]               inplace_candidate;
  logic [MERGE_REGS-1:0]               writeback_candidate;
  logic [BANKS-1:0]                    bank_inplace;
  logic [1:0]                          inplace_way;
  logic                                any_write;
  logic [BANKS-1:0]                    bank_enable;
  logic [BANKS-1:0]                    bank_write;
  logic [BANKS-1:0][BANK_ADDR_W-1:0]   bank_address;
  logic [BANKS-1:0][WORD_W-1:0]        read_data;
  logic [MERGE_REGS-1:0]               merge_valid;
  logic [MERGE_REGS-1:0][SET_W-1:0]    merge_set;
  logic [MERGE_REGS-1:0][1:0]          merge_bank;
  logic [MERGE_REGS-1:0]               merge_dirty;
  logic [MERGE_REGS-1:0]               merge_pending;
  logic [1:0][ENTRY_W-1:0]             inplace_entry;
  logic [BANKS-1:0][WORD_W-1:0]        write_word;

  // reset taken once more at the edge
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  assign reset = ~reset_n_q;

  // north edge inputs
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid_q <= 1'b0;
    end else begin
      lookup_valid_q <= lk_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lk_valid) begin
      lookup_set_q <= lk_set;
      lookup_tag_q <= lk_tag;
    end
  end

  // south edge inputs
  always_ff @(posedge clk) begin
    if (reset) begin
      op_valid_q <= 1'b0;
      clear_q <= 1'b0;
      inject_q <= 1'b0;
    end else begin
      op_valid_q <= uq_valid;
      clear_q <= uq_clear;
      inject_q <= uq_perr_inject;
    end
  end

  always_ff @(posedge clk) begin
    if (uq_valid) begin
      op_q.set <= uq_set;
      op_q.way <= uq_way;
      op_q.change.tag <= uq_tag;
      op_q.change.train <= uq_train;
      op_q.change.dir <= uq_dir;
      op_q.change.alloc <= uq_alloc;
      op_q.change.alloc_slot <= uq_alloc_slot;
    end
  end

  // inverted parity on the next write
  always_ff @(posedge clk) begin
    if (reset) begin
      inject_armed <= 1'b0;
    end else begin
      inject_armed <= inject_q | (inject_armed & ~any_write);
    end
  end

  // update queue
  bpu_table_queue u_queue (
    .clk        (clk),
    .reset      (reset),
    .push       (op_valid_q),
    .push_op    (op_q),
    .pop        (pop),
    .head_valid (head_valid),
    .head_op    (head_op),
    .near_full  (near_full)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      uq_credit <= 1'b0;
    end else begin
      uq_credit <= pop;
    end
  end

  // table clear
  bpu_table_clear u_clear (
    .clk           (clk),
    .reset         (reset),
    .clear_request (clear_q),
    .queue_busy    (head_valid | op_valid_q),
    .dropping      (dropping),
    .writing       (clear_writing),
    .row           (clear_row),
    .ready         (res_ready)
  );

  assign clear_active = clear_q | dropping | clear_writing;

  // bank arbitration
  bpu_table_arbiter u_arbiter (
    .reset               (reset),
    .clear_active        (clear_active),
    .dropping            (dropping),
    .clear_writing       (clear_writing),
    .clear_row           (clear_row),
    .lookup_valid        (lookup_valid_q),
    .lookup_set          (lookup_set_q),
    .head_valid          (head_valid),
    .head_set            (head_op.set),
    .head_way            (head_op.way),
    .near_full           (near_full),
    .merge_valid         (merge_valid),
    .merge_set           (merge_set),
    .merge_bank          (merge_bank),
    .merge_dirty         (merge_dirty),
    .merge_pending       (merge_pending),
    .lookup_read         (lookup_read),
    .displaced           (displaced),
    .pop                 (pop),
    .holds               (holds),
    .merge_hit           (merge_hit),
    .take                (take),
    .head_bank           (head_bank),
    .write_select        (write_select),
    .inplace_candidate   (inplace_candidate),
    .writeback_candidate (writeback_candidate),
    .bank_inplace        (bank_inplace),
    .inplace_way         (inplace_way),
    .any_write           (any_write),
    .bank_enable         (bank_enable),
    .bank_write          (bank_write),
    .bank_address        (bank_address)
  );

  // merge registers and fill stage
  bpu_table_merge u_merge (
    .clk                 (clk),
    .reset               (reset),
    .discard             (clear_q),
    .untagged            (cfg_untagged),
    .head_set            (head_op.set),
    .head_change         (head_op.change),
    .head_bank           (head_bank),
    .holds               (holds),
    .merge_hit           (merge_hit),
    .take                (take),
    .write_select        (write_select),
    .inplace_candidate   (inplace_candidate),
    .writeback_candidate (writeback_candidate),
    .bank_inplace        (bank_inplace),
    .inject              (inject_armed),
    .read_data           (read_data),
    .merge_valid         (merge_valid),
    .merge_set           (merge_set),
    .merge_bank          (merge_bank),
    .merge_dirty         (merge_dirty),
    .merge_pending       (merge_pending),
    .inplace_entry       (inplace_entry),
    .write_word          (write_word),
    .read_perr           (uq_perr)
  );

  // lookup results
  bpu_table_lookup u_lookup (
    .clk           (clk),
    .reset         (reset),
    .untagged      (cfg_untagged),
    .lookup_valid  (lookup_valid_q),
    .lookup_read   (lookup_read),
    .displaced     (displaced),
    .lookup_set    (lookup_set_q),
    .lookup_tag    (lookup_tag_q),
    .inplace_way   (inplace_way),
    .inplace_entry (inplace_entry),
    .read_data     (read_data),
    .res_hit       (res_hit),
    .res_ctr       (res_ctr),
    .res_way       (res_way),
    .res_perr      (res_perr),
    .res_displaced (res_displaced)
  );

  // banks, bank {pair, way}
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    bpu_sram_bank u_bank (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .write_data (write_word[b]),
      .read_data  (read_data[b])
    );
  end

  // chains are stitched after placement
  assign scan_out = 1'b0;

endmodule
