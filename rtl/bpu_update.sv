module bpu_update
  import bpu_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset_n,

  input  logic                             upd_valid,
  input  logic                             upd_ready,
  input  logic [ADDR_W-1:0]                upd_addr,
  input  logic [ID_W-1:0]                  upd_id,
  input  logic                             upd_wrap,
  input  logic [SLOTS-1:0]                 upd_dir,
  input  logic [SLOTS-1:0]                 upd_mask,
  input  logic [SLOTS*PROVIDER_W-1:0]      upd_provider,

  input  logic                             port_taken,
  output logic                             read,
  output logic [ID_W-1:0]                  read_id,
  input  logic                             read_valid,
  input  logic [CKPT_W-1:0]                read_data,
  input  logic [FOLDS_W-1:0]               saved_folds,
  input  logic [TABLES-1:1]                saved_way,
  input  logic [SLOTS-1:0]                 saved_dir,
  input  logic [TABLES-1:1]                saved_displaced,
  input  logic                             train_enable,

  output logic [TABLES-1:0]                uq_valid,
  output logic [TABLES-1:0][SET_W-1:0]     uq_set,
  output logic [TABLES-1:0]                uq_way,
  output logic [TABLES-1:0][TAG_W-1:0]     uq_tag,
  output logic [TABLES-1:0][SLOTS-1:0]     uq_train,
  output logic [SLOTS-1:0]                 uq_dir,
  output logic [TABLES-1:0]                uq_alloc,
  output logic [SLOT_W-1:0]                uq_alloc_slot,

  output logic [TABLES-1:0]                credit_return,
  output logic                             accepted,
  output logic                             dropped,
  output logic                             busy
);

  typedef struct packed {
    logic [ADDR_W-1:0]            addr;
    logic [SLOTS-1:0]             dir;
    logic [SLOTS-1:0]             mask;
    logic [SLOTS*PROVIDER_W-1:0]  provider;
  } update_t;

  logic                             u0_valid_q;
  logic [ID_W-1:0]                  u0_id_q;
  logic                             u0_wrap_q;
  update_t                          u0_q;
  logic                             u1_valid_q;
  logic                             u1_wrap_q;
  update_t                          u1_q;
  logic                             u2_valid_q;
  logic                             u2_pass_q;
  update_t                          u2_q;
  logic                             accept;
  logic                             pass;
  logic                             train;
  logic [TABLES-1:0][SET_W-1:0]     set;
  logic [TABLES-1:0][TAG_W-1:0]     tag;
  logic [SLOTS-2:0]                 resolved_taken;
  logic [SLOTS-1:0]                 executed;
  logic [SLOTS-1:0]                 wrong;
  logic [SLOTS-1:0]                 first_wrong;
  logic [PROVIDER_W-1:0]            wrong_provider;
  logic [SLOT_W-1:0]                wrong_slot;
  logic [TABLES-1:0][SLOTS-1:0]     train_mask;
  logic [TABLES-1:0]                allocate;
  logic [TABLES-1:0]                operation;
  logic                             u3_valid_q;
  logic                             dropped_q;
  logic [TABLES-1:0]                uq_valid_q;
  logic [TABLES-1:0][SET_W-1:0]     uq_set_q;
  logic [TABLES-1:0]                uq_way_q;
  logic [TABLES-1:1][TAG_W-1:0]     uq_tag_q;
  logic [TABLES-1:0][SLOTS-1:0]     uq_train_q;
  logic [SLOTS-1:0]                 uq_dir_q;
  logic [TABLES-1:1]                uq_alloc_q;
  logic [SLOT_W-1:0]                uq_alloc_slot_q;

  // u0 update register, also the skid entry while a redirect holds the read port
  assign accept = upd_valid & upd_ready;
  assign read = u0_valid_q & ~port_taken;
  assign read_id = u0_id_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      u0_valid_q <= 1'b0;
      u0_id_q <= '0;
      u0_wrap_q <= 1'b0;
      u0_q <= '0;
    end else begin
      u0_valid_q <= accept | (u0_valid_q & port_taken);
      if (accept) begin
        u0_id_q <= upd_id;
        u0_wrap_q <= upd_wrap;
        u0_q <= {upd_addr, upd_dir, upd_mask, upd_provider};
      end
    end
  end

  // u1 checkpoint read, u2 word and checks registered
  assign pass = u1_valid_q & read_valid & (read_data[CKPT_WRAP_BIT] == u1_wrap_q);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      u1_valid_q <= 1'b0;
      u1_wrap_q <= 1'b0;
      u1_q <= '0;
      u2_valid_q <= 1'b0;
      u2_pass_q <= 1'b0;
      u2_q <= '0;
    end else begin
      u1_valid_q <= read;
      u1_wrap_q <= u0_wrap_q;
      u1_q <= u0_q;
      u2_valid_q <= u1_valid_q;
      u2_pass_q <= pass;
      u2_q <= u1_q;
    end
  end

  // u3 operations
  assign train = u2_pass_q & train_enable;

  bpu_hash u_hash (
    .addr  (u2_q.addr),
    .folds (saved_folds),
    .set   (set),
    .tag   (tag)
  );

  assign resolved_taken = u2_q.mask[SLOTS-2:0] & u2_q.dir[SLOTS-2:0];
  assign executed[0] = u2_q.mask[0];
  for (genvar s = 1; s < SLOTS; s++) begin : g_executed
    assign executed[s] = u2_q.mask[s] & ~|resolved_taken[s-1:0];
  end

  assign wrong = executed & (u2_q.dir ^ saved_dir);
  assign first_wrong[0] = wrong[0];
  for (genvar s = 1; s < SLOTS; s++) begin : g_first_wrong
    assign first_wrong[s] = wrong[s] & ~|wrong[s-1:0];
  end

  always_comb begin
    wrong_provider = '0;
    wrong_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      wrong_provider = wrong_provider | ({PROVIDER_W{first_wrong[s]}} & u2_q.provider[s * PROVIDER_W +: PROVIDER_W]);
      wrong_slot = wrong_slot | ({SLOT_W{first_wrong[s]}} & SLOT_W'(s));
    end
  end

  for (genvar j = 0; j < TABLES; j++) begin : g_table
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      assign train_mask[j][s] = executed[s] & (u2_q.provider[s * PROVIDER_W +: PROVIDER_W] == PROVIDER_W'(j));
    end
    if (j == 0) begin : g_base
      assign allocate[j] = 1'b0;
    end else begin : g_tagged
      // A displaced lookup chose its way without reading the set, so that way is no victim.
      assign allocate[j] = (|wrong) & (wrong_provider == PROVIDER_W'(j - 1)) & ~saved_displaced[j];
    end
    assign operation[j] = train & ((|train_mask[j]) | allocate[j]);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      u3_valid_q <= 1'b0;
      dropped_q <= 1'b0;
      uq_valid_q <= '0;
      uq_set_q <= '0;
      uq_way_q <= '0;
      uq_tag_q <= '0;
      uq_train_q <= '0;
      uq_dir_q <= '0;
      uq_alloc_q <= '0;
      uq_alloc_slot_q <= '0;
    end else begin
      u3_valid_q <= u2_valid_q;
      dropped_q <= u2_valid_q & ~train;
      uq_valid_q <= operation;
      uq_set_q <= set;
      uq_way_q <= {saved_way, tag[0][0]};
      uq_tag_q <= tag[TABLES-1:1];
      uq_train_q <= train_mask;
      uq_dir_q <= u2_q.dir;
      uq_alloc_q <= allocate[TABLES-1:1];
      uq_alloc_slot_q <= wrong_slot;
    end
  end

  // a table with no operation returns the credit taken at acceptance
  assign credit_return = {TABLES{u3_valid_q}} & ~uq_valid_q;

  assign accepted = u1_valid_q;
  assign dropped = dropped_q;
  assign busy = u0_valid_q | u1_valid_q | u2_valid_q | (|uq_valid_q);

  assign uq_valid = uq_valid_q;
  assign uq_set = uq_set_q;
  assign uq_way = uq_way_q;
  assign uq_tag[0] = {{(TAG_W-1){1'b0}}, uq_way_q[0]};
  assign uq_tag[TABLES-1:1] = uq_tag_q;
  assign uq_train = uq_train_q;
  assign uq_dir = uq_dir_q;
  assign uq_alloc = {uq_alloc_q, 1'b0};
  assign uq_alloc_slot = uq_alloc_slot_q;

endmodule
