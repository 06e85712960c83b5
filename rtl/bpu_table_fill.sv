module bpu_table_fill
  import bpu_pkg::*;
(
  input  logic               untagged,
  input  logic [ENTRY_W+1:0] word,
  input  table_change_t      first,
  input  logic               chain,
  input  table_change_t      second,
  output logic               perr,
  output logic [ENTRY_W-1:0] result,
  output logic               dirty
);

  logic [ENTRY_W-1:0]     entry;
  logic [1:0]             parity;
  logic [ENTRY_W-1:0]     zero_first;
  logic [ENTRY_W-1:0]     zero_both;
  logic [SLOTS-1:0][5:0]  zero_slot;
  logic                   first_allocate;
  logic                   second_allocate;
  logic                   first_tag_equal;
  logic                   second_tag_equal;
  logic                   first_decay;
  logic                   second_decay;
  logic [SLOTS-1:0][5:0]  slot;
  logic [SLOTS-1:0][5:0]  first_slot;
  logic [SLOTS-1:0][5:0]  second_slot;
  logic [SLOTS-1:0]       held;
  logic [SLOTS-1:0]       held_after_decay;
  logic [SLOTS-1:0]       held_after_train;
  logic                   first_held;
  logic [SLOTS-1:0]       first_slot_changed;
  logic [SLOTS-1:0]       second_slot_changed;
  logic                   first_replace;
  logic                   second_replace;
  logic                   first_dirty;
  logic                   second_dirty;
  logic [ENTRY_W-1:0]     first_result;
  logic [ENTRY_W-1:0]     second_result;
  logic [ENTRY_W-1:0]     zero_result;
  logic [ENTRY_W-1:0]     read_result;

  // one slot {valid, useful, counter} under an operation that does not replace the entry
  function automatic logic [5:0] slot_step(
    input logic [5:0] old,
    input logic       decay,
    input logic       allocate,
    input logic       train,
    input logic       dir
  );
    logic [1:0] useful_down;
    logic [1:0] useful_step;
    logic [2:0] counter_step;

    useful_down = (old[4:3] == 2'd0) ? 2'd0 : old[4:3] - 2'd1;
    if (old[2] == dir) begin
      useful_step = (old[4:3] == 2'd3) ? 2'd3 : old[4:3] + 2'd1;
    end else begin
      useful_step = useful_down;
    end
    if (dir) begin
      counter_step = (old[2:0] == 3'd7) ? 3'd7 : old[2:0] + 3'd1;
    end else begin
      counter_step = (old[2:0] == 3'd0) ? 3'd0 : old[2:0] - 3'd1;
    end

    if (decay) begin
      return {old[5], old[5] ? useful_down : old[4:3], old[2:0]};
    end else if (allocate) begin
      return {1'b1, 2'd0, dir ? 3'd4 : 3'd3};
    end else if (train) begin
      return {old[5], useful_step, counter_step};
    end
    return old;
  endfunction

  // whether training changes the counter or the useful field of a slot
  function automatic logic train_moves(input logic [4:0] fields, input logic dir);
    logic counter_moves;
    logic useful_moves;

    counter_moves = dir ? ~&fields[2:0] : |fields[2:0];
    useful_moves = (fields[2] == dir) ? ~&fields[4:3] : |fields[4:3];
    return counter_moves | useful_moves;
  endfunction

  // the entry that an allocating operation leaves when it replaces
  function automatic logic [ENTRY_W-1:0] replacement(
    input logic [TAG_W-1:0]  tag,
    input logic [SLOTS-1:0]  dir,
    input logic [SLOT_W-1:0] alloc_slot
  );
    logic [ENTRY_W-1:0] replaced;

    replaced = '0;
    replaced[TAG_W-1:0] = tag;
    for (int s = 0; s < SLOTS; s++) begin
      if (alloc_slot == SLOT_W'(s)) begin
        replaced[12+6*s +: 6] = {1'b1, 2'd0, dir[s] ? 3'd4 : 3'd3};
      end
    end
    return replaced;
  endfunction

  // read word
  assign entry = word[ENTRY_W-1:0];

  bpu_table_parity u_parity (
    .entry  (entry),
    .parity (parity)
  );

  assign perr = parity != word[ENTRY_W+1:ENTRY_W];

  // results on an all-zero entry, from the registered operations alone
  // A first operation that replaces leaves what it leaves on an all-zero entry, so these serve a parity
  // error and a replacement alike, and only their select waits for the read. On zero, a tagged operation
  // can only allocate and an untagged one can only train.
  assign first_allocate = first.alloc & ~untagged;
  assign second_allocate = second.alloc & ~untagged;

  for (genvar s = 0; s < SLOTS; s++) begin : g_zero
    assign zero_slot[s] = slot_step(6'd0, 1'b0, 1'b0, first.train[s] & untagged, first.dir[s]);
  end

  assign zero_first = first_allocate ? replacement(first.tag, first.dir, first.alloc_slot) : {zero_slot, {TAG_W{1'b0}}};

  bpu_table_apply u_zero_both (
    .untagged (untagged),
    .entry    (zero_first),
    .op       (second),
    .result   (zero_both)
  );

  // tag checks of both operations against the read tag, which the second sees unless the first replaces
  assign first_tag_equal = entry[TAG_W-1:0] == first.tag;
  assign second_tag_equal = entry[TAG_W-1:0] == second.tag;
  assign first_decay = first_allocate & ~first_tag_equal;
  assign second_decay = second_allocate & ~second_tag_equal;

  // slots through both operations
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic       first_here;
    logic       first_train;
    logic       second_here;
    logic       second_train;
    logic       second_read_here;
    logic       second_read_train;
    logic [5:0] first_decayed;
    logic [5:0] first_allocated;
    logic [5:0] first_trained;
    logic [5:0] decayed_decayed;
    logic [5:0] allocated_decayed;
    logic [5:0] trained_decayed;
    logic [5:0] read_decayed;
    logic [5:0] decayed_trained;
    logic [5:0] allocated_trained;
    logic [5:0] trained_trained;
    logic [5:0] read_trained;
    logic [5:0] second_allocated;
    logic [5:0] second_decayed;
    logic [5:0] second_trained;

    assign slot[s] = entry[12+6*s +: 6];

    assign first_here = first_allocate & first_tag_equal & (first.alloc_slot == SLOT_W'(s)) & ~slot[s][5];
    assign first_train = first.train[s] & (untagged | (first_tag_equal & slot[s][5]));

    // outcomes of the first operation, then the second's decay and training of each
    // They are formed from the read slot while the tags are compared, so that the tag checks only select
    // and no counter step waits for another.
    assign first_decayed = slot_step(slot[s], 1'b1, 1'b0, 1'b0, first.dir[s]);
    assign first_allocated = slot_step(slot[s], 1'b0, 1'b1, 1'b0, first.dir[s]);
    assign first_trained = slot_step(slot[s], 1'b0, 1'b0, 1'b1, first.dir[s]);

    assign decayed_decayed = slot_step(first_decayed, 1'b1, 1'b0, 1'b0, second.dir[s]);
    assign allocated_decayed = slot_step(first_allocated, 1'b1, 1'b0, 1'b0, second.dir[s]);
    assign trained_decayed = slot_step(first_trained, 1'b1, 1'b0, 1'b0, second.dir[s]);
    assign read_decayed = slot_step(slot[s], 1'b1, 1'b0, 1'b0, second.dir[s]);
    assign decayed_trained = slot_step(first_decayed, 1'b0, 1'b0, 1'b1, second.dir[s]);
    assign allocated_trained = slot_step(first_allocated, 1'b0, 1'b0, 1'b1, second.dir[s]);
    assign trained_trained = slot_step(first_trained, 1'b0, 1'b0, 1'b1, second.dir[s]);
    assign read_trained = slot_step(slot[s], 1'b0, 1'b0, 1'b1, second.dir[s]);
    assign second_allocated = slot_step(6'd0, 1'b0, 1'b1, 1'b0, second.dir[s]);

    // selects from the tag checks
    always_comb begin
      if (first_decay) begin
        first_slot[s] = first_decayed;
        second_decayed = decayed_decayed;
        second_trained = decayed_trained;
      end else if (first_here) begin
        first_slot[s] = first_allocated;
        second_decayed = allocated_decayed;
        second_trained = allocated_trained;
      end else if (first_train) begin
        first_slot[s] = first_trained;
        second_decayed = trained_decayed;
        second_trained = trained_trained;
      end else begin
        first_slot[s] = slot[s];
        second_decayed = read_decayed;
        second_trained = read_trained;
      end
    end

    assign second_here = second_allocate & second_tag_equal & (second.alloc_slot == SLOT_W'(s)) & ~first_slot[s][5];
    assign second_train = second.train[s] & (untagged | (second_tag_equal & first_slot[s][5]));

    always_comb begin
      if (second_decay) begin
        second_slot[s] = second_decayed;
      end else if (second_here) begin
        second_slot[s] = second_allocated;
      end else if (second_train) begin
        second_slot[s] = second_trained;
      end else begin
        second_slot[s] = first_slot[s];
      end
    end

    assign second_read_here = second_allocate & second_tag_equal & (second.alloc_slot == SLOT_W'(s)) & ~slot[s][5];
    assign second_read_train = second.train[s] & (untagged | (second_tag_equal & slot[s][5]));

    assign held[s] = slot[s][5] & |slot[s][4:3];
    assign held_after_decay[s] = slot[s][5] & slot[s][4];
    assign held_after_train[s] = slot[s][5] & (first.train[s] ? (slot[s][2] == first.dir[s]) | slot[s][4] : |slot[s][4:3]);
    assign first_slot_changed[s] = first_here | (first_train & train_moves(slot[s][4:0], first.dir[s]));
    assign second_slot_changed[s] = second_read_here | (second_read_train & train_moves(slot[s][4:0], second.dir[s]));
  end

  // useful fields left by the first operation, from the read slots in parallel with its tag check
  always_comb begin
    if (first_decay) begin
      first_held = |held_after_decay;
    end else if (first_tag_equal) begin
      first_held = |held_after_train;
    end else begin
      first_held = |held;
    end
  end

  assign first_replace = first_decay & ~|held;
  assign second_replace = second_decay & ~first_held;

  // A decay lowers a useful field whenever it does not replace, so it marks the entry changed alone. The
  // second operation decides the dirty flag only where the first left the entry as read, so its change is
  // taken from the read slots.
  assign first_dirty = perr | first_decay | |first_slot_changed;
  assign second_dirty = second_decay | |second_slot_changed;

  assign first_result = {first_slot, entry[TAG_W-1:0]};
  assign second_result = second_replace ? replacement(second.tag, second.dir, second.alloc_slot) : {second_slot, entry[TAG_W-1:0]};

  // result, with the second operation when the head follows the fill
  // The parity select comes last, since the parity tree is among the longest paths from the read.
  assign zero_result = chain ? zero_both : zero_first;

  always_comb begin
    if (first_replace) begin
      read_result = zero_result;
    end else begin
      read_result = chain ? second_result : first_result;
    end
  end

  assign result = perr ? zero_result : read_result;

  assign dirty = first_dirty | (chain & second_dirty);

endmodule
