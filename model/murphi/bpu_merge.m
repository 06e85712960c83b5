const
  SET_COUNT: 3;
  OPERATION_SETS: 2;
  MERGE_COUNT: 2;
  QUEUE_DEPTH: 3;
  NEAR_FULL: 2;
  COUNTER_MAX: 1;
  WAIT_LIMIT: 1;

type
  set_t: 0..SET_COUNT - 1;
  way_t: 0..1;
  bank_t: 0..3;
  merge_t: 0..MERGE_COUNT - 1;
  merge_choice_t: 0..MERGE_COUNT;
  value_t: 0..COUNTER_MAX;
  queue_index_t: 0..QUEUE_DEPTH - 1;
  count_t: 0..QUEUE_DEPTH;
  rank_t: 0..QUEUE_DEPTH;
  lookup_choice_t: 0..SET_COUNT;
  operation_choice_t: 0..OPERATION_SETS * 4;
  wait_t: 0..WAIT_LIMIT + 1;
  rule_t: enum { IDLE, MERGE, MERGE_ON_FILL, WAIT_FREE, FILL_FROM_LOOKUP, FILL_FROM_BANK,
                 FILL_DISPLACING, WAIT_BANK };

  -- rank counts the older operations on the same entry that are not yet applied
  operation_t: record
    valid: boolean;
    set: set_t;
    way: way_t;
    taken: boolean;
    rank: rank_t;
  end;

  merge_register_t: record
    valid: boolean;
    set: set_t;
    way: way_t;
    value: value_t;
    dirty: boolean;
    fill_pending: boolean;
  end;

  fill_t: record
    valid: boolean;
    merge: merge_t;
    operation: operation_t;
    data: value_t;
  end;

var
  -- partition
  queue: array [queue_index_t] of operation_t;
  queue_count: count_t;
  merge: array [merge_t] of merge_register_t;
  fill: fill_t;
  bank: array [set_t] of array [way_t] of value_t;
  credit_return: boolean;

  -- hub
  credit: count_t;

  -- entries with every applied operation, in the order applied
  shadow: array [set_t] of array [way_t] of value_t;
  near_full_wait: wait_t;

-- parity of the set bits, for sets below 8
function pair_of(s: set_t): 0..1;
begin
  return (s + s / 2 + s / 4) % 2;
end;

function bank_of(s: set_t; w: way_t): bank_t;
begin
  return pair_of(s) * 2 + w;
end;

-- An entry is reduced to one saturating counter, so two operations on one
-- entry do not commute and a saturated counter takes an operation that
-- changes nothing.
function step(v: value_t; taken: boolean): value_t;
begin
  if taken then
    if v < COUNTER_MAX then
      return v + 1;
    end;
  else
    if v > 0 then
      return v - 1;
    end;
  end;
  return v;
end;

function holds(m: merge_register_t; s: set_t; w: way_t): boolean;
begin
  return m.valid & m.set = s & m.way = w;
end;

function is_free(m: merge_register_t): boolean;
begin
  return !m.valid | (!m.dirty & !m.fill_pending);
end;

procedure clear_operation(var o: operation_t);
begin
  o.valid := false;
  undefine o.set;
  undefine o.way;
  undefine o.taken;
  undefine o.rank;
end;

procedure clear_fill();
begin
  fill.valid := false;
  undefine fill.merge;
  clear_operation(fill.operation);
  undefine fill.data;
end;

procedure clear_merge(m: merge_t);
begin
  merge[m].valid := false;
  undefine merge[m].set;
  undefine merge[m].way;
  undefine merge[m].value;
  merge[m].dirty := false;
  merge[m].fill_pending := false;
end;

function same_entry(o: operation_t; s: set_t; w: way_t): boolean;
begin
  return o.valid & o.set = s & o.way = w;
end;

-- order check: the applied operation must be the oldest one left on its entry
procedure apply_in_order(o: operation_t);
begin
  assert o.rank = 0 "operations on one entry applied out of arrival order";
  for q: queue_index_t do
    if q < queue_count & same_entry(queue[q], o.set, o.way) then
      queue[q].rank := queue[q].rank - 1;
    end;
  end;
  if fill.valid & same_entry(fill.operation, o.set, o.way) then
    fill.operation.rank := fill.operation.rank - 1;
  end;
