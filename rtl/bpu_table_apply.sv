module bpu_table_apply
  import bpu_pkg::*;
(
  input  logic               untagged,
  input  logic [ENTRY_W-1:0] entry,
  input  table_change_t      op,
  output logic [ENTRY_W-1:0] result
);

  logic             tag_equal;
  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] slot_useful;
  logic             allocate;
  logic             replace;

  // entry checks
  assign tag_equal = entry[TAG_W-1:0] == op.tag;
  assign allocate = op.alloc & ~untagged;

  for (genvar s = 0; s < SLOTS; s++) begin : g_check
    assign slot_valid[s] = entry[17+6*s];
    assign slot_useful[s] = |entry[15+6*s +: 2];
  end

  assign replace = allocate & ~tag_equal & ~|(slot_valid & slot_useful);

  // tag
  assign result[TAG_W-1:0] = replace ? op.tag : entry[TAG_W-1:0];

  // slots
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [2:0] counter;
    logic [1:0] useful;
    logic       trained;
    logic       allocated_here;
    logic [2:0] counter_step;
    logic [1:0] useful_step;
    logic [1:0] useful_down;
    logic [2:0] counter_new;
    logic [5:0] slot_new;

    assign counter = entry[12+6*s +: 3];
    assign useful = entry[15+6*s +: 2];
    assign trained = op.train[s] & (untagged | (tag_equal & slot_valid[s]));
    assign allocated_here = allocate & (op.alloc_slot == SLOT_W'(s));

    // saturating steps
    assign useful_down = (useful == 2'd0) ? 2'd0 : useful - 2'd1;

    always_comb begin
      if (op.dir[s]) begin
        counter_step = (counter == 3'd7) ? 3'd7 : counter + 3'd1;
      end else begin
        counter_step = (counter == 3'd0) ? 3'd0 : counter - 3'd1;
      end
    end

    always_comb begin
      if (counter[2] == op.dir[s]) begin
        useful_step = (useful == 2'd3) ? 2'd3 : useful + 2'd1;
      end else begin
        useful_step = useful_down;
      end
    end

    assign counter_new = op.dir[s] ? 3'd4 : 3'd3;

    // train, then allocate
    always_comb begin
      slot_new = {slot_valid[s], useful, counter};
      if (replace) begin
        slot_new = allocated_here ? {1'b1, 2'd0, counter_new} : 6'd0;
      end else if (allocate & ~tag_equal) begin
        slot_new = {slot_valid[s], slot_valid[s] ? useful_down : useful, counter};
      end else if (allocated_here & ~slot_valid[s]) begin
        slot_new = {1'b1, 2'd0, counter_new};
      end else if (trained) begin
        slot_new = {slot_valid[s], useful_step, counter_step};
      end
    end

    assign result[12+6*s +: 6] = slot_new;
  end

endmodule
