module bpu_predict
  import bpu_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset_n,

  input  logic                             req_valid,
  input  logic                             req_ready,
  input  logic [ADDR_W-1:0]                req_addr,
  input  logic [ID_W-1:0]                  req_id,
  input  logic                             req_wrap,
  input  logic [SLOTS-1:0]                 req_mask,

  input  logic                             flush,
  input  logic                             pred_enable,
  input  logic [FOLDS_W-1:0]               folds,
  input  logic [GHR_W-1:0]                 ghr,

  output logic [TABLES-1:0]                lk_valid,
  output logic [TABLES-1:0][SET_W-1:0]     lk_set,
  output logic [TABLES-1:0][TAG_W-1:0]     lk_tag,
  input  logic [TABLES-1:0][SLOTS-1:0]     res_hit,
  input  logic [TABLES-1:0][SLOTS*CTR_W-1:0] res_ctr,
  input  logic [TABLES-1:1]                res_way,
  input  logic [TABLES-1:1]                res_displaced,

  output logic                             block_valid,
  output logic [SLOTS-1:0]                 block_dir,
  output logic [PREFIX_HOT_W-1:0]          block_prefix_hot,
  input  logic                             block_taken,
  input  logic [SLOT_W-1:0]                block_slot,
  input  logic [COUNT_W-1:0]               block_count,

  output logic                             ckpt_write,
  output logic [ID_W-1:0]                  ckpt_write_id,
  output logic [CKPT_W-1:0]                ckpt_write_data,
  output logic [TABLES-1:1]                ckpt_displaced,

  output logic                             busy,

  output logic                             pred_valid,
  output logic [ID_W-1:0]                  pred_id,
  output logic                             pred_wrap,
  output logic [SLOTS-1:0]                 pred_dir,
  output logic                             pred_taken,
  output logic [SLOT_W-1:0]                pred_slot,
  output logic [COUNT_W-1:0]               pred_count,
  output logic [SLOTS*PROVIDER_W-1:0]      pred_provider
);

  typedef struct packed {
    logic [ID_W-1:0]     id;
    logic                wrap;
    logic [SLOTS-1:0]    mask;
    logic [PREFIX_W-1:0] prefix;
    logic [FOLD_STATE_W-1:0] folds;
  } block_t;

  localparam int LOOKUP_STAGES = 4;

  logic                             s0_valid_q;
  logic [ADDR_W-1:0]                s0_addr_q;
  logic [ID_W-1:0]                  s0_id_q;
  logic                             s0_wrap_q;
  logic [SLOTS-1:0]                 s0_mask_q;
  logic [PREFIX_W-1:0]              s0_prefix;
  logic [FOLD_STATE_W-1:0]          fold_state;
  logic [TABLES-1:0][SET_W-1:0]     s0_set;
  logic [TABLES-1:0][TAG_W-1:0]     s0_tag;
  logic [TABLES-1:0]                lk_valid_q;
  logic [TABLES-1:0][SET_W-1:0]     lk_set_q;
  logic                             lk_way_q;
  logic [TABLES-1:1][TAG_W-1:0]     lk_tag_q;
  logic [LOOKUP_STAGES-1:0]         valid_q;
  block_t [LOOKUP_STAGES-1:0]       block_q;
  logic [SLOTS-1:0]                 select_dir;
  logic [SLOTS*PROVIDER_W-1:0]      select_provider;
  logic [PREFIX_HOT_W-1:0]          s4_prefix_hot;
  logic                             s5_valid_q;
  logic [ID_W-1:0]                  s5_id_q;
  logic                             s5_wrap_q;
  logic [SLOTS-1:0]                 s5_mask_q;
  logic [SLOTS-1:0]                 s5_dir_q;
  logic [SLOTS*PROVIDER_W-1:0]      s5_provider_q;
  logic [PREFIX_HOT_W-1:0]          s5_prefix_hot_q;
  logic [TABLES-1:1]                s5_way_q;
  logic [TABLES-1:1]                s5_displaced_q;
  logic [FOLD_STATE_W-1:0]          s5_folds_q;
  logic [FOLDS_W-1:0]               s5_folds;
  logic                             pred_valid_q;
  logic [ID_W-1:0]                  pred_id_q;
  logic                             pred_wrap_q;
  logic [SLOTS-1:0]                 pred_dir_q;
  logic                             pred_taken_q;
  logic [SLOT_W-1:0]                pred_slot_q;
  logic [COUNT_W-1:0]               pred_count_q;
  logic [SLOTS*PROVIDER_W-1:0]      pred_provider_q;

  // s0 request register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s0_valid_q <= 1'b0;
      s0_addr_q <= '0;
      s0_id_q <= '0;
      s0_wrap_q <= 1'b0;
      s0_mask_q <= '0;
    end else begin
      s0_valid_q <= req_valid & req_ready;
      if (req_valid & req_ready) begin
        s0_addr_q <= req_addr;
        s0_id_q <= req_id;
        s0_wrap_q <= req_wrap;
        s0_mask_q <= req_mask;
      end
    end
  end

  // s1 set, tag and prefix counts
  bpu_hash u_hash (
    .addr  (s0_addr_q),
    .folds (folds),
    .set   (s0_set),
    .tag   (s0_tag)
  );

  for (genvar s = 1; s < SLOTS; s++) begin : g_prefix
    localparam int WIDTH = prefix_width(s);
    localparam int OFFSET = prefix_offset(s);
    logic [WIDTH-1:0] prefix_count;
    always_comb begin
      prefix_count = '0;
      for (int i = 0; i <= s; i++) begin
        prefix_count = prefix_count + WIDTH'(s0_mask_q[i]);
      end
    end
    assign s0_prefix[OFFSET +: WIDTH] = prefix_count;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lk_valid_q <= '0;
      lk_set_q <= '0;
      lk_way_q <= 1'b0;
      lk_tag_q <= '0;
    end else begin
      lk_valid_q <= {TABLES{s0_valid_q & ~flush}};
      lk_set_q <= s0_set;
      lk_way_q <= s0_tag[0][0];
      lk_tag_q <= s0_tag[TABLES-1:1];
    end
  end

  // distinct fold bits only are carried to the checkpoint
  for (genvar k = 0; k < FOLDS_W; k++) begin : g_fold_state
    localparam int SOURCE = fold_source(k);
    localparam int STATE = fold_state_index(k);
    if (SOURCE == k) begin : g_distinct
      assign fold_state[STATE] = folds[k];
    end
  end

  // s1 to s4 block shadow beside the partitions' lookup
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= '0;
      block_q <= '0;
    end else begin
      valid_q <= {valid_q[LOOKUP_STAGES-2:0] & ~{(LOOKUP_STAGES-1){flush}}, s0_valid_q & ~flush};
      block_q <= {block_q[LOOKUP_STAGES-2:0], {s0_id_q, s0_wrap_q, s0_mask_q, s0_prefix, fold_state}};
    end
  end

  // s5 provider selection
  bpu_provider u_provider (
    .hit      (res_hit),
    .ctr      (res_ctr),
    .dir      (select_dir),
    .provider (select_provider)
  );

  for (genvar s = 1; s < SLOTS; s++) begin : g_prefix_hot
    localparam int WIDTH = prefix_width(s);
    localparam int OFFSET = prefix_offset(s);
    for (genvar n = 1; n <= s + 1; n++) begin : g_count
      localparam int HOT = prefix_hot_index(s, n);
      assign s4_prefix_hot[HOT] = block_q[LOOKUP_STAGES-1].prefix[OFFSET +: WIDTH] == WIDTH'(n);
    end
  end
  assign s4_prefix_hot[PREFIX_EMPTY] = ~|block_q[LOOKUP_STAGES-1].mask;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s5_valid_q <= 1'b0;
      s5_id_q <= '0;
      s5_wrap_q <= 1'b0;
      s5_mask_q <= '0;
      s5_dir_q <= '0;
      s5_provider_q <= '0;
      s5_prefix_hot_q <= '0;
      s5_way_q <= '0;
      s5_displaced_q <= '0;
      s5_folds_q <= '0;
    end else begin
      s5_valid_q <= valid_q[LOOKUP_STAGES-1] & ~flush;
      s5_id_q <= block_q[LOOKUP_STAGES-1].id;
      s5_wrap_q <= block_q[LOOKUP_STAGES-1].wrap;
      s5_mask_q <= block_q[LOOKUP_STAGES-1].mask;
      s5_dir_q <= select_dir & block_q[LOOKUP_STAGES-1].mask & {SLOTS{pred_enable}};
      s5_provider_q <= select_provider;
      s5_prefix_hot_q <= s4_prefix_hot;
      s5_way_q <= res_way & {(TABLES-1){valid_q[LOOKUP_STAGES-1]}};
      s5_displaced_q <= res_displaced;
      s5_folds_q <= block_q[LOOKUP_STAGES-1].folds;
    end
  end

  // s6 history loop outside, prediction registers here
  assign block_valid = s5_valid_q & ~flush;
  assign block_dir = s5_dir_q;
  assign block_prefix_hot = s5_prefix_hot_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pred_valid_q <= 1'b0;
      pred_id_q <= '0;
      pred_wrap_q <= 1'b0;
      pred_dir_q <= '0;
      pred_taken_q <= 1'b0;
      pred_slot_q <= '0;
      pred_count_q <= '0;
      pred_provider_q <= '0;
    end else begin
      pred_valid_q <= block_valid;
      pred_id_q <= s5_id_q;
      pred_wrap_q <= s5_wrap_q;
      pred_dir_q <= s5_dir_q;
      pred_taken_q <= block_taken;
      pred_slot_q <= block_slot;
      pred_count_q <= block_count;
      pred_provider_q <= s5_provider_q;
    end
  end

  // checkpoint word written at s6; with no block since reset every field is zero, which the post-reset clear relies on
  assign ckpt_write = block_valid;
  assign ckpt_write_id = s5_id_q;
  for (genvar k = 0; k < FOLDS_W; k++) begin : g_fold_expand
    localparam int SOURCE = fold_source(k);
    localparam int STATE = SOURCE < 0 ? 0 : fold_state_index(SOURCE);
    if (SOURCE < 0) begin : g_zero
      assign s5_folds[k] = 1'b0;
    end else begin : g_bit
      assign s5_folds[k] = s5_folds_q[STATE];
    end
  end
  assign ckpt_write_data = {1'b0, s5_wrap_q, s5_dir_q, s5_mask_q, s5_way_q, s5_folds, ghr};
  assign ckpt_displaced = s5_displaced_q;

  assign busy = s0_valid_q | (|valid_q) | s5_valid_q;

  assign lk_valid = lk_valid_q;
  assign lk_set = lk_set_q;
  assign lk_tag[0] = {{(TAG_W-1){1'b0}}, lk_way_q};
  assign lk_tag[TABLES-1:1] = lk_tag_q;
  assign pred_valid = pred_valid_q;
  assign pred_id = pred_id_q;
  assign pred_wrap = pred_wrap_q;
  assign pred_dir = pred_dir_q;
  assign pred_taken = pred_taken_q;
  assign pred_slot = pred_slot_q;
  assign pred_count = pred_count_q;
  assign pred_provider = pred_provider_q;

endmodule
