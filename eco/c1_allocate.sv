module bpu_c1_allocate (
  input  logic [4:0] wrong_from,
  input  logic [5:1] enabled,
  input  logic [5:1] kept,
  output logic [5:1] allocate
);

  logic [4:0][5:1] target;

  // lowest enabled table above each provider
  for (genvar p = 0; p < 5; p++) begin : g_target
    for (genvar j = 1; j < 6; j++) begin : g_table
      if (j <= p) begin : g_below
        assign target[p][j] = 1'b0;
      end else if (j == p + 1) begin : g_next
        assign target[p][j] = enabled[j];
      end else begin : g_past
        assign target[p][j] = enabled[j] & ~|enabled[j-1:p+1];
      end
    end
  end

  for (genvar j = 1; j < 6; j++) begin : g_allocate
    logic [4:0] chosen;

    for (genvar p = 0; p < 5; p++) begin : g_provider
      assign chosen[p] = wrong_from[p] & target[p][j];
    end
    assign allocate[j] = (|chosen) & kept[j];
  end

endmodule
