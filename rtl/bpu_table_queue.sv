module bpu_table_queue
  import bpu_pkg::*;
(
  input  logic      clk,
  input  logic      reset,
  input  logic      push,
  input  table_op_t push_op,
  input  logic      pop,
  output logic      head_valid,
  output table_op_t head_op,
  output logic      near_full
);

  table_op_t           entry [UQ_DEPTH];
  logic [UQ_DEPTH:0]   tail;
  logic [UQ_DEPTH:0]   tail_next;
  logic                near_full_grown;
  logic                near_full_held;
  logic                near_full_shrunk;

  // occupancy, one-hot at the first empty entry
  always_comb begin
    tail_next = tail;
    if (push & ~pop) begin
      tail_next = tail << 1;
    end else if (pop & ~push) begin
      tail_next = tail >> 1;
    end
  end

  // near full for each outcome from the present occupancy, so that the late pop selects last
  assign near_full_grown = |tail[UQ_DEPTH-1:UQ_NEAR_FULL-1];
  assign near_full_held = |tail[UQ_DEPTH:UQ_NEAR_FULL];
  assign near_full_shrunk = |tail[UQ_DEPTH:UQ_NEAR_FULL+1];

  always_ff @(posedge clk) begin
    if (reset) begin
      tail <= (UQ_DEPTH + 1)'(1);
      near_full <= 1'b0;
    end else begin
      tail <= tail_next;
      if (pop) begin
        near_full <= push ? near_full_held : near_full_shrunk;
      end else begin
        near_full <= push ? near_full_grown : near_full_held;
      end
    end
  end

  assign head_valid = ~tail[0];
  assign head_op = entry[0];

  // entries shift toward the head on a pop
  for (genvar i = 0; i < UQ_DEPTH; i++) begin : g_entry
    logic load;

    assign load = push & (pop ? tail[i+1] : tail[i]);

    if (i == UQ_DEPTH - 1) begin : g_last
      always_ff @(posedge clk) begin
        if (load) begin
          entry[i] <= push_op;
        end
      end
    end else begin : g_inner
      always_ff @(posedge clk) begin
        if (load) begin
          entry[i] <= push_op;
        end else if (pop) begin
          entry[i] <= entry[i+1];
        end
      end
    end
  end

endmodule
