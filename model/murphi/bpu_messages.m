-- Blocks are numbered in fetch order modulo 16. The low two bits are the ID,
-- bit 2 is the wrap bit, and bit 3 exists only in the model so that a block
-- can be told apart from the block two reuses of its ID away.

const
  ID_COUNT: 4;
  SEQ_COUNT: 16;
  DEPTH: 6;
  PENDING_MAX: 5;

type
  seq_t: 0..SEQ_COUNT - 1;
  id_t: 0..ID_COUNT - 1;
  stage_t: 0..DEPTH - 1;
  offset_t: 0..ID_COUNT;
  pending_index_t: 0..PENDING_MAX - 1;
  pending_count_t: 0..PENDING_MAX;

  block_t: record
    valid: boolean;
    seq: seq_t;
  end;

  checkpoint_t: record
    valid: boolean;
    seq: seq_t;
    wrong_path: boolean;
  end;

  read_t: record
    valid: boolean;
    seq: seq_t;
    word: checkpoint_t;
    collided: boolean;
  end;

var
  -- design state
  pipe: array [stage_t] of block_t;
  checkpoint: array [id_t] of checkpoint_t;
  history_seq: seq_t;
  redirect_input: block_t;
  redirect_read: read_t;
  redirect_checked: read_t;
  update_input: block_t;
  update_read: read_t;

  -- fetch unit and retire unit
  next_seq: seq_t;
  oldest_live: seq_t;
  presented: array [id_t] of boolean;
  pending: array [pending_index_t] of seq_t;
  pending_count: pending_count_t;
  expected_update: seq_t;

function id_of(s: seq_t): id_t;
begin
  return s % ID_COUNT;
end;

function wrap_of(s: seq_t): 0..1;
begin
  return (s / ID_COUNT) % 2;
end;

function seq_add(s: seq_t; n: 0..SEQ_COUNT): seq_t;
begin
  return (s + n) % SEQ_COUNT;
end;

function seq_sub(s: seq_t; n: 0..SEQ_COUNT): seq_t;
begin
  return (s + SEQ_COUNT - n) % SEQ_COUNT;
end;

function distance(older: seq_t; newer: seq_t): 0..SEQ_COUNT - 1;
begin
  return (newer + SEQ_COUNT - older) % SEQ_COUNT;
end;

function live_count(): 0..SEQ_COUNT - 1;
begin
  return distance(oldest_live, next_seq);
end;

function is_live(s: seq_t): boolean;
begin
  return distance(oldest_live, s) < live_count();
end;

procedure clear_block(var b: block_t);
begin
  b.valid := false;
  undefine b.seq;
end;

procedure clear_read(var r: read_t);
begin
  r.valid := false;
  undefine r.seq;
  undefine r.word;
  undefine r.collided;
end;

-- checkpoint read port
-- A read that meets a write of the same word returns the wrap bit of the old
-- word and the rest of the new one, the worst mix that the macros allow.
procedure read_checkpoint(var r: read_t; s: seq_t; write: block_t);
begin
  r.valid := true;
  r.seq := s;
  r.word := checkpoint[id_of(s)];
  r.collided := write.valid & id_of(write.seq) = id_of(s);
  if r.collided then
    if isundefined(r.word.seq) then
      r.word.seq := write.seq;
    else
      r.word.seq := (r.word.seq / ID_COUNT) % 2 * ID_COUNT + write.seq % ID_COUNT
                    + write.seq / (2 * ID_COUNT) * 2 * ID_COUNT;
    end;
    r.word.wrong_path := false;
  end;
end;

function checks_pass(r: read_t): boolean;
begin
  return r.word.valid & !r.collided & wrap_of(r.word.seq) = wrap_of(r.seq);
end;

function owns(r: read_t): boolean;
begin
  return r.word.valid & r.word.seq = r.seq & !r.word.wrong_path;
end;

-- one clock edge
ruleset accept_request: boolean; redirect_offset: offset_t; offer_update: boolean do
rule "edge"
  (!accept_request | (!redirect_input.valid & !redirect_read.valid
                      & live_count() < ID_COUNT
                      & forall p: pending_index_t do
                          p >= pending_count | pending[p] != seq_sub(next_seq, 2 * ID_COUNT)
                        end))
  & (redirect_offset = 0 | (redirect_offset <= live_count()
                            & presented[id_of(seq_add(oldest_live, redirect_offset - 1))]))
  & (!offer_update | (pending_count > 0 & !redirect_input.valid))
==>
var
  flush: boolean;
  write: block_t;
  redirect_seq: seq_t;
  younger: seq_t;