end;

function older_on_entry(s: set_t; w: way_t): rank_t;
var
  n: rank_t;
begin
  n := 0;
  for q: queue_index_t do
    if q < queue_count & same_entry(queue[q], s, w) then
      n := n + 1;
    end;
  end;
  if fill.valid & same_entry(fill.operation, s, w) then
    n := n + 1;
  end;
  return n;
end;

-- The lookup in S3 and the operation arriving from the hub are the inputs of
-- each edge.
ruleset lookup_choice: lookup_choice_t; operation_choice: operation_choice_t do
rule "edge"
  operation_choice = 0 | credit > 0
==>
var
  lookup_valid: boolean;
  lookup_set: set_t;
  arriving: operation_t;
  head: operation_t;
  holder: merge_choice_t;
  free: merge_choice_t;
  action: rule_t;
  lookup_active: boolean;
  displaced: boolean;
  in_place: array [merge_t] of boolean;
  written_back: array [merge_t] of boolean;
  write_back_count: 0..MERGE_COUNT;
  read_bank: 0..4;
  busy: array [bank_t] of boolean;
  accesses: array [bank_t] of 0..4;
  result: value_t;
  old_value: value_t;
  new_value: value_t;
  leaves: boolean;
  completing: fill_t;
  near_full: boolean;
