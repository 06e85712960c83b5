module bpu_table_clear
  import bpu_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   clear_request,
  input  logic                   queue_busy,
  output logic                   dropping,
  output logic                   writing,
  output logic [BANK_ADDR_W-1:0] row,
  output logic                   ready
);

  // the clear after reset starts with the write of row 0
  always_ff @(posedge clk) begin
    if (reset) begin
      dropping <= 1'b0;
      writing <= 1'b1;
      row <= '0;
      ready <= 1'b0;
    end else if (clear_request) begin
      dropping <= 1'b1;
      writing <= 1'b0;
      row <= '0;
      ready <= 1'b0;
    end else if (dropping) begin
      if (~queue_busy) begin
        dropping <= 1'b0;
        writing <= 1'b1;
      end
    end else if (writing) begin
      row <= row + 1'b1;
      if (&row) begin
        writing <= 1'b0;
        ready <= 1'b1;
      end
    end
  end

endmodule
