module bpu_queue_drain
  import bpu_pkg::*;
(
  input logic                  clk,
  input logic                  reset,
  input logic                  near_full,
  input logic                  head_valid,
  input logic                  clear_active,
  input logic                  pop,
  input logic [MERGE_REGS-1:0] merge_valid,
  input logic [MERGE_REGS-1:0] merge_dirty,
  input logic [MERGE_REGS-1:0] merge_pending,
  input logic [MERGE_REGS-1:0] holds,
  input logic [MERGE_REGS-1:0] merge_hit,
  input logic                  rule_merge,
  input logic                  fill_valid,
  input logic [MERGE_REGS-1:0] fill_select
);

  logic armed_q = 1'b0;
  logic waiting;
  logic waited_q = 1'b0;

  // nothing is checked before the partition's first reset, whose state is free
  always_ff @(posedge clk) begin
    armed_q <= armed_q | reset;
  end

  assign waiting = ~reset & near_full & head_valid & ~clear_active & ~pop;

  always_ff @(posedge clk) begin
    waited_q <= waiting;
  end

  // asserted on the partition, assumed by the counting proof once the arbiter's pop is cut
  always_comb begin
    if (armed_q & ~reset) begin
`ifdef BPU_FORMAL_DRAIN_ASSUMED
      pop_has_head: assume (head_valid | ~pop);
      no_second_wait: assume (~(waited_q & waiting));
`else
      pop_has_head: assert (head_valid | ~pop);
      no_second_wait: assert (~(waited_q & waiting));
`endif
`ifdef BPU_FORMAL_NO_WAIT
      no_wait: assert (~waiting);
`endif
    end
  end

`ifndef BPU_FORMAL_DRAIN_ASSUMED
  logic [MERGE_REGS-1:0] free;

  assign free = ~merge_valid | (~merge_dirty & ~merge_pending);

  // near full the head waits only when no merge register is free
  always_comb begin
    if (armed_q & ~reset) begin
      wait_all_busy: assert (~waiting | ~|free);
    end
  end

  // one fill at a time, it completes at the next edge, and a head under rule 2 meets it there
  always_comb begin
    if (armed_q & ~reset) begin
      one_fill: assert ((merge_pending & (merge_pending - 1'b1)) == '0);
      fill_held: assert ((merge_pending & ~merge_valid) == '0);
      fill_clean: assert ((merge_pending & merge_dirty) == '0);
      fill_selected: assert ((merge_pending & ~fill_select) == '0);
      fill_started: assert (fill_valid | ~|merge_pending);
      fill_chained: assert ((merge_hit & merge_pending & ~({MERGE_REGS{fill_valid}} & fill_select)) == '0);
    end
  end
`endif

`ifdef BPU_FORMAL_PENDING_WAIT
  // The arbiter's rule 1 is cut and given its earlier form, in which a head that holds a register
  // waiting for its fill waits, to show that wait_all_busy catches that wait.
  always_comb begin
    pending_waits: assume (rule_merge == (head_valid & ~clear_active & |holds & ~|(holds & merge_pending)));
  end
`endif

endmodule

bind bpu_table bpu_queue_drain u_queue_drain (
  .clk           (clk),
  .reset         (reset),
  .near_full     (near_full),
  .head_valid    (head_valid),
  .clear_active  (clear_active),
  .pop           (pop),
  .merge_valid   (merge_valid),
  .merge_dirty   (merge_dirty),
  .merge_pending (merge_pending),
  .holds         (holds),
  .merge_hit     (merge_hit),
  .rule_merge    (u_arbiter.rule_merge),
  .fill_valid    (u_merge.fill_valid),
  .fill_select   (u_merge.fill_select)
);