begin
  near_full := queue_count >= NEAR_FULL;
  lookup_valid := lookup_choice < SET_COUNT;
  if lookup_valid then
    lookup_set := lookup_choice;
  else
    undefine lookup_set;
  end;

  -- head decision, rules 1 to 7
  action := IDLE;
  holder := MERGE_COUNT;
  free := MERGE_COUNT;
  if queue_count > 0 then
    head := queue[0];
    for m: merge_t do
      if holds(merge[m], head.set, head.way) then
        assert holder = MERGE_COUNT "two merge registers hold one entry";
        holder := m;
      end;
    end;
    for m: merge_t do
      if free = MERGE_COUNT & is_free(merge[m]) then
        free := m;
      end;
    end;
    if holder != MERGE_COUNT & !merge[holder].fill_pending then
      action := MERGE;
    elsif holder != MERGE_COUNT then
      action := MERGE_ON_FILL;
    elsif free = MERGE_COUNT then
      action := WAIT_FREE;
    elsif lookup_valid & lookup_set = head.set then
      action := FILL_FROM_LOOKUP;
    elsif !lookup_valid | pair_of(lookup_set) != pair_of(head.set) then
      action := FILL_FROM_BANK;
    elsif near_full then
      action := FILL_DISPLACING;
    else
      action := WAIT_BANK;
    end;
  else
    clear_operation(head);
  end;

  -- displacement near the mark
  displaced := false;
  if lookup_valid & near_full & action != FILL_FROM_LOOKUP then
    if action = FILL_DISPLACING then
      displaced := true;
    end;
    for m: merge_t do
      if merge[m].dirty & !merge[m].fill_pending & pair_of(merge[m].set) = pair_of(lookup_set) then
        displaced := true;
      end;
    end;
  end;
  lookup_active := lookup_valid & !displaced;

  -- bank precedence and write-backs
  for b: bank_t do
    busy[b] := lookup_active & b / 2 = pair_of(lookup_set);
  end;
  read_bank := 4;
  if action = FILL_FROM_BANK | action = FILL_DISPLACING then
    read_bank := bank_of(head.set, head.way);
    busy[read_bank] := true;
  end;
  write_back_count := 0;
  for m: merge_t do
    in_place[m] := lookup_active & merge[m].dirty & merge[m].set = lookup_set;
    written_back[m] := false;
    if merge[m].dirty & !merge[m].fill_pending & !busy[bank_of(merge[m].set, merge[m].way)] then
      written_back[m] := true;
      write_back_count := write_back_count + 1;
      busy[bank_of(merge[m].set, merge[m].way)] := true;
    end;
  end;

  -- one access per bank
  for b: bank_t do
    accesses[b] := 0;
  end;
  if lookup_active then
    accesses[bank_of(lookup_set, 0)] := accesses[bank_of(lookup_set, 0)] + 1;
    accesses[bank_of(lookup_set, 1)] := accesses[bank_of(lookup_set, 1)] + 1;
  end;
  if read_bank != 4 then
    accesses[read_bank] := accesses[read_bank] + 1;
  end;
  for m: merge_t do
    if written_back[m] then
      accesses[bank_of(merge[m].set, merge[m].way)] := accesses[bank_of(merge[m].set, merge[m].way)] + 1;
    end;
    assert !in_place[m] | accesses[bank_of(merge[m].set, merge[m].way)] = 1 "in-place write outside the lookup's read";
  end;
  for b: bank_t do
    assert accesses[b] <= 1 "two accesses to one bank in one cycle";
  end;

  -- reachability of the rules
  cover action = MERGE "merge into a register";
  cover action = MERGE_ON_FILL "merge onto a fill's result";
  cover action = MERGE_ON_FILL & near_full "merge onto a fill's result near full";
  cover action = FILL_FROM_LOOKUP "fill from the lookup's read";
  cover action = FILL_FROM_BANK "fill from an idle bank";
  cover action = FILL_DISPLACING & displaced "lookup displaced for a read";
  cover action != FILL_DISPLACING & displaced "lookup displaced for a write-back";
  cover action = WAIT_FREE & displaced "lookup displaced while the head waits for a register";
  cover action = MERGE & displaced "lookup displaced while the head merges";
  cover displaced & exists m: merge_t do merge[m].dirty & merge[m].set = lookup_set end
    "lookup displaced by a dirty register of its own set";
  cover action = WAIT_BANK "head waits below the near-full mark";
  cover action = MERGE & in_place[holder] "merge during a lookup-in-place write";
  cover action = MERGE & written_back[holder] "merge during a write-back";
  cover write_back_count = 2 "two write-backs in one cycle";
  cover read_bank != 4 & write_back_count > 0 "write-back beside a fill read";
  cover lookup_active & write_back_count > 0 "write-back beside a lookup";

  -- lookup result against the entries before this edge's operations
  if lookup_active then
    for w: way_t do
      result := bank[lookup_set][w];
      for m: merge_t do
        if in_place[m] & merge[m].way = w then
          result := merge[m].value;
        end;
      end;
      assert result = shadow[lookup_set][w] "lookup returned a stale entry";
    end;
  end;

  -- bank writes
  for m: merge_t do
    if in_place[m] | written_back[m] then
      bank[merge[m].set][merge[m].way] := merge[m].value;
      merge[m].dirty := false;
    end;
  end;

  -- fill stage completes
  completing := fill;
  clear_fill();
  if completing.valid then
    assert merge[completing.merge].fill_pending
           & holds(merge[completing.merge], completing.operation.set, completing.operation.way)
           "fill data for a register that does not wait for it";
    assert completing.data = shadow[completing.operation.set][completing.operation.way]
           "fill read a stale entry";
    apply_in_order(completing.operation);
    new_value := step(completing.data, completing.operation.taken);
    shadow[completing.operation.set][completing.operation.way] := new_value;
    merge[completing.merge].value := new_value;
    merge[completing.merge].dirty := new_value != completing.data;
    merge[completing.merge].fill_pending := false;
  end;

  -- head leaves the queue, its rank counting a fill that completed at this edge
  leaves := action = MERGE | action = MERGE_ON_FILL | action = FILL_FROM_LOOKUP
            | action = FILL_FROM_BANK | action = FILL_DISPLACING;
  if leaves then
    head := queue[0];
    for q: queue_index_t do
      if q + 1 < queue_count then
        queue[q] := queue[q + 1];
      end;
    end;
    queue_count := queue_count - 1;
    clear_operation(queue[queue_count]);
  end;

  -- rule 1
  if action = MERGE then
    old_value := merge[holder].value;
    assert old_value = shadow[head.set][head.way] "merge register is not the newest copy";
    apply_in_order(head);
    new_value := step(old_value, head.taken);
    shadow[head.set][head.way] := new_value;
    merge[holder].value := new_value;
    if new_value != old_value then
      merge[holder].dirty := true;
    end;
  end;

  -- rule 2, on the result of the fill that completed at this edge
  if action = MERGE_ON_FILL then
    assert completing.valid "head merged onto a fill that is not arriving";
    assert completing.merge = holder "head merged onto another register's fill";
    old_value := merge[holder].value;
    assert old_value = shadow[head.set][head.way] "fill result is not the newest copy";
    apply_in_order(head);
    new_value := step(old_value, head.taken);
    shadow[head.set][head.way] := new_value;
    merge[holder].value := new_value;
    merge[holder].dirty := new_value != completing.data;
    cover !merge[holder].dirty & old_value != completing.data
      "two operations that cancel leave the register clean";
  end;

  -- rules 4 to 6
  if action = FILL_FROM_LOOKUP | action = FILL_FROM_BANK | action = FILL_DISPLACING then
    merge[free].valid := true;
    merge[free].set := head.set;
    merge[free].way := head.way;
    undefine merge[free].value;
    merge[free].dirty := false;
    merge[free].fill_pending := true;
    fill.valid := true;
    fill.merge := free;
    fill.operation := head;
    fill.data := bank[head.set][head.way];
  end;

  -- progress under a nearly full queue
  if near_full & !leaves then
    if near_full_wait < WAIT_LIMIT + 1 then
      near_full_wait := near_full_wait + 1;
    end;
  else
    near_full_wait := 0;
  end;

  -- credits
  if credit_return then
    assert credit < QUEUE_DEPTH "credit counter overflow";
    credit := credit + 1;
  end;
  credit_return := leaves;

  -- operation from the hub written into the queue
  if operation_choice > 0 then
    credit := credit - 1;
    arriving.valid := true;
    arriving.set := SET_COUNT - OPERATION_SETS + (operation_choice - 1) / 4;
    arriving.way := (operation_choice - 1) / 2 % 2;
    arriving.taken := (operation_choice - 1) % 2 = 1;
    arriving.rank := older_on_entry(arriving.set, arriving.way);
    assert queue_count < QUEUE_DEPTH "operation into a full queue";
    queue[queue_count] := arriving;
    queue_count := queue_count + 1;
  end;
