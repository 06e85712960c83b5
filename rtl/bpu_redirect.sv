module bpu_redirect
  import bpu_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,

  input  logic                  rdr_valid,
  input  logic [ID_W-1:0]       rdr_id,
  input  logic                  rdr_wrap,
  input  logic [SLOT_W-1:0]     rdr_slot,
  input  logic                  rdr_dir,

  output logic                  flush,
  output logic [ID_W-1:0]       read_id,
  input  logic                  read_valid,
  input  logic [CKPT_W-1:0]     read_data,

  output logic                  restore,
  output logic [SLOTS:1]        restore_shift,
  output logic                  restore_dir,

  output logic                  hold_requests,
  output logic                  running,
  output logic                  dropped
);

  logic                  valid_q;
  logic [ID_W-1:0]       id_q;
  logic                  wrap_q;
  logic [SLOT_W-1:0]     slot_q;
  logic                  dir_q;
  logic                  read_q;
  logic                  read_wrap_q;
  logic [SLOT_W-1:0]     read_slot_q;
  logic                  read_dir_q;
  logic [SLOTS-1:0]      below;
  logic [SLOT_W-1:0]     zeros;
  logic                  pass;
  logic                  check_q;
  logic                  pass_q;
  logic                  restore_dir_q;
  logic [SLOTS:1]        shift_q;

  // redirect register, edge t
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= 1'b0;
      id_q <= '0;
      wrap_q <= 1'b0;
      slot_q <= '0;
      dir_q <= 1'b0;
    end else begin
      valid_q <= rdr_valid;
      id_q <= rdr_id;
      wrap_q <= rdr_wrap;
      slot_q <= rdr_slot;
      dir_q <= rdr_dir;
    end
  end

  // checkpoint read at t + 1
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_q <= 1'b0;
      read_wrap_q <= 1'b0;
      read_slot_q <= '0;
      read_dir_q <= 1'b0;
    end else begin
      read_q <= valid_q;
      read_wrap_q <= wrap_q;
      read_slot_q <= slot_q;
      read_dir_q <= dir_q;
    end
  end

  // zeros to shift: mask bits below the slot, then the corrected direction
  always_comb begin
    below = '0;
    zeros = '0;
    for (int s = 0; s < SLOTS; s++) begin
      below[s] = read_data[CKPT_MASK_LSB + s] & (SLOT_W'(s) < read_slot_q);
    end
    for (int s = 0; s < SLOTS; s++) begin
      zeros = zeros + SLOT_W'(below[s]);
    end
  end

  assign pass = read_q & read_valid & (read_data[CKPT_WRAP_BIT] == read_wrap_q);

  // checks and shift amount registered at t + 2, history written at t + 3
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      check_q <= 1'b0;
      pass_q <= 1'b0;
      restore_dir_q <= 1'b0;
      shift_q <= '0;
    end else begin
      check_q <= read_q;
      pass_q <= pass;
      restore_dir_q <= read_dir_q;
      for (int n = 1; n <= SLOTS; n++) begin
        shift_q[n] <= zeros == SLOT_W'(n - 1);
      end
    end
  end

  assign flush = valid_q;
  assign read_id = id_q;
  assign restore = pass_q;
  assign restore_shift = shift_q;
  assign restore_dir = restore_dir_q;
  assign hold_requests = valid_q | read_q;
  assign running = valid_q | read_q | check_q;
  assign dropped = check_q & ~pass_q;

endmodule
