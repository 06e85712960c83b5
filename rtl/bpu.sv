module bpu
  import bpu_pkg::*;
(
  input  logic                        clk,
  input  logic                        axi_clk,
  input  logic                        rst_n,
  input  logic                        axi_aresetn,
  input  logic                        scan_en,
  input  logic [7:0]                  scan_in,
  output logic [7:0]                  scan_out,

  input  logic                        req_valid,
  output logic                        req_ready,
  input  logic [ADDR_W-1:0]           req_addr,
  input  logic [ID_W-1:0]             req_id,
  input  logic                        req_wrap,
  input  logic [SLOTS-1:0]            req_mask,

  output logic                        pred_valid,
  output logic [ID_W-1:0]             pred_id,
  output logic                        pred_wrap,
  output logic [SLOTS-1:0]            pred_dir,
  output logic                        pred_taken,
  output logic [SLOT_W-1:0]           pred_slot,
  output logic [COUNT_W-1:0]          pred_count,
  output logic [SLOTS*PROVIDER_W-1:0] pred_provider,

  input  logic                        upd_valid,
  output logic                        upd_ready,
  input  logic [ADDR_W-1:0]           upd_addr,
  input  logic [ID_W-1:0]             upd_id,
  input  logic                        upd_wrap,
  input  logic [SLOTS-1:0]            upd_dir,
  input  logic [SLOTS-1:0]            upd_mask,
  input  logic [SLOTS*PROVIDER_W-1:0] upd_provider,

  input  logic                        rdr_valid,
  input  logic [ID_W-1:0]             rdr_id,
  input  logic                        rdr_wrap,
  input  logic [SLOT_W-1:0]           rdr_slot,
  input  logic                        rdr_dir,

  input  logic                        axi_awvalid,
  output logic                        axi_awready,
  input  logic [7:0]                  axi_awaddr,
  input  logic [2:0]                  axi_awprot,
  input  logic                        axi_wvalid,
  output logic                        axi_wready,
  input  logic [31:0]                 axi_wdata,
  input  logic [3:0]                  axi_wstrb,
  output logic                        axi_bvalid,
  input  logic                        axi_bready,
  output logic [1:0]                  axi_bresp,
  input  logic                        axi_arvalid,
  output logic                        axi_arready,
  input  logic [7:0]                  axi_araddr,
  input  logic [2:0]                  axi_arprot,
  output logic                        axi_rvalid,
  input  logic                        axi_rready,
  output logic [31:0]                 axi_rdata,
  output logic [1:0]                  axi_rresp
);

  logic                               core_reset_n;
  logic                               axi_reset_n;

  logic [TABLES-1:0]                  lk_valid;
  logic [TABLES-1:0][SET_W-1:0]       lk_set;
  logic [TABLES-1:0][TAG_W-1:0]       lk_tag;
  logic [TABLES-1:0][SLOTS-1:0]       res_hit;
  logic [TABLES-1:0][SLOTS*CTR_W-1:0] res_ctr;
  logic [TABLES-1:1]                  res_way;
  logic [TABLES-1:0]                  res_perr;
  logic [TABLES-1:0]                  res_displaced;
  logic [TABLES-1:0]                  res_ready;
  logic [TABLES-1:0]                  uq_valid;
  logic [TABLES-1:0][SET_W-1:0]       uq_set;
  logic [TABLES-1:0]                  uq_way;
  logic [TABLES-1:0][TAG_W-1:0]       uq_tag;
  logic [TABLES-1:0][SLOTS-1:0]       uq_train;
  logic [SLOTS-1:0]                   uq_dir;
  logic [TABLES-1:0]                  uq_alloc;
  logic [SLOT_W-1:0]                  uq_alloc_slot;
  logic                               uq_clear;
  logic [TABLES-1:0]                  uq_perr_inject;
  logic [TABLES-1:0]                  uq_credit;
  logic [TABLES-1:0]                  uq_perr;

  logic                               flush;
  logic                               hold_requests;
  logic                               request_enable;
  logic                               update_enable;
  logic                               update_credit;
  logic [GHR_W-1:0]                   ghr;
  logic [FOLDS_W-1:0]                 folds;
  logic [GHR_W-1:0]                   snapshot;
  logic                               block_valid;
  logic [SLOTS-1:0]                   block_dir;
  logic [PREFIX_HOT_W-1:0]            block_prefix_hot;
  logic                               block_taken;
  logic [SLOT_W-1:0]                  block_slot;
  logic [COUNT_W-1:0]                 block_count;
  logic                               block_write;
  logic [ID_W-1:0]                    block_write_id;
  logic [CKPT_W-1:0]                  block_write_data;
  logic [TABLES-1:1]                  block_write_displaced;
  logic                               predict_busy;
  logic                               restore;
  logic [SLOTS:1]                     restore_shift;
  logic                               restore_dir;
  logic                               recovery_running;
  logic                               redirect_dropped;
  logic [ID_W-1:0]                    redirect_id;
  logic                               update_read;
  logic [ID_W-1:0]                    update_id;
  logic                               read_valid;
  logic [CKPT_W-1:0]                  read_data;
  logic [GHR_W-2:0]                   saved_ghr;
  logic [FOLDS_W-1:0]                 saved_folds;
  logic [TABLES-1:1]                  saved_way;
  logic [SLOTS-1:0]                   saved_dir;
  logic [TABLES-1:1]                  saved_displaced;
  logic [TABLES-1:0]                  credit_return;
  logic                               update_accepted;
  logic                               update_dropped;
  logic                               update_busy;
  logic                               credit_exhausted;
  logic                               clear_write;
  logic [ID_W-1:0]                    clear_id;
  logic                               clear_start;
  logic                               clear_running;
  logic                               snap;
  logic                               pred_enable;
  logic                               train_enable;
  logic                               pinj_armed;
  logic [SLOT_W-1:0]                  pinj_table;
  logic                               pinj_sent;
  logic                               command;
  logic [COUNTERS+1:0]                command_select;
  logic [COUNTERS-1:0][31:0]          counter;
  logic [TABLES-1:0][31:0]            perr;

  // resets
  bpu_reset_sync u_core_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset_n    (core_reset_n)
  );

  bpu_reset_sync u_axi_reset (
    .clk        (axi_clk),
    .reset_n_in (axi_aresetn),
    .reset_n    (axi_reset_n)
  );

  // readys: registers gated by a redirect in recovery
  assign req_ready = request_enable & ~hold_requests;
  assign upd_ready = update_credit & ~flush;

  // prediction pipeline
  bpu_predict u_predict (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_addr         (req_addr),
    .req_id           (req_id),
    .req_wrap         (req_wrap),
    .req_mask         (req_mask),
    .flush            (flush),
    .pred_enable      (pred_enable),
    .folds            (folds),
    .ghr              (ghr),
    .lk_valid         (lk_valid),
    .lk_set           (lk_set),
    .lk_tag           (lk_tag),
    .res_hit          (res_hit),
    .res_ctr          (res_ctr),
    .res_way          (res_way),
    .res_displaced    (res_displaced[TABLES-1:1]),
    .block_valid      (block_valid),
    .block_dir        (block_dir),
    .block_prefix_hot (block_prefix_hot),
    .block_taken      (block_taken),
    .block_slot       (block_slot),
    .block_count      (block_count),
    .ckpt_write       (block_write),
    .ckpt_write_id    (block_write_id),
    .ckpt_write_data  (block_write_data),
    .ckpt_displaced   (block_write_displaced),
    .busy             (predict_busy),
    .pred_valid       (pred_valid),
    .pred_id          (pred_id),
    .pred_wrap        (pred_wrap),
    .pred_dir         (pred_dir),
    .pred_taken       (pred_taken),
    .pred_slot        (pred_slot),
    .pred_count       (pred_count),
    .pred_provider    (pred_provider)
  );

  // history loop
  bpu_history u_history (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .axi_reset_n   (axi_reset_n),
    .block_valid   (block_valid),
    .dir           (block_dir),
    .prefix_hot    (block_prefix_hot),
    .taken         (block_taken),
    .slot          (block_slot),
    .count         (block_count),
    .restore       (restore),
    .restore_ghr   (saved_ghr),
    .restore_shift (restore_shift),
    .restore_dir   (restore_dir),
    .snap          (snap),
    .ghr           (ghr),
    .folds         (folds),
    .snapshot      (snapshot)
  );

  // redirect recovery
  bpu_redirect u_redirect (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .rdr_valid     (rdr_valid),
    .rdr_id        (rdr_id),
    .rdr_wrap      (rdr_wrap),
    .rdr_slot      (rdr_slot),
    .rdr_dir       (rdr_dir),
    .flush         (flush),
    .read_id       (redirect_id),
    .read_valid    (read_valid),
    .read_data     (read_data),
    .restore       (restore),
    .restore_shift (restore_shift),
    .restore_dir   (restore_dir),
    .hold_requests (hold_requests),
    .running       (recovery_running),
    .dropped       (redirect_dropped)
  );

  // checkpoints
  bpu_ckpt u_ckpt (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .block_write     (block_write),
    .block_id        (block_write_id),
    .block_data      (block_write_data),
    .block_displaced (block_write_displaced),
    .clear_write     (clear_write),
    .clear_id        (clear_id),
    .redirect_read   (flush),
    .redirect_id     (redirect_id),
    .update_read     (update_read),
    .update_id       (update_id),
    .read_valid      (read_valid),
    .read_data       (read_data),
    .saved_ghr       (saved_ghr),
    .saved_folds     (saved_folds),
    .saved_way       (saved_way),
    .saved_dir       (saved_dir),
    .saved_displaced (saved_displaced)
  );

  // update path
  bpu_update u_update (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .upd_valid       (upd_valid),
    .upd_ready       (upd_ready),
    .upd_addr        (upd_addr),
    .upd_id          (upd_id),
    .upd_wrap        (upd_wrap),
    .upd_dir         (upd_dir),
    .upd_mask        (upd_mask),
    .upd_provider    (upd_provider),
    .port_taken      (flush),
    .read            (update_read),
    .read_id         (update_id),
    .read_valid      (read_valid),
    .read_data       (read_data),
    .saved_folds     (saved_folds),
    .saved_way       (saved_way),
    .saved_dir       (saved_dir),
    .saved_displaced (saved_displaced),
    .train_enable    (train_enable),
    .uq_valid        (uq_valid),
    .uq_set          (uq_set),
    .uq_way          (uq_way),
    .uq_tag          (uq_tag),
    .uq_train        (uq_train),
    .uq_dir          (uq_dir),
    .uq_alloc        (uq_alloc),
    .uq_alloc_slot   (uq_alloc_slot),
    .credit_return   (credit_return),
    .accepted        (update_accepted),
    .dropped         (update_dropped),
    .busy            (update_busy)
  );

  bpu_credit u_credit (
    .clk       (clk),
    .reset_n   (core_reset_n),
    .take      (upd_valid & upd_ready),
    .give      (credit_return),
    .uq_credit (uq_credit),
    .enable    (update_enable),
    .upd_ready (update_credit),
    .exhausted (credit_exhausted)
  );

  // table clear
  bpu_clear u_clear (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .start        (clear_start),
    .predict_busy (predict_busy),
    .update_busy  (update_busy),
    .res_ready    (res_ready),
    .ckpt_write   (clear_write),
    .ckpt_id      (clear_id),
    .uq_clear     (uq_clear),
    .enable       (update_enable),
    .req_ready    (request_enable),
    .running      (clear_running)
  );

  // register interface
  bpu_events u_events (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .command          (command),
    .command_select   (command_select),
    .clear_start      (clear_start),
    .snap             (snap),
    .pinj_armed       (pinj_armed),
    .pinj_table       (pinj_table),
    .pinj_sent        (pinj_sent),
    .uq_perr_inject   (uq_perr_inject),
    .predicted        (pred_valid),
    .update_accepted  (update_accepted),
    .update_dropped   (update_dropped),
    .redirected       (flush),
    .redirect_dropped (redirect_dropped),
    .credit_exhausted (credit_exhausted),
    .res_displaced    (res_displaced),
    .res_perr         (res_perr),
    .uq_perr          (uq_perr),
    .counter          (counter),
    .perr             (perr)
  );

  bpu_axi u_axi (
    .axi_clk          (axi_clk),
    .reset_n          (axi_reset_n),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .core_in_reset    (~core_reset_n),
    .clear_running    (clear_running),
    .recovery_running (recovery_running),
    .counter          (counter),
    .perr             (perr),
    .snapshot         (snapshot),
    .pinj_sent        (pinj_sent),
    .pred_enable      (pred_enable),
    .train_enable     (train_enable),
    .pinj_armed       (pinj_armed),
    .pinj_table       (pinj_table),
    .command          (command),
    .command_select   (command_select)
  );

  // table partitions, west to east 2 1 0 hub 3 4 5; the base table's way is its lookup tag bit

  bpu_table u_table0 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .cfg_untagged   (1'b1),
    .lk_valid       (lk_valid[0]),
    .lk_set         (lk_set[0]),
    .lk_tag         (lk_tag[0]),
    .res_hit        (res_hit[0]),
    .res_ctr        (res_ctr[0]),
    .res_way        (),
    .res_perr       (res_perr[0]),
    .res_displaced  (res_displaced[0]),
    .res_ready      (res_ready[0]),
    .uq_valid       (uq_valid[0]),
    .uq_set         (uq_set[0]),
    .uq_way         (uq_way[0]),
    .uq_tag         (uq_tag[0]),
    .uq_train       (uq_train[0]),
    .uq_dir         (uq_dir),
    .uq_alloc       (uq_alloc[0]),
    .uq_alloc_slot  (uq_alloc_slot),
    .uq_clear       (uq_clear),
    .uq_perr_inject (uq_perr_inject[0]),
    .uq_credit      (uq_credit[0]),
    .uq_perr        (uq_perr[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[0]),
    .scan_out       (scan_out[0])
  );

  bpu_table u_table1 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .cfg_untagged   (1'b0),
    .lk_valid       (lk_valid[1]),
    .lk_set         (lk_set[1]),
    .lk_tag         (lk_tag[1]),
    .res_hit        (res_hit[1]),
    .res_ctr        (res_ctr[1]),
    .res_way        (res_way[1]),
    .res_perr       (res_perr[1]),
    .res_displaced  (res_displaced[1]),
    .res_ready      (res_ready[1]),
    .uq_valid       (uq_valid[1]),
    .uq_set         (uq_set[1]),
    .uq_way         (uq_way[1]),
    .uq_tag         (uq_tag[1]),
    .uq_train       (uq_train[1]),
    .uq_dir         (uq_dir),
    .uq_alloc       (uq_alloc[1]),
    .uq_alloc_slot  (uq_alloc_slot),
    .uq_clear       (uq_clear),
    .uq_perr_inject (uq_perr_inject[1]),
    .uq_credit      (uq_credit[1]),
    .uq_perr        (uq_perr[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1]),
    .scan_out       (scan_out[1])
  );

  bpu_table u_table2 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .cfg_untagged   (1'b0),
    .lk_valid       (lk_valid[2]),
    .lk_set         (lk_set[2]),
    .lk_tag         (lk_tag[2]),
    .res_hit        (res_hit[2]),
    .res_ctr        (res_ctr[2]),
    .res_way        (res_way[2]),
    .res_perr       (res_perr[2]),
    .res_displaced  (res_displaced[2]),
    .res_ready      (res_ready[2]),
    .uq_valid       (uq_valid[2]),
    .uq_set         (uq_set[2]),
    .uq_way         (uq_way[2]),
    .uq_tag         (uq_tag[2]),
    .uq_train       (uq_train[2]),
    .uq_dir         (uq_dir),
    .uq_alloc       (uq_alloc[2]),
    .uq_alloc_slot  (uq_alloc_slot),
    .uq_clear       (uq_clear),
    .uq_perr_inject (uq_perr_inject[2]),
    .uq_credit      (uq_credit[2]),
    .uq_perr        (uq_perr[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[2]),
    .scan_out       (scan_out[2])
  );

  bpu_table u_table3 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .cfg_untagged   (1'b0),
    .lk_valid       (lk_valid[3]),
    .lk_set         (lk_set[3]),
    .lk_tag         (lk_tag[3]),
    .res_hit        (res_hit[3]),
    .res_ctr        (res_ctr[3]),
    .res_way        (res_way[3]),
    .res_perr       (res_perr[3]),
    .res_displaced  (res_displaced[3]),
    .res_ready      (res_ready[3]),
    .uq_valid       (uq_valid[3]),
    .uq_set         (uq_set[3]),
    .uq_way         (uq_way[3]),
    .uq_tag         (uq_tag[3]),
    .uq_train       (uq_train[3]),
    .uq_dir         (uq_dir),
    .uq_alloc       (uq_alloc[3]),
    .uq_alloc_slot  (uq_alloc_slot),
    .uq_clear       (uq_clear),
    .uq_perr_inject (uq_perr_inject[3]),
    .uq_credit      (uq_credit[3]),
    .uq_perr        (uq_perr[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3]),
    .scan_out       (scan_out[3])
  );

  bpu_table u_table4 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .cfg_untagged   (1'b0),
    .lk_valid       (lk_valid[4]),
    .lk_set         (lk_set[4]),
    .lk_tag         (lk_tag[4]),
    .res_hit        (res_hit[4]),
    .res_ctr        (res_ctr[4]),
    .res_way        (res_way[4]),
    .res_perr       (res_perr[4]),
    .res_displaced  (res_displaced[4]),
    .res_ready      (res_ready[4]),
    .uq_valid       (uq_valid[4]),
    .uq_set         (uq_set[4]),
    .uq_way         (uq_way[4]),
    .uq_tag         (uq_tag[4]),
    .uq_train       (uq_train[4]),
    .uq_dir         (uq_dir),
    .uq_alloc       (uq_alloc[4]),
    .uq_alloc_slot  (uq_alloc_slot),
    .uq_clear       (uq_clear),
    .uq_perr_inject (uq_perr_inject[4]),
    .uq_credit      (uq_credit[4]),
    .uq_perr        (uq_perr[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[4]),
    .scan_out       (scan_out[4])
  );

  bpu_table u_table5 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .cfg_untagged   (1'b0),
    .lk_valid       (lk_valid[5]),
    .lk_set         (lk_set[5]),
    .lk_tag         (lk_tag[5]),
    .res_hit        (res_hit[5]),
    .res_ctr        (res_ctr[5]),
    .res_way        (res_way[5]),
    .res_perr       (res_perr[5]),
    .res_displaced  (res_displaced[5]),
    .res_ready      (res_ready[5]),
    .uq_valid       (uq_valid[5]),
    .uq_set         (uq_set[5]),
    .uq_way         (uq_way[5]),
    .uq_tag         (uq_tag[5]),
    .uq_train       (uq_train[5]),
    .uq_dir         (uq_dir),
    .uq_alloc       (uq_alloc[5]),
    .uq_alloc_slot  (uq_alloc_slot),
    .uq_clear       (uq_clear),
    .uq_perr_inject (uq_perr_inject[5]),
    .uq_credit      (uq_credit[5]),
    .uq_perr        (uq_perr[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5]),
    .scan_out       (scan_out[5])
  );

  // hub chains 6 and 7 are stitched after placement
  assign scan_out[7:6] = 2'b00;

endmodule