end;
end;

startstate
begin
  for q: queue_index_t do
    clear_operation(queue[q]);
  end;
  queue_count := 0;
  for m: merge_t do
    clear_merge(m);
  end;
  clear_fill();
  for s: set_t do
    for w: way_t do
      bank[s][w] := 0;
      shadow[s][w] := 0;
    end;
  end;
  credit_return := false;
  credit := QUEUE_DEPTH;
  near_full_wait := 0;
end;

invariant "one merge register per entry"
  forall m1: merge_t do
    forall m2: merge_t do
      m1 = m2 | !merge[m1].valid | !merge[m2].valid
      | merge[m1].set != merge[m2].set | merge[m1].way != merge[m2].way
    end
  end;

invariant "newest copy equals the shadow"
  forall s: set_t do
    forall w: way_t do
      forall m: merge_t do
        (holds(merge[m], s, w) & !merge[m].fill_pending)
        -> (merge[m].value = shadow[s][w] & (merge[m].dirty | bank[s][w] = shadow[s][w]))
      end
      & ((forall m: merge_t do !holds(merge[m], s, w) | merge[m].fill_pending end)
         -> bank[s][w] = shadow[s][w])
    end
  end;

invariant "credits conserved"
  credit + queue_count + (credit_return ? 1 : 0) = QUEUE_DEPTH;

invariant "nearly full queue moves"
  near_full_wait <= WAIT_LIMIT;

liveness "queue drains"
  queue_count = 0 & !fill.valid;

liveness "merge registers written back"
  forall m: merge_t do !merge[m].dirty end;

cover "queue full"
  queue_count = QUEUE_DEPTH;

cover "no credit left"
  credit = 0;

cover "both merge registers dirty"
  merge[0].dirty & merge[1].dirty;

cover "two dirty registers in one bank"
  merge[0].dirty & merge[1].dirty
  & bank_of(merge[0].set, merge[0].way) = bank_of(merge[1].set, merge[1].way);
