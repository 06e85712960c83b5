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
  output logic [MERGE_REGS-1:0]                   merge_hit,
  output logic [MERGE_REGS-1:0]                   take,
  output logic [1:0]                              head_bank,
  output logic [MERGE_REGS-1:0]                   write_select,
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
  logic [MERGE_REGS-1:0] holds;
  logic [MERGE_REGS-1:0] free;
  logic [MERGE_REGS-1:0] take_first;
  logic [MERGE_REGS-1:0] lookup_owns;
  logic [MERGE_REGS-1:0] lookup_pair_busy;
  logic                  holding;
  logic                  holding_pending;
  logic                  same_set;
  logic                  pair_conflict;
  logic                  rule_merge;
  logic                  rule_full;
  logic                  rule_lookup_fill;
  logic                  rule_read;
  logic                  rule_displace;
  logic [MERGE_REGS-1:0] inplace_wanted;
  logic                  full_displace;
  logic                  head_read;
  logic [MERGE_REGS-1:0] inplace;
  logic [MERGE_REGS-1:0] writeback_allowed;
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
  assign holding_pending = |(holds & merge_pending);
  assign take_first = free & ~(free - 1'b1);

  // head rules in order
  assign rule_merge = head_active & holding & ~holding_pending;
  assign rule_full = head_active & ~holding & ~|free;
  assign rule_lookup_fill = head_active & ~holding & |free & same_set;
  assign rule_read = head_active & ~holding & |free & ~same_set & ~pair_conflict;
  assign rule_displace = head_active & ~holding & |free & ~same_set & pair_conflict & near_full;

  // a full set of merge registers near the queue limit may also displace for a write-back
  assign inplace_wanted = lookup_owns & merge_dirty;
  assign full_displace = rule_full & near_full & lookup_active & ~|inplace_wanted & |merge_dirty & ~|(merge_dirty & ~lookup_pair_busy);

  assign displaced = rule_displace | full_displace;
  assign lookup_read = lookup_active & ~displaced;
  assign head_read = rule_read | rule_displace;

  assign pop = rule_merge | rule_lookup_fill | head_read | (dropping & head_valid);
  assign merge_hit = rule_merge ? holds : '0;
  assign take = (rule_lookup_fill | head_read) ? take_first : '0;

  // write-back in place of the lookup's read, else the lowest free-bank register
  assign inplace = displaced ? '0 : inplace_wanted;

  for (genvar i = 0; i < MERGE_REGS; i++) begin : g_writeback
    logic lookup_bank_busy;
    logic head_bank_busy;

    assign lookup_bank_busy = ~displaced & lookup_pair_busy[i];
    assign head_bank_busy = head_read & (merge_bank[i] == head_bank);
    assign writeback_allowed[i] = merge_dirty[i] & ~lookup_bank_busy & ~head_bank_busy;
  end

  assign writeback = |inplace ? '0 : writeback_allowed & ~(writeback_allowed - 1'b1);
  assign write_select = inplace | writeback;

  for (genvar w = 0; w < 2; w++) begin : g_way
    logic [MERGE_REGS-1:0] way_match;

    for (genvar i = 0; i < MERGE_REGS; i++) begin : g_reg
      assign way_match[i] = merge_bank[i][0] == w[0];
    end

    assign inplace_way[w] = |(inplace & way_match);
  end

  // bank ports
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic                   lookup_bank;
    logic                   head_bank_read;
    logic [MERGE_REGS-1:0]  writeback_here;
    logic [BANK_ADDR_W-1:0] writeback_address;

    assign lookup_bank = lookup_read & (lookup_pair == b[1]);
    assign head_bank_read = head_read & (head_bank == b[1:0]);

    for (genvar i = 0; i < MERGE_REGS; i++) begin : g_reg
      assign writeback_here[i] = writeback[i] & (merge_bank[i] == b[1:0]);
    end

    always_comb begin
      writeback_address = '0;
      for (int i = 0; i < MERGE_REGS; i++) begin
        writeback_address = writeback_address | ({BANK_ADDR_W{writeback_here[i]}} & merge_set[i][BANK_ADDR_W-1:0]);
      end
    end

    assign bank_write[b] = ~reset & (clear_writing | (lookup_bank & inplace_way[b[0]]) | |writeback_here);
    assign bank_enable[b] = ~reset & (clear_writing | lookup_bank | head_bank_read | |writeback_here);

    always_comb begin
      if (clear_writing) begin
        bank_address[b] = clear_row;
      end else if (lookup_bank) begin
        bank_address[b] = lookup_set[BANK_ADDR_W-1:0];
      end else if (head_bank_read) begin
        bank_address[b] = head_set[BANK_ADDR_W-1:0];
      end else begin
        bank_address[b] = writeback_address;
      end
    end
  end

  assign any_write = |bank_write;

endmodule
