module bpu_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n
);

  logic stage_q;
  logic reset_n_q;

  // two stages only: the pin asserts asynchronously, every register takes the output synchronously
  always_ff @(posedge clk) begin
    stage_q <= reset_n_in;
    reset_n_q <= stage_q;
  end

  assign reset_n = reset_n_q;

endmodule
