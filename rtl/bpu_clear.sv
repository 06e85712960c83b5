module bpu_clear
  import bpu_pkg::*;
(
  input  logic              clk,
  input  logic              reset_n,
  input  logic              start,
  input  logic              predict_busy,
  input  logic              update_busy,
  input  logic [TABLES-1:0] res_ready,
  output logic              ckpt_write,
  output logic [ID_W-1:0]   ckpt_id,
  output logic              uq_clear,
  output logic              enable,
  output logic              req_ready,
  output logic              running
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    SEND,
    WAIT_LOW,
    WAIT_HIGH
  } state_t;

  state_t            state_q;
  state_t            state_next;
  logic              init_q;
  logic [ID_W-1:0]   init_id_q;
  logic              init_next;
  logic [TABLES-1:0] res_ready_q;
  logic              tables_ready;
  logic              uq_clear_q;
  logic              req_ready_q;

  // zero every checkpoint word after a core reset
  assign init_next = init_q & (init_id_q != ID_W'(CKPT_DEPTH - 1));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_q <= 1'b1;
      init_id_q <= '0;
    end else begin
      init_q <= init_next;
      if (init_q) begin
        init_id_q <= init_id_q + 1'b1;
      end
    end
  end

  // software clear: drain, clear the queues and tables, wait for every partition
  assign tables_ready = &res_ready_q;

  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE: begin
        if (start & ~init_q & tables_ready) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (~predict_busy & ~update_busy) begin
          state_next = SEND;
        end
      end
      SEND: begin
        state_next = WAIT_LOW;
      end
      WAIT_LOW: begin
        if (~tables_ready) begin
          state_next = WAIT_HIGH;
        end
      end
      WAIT_HIGH: begin
        if (tables_ready) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  assign enable = (state_next == IDLE) & ~init_next & tables_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state_q <= IDLE;
      res_ready_q <= '0;
      uq_clear_q <= 1'b0;
      req_ready_q <= 1'b0;
    end else begin
      state_q <= state_next;
      res_ready_q <= res_ready;
      uq_clear_q <= state_q == SEND;
      req_ready_q <= enable;
    end
  end

  assign ckpt_write = init_q;
  assign ckpt_id = init_id_q;
  assign uq_clear = uq_clear_q;
  assign req_ready = req_ready_q;
  assign running = init_q | (state_q != IDLE) | ~tables_ready;

endmodule
