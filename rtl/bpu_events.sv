module bpu_events
  import bpu_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset_n,

  input  logic                            command,
  input  logic [COUNTERS+1:0]             command_select,
  output logic                            clear_start,
  output logic                            snap,

  input  logic                            pinj_armed,
  input  logic [SLOT_W-1:0]               pinj_table,
  output logic                            pinj_sent,
  output logic [TABLES-1:0]               uq_perr_inject,

  input  logic                            predicted,
  input  logic                            update_accepted,
  input  logic                            update_dropped,
  input  logic                            redirected,
  input  logic                            redirect_dropped,
  input  logic                            credit_exhausted,
  input  logic [TABLES-1:0]               res_displaced,
  input  logic [TABLES-1:0]               res_perr,
  input  logic [TABLES-1:0]               uq_perr,

  output logic [COUNTERS-1:0][31:0]       counter,
  output logic [TABLES-1:0][31:0]         perr
);

  localparam int CLEAR_BIT = COUNTERS;
  localparam int SNAP_BIT = COUNTERS + 1;

  logic                       command_q;
  logic                       strobe;
  logic [TABLES-1:0]          displaced_q;
  logic [TABLES-1:0]          lookup_perr_q;
  logic [TABLES-1:0]          update_perr_q;
  logic [2:0]                 displaced_count;
  logic [COUNTERS-1:0][31:0]  increment;
  logic [COUNTERS-1:0][31:0]  counter_q;
  logic [TABLES-1:0][15:0]    lookup_errors_q;
  logic [TABLES-1:0][15:0]    update_errors_q;
  logic                       inject;
  logic                       sent_q;
  logic                       sent_late_q;
  logic [TABLES-1:0]          inject_q;

  // register commands last one axi_clk cycle, so act on their first clk cycle only; one that spans the end of a core reset is dropped
  assign strobe = command & ~command_q;
  assign clear_start = strobe & command_select[CLEAR_BIT];
  assign snap = strobe & command_select[SNAP_BIT];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_q <= 1'b1;
      displaced_q <= '0;
      lookup_perr_q <= '0;
      update_perr_q <= '0;
    end else begin
      command_q <= command;
      displaced_q <= res_displaced;
      lookup_perr_q <= res_perr;
      update_perr_q <= uq_perr;
    end
  end

  // event counters, a register write wins over an event
  always_comb begin
    displaced_count = '0;
    for (int j = 0; j < TABLES; j++) begin
      displaced_count = displaced_count + 3'(displaced_q[j]);
    end
  end

  assign increment[0] = 32'(predicted);
  assign increment[1] = 32'(update_accepted);
  assign increment[2] = 32'(update_dropped);
  assign increment[3] = 32'(redirected);
  assign increment[4] = 32'(redirect_dropped);
  assign increment[5] = 32'(credit_exhausted);
  assign increment[6] = 32'(displaced_count);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      counter_q <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (strobe & command_select[i]) begin
          counter_q[i] <= '0;
        end else begin
          counter_q[i] <= counter_q[i] + increment[i];
        end
      end
    end
  end

  // parity logs, saturating
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_errors_q <= '0;
      update_errors_q <= '0;
    end else begin
      for (int j = 0; j < TABLES; j++) begin
        if (lookup_perr_q[j] & ~&lookup_errors_q[j]) begin
          lookup_errors_q[j] <= lookup_errors_q[j] + 1'b1;
        end
        if (update_perr_q[j] & ~&update_errors_q[j]) begin
          update_errors_q[j] <= update_errors_q[j] + 1'b1;
        end
      end
    end
  end

  // parity injection: one pulse per arming; the sent flag lasts two clk cycles so that exactly one axi_clk edge sees it
  assign inject = pinj_armed & (pinj_table < SLOT_W'(TABLES)) & ~sent_q & ~sent_late_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sent_q <= 1'b0;
      sent_late_q <= 1'b0;
      inject_q <= '0;
    end else begin
      sent_q <= inject;
      sent_late_q <= sent_q;
      for (int j = 0; j < TABLES; j++) begin
        inject_q[j] <= inject & (pinj_table == SLOT_W'(j));
      end
    end
  end

  assign pinj_sent = sent_q | sent_late_q;
  assign uq_perr_inject = inject_q;
  assign counter = counter_q;
  for (genvar j = 0; j < TABLES; j++) begin : g_perr
    assign perr[j] = {lookup_errors_q[j], update_errors_q[j]};
  end

endmodule
