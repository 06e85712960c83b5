module bpu_table_arbiter
  import bpu_pkg::*;
(
  input  logic                                    reset,
  input  logic                                    clear_active,
  input  logic                                    dropping,
  input  logic                                    clear_writing,
  input  logic [BANK_ADDR_W-1:0]                  clear_row,
  input  logic                                    lookup_valid,
  input  logic [SET_W-1:0]                        lookup_set,
  input  logic                                    head_valid,
  input  logic [SET_W-1:0]                        head_set,
  input  logic                                    head_way,
  input  logic                                    near_full,
  input  logic [MERGE_REGS-1:0]                   merge_valid,
  input  logic [MERGE_REGS-1:0][SET_W-1:0]        merge_set,
  input  logic [MERGE_REGS-1:0][1:0]              merge_bank,
  input  logic [MERGE_REGS-1:0]                   merge_dirty,
  input  logic [MERGE_REGS-1:0]                   merge_pending,
  output logic                                    lookup_read,
  output logic                                    displaced,
  output logic                                    pop,
  output logic [MERGE_REGS-1:0]                   holds,
  output logic [MERGE_REGS-1:0]                   merge_hit,
  output logic [MERGE_REGS-1:0]                   take,
  output logic [1:0]                              head_bank,
  output logic [MERGE_REGS-1:0]                   write_select,
  output logic [MERGE_REGS-1:0]                   inplace_candidate,
  output logic [MERGE_REGS-1:0]                   writeback_candidate,
  output logic [BANKS-1:0]                        bank_inplace,
  output logic [1:0]                              inplace_way,
  output logic                                    any_write,
  output logic [BANKS-1:0]                        bank_enable,
  output logic [BANKS-1:0]                        bank_write,
  output logic [BANKS-1:0][BANK_ADDR_W-1:0]       bank_address
);

  logic                  lookup_active;
  logic                  lookup_pair;
  logic                  head_active;
  logic                  head_pair;
  logic [MERGE_REGS-1:0] free;
  logic [MERGE_REGS-1:0] take_first;
  logic [MERGE_REGS-1:0] lookup_owns;
  logic [MERGE_REGS-1:0] lookup_pair_busy;
  logic                  holding;
  logic                  same_set;
  logic                  pair_conflict;
  logic                  rule_merge;
  logic                  rule_lookup_fill;
  logic                  rule_read;
  logic                  rule_displace;
  logic                  writeback_displace;
  logic                  head_read;
  logic [MERGE_REGS-1:0] inplace;
  logic [BANKS-1:0]      lookup_bank;
  logic [BANKS-1:0]      head_bank_read;
  logic [BANKS-1:0]      bank_free;
  logic [BANKS-1:0]      bank_writeback;
  logic [MERGE_REGS-1:0] writeback;

  // lookup and head
  assign lookup_active = lookup_valid & ~clear_active;
  assign lookup_pair = ^lookup_set;
  assign head_active = head_valid & ~clear_active;
  assign head_pair = ^head_set;
  assign head_bank = {head_pair, head_way};
  assign same_set = lookup_active & (lookup_set == head_set);
  assign pair_conflict = lookup_active & (lookup_pair == head_pair);

  // merge register state against the head and the lookup
  for (genvar i = 0; i < MERGE_REGS; i++) begin : g_state
    assign holds[i] = merge_valid[i] & (merge_set[i] == head_set) & (merge_bank[i][0] == head_way);
    assign free[i] = ~merge_valid[i] | (~merge_dirty[i] & ~merge_pending[i]);
    assign lookup_owns[i] = lookup_active & (merge_set[i] == lookup_set);
    assign lookup_pair_busy[i] = lookup_active & (merge_bank[i][1] == lookup_pair);
  end

  assign holding = |holds;
  assign take_first = free & ~(free - 1'b1);

  // head rules in order
  // A register that waits for its fill takes the head too, applied after the fill's own operation.
  assign rule_merge = head_active & holding;
  assign rule_lookup_fill = head_active & ~holding & |free & same_set;
  assign rule_read = head_active & ~holding & |free & ~same_set & ~pair_conflict;
  assign rule_displace = head_active & ~holding & |free & ~same_set & pair_conflict & near_full;

  // near the queue limit a dirty register in the lookup's pair displaces the lookup for its write-back
  assign inplace_candidate = lookup_owns & merge_dirty;
  assign writeback_displace = near_full & lookup_active & ~rule_lookup_fill & |(merge_dirty & lookup_pair_busy);

  assign displaced = rule_displace | writeback_displace;
  assign lookup_read = lookup_active & ~displaced;
  assign head_read = rule_read | rule_displace;

  assign pop = rule_merge | rule_lookup_fill | head_read | (dropping & head_valid);
  assign merge_hit = rule_merge ? holds : '0;
  assign take = (rule_lookup_fill | head_read) ? take_first : '0;

  // write-back candidates from registers alone, the lowest-numbered dirty register of each bank
  always_comb begin
    writeback_candidate = merge_dirty;
    for (int i = 1; i < MERGE_REGS; i++) begin
      for (int j = 0; j < i; j++) begin
        if (merge_dirty[j] & (merge_bank[j] == merge_bank[i])) begin
          writeback_candidate[i] = 1'b0;
        end
      end
    end
  end

  // bank use, a lookup read or in-place write first, then a fill read, then a write-back
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [MERGE_REGS-1:0]  candidate_here;
    logic [BANK_ADDR_W-1:0] writeback_address;

    for (genvar i = 0; i < MERGE_REGS; i++) begin : g_reg
      assign candidate_here[i] = writeback_candidate[i] & (merge_bank[i] == b[1:0]);
    end

    always_comb begin
      writeback_address = '0;
      for (int i = 0; i < MERGE_REGS; i++) begin
        writeback_address = writeback_address | ({BANK_ADDR_W{candidate_here[i]}} & merge_set[i][BANK_ADDR_W-1:0]);
      end
    end

    assign lookup_bank[b] = lookup_read & (lookup_pair == b[1]);
    assign head_bank_read[b] = head_read & (head_bank == b[1:0]);
    assign bank_free[b] = ~lookup_bank[b] & ~head_bank_read[b];
    assign bank_writeback[b] = bank_free[b] & |candidate_here;
    assign bank_inplace[b] = lookup_bank[b] & inplace_way[b[0]];

    assign bank_write[b] = ~reset & (clear_writing | bank_inplace[b] | bank_writeback[b]);
    assign bank_enable[b] = ~reset & (clear_writing | lookup_bank[b] | head_bank_read[b] | bank_writeback[b]);

    always_comb begin
      if (clear_writing) begin
        bank_address[b] = clear_row;
      end else if (lookup_bank[b]) begin
        bank_address[b] = lookup_set[BANK_ADDR_W-1:0];
      end else if (head_bank_read[b]) begin
        bank_address[b] = head_set[BANK_ADDR_W-1:0];
      end else begin
        bank_address[b] = writeback_address;
      end
    end
  end

  // registers written, in place of the lookup's read or back into a free bank
  assign inplace = lookup_read ? inplace_candidate : '0;

  for (genvar i = 0; i < MERGE_REGS; i++) begin : g_writeback
    assign writeback[i] = writeback_candidate[i] & bank_free[merge_bank[i]];
  end

  assign write_select = inplace | writeback;

  for (genvar w = 0; w < 2; w++) begin : g_way
    logic [MERGE_REGS-1:0] way_match;

    for (genvar i = 0; i < MERGE_REGS; i++) begin : g_reg
      assign way_match[i] = merge_bank[i][0] == w[0];
    end

    assign inplace_way[w] = |(inplace & way_match);
  end

  assign any_write = |bank_write;

endmodule
