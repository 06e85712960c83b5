module bpu_provider
  import bpu_pkg::*;
(
  input  logic [TABLES-1:0][SLOTS-1:0]       hit,
  input  logic [TABLES-1:0][SLOTS*CTR_W-1:0] ctr,
  output logic [SLOTS-1:0]                   dir,
  output logic [SLOTS*PROVIDER_W-1:0]        provider
);

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [TABLES-1:0] longest;
    logic [TABLES-1:0] taken;

    // one-hot longest hitting history, flat so that the far results pass few gates
    for (genvar j = 0; j < TABLES; j++) begin : g_table
      if (j == TABLES - 1) begin : g_top
        assign longest[j] = hit[j][s];
      end else begin : g_lower
        logic [TABLES-2-j:0] above;
        for (genvar k = j + 1; k < TABLES; k++) begin : g_above
          assign above[k - j - 1] = hit[k][s];
        end
        assign longest[j] = hit[j][s] & ~|above;
      end
      assign taken[j] = longest[j] & ctr[j][s * CTR_W + CTR_W - 1];
    end

    // no hit gives provider 0, not taken
    assign dir[s] = |taken;
    assign provider[s * PROVIDER_W + 0] = longest[1] | longest[3] | longest[5];
    assign provider[s * PROVIDER_W + 1] = longest[2] | longest[3];
    assign provider[s * PROVIDER_W + 2] = longest[4] | longest[5];
  end

endmodule
