module bpu_history
  import bpu_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    axi_reset_n,

  input  logic                    block_valid,
  input  logic [SLOTS-1:0]        dir,
  input  logic [PREFIX_HOT_W-1:0] prefix_hot,
  output logic                    taken,
  output logic [SLOT_W-1:0]       slot,
  output logic [COUNT_W-1:0]      count,

  input  logic                    restore,
  input  logic [GHR_W-2:0]        restore_ghr,
  input  logic [SLOTS:1]          restore_shift,
  input  logic                    restore_dir,

  input  logic                    snap,
  output logic [GHR_W-1:0]        ghr,
  output logic [FOLDS_W-1:0]      folds,
  output logic [GHR_W-1:0]        snapshot
);

  logic [SLOTS-1:0]   first;
  logic               none;
  logic [SLOTS:0]     count_hot;
  logic               advance;
  logic               hold;
  logic [SLOTS:0]     shift;
  logic [GHR_W-1:0]   base;
  logic               new_bit;
  logic [GHR_W-1:0]   ghr_next;
  logic [GHR_W-1:0]   ghr_q;
  logic               snap_q;
  logic [GHR_W-1:0]   snapshot_q;

  // first taken slot
  assign first[0] = dir[0];
  for (genvar s = 1; s < SLOTS; s++) begin : g_first
    assign first[s] = dir[s] & ~|dir[s-1:0];
  end
  assign none = ~|dir;
  assign taken = ~none;

  // select the prefix count carried one-hot from S5; a taken slot is masked, so its count is at least 1
  always_comb begin
    count_hot = '0;
    count_hot[0] = none & prefix_hot[PREFIX_EMPTY];
    count_hot[1] = first[0];
    for (int s = 1; s < SLOTS; s++) begin
      for (int n = 1; n <= s + 1; n++) begin
        count_hot[n] = count_hot[n] | (first[s] & prefix_hot[prefix_hot_index(s, n)]);
      end
    end
    for (int n = 1; n <= SLOTS; n++) begin
      count_hot[n] = count_hot[n] | (none & prefix_hot[prefix_hot_index(SLOTS - 1, n)]);
    end
  end

  always_comb begin
    slot = '0;
    count = '0;
    for (int s = 0; s < SLOTS; s++) begin
      slot = slot | ({SLOT_W{first[s]}} & SLOT_W'(s));
    end
    for (int n = 0; n <= SLOTS; n++) begin
      count = count | ({COUNT_W{count_hot[n]}} & COUNT_W'(n));
    end
  end

  // shift amount and source: a block, a redirect restore, or hold
  assign advance = block_valid & ~restore;
  assign hold = ~block_valid & ~restore;
  assign shift[0] = (advance & count_hot[0]) | hold;
  for (genvar n = 1; n <= SLOTS; n++) begin : g_shift
    assign shift[n] = (advance & count_hot[n]) | (restore & restore_shift[n]);
  end
  assign base = restore ? {1'b0, restore_ghr} : ghr_q;
  assign new_bit = (advance & taken) | (restore & restore_dir);

  always_comb begin
    ghr_next = '0;
    for (int n = 0; n <= SLOTS; n++) begin
      ghr_next = ghr_next | ({GHR_W{shift[n]}} & (base << n));
    end
    ghr_next[0] = ghr_next[0] | new_bit;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ghr_q <= '0;
      snap_q <= 1'b0;
    end else begin
      ghr_q <= ghr_next;
      snap_q <= snap;
    end
  end

  // fold registers; a fold bit of one history bit is that GHR bit, and repeated or empty ones are wires
  for (genvar k = 0; k < FOLDS_W; k++) begin : g_fold
    localparam logic [GHR_W-1:0] MASK = fold_mask(k);
    localparam int SOURCE = fold_source(k);
    localparam logic SINGLE = fold_single(k);
    localparam int BIT = fold_bit(k);
    if (SOURCE < 0) begin : g_zero
      assign folds[k] = 1'b0;
    end else if (SINGLE) begin : g_single
      assign folds[k] = ghr_q[BIT];
    end else if (SOURCE == k) begin : g_register
      logic fold_q;
      always_ff @(posedge clk) begin
        if (!reset_n) begin
          fold_q <= 1'b0;
        end else begin
          fold_q <= ^(ghr_next & MASK);
        end
      end
      assign folds[k] = fold_q;
    end else begin : g_repeat
      assign folds[k] = folds[SOURCE];
    end
  end

  // snapshot one edge after the request, which is the history registered at the request's edge
  always_ff @(posedge clk) begin
    if (!axi_reset_n) begin
      snapshot_q <= '0;
    end else if (snap_q) begin
      snapshot_q <= ghr_q;
    end
  end

  assign ghr = ghr_q;
  assign snapshot = snapshot_q;

endmodule
