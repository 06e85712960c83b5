module bpu_table_lookup
  import bpu_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         untagged,
  input  logic                         lookup_valid,
  input  logic                         lookup_read,
  input  logic                         displaced,
  input  logic [SET_W-1:0]             lookup_set,
  input  logic [TAG_W-1:0]             lookup_tag,
  input  logic [1:0]                   inplace_way,
  input  logic [1:0][ENTRY_W-1:0]      inplace_entry,
  input  logic [BANKS-1:0][WORD_W-1:0] read_data,
  output logic [SLOTS-1:0]             res_hit,
  output logic [SLOTS*CTR_W-1:0]       res_ctr,
  output logic                         res_way,
  output logic                         res_perr,
  output logic                         res_displaced
);

  logic                    read_q;
  logic                    displaced_q;
  logic                    pair_q;
  logic                    victim_default_q;
  logic [TAG_W-1:0]        tag_q;
  logic [1:0]              bypass_q;
  logic [1:0][ENTRY_W-1:0] bypass_entry_q;
  logic [1:0][ENTRY_W-1:0] way_entry;
  logic [1:0]              way_perr;
  logic [1:0]              way_match;
  logic [1:0]              way_spare;
  logic                    match;
  logic                    hit_way;
  logic                    victim;
  logic [SLOTS-1:0]        hit;
  logic [SLOTS*CTR_W-1:0]  counter;

  // bank cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      read_q <= 1'b0;
      displaced_q <= 1'b0;
      bypass_q <= '0;
    end else begin
      read_q <= lookup_read;
      displaced_q <= lookup_valid & displaced;
      bypass_q <= lookup_read ? inplace_way : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      pair_q <= ^lookup_set;
      victim_default_q <= untagged ? lookup_tag[0] : lookup_set[0] ^ lookup_tag[1];
      tag_q <= lookup_tag;
    end
  end

  // taken in every cycle, used only after an in-place write
  always_ff @(posedge clk) begin
    bypass_entry_q <= inplace_entry;
  end

  // ways, merged data taken in place of the bank's
  for (genvar w = 0; w < 2; w++) begin : g_way
    logic [ENTRY_W+1:0] word;
    logic [1:0]        parity;

    assign word = read_data[{pair_q, w[0]}][ENTRY_W+1:0];

    bpu_table_parity u_parity (
      .entry  (word[ENTRY_W-1:0]),
      .parity (parity)
    );

    assign way_entry[w] = bypass_q[w] ? bypass_entry_q[w] : word[ENTRY_W-1:0];
    assign way_perr[w] = ~bypass_q[w] & (parity != word[ENTRY_W+1:ENTRY_W]);
    assign way_match[w] = ~way_perr[w] & (way_entry[w][TAG_W-1:0] == tag_q);

    // a way with bad parity is as free as an all-zero entry
    always_comb begin
      way_spare[w] = 1'b1;
      for (int s = 0; s < SLOTS; s++) begin
        if (way_entry[w][17+6*s] & |way_entry[w][15+6*s +: 2]) begin
          way_spare[w] = way_perr[w];
        end
      end
    end
  end

  // way select
  always_comb begin
    if (untagged) begin
      match = ~way_perr[tag_q[0]];
      hit_way = tag_q[0];
      victim = tag_q[0];
    end else begin
      match = |way_match;
      hit_way = ~way_match[0];
      if (way_spare[0] ^ way_spare[1]) begin
        victim = way_spare[1];
      end else begin
        victim = victim_default_q;
      end
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    assign hit[s] = match & (untagged | way_entry[hit_way][17+6*s]);
    assign counter[CTR_W*s +: CTR_W] = way_entry[hit_way][12+6*s +: CTR_W];
  end

  // results
  always_ff @(posedge clk) begin
    if (reset) begin
      res_hit <= '0;
      res_ctr <= '0;
      res_way <= 1'b0;
      res_perr <= 1'b0;
      res_displaced <= 1'b0;
    end else begin
      res_hit <= read_q ? hit : '0;
      res_ctr <= read_q ? counter : '0;
      res_way <= (read_q & match) ? hit_way : (read_q ? victim : victim_default_q);
      res_perr <= read_q & |way_perr;
      res_displaced <= displaced_q;
    end
  end

endmodule
