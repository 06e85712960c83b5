module bpu_table_parity
  import bpu_pkg::*;
(
  input  logic [ENTRY_W-1:0] entry,
  output logic [1:0]         parity
);

  assign parity[0] = ^entry[29:0];
  assign parity[1] = ^entry[59:30];

endmodule
