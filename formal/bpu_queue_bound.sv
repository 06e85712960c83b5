module bpu_queue_bound
  import bpu_pkg::*;
#(
  parameter int TABLE = 1,
  parameter int CREDITS = UQ_DEPTH + 4,
  parameter int LIMIT = UQ_DEPTH
) (
  input logic                        clk,

  input logic                        upd_valid,
  input logic [ADDR_W-1:0]           upd_addr,
  input logic [ID_W-1:0]             upd_id,
  input logic                        upd_wrap,
  input logic [SLOTS-1:0]            upd_dir,
  input logic [SLOTS-1:0]            upd_mask,
  input logic [SLOTS*PROVIDER_W-1:0] upd_provider,
  input logic                        redirect,
  input logic                        credit_hold,

  input logic                        read_valid,
  input logic [CKPT_W-1:0]           read_data,
  input logic [FOLDS_W-1:0]          saved_folds,
  input logic [TABLES-1:1]           saved_way,
  input logic [SLOTS-1:0]            saved_dir,
  input logic [TABLES-1:1]           saved_displaced,
  input logic                        train_enable,

  input logic                        clear_start,
  input logic                        predict_busy,

  input logic                        cfg_untagged,
  input logic                        lk_valid,
  input logic [SET_W-1:0]            lk_set,
  input logic [TAG_W-1:0]            lk_tag,
  input logic                        uq_perr_inject
);

  localparam int WINDOW = 16;
  localparam int START = 3 + WINDOW;
  localparam int CYCLE_W = $clog2(START + 1);
  localparam int OCCUPANCY_W = $clog2(UQ_DEPTH + 1);
  localparam int SUM_W = $clog2(CREDITS + UQ_DEPTH + 16);
  localparam int HISTORY = 8;

  logic [CYCLE_W-1:0]            cycle_q = '0;
  logic                          reset_n;
  logic                          adjusting;
  logic                          running;
  logic                          counting;
  logic                          below;
  logic                          above;
  logic                          upd_ready;
  logic                          update_credit;
  logic                          accept;
  logic                          take;
  logic [TABLES-1:0]             give;
  logic [TABLES-1:0]             uq_credit;
  logic [TABLES-1:0]             credit_return;
  logic                          update_busy;
  logic                          update_enable;
  logic                          clear_enable;
  logic                          uq_clear;
  logic                          res_ready;
  logic                          table_credit;
  logic [TABLES-1:0]             uq_valid;
  logic [TABLES-1:0][SET_W-1:0]  uq_set;
  logic [TABLES-1:0]             uq_way;
  logic [TABLES-1:0][TAG_W-1:0]  uq_tag;
  logic [TABLES-1:0][SLOTS-1:0]  uq_train;
  logic [SLOTS-1:0]              uq_dir;
  logic [TABLES-1:0]             uq_alloc;
  logic [SLOT_W-1:0]             uq_alloc_slot;

  // Core reset is low in cycles 0 and 1, and the partition takes it one edge later. The counter
  // leaves reset at UQ_CREDITS in cycle 2 and is moved to CREDITS from cycle 3, one credit per cycle,
  // while the hub still refuses updates after reset.
  always_ff @(posedge clk) begin
    if (cycle_q != CYCLE_W'(START)) begin
      cycle_q <= cycle_q + 1'b1;
    end
  end

  assign reset_n = cycle_q >= CYCLE_W'(2);
  assign running = cycle_q >= CYCLE_W'(3);
  assign adjusting = (cycle_q >= CYCLE_W'(3)) & (cycle_q < CYCLE_W'(START));
  assign counting = cycle_q == CYCLE_W'(START);
  assign below = adjusting & (u_credit.credit_q[TABLE] < CREDIT_W'(CREDITS));
  assign above = adjusting & (u_credit.credit_q[TABLE] > CREDIT_W'(CREDITS));

  // hub glue as at the top level
  assign upd_ready = update_credit & ~redirect;
  assign accept = upd_valid & upd_ready;
  assign take = accept | above;
  assign update_enable = clear_enable & ~credit_hold;

  // the other five counters stay at their reset value, and credit_hold stands for any of them at zero
  always_comb begin
    for (int j = 0; j < TABLES; j++) begin
      give[j] = take;
      uq_credit[j] = 1'b0;
    end
    give[TABLE] = credit_return[TABLE] | below;
    uq_credit[TABLE] = table_credit;
  end

  bpu_update u_update (
    .clk             (clk),
    .reset_n         (reset_n),
    .upd_valid       (upd_valid),
    .upd_ready       (upd_ready),
    .upd_addr        (upd_addr),
    .upd_id          (upd_id),
    .upd_wrap        (upd_wrap),
    .upd_dir         (upd_dir),
    .upd_mask        (upd_mask),
    .upd_provider    (upd_provider),
    .port_taken      (redirect),
    .read            (),
    .read_id         (),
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
    .accepted        (),
    .dropped         (),
    .busy            (update_busy)
  );

  bpu_credit u_credit (
    .clk       (clk),
    .reset_n   (reset_n),
    .take      (take),
    .give      (give),
    .uq_credit (uq_credit),
    .enable    (update_enable),
    .upd_ready (update_credit),
    .exhausted ()
  );

  // every partition starts and ends a clear at the same edges as this one
  bpu_clear u_clear (
    .clk          (clk),
    .reset_n      (reset_n),
    .start        (clear_start),
    .predict_busy (predict_busy),
    .update_busy  (update_busy),
    .res_ready    ({TABLES{res_ready}}),
    .ckpt_write   (),
    .ckpt_id      (),
    .uq_clear     (uq_clear),
    .enable       (clear_enable),
    .req_ready    (),
    .running      ()
  );

  bpu_table u_table (
    .clk            (clk),
    .rst_n          (reset_n),
    .cfg_untagged   (cfg_untagged),
    .lk_valid       (lk_valid),
    .lk_set         (lk_set),
    .lk_tag         (lk_tag),
    .res_hit        (),
    .res_ctr        (),
    .res_way        (),
    .res_perr       (),
    .res_displaced  (),
    .res_ready      (res_ready),
    .uq_valid       (uq_valid[TABLE]),
    .uq_set         (uq_set[TABLE]),
    .uq_way         (uq_way[TABLE]),
    .uq_tag         (uq_tag[TABLE]),
    .uq_train       (uq_train[TABLE]),
    .uq_dir         (uq_dir),
    .uq_alloc       (uq_alloc[TABLE]),
    .uq_alloc_slot  (uq_alloc_slot),
    .uq_clear       (uq_clear),
    .uq_perr_inject (uq_perr_inject),
    .uq_credit      (table_credit),
    .uq_perr        (),
    .scan_en        (1'b0),
    .scan_in        (1'b0),
    .scan_out       ()
  );

  // the strap is fixed
  logic cfg_untagged_q;

  always_ff @(posedge clk) begin
    cfg_untagged_q <= cfg_untagged;
  end

  always_comb begin
    if (reset_n) begin
      assume (cfg_untagged == cfg_untagged_q);
    end
  end

  // queue occupancy
  logic [UQ_DEPTH:0]      tail;
  logic                   push;
  logic                   pop;
  logic [OCCUPANCY_W-1:0] occupancy;

  assign tail = u_table.u_queue.tail;
  assign push = u_table.op_valid_q;
  assign pop = u_table.pop;

  always_comb begin
    occupancy = '0;
    for (int i = 0; i <= UQ_DEPTH; i++) begin
      if (tail[i]) begin
        occupancy = occupancy | OCCUPANCY_W'(i);
      end
    end
  end

  // pops of the last eight cycles, the newest in bit 0
  logic [HISTORY-1:0] pop_history_q = '0;

  always_ff @(posedge clk) begin
    if (u_table.reset) begin
      pop_history_q <= '0;
    end else begin
      pop_history_q <= {pop_history_q[HISTORY-2:0], pop};
    end
  end

  // Credits by where they are held. A credit in stage k was accepted after it came back, so it
  // left the queue at least k + 4 cycles ago (stage 4 is the partition's input register).
  logic [SUM_W-1:0]       credit;
  logic [4:0]             stage;
  logic [SUM_W-1:0]       held;
  logic [HISTORY-1:0]     allowed;

  assign credit = SUM_W'(u_credit.credit_q[TABLE]);
  assign stage = {push, u_update.u3_valid_q, u_update.u2_valid_q, u_update.u1_valid_q, u_update.u0_valid_q};

  assign held = credit
              + SUM_W'(stage[0]) + SUM_W'(stage[1]) + SUM_W'(stage[2]) + SUM_W'(stage[3]) + SUM_W'(stage[4])
              + SUM_W'(occupancy)
              + SUM_W'(table_credit)
              + SUM_W'(u_credit.uq_credit_q[TABLE]);

  // pops in cycles t - j to t - 3 against the credits that can hold them
  always_comb begin
    for (int j = 3; j <= HISTORY; j++) begin
      logic [SUM_W-1:0] returned;
      logic [SUM_W-1:0] holders;
      returned = '0;
      holders = credit;
      for (int i = 2; i < j; i++) begin
        returned = returned + SUM_W'(pop_history_q[i]);
      end
      for (int k = 0; k <= j - 4; k++) begin
        holders = holders + SUM_W'(stage[k]);
      end
      allowed[j-1] = returned <= holders;
    end
    allowed[1:0] = '1;
  end

  // clear sequencer states, in the order of its enum
  localparam logic [2:0] CLEAR_IDLE = 3'd0;
  localparam logic [2:0] CLEAR_DRAIN = 3'd1;
  localparam logic [2:0] CLEAR_SEND = 3'd2;
  localparam logic [2:0] CLEAR_WAIT_LOW = 3'd3;
  localparam logic [2:0] CLEAR_WAIT_HIGH = 3'd4;

  logic [2:0] hub_state;
  logic       hub_sees_ready;
  logic       idle_path;
  logic       table_clearing;

  assign hub_state = u_clear.state_q;
  assign hub_sees_ready = &u_clear.res_ready_q;
  assign idle_path = ~u_credit.ready_q & (stage == '0) & ~u_update.uq_valid_q[TABLE];
  assign table_clearing = u_table.dropping | u_table.clear_writing | ~res_ready;

  logic hub_stopped;

  assign hub_stopped = (hub_state == CLEAR_SEND) | (hub_state == CLEAR_WAIT_LOW) | (hub_state == CLEAR_WAIT_HIGH);

  // distance of the counter from CREDITS, which the adjustment must cover in the cycles left
  logic [CREDIT_W-1:0] distance;
  logic [CYCLE_W-1:0]  cycles_left;

  assign distance = below ? CREDIT_W'(CREDITS) - u_credit.credit_q[TABLE]
                          : u_credit.credit_q[TABLE] - CREDIT_W'(CREDITS);
  assign cycles_left = CYCLE_W'(START) - cycle_q;

  always_comb begin
    if (cycle_q == CYCLE_W'(2)) begin
      adjusted_from_reset: assert (u_credit.credit_q[TABLE] == CREDIT_W'(UQ_CREDITS));
    end

    if (adjusting) begin
      adjusted_first: assert (~accept);
      adjusted_quiet: assert (idle_path & (occupancy == '0) & ~push & (pop_history_q == '0)
                              & ~u_credit.uq_credit_q[TABLE]);
      adjusted_in_time: assert (distance <= CREDIT_W'(cycles_left));
      adjusted_after_reset: assert (u_clear.init_q & (u_clear.init_id_q == ID_W'(cycle_q - 2))
                                    & u_table.clear_writing & (u_table.clear_row == BANK_ADDR_W'(cycle_q - 3))
                                    & (hub_state == CLEAR_IDLE) & ~hub_sees_ready);
    end

    if (counting) begin
      // results
      overflow: assert (~(push & ~pop & tail[UQ_DEPTH]));
      bound: assert (occupancy <= OCCUPANCY_W'(LIMIT));

      // credit count
      credits_held: assert (held == SUM_W'(CREDITS));
      returns_held: assert (&allowed);
    end

    if (running) begin
      return_first: assert (pop_history_q[0] == table_credit);
      return_second: assert (pop_history_q[1] == u_credit.uq_credit_q[TABLE]);
      operation_staged: assert (~u_update.uq_valid_q[TABLE] | u_update.u3_valid_q);
      pass_staged: assert (~u_update.u2_pass_q | u_update.u2_valid_q);
      ready_credit: assert (~u_credit.ready_q | (credit != '0));

      // queue state
      tail_one_hot: assert ((tail != '0) && ((tail & (tail - 1'b1)) == '0));
      near_full_mark: assert (u_table.near_full == (occupancy >= OCCUPANCY_W'(UQ_NEAR_FULL)));
      table_running: assert (u_table.reset_n_q && u_table.u_queue_drain.armed_q);
      wait_returns_nothing: assert (~u_table.u_queue_drain.waited_q | ~table_credit);

      // no operation is in flight or accepted while the partition clears
      ready_after_clear: assert (~res_ready | ~(u_table.dropping | u_table.clear_writing));
      clear_empty: assert (~u_table.clear_writing | ((occupancy == '0) & ~push));
      stopped_idle: assert (~hub_stopped | idle_path);
      drain_refuses: assert ((hub_state != CLEAR_DRAIN) | ~u_credit.ready_q);
      drain_ready: assert (((hub_state != CLEAR_DRAIN) & (hub_state != CLEAR_SEND))
                           | (res_ready & hub_sees_ready & ~u_table.clear_q & ~u_clear.uq_clear_q));
      idle_ready: assert ((hub_state != CLEAR_IDLE) | ~hub_sees_ready
                          | (res_ready & ~u_table.clear_q & ~u_clear.uq_clear_q));
      clear_sent: assert (~u_clear.uq_clear_q
                          | ((hub_state == CLEAR_WAIT_LOW) & res_ready & hub_sees_ready & ~u_table.clear_q));
      clear_received: assert (~u_table.clear_q | ((hub_state == CLEAR_WAIT_LOW) & res_ready & hub_sees_ready));
      clearing_idle: assert (~table_clearing
                             | (idle_path & ~(hub_state == CLEAR_DRAIN) & ~(hub_state == CLEAR_SEND)
                                & ((hub_state == CLEAR_WAIT_LOW) | ~hub_sees_ready)));
    end
  end

endmodule
