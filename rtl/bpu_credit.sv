module bpu_credit
  import bpu_pkg::*;
(
  input  logic              clk,
  input  logic              reset_n,
  input  logic              take,
  input  logic [TABLES-1:0] give,
  input  logic [TABLES-1:0] uq_credit,
  input  logic              enable,
  output logic              upd_ready,
  output logic              exhausted
);

  logic [TABLES-1:0]                uq_credit_q;
  logic [TABLES-1:0][CREDIT_W-1:0]  credit_q;
  logic [TABLES-1:0][CREDIT_W-1:0]  credit_next;
  logic [TABLES-1:0]                left;
  logic [TABLES-1:0]                empty;
  logic                             ready_q;

  // one counter per partition; a returned credit arrives from the far partitions registered here first
  for (genvar j = 0; j < TABLES; j++) begin : g_table
    assign credit_next[j] = credit_q[j] + CREDIT_W'(give[j]) + CREDIT_W'(uq_credit_q[j]) - CREDIT_W'(take);
    assign left[j] = credit_next[j] != '0;
    assign empty[j] = credit_q[j] == '0;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      uq_credit_q <= '0;
      credit_q <= {TABLES{CREDIT_W'(UQ_CREDITS)}};
      ready_q <= 1'b0;
    end else begin
      uq_credit_q <= uq_credit;
      credit_q <= credit_next;
      ready_q <= enable & (&left);
    end
  end

  assign upd_ready = ready_q;
  assign exhausted = |empty;

endmodule
