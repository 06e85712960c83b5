module bpu_table_merge
  import bpu_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               discard,
  input  logic                               untagged,
  input  logic [SET_W-1:0]                   head_set,
  input  table_change_t                      head_change,
  input  logic [1:0]                         head_bank,
  input  logic [MERGE_REGS-1:0]              holds,
  input  logic [MERGE_REGS-1:0]              merge_hit,
  input  logic [MERGE_REGS-1:0]              take,
  input  logic [MERGE_REGS-1:0]              write_select,
  input  logic [MERGE_REGS-1:0]              inplace_candidate,
  input  logic [MERGE_REGS-1:0]              writeback_candidate,
  input  logic [BANKS-1:0]                   bank_inplace,
  input  logic                               inject,
  input  logic [BANKS-1:0][WORD_W-1:0]       read_data,
  output logic [MERGE_REGS-1:0]              merge_valid,
  output logic [MERGE_REGS-1:0][SET_W-1:0]   merge_set,
  output logic [MERGE_REGS-1:0][1:0]         merge_bank,
  output logic [MERGE_REGS-1:0]              merge_dirty,
  output logic [MERGE_REGS-1:0]              merge_pending,
  output logic [1:0][ENTRY_W-1:0]            inplace_entry,
  output logic [BANKS-1:0][WORD_W-1:0]       write_word,
  output logic                               read_perr
);

  logic [MERGE_REGS-1:0][ENTRY_W-1:0] merge_data;
  logic [ENTRY_W-1:0]                 merge_entry;
  logic [ENTRY_W-1:0]                 merge_result;
  logic                               merge_changed;
  logic                               fill_valid;
  logic [MERGE_REGS-1:0]              fill_select;
  logic [1:0]                         fill_bank;
  table_change_t                      fill_op;
  logic [ENTRY_W+1:0]                 fill_word;
  logic                               fill_chain;
  logic                               fill_perr;
  logic [ENTRY_W-1:0]                 fill_result;
  logic                               fill_dirty;

  // operation on a held entry
  // The compare alone selects the data, as it matches one register at most, so that the select does
  // not wait for the head rules.
  always_comb begin
    merge_entry = '0;
    for (int i = 0; i < MERGE_REGS; i++) begin
      merge_entry = merge_entry | ({ENTRY_W{holds[i]}} & merge_data[i]);
    end
  end

  bpu_table_apply u_merge_apply (
    .untagged (untagged),
    .entry    (merge_entry),
    .op       (head_change),
    .result   (merge_result)
  );

  assign merge_changed = merge_result != merge_entry;

  // fill stage
  always_ff @(posedge clk) begin
    if (reset | discard) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= |take;
    end
  end

  always_ff @(posedge clk) begin
    if (|take) begin
      fill_select <= take;
      fill_bank <= head_bank;
      fill_op <= head_change;
    end
  end

  assign fill_word = read_data[fill_bank][ENTRY_W+1:0];

  // a head that holds the register being filled follows the fill's own operation
  assign fill_chain = |(merge_hit & merge_pending);

  bpu_table_fill u_fill (
    .untagged (untagged),
    .word     (fill_word),
    .first    (fill_op),
    .chain    (fill_chain),
    .second   (head_change),
    .perr     (fill_perr),
    .result   (fill_result),
    .dirty    (fill_dirty)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      read_perr <= 1'b0;
    end else begin
      read_perr <= fill_valid & fill_perr;
    end
  end

  // merge registers
  for (genvar i = 0; i < MERGE_REGS; i++) begin : g_register
    logic filled;

    assign filled = fill_valid & fill_select[i];

    always_ff @(posedge clk) begin
      if (reset | discard) begin
        merge_valid[i] <= 1'b0;
        merge_dirty[i] <= 1'b0;
        merge_pending[i] <= 1'b0;
      end else if (take[i]) begin
        merge_valid[i] <= 1'b1;
        merge_dirty[i] <= 1'b0;
        merge_pending[i] <= 1'b1;
      end else if (filled) begin
        merge_dirty[i] <= fill_dirty;
        merge_pending[i] <= 1'b0;
      end else if (merge_hit[i]) begin
        merge_dirty[i] <= (merge_dirty[i] & ~write_select[i]) | merge_changed;
      end else if (write_select[i]) begin
        merge_dirty[i] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (take[i]) begin
        merge_set[i] <= head_set;
        merge_bank[i] <= head_bank;
      end
    end

    always_ff @(posedge clk) begin
      if (filled) begin
        merge_data[i] <= fill_result;
      end else if (merge_hit[i]) begin
        merge_data[i] <= merge_result;
      end
    end
  end

  // write data
  // Parity is taken before the selects, and the selects of both data muxes come from registers and
  // the lookup's set alone, so that only the last two-way select waits for the bank arbitration.
  logic [MERGE_REGS-1:0][1:0]         merge_parity;
  logic [1:0][ENTRY_W+1:0]            inplace_word;
  logic [BANKS-1:0][ENTRY_W+1:0]      writeback_word;

  for (genvar i = 0; i < MERGE_REGS; i++) begin : g_parity
    bpu_table_parity u_parity (
      .entry  (merge_data[i]),
      .parity (merge_parity[i])
    );
  end

  // in-place data of each way, one dirty register of the looked-up set at most
  for (genvar w = 0; w < 2; w++) begin : g_inplace
    always_comb begin
      inplace_word[w] = '0;
      for (int i = 0; i < MERGE_REGS; i++) begin
        if (inplace_candidate[i] & (merge_bank[i][0] == w[0])) begin
          inplace_word[w] = inplace_word[w] | {merge_parity[i], merge_data[i]};
        end
      end
    end

    assign inplace_entry[w] = inplace_word[w][ENTRY_W-1:0];
  end

  // write-back data of each bank, its lowest-numbered dirty register
  for (genvar b = 0; b < BANKS; b++) begin : g_write
    logic [ENTRY_W+1:0] word;

    always_comb begin
      writeback_word[b] = '0;
      for (int i = 0; i < MERGE_REGS; i++) begin
        if (writeback_candidate[i] & (merge_bank[i] == b[1:0])) begin
          writeback_word[b] = writeback_word[b] | {merge_parity[i], merge_data[i]};
        end
      end
    end

    assign word = bank_inplace[b] ? inplace_word[b[0]] : writeback_word[b];
    assign write_word[b] = {2'b00, word[ENTRY_W+1:ENTRY_W] ^ {2{inject}}, word[ENTRY_W-1:0]};
  end

endmodule
