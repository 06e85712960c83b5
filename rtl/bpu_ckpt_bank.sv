module bpu_ckpt_bank
  import bpu_pkg::*;
(
  input  logic              clk,
  input  logic              scan_en,
  input  logic              write,
  input  logic [ID_W-1:0]   write_addr,
  input  logic [WORD_W-1:0] write_data,
  input  logic              read,
  input  logic [ID_W-1:0]   read_addr,
  output logic [WORD_W-1:0] read_data
);

  logic write_clk;
  logic read_clk;

  ICGx4_ASAP7_75t_R u_write_clock_gate (
    .GCLK (write_clk),
    .ENA  (write),
    .SE   (scan_en),
    .CLK  (clk)
  );

  ICGx4_ASAP7_75t_R u_read_clock_gate (
    .GCLK (read_clk),
    .ENA  (read),
    .SE   (scan_en),
    .CLK  (clk)
  );

  fakeregfile_64x64 u_regfile (
    .rdata_out (read_data),
    .raddr_in  (read_addr),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({WORD_W{1'b1}}),
    .wen_in    (write),
    .ren_in    (read),
    .wclk      (write_clk),
    .rclk      (read_clk)
  );

endmodule
