module bpu_hash
  import bpu_pkg::*;
(
  input  logic [ADDR_W-1:0]             addr,
  input  logic [FOLDS_W-1:0]            folds,
  output logic [TABLES-1:0][SET_W-1:0]  set,
  output logic [TABLES-1:0][TAG_W-1:0]  tag
);

  localparam int FOLD_W = FOLD_IDX_W + FOLD_TAG_W;

  logic [9:0]       entry;
  logic [SET_W-1:0] address_set;
  logic [TAG_W-1:0] address_tag;

  // table 0 direct-mapped entry
  assign entry = addr[9:0] ^ addr[19:10] ^ addr[29:20] ^ addr[39:30] ^ {8'b0, addr[41:40]};
  assign set[0] = entry[8:0];
  assign tag[0] = {11'b0, entry[9] ^ entry[0]};

  // tagged tables
  assign address_set = addr[8:0] ^ addr[17:9] ^ addr[26:18];
  assign address_tag = addr[11:0] ^ addr[23:12] ^ addr[35:24];

  for (genvar j = 1; j < TABLES; j++) begin : g_tagged
    assign set[j] = address_set ^ folds[(j - 1) * FOLD_W +: FOLD_IDX_W];
    assign tag[j] = address_tag ^ folds[(j - 1) * FOLD_W + FOLD_IDX_W +: FOLD_TAG_W];
  end

endmodule