begin
  flush := redirect_input.valid;
  clear_block(write);

  -- restore at t + 3
  if redirect_checked.valid then
    assert checks_pass(redirect_checked) "redirect for a live block dropped";
    assert owns(redirect_checked) "redirect restored another block's checkpoint";
    history_seq := redirect_checked.word.seq;
  end;

  -- checks registered at t + 2
  redirect_checked := redirect_read;

  -- update checks at u2
  if update_read.valid then
    assert update_read.seq = expected_update "update out of program order";
    expected_update := seq_add(expected_update, 1);
    if checks_pass(update_read) then
      assert owns(update_read) "update trained with another block's checkpoint";
    else
      assert !owns(update_read) | update_read.collided "update dropped with its own checkpoint";
    end;
  end;
  clear_read(update_read);

  -- prediction presented at S6 and checkpoint written
  if !flush & pipe[DEPTH - 1].valid then
    write := pipe[DEPTH - 1];
    assert is_live(write.seq) "prediction presented for a flushed block";
    assert !presented[id_of(write.seq)] "prediction presented twice";
    assert history_seq = seq_sub(write.seq, 1) "history is not the block's predecessor";
    presented[id_of(write.seq)] := true;
    history_seq := write.seq;
  end;

  -- checkpoint read port, a redirect first
  clear_read(redirect_read);
  if redirect_input.valid then
    read_checkpoint(redirect_read, redirect_input.seq, write);
  elsif update_input.valid then
    read_checkpoint(update_read, update_input.seq, write);
    clear_block(update_input);
  end;

  if write.valid then
    checkpoint[id_of(write.seq)].valid := true;
    checkpoint[id_of(write.seq)].seq := write.seq;
    checkpoint[id_of(write.seq)].wrong_path := false;
  end;

  -- pipeline advance, cleared by a registered redirect
  if flush then
    for s: stage_t do
      clear_block(pipe[s]);
    end;
  else
    for s: stage_t do
      if s < DEPTH - 1 then
        pipe[DEPTH - 1 - s] := pipe[DEPTH - 2 - s];
      end;
    end;
    clear_block(pipe[0]);
  end;

  -- fetch request
  if accept_request then
    pipe[0].valid := true;
    pipe[0].seq := next_seq;
    next_seq := seq_add(next_seq, 1);
  end;

  -- redirect registered; the back end drops the younger blocks at once
  clear_block(redirect_input);
  if redirect_offset > 0 then
    redirect_seq := seq_add(oldest_live, redirect_offset - 1);
    redirect_input.valid := true;
    redirect_input.seq := redirect_seq;
    younger := seq_add(redirect_seq, 1);
    while younger != next_seq do
      if presented[id_of(younger)] then
        presented[id_of(younger)] := false;
        if checkpoint[id_of(younger)].valid & checkpoint[id_of(younger)].seq = younger then
          checkpoint[id_of(younger)].wrong_path := true;
        end;
      end;
      younger := seq_add(younger, 1);
    end;
    next_seq := seq_add(redirect_seq, 1);
  end;

  -- update accepted into the input register
  if offer_update then
    assert !update_input.valid "update input register overwritten";
    update_input.valid := true;
    update_input.seq := pending[0];
    for p: pending_index_t do
      if p + 1 < pending_count then
        pending[p] := pending[p + 1];
      end;
    end;
    pending_count := pending_count - 1;
    undefine pending[pending_count];
  end;
end;
end;

-- retirement of the oldest block
rule "retire"
  live_count() > 0 & presented[id_of(oldest_live)] & pending_count < PENDING_MAX
==>
begin
  pending[pending_count] := oldest_live;
  pending_count := pending_count + 1;
  presented[id_of(oldest_live)] := false;
  oldest_live := seq_add(oldest_live, 1);
end;

startstate
begin
  for s: stage_t do
    clear_block(pipe[s]);
  end;
  for i: id_t do
    checkpoint[i].valid := false;
    undefine checkpoint[i].seq;
    checkpoint[i].wrong_path := false;
    presented[i] := false;
  end;
  history_seq := SEQ_COUNT - 1;
  clear_block(redirect_input);
  clear_read(redirect_read);
  clear_read(redirect_checked);
  clear_block(update_input);
  clear_read(update_read);
  next_seq := 0;
  oldest_live := 0;
  for p: pending_index_t do
    undefine pending[p];
  end;
  pending_count := 0;
  expected_update := 0;
end;

liveness "updates drain"
  pending_count = 0 & !update_input.valid & !update_read.valid;

liveness "fetch window frees"
  live_count() = 0;

cover "update dropped after one reuse"
  update_read.valid & update_read.word.valid & !update_read.collided
  & wrap_of(update_read.word.seq) != wrap_of(update_read.seq);

cover "update read meets the reusing write"
  update_read.valid & update_read.collided;

cover "update waits behind a redirect"
  update_input.valid & redirect_read.valid;

cover "request held back by the reuse bound"
  exists p: pending_index_t do
    p < pending_count & pending[p] = seq_sub(next_seq, 2 * ID_COUNT)
  end;

cover "back-to-back redirects"
  redirect_input.valid & redirect_read.valid;
