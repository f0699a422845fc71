-- ============================================================================
-- posterior_pipeline.m : posterior read/write pipeline, cycle by cycle
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

const
  LAYERS         : 2;
  GROUPS         : 4;
  EDGES          : 4;
  COLUMNS        : 6;
  WORDS          : 4;
  ITERATION      : LAYERS * GROUPS * EDGES;
  FRONT_STAGES   : 1;
  BACK_STAGES    : 5;
  STALL_LIMIT    : 32;

  -- Set to true to start layer 1 with a column that layer 0 also uses.
  SHARED_FIRST   : false;

  -- Set to true to let the capture register load in every cycle.
  CAPTURE_ALWAYS : false;

type
  layer_t    : 0..LAYERS - 1;
  position_t : 0..EDGES - 1;
  column_t   : 0..COLUMNS - 1;
  word_t     : 0..COLUMNS * WORDS - 1;
  edge_t     : 0..ITERATION - 1;
  group_t    : 0..LAYERS * GROUPS - 1;
  parity_t   : 0..1;
  half_t     : 0..1;
  macro_t    : 0..1;

  -- a posterior word is known by the edge that last wrote it
  value_t    : record
    writer  : edge_t;
    parity  : parity_t;
  end;

  entry_t    : record
    valid   : boolean;
    edge    : edge_t;
    parity  : parity_t;
    data    : value_t;
  end;

  schedule_t : record
    order   : array [layer_t] of array [position_t] of column_t;
    shift   : array [layer_t] of array [column_t] of 0..WORDS - 1;
    half    : array [column_t] of half_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  schedule         : schedule_t;
  memory           : array [word_t] of value_t;
  pending          : array [word_t] of boolean;

  -- read issue
  next_edge        : edge_t;
  next_parity      : parity_t;
  stall            : boolean;
  stall_cycles     : 0..STALL_LIMIT;
  read_issued      : boolean;
  read_tag         : entry_t;
  bank_out         : value_t;

  -- front end
  capture          : entry_t;
  lane             : array [0..FRONT_STAGES - 1] of entry_t;
  tracking_edge    : edge_t;
  tracking_parity  : parity_t;

  -- variable messages and back end
  variable_message : array [macro_t] of array [position_t] of entry_t;
  back_active      : boolean;
  back_group       : group_t;
  back_parity      : parity_t;
  back_position    : position_t;
  message_out      : entry_t;
  back             : array [1..BACK_STAGES] of entry_t;
  write_edge       : edge_t;
  write_parity     : parity_t;

  iteration_done   : boolean;

-- ============================================================================
-- Schedule
-- ============================================================================

function layer_of(k : edge_t) : layer_t;
begin
  return k / (GROUPS * EDGES);
end;

function group_of(k : edge_t) : group_t;
begin
  return k / EDGES;
end;

function position_of(k : edge_t) : position_t;
begin
  return k % EDGES;
end;

function column_of(k : edge_t) : column_t;
begin
  return schedule.order[layer_of(k)][position_of(k)];
end;

function word_in_column(k : edge_t) : 0..WORDS - 1;
begin
  return (group_of(k) % GROUPS + schedule.shift[layer_of(k)][column_of(k)]) % WORDS;
end;

function word_of(k : edge_t) : word_t;
begin
  return column_of(k) * WORDS + word_in_column(k);
end;

function half_of(k : edge_t) : half_t;
begin
  return (word_in_column(k) + schedule.half[column_of(k)]) % 2;
end;

function macro_of(k : edge_t) : macro_t;
begin
  return group_of(k) % 2;
end;

-- last write of the word in schedule order, wrapping into the previous
-- iteration
function expected(k : edge_t; p : parity_t) : value_t;
var
  result : value_t;
  found  : boolean;
  i      : edge_t;
begin
  found := false;
  for distance := 1 to ITERATION do
    i := (k + ITERATION - distance) % ITERATION;
    if !found & word_of(i) = word_of(k) then
      result.writer := i;
      if distance <= k then
        result.parity := p;
      else
        result.parity := 1 - p;
      end;
      found := true;
    end;
  end;
  return result;
end;

-- ============================================================================
-- Slot start
-- ============================================================================

procedure clear_entry(var e : entry_t);
begin
  undefine e;
  e.valid := false;
end;

-- Every slot start reloads the posteriors and clears valid bits, tokens and
-- the scoreboard. The load is modelled as a write by the previous iteration.
procedure slot_start();
var
  found : boolean;
begin
  for w : word_t do
    found := false;
    for i := ITERATION - 1 to 0 by -1 do
      if !found & word_of(i) = w then
        memory[w].writer := i;
        memory[w].parity := 1;
        found := true;
      end;
    end;
    assert found "word never read";
    pending[w] := false;
  end;

  next_edge := 0;
  next_parity := 0;
  stall := false;
  stall_cycles := 0;
  read_issued := false;
  clear_entry(read_tag);
  undefine bank_out;

  clear_entry(capture);
  for i := 0 to FRONT_STAGES - 1 do
    clear_entry(lane[i]);
  end;
  tracking_edge := 0;
  tracking_parity := 0;

  for m : macro_t do
    for j : position_t do
      clear_entry(variable_message[m][j]);
    end;
  end;
  back_active := false;
  undefine back_group;
  undefine back_parity;
  back_position := 0;
  clear_entry(message_out);
  for i := 1 to BACK_STAGES do
    clear_entry(back[i]);
  end;
  write_edge := 0;
  write_parity := 0;

  iteration_done := false;
end;

-- ============================================================================
-- Schedules under test
-- ============================================================================

-- Columns 0 and 1 are used by both layers, 2 and 3 by layer 0 only and 4 and
-- 5 by layer 1 only. Shifts of layer 0 stay at 0 because only the
-- difference between the layers matters for the words.
ruleset halves : 0..63; shifts : 0..WORDS * WORDS - 1; orders : 0..3 do
  startstate "schedule"
  begin
    for c : column_t do
      schedule.half[c] := (halves / (1 << c)) % 2;
      schedule.shift[0][c] := 0;
      schedule.shift[1][c] := 0;
    end;
    schedule.shift[1][0] := shifts % WORDS;
    schedule.shift[1][1] := shifts / WORDS;

    schedule.order[0][0] := 2;
    schedule.order[0][1] := 3;
    schedule.order[0][2] := orders % 2;
    schedule.order[0][3] := 1 - orders % 2;

    if SHARED_FIRST then
      schedule.order[1][0] := orders / 2;
      schedule.order[1][1] := 4;
      schedule.order[1][2] := 5;
      schedule.order[1][3] := 1 - orders / 2;
    else
      schedule.order[1][0] := 4;
      schedule.order[1][1] := 5;
      schedule.order[1][2] := orders / 2;
      schedule.order[1][3] := 1 - orders / 2;
    end;

    slot_start();
  end;
end;

-- ============================================================================
-- Clock
-- ============================================================================

rule "clock"
  true
==>
var
  issue         : boolean;
  read_word     : word_t;
  read_value    : value_t;
  write         : entry_t;
  write_word    : word_t;
  message       : entry_t;
  message_read  : boolean;
  message_macro : macro_t;
  tracked       : entry_t;
  write_macro   : macro_t;
  token         : boolean;
  flag          : boolean;
begin
  -- posterior write of this cycle
  write := back[BACK_STAGES];
  flag := false;
  if write.valid then
    write_word := word_of(write.edge);
    assert write.edge = write_edge & write.parity = write_parity
      "write out of schedule order";
    assert pending[write_word] "write to a word with no pending read";
    assert write.data = expected(write.edge, write.parity)
      "back end carries the wrong posterior";
    if write_edge = ITERATION - 1 then
      flag := true;
      write_edge := 0;
      write_parity := 1 - write_parity;
    else
      write_edge := write_edge + 1;
    end;
  end;

  -- read issue
  issue := !stall;
  if issue then
    read_word := word_of(next_edge);
    assert !pending[read_word] "read passes a pending write of its word";
    assert !write.valid | half_of(write.edge) != half_of(next_edge)
      "read and write in one half";
    read_value := memory[read_word];
  end;

  -- variable-message read
  message_read := back_active;
  if message_read then
    message_macro := back_group % 2;
    message := variable_message[message_macro][back_position];
    assert message.valid "variable message missing";
    assert message.edge = back_group * EDGES + back_position
      & message.parity = back_parity "variable message overwritten";
    clear_entry(variable_message[message_macro][back_position]);
    if back_position = EDGES - 1 then
      back_active := false;
      undefine back_group;
      undefine back_parity;
      back_position := 0;
    else
      back_position := back_position + 1;
    end;
  else
    clear_entry(message);
  end;

  -- minimum tracking and variable-message write
  token := false;
  tracked := lane[FRONT_STAGES - 1];
  if read_issued & tracked.valid then
    assert tracked.edge = tracking_edge & tracked.parity = tracking_parity
      "edge lost or repeated at minimum tracking";
    assert tracked.data = expected(tracked.edge, tracked.parity)
      "read saw a stale posterior";
    write_macro := macro_of(tracked.edge);
    assert !message_read | message_macro != write_macro
      "variable-message macro read and written in one cycle";
    assert !variable_message[write_macro][position_of(tracked.edge)].valid
      "variable message overwritten before its read";
    variable_message[write_macro][position_of(tracked.edge)] := tracked;
    token := position_of(tracked.edge) = EDGES - 1;
    if tracking_edge = ITERATION - 1 then
      tracking_edge := 0;
      tracking_parity := 1 - tracking_parity;
    else
      tracking_edge := tracking_edge + 1;
    end;
  end;

  -- front-end registers
  if read_issued then
    for i := FRONT_STAGES - 1 to 0 by -1 do
      if i = 0 then
        lane[i] := capture;
      else
        lane[i] := lane[i - 1];
      end;
    end;
  end;
  if read_issued | CAPTURE_ALWAYS then
    capture := read_tag;
    capture.data := bank_out;
  end;

  -- back-end token
  if token then
    assert !back_active "back end still busy at the next token";
    back_active := true;
    back_group := group_of(tracked.edge);
    back_parity := tracked.parity;
    back_position := 0;
  end;

  -- posterior write retires the word
  if write.valid then
    memory[write_word].writer := write.edge;
    memory[write_word].parity := write.parity;
    pending[write_word] := false;
  end;

  -- back-end registers
  for i := BACK_STAGES to 1 by -1 do
    if i = 1 then
      back[i] := message_out;
    else
      back[i] := back[i - 1];
    end;
  end;
  message_out := message;

  -- scoreboard and bank enable
  if issue then
    pending[read_word] := true;
    read_tag.valid := true;
    read_tag.edge := next_edge;
    read_tag.parity := next_parity;
    undefine read_tag.data;
    bank_out := read_value;
    if next_edge = ITERATION - 1 then
      next_edge := 0;
      next_parity := 1 - next_parity;
    else
      next_edge := next_edge + 1;
    end;
  else
    clear_entry(read_tag);
    undefine bank_out;
  end;
  read_issued := issue;

  -- registered stall from the next edge and the next write
  stall := pending[word_of(next_edge)];
  if back[BACK_STAGES].valid then
    if half_of(back[BACK_STAGES].edge) = half_of(next_edge) then
      stall := true;
    end;
  end;
  if stall then
    assert stall_cycles < STALL_LIMIT "read waits forever";
    stall_cycles := stall_cycles + 1;
  else
    stall_cycles := 0;
  end;

  iteration_done := flag;
end;

-- ============================================================================
-- Convergence
-- ============================================================================

-- The flag is visible in the cycle after the iteration's last write. The
-- enable drops in that cycle and the next slot starts from clean state.
rule "converged"
  iteration_done
==>
begin
  assert write_edge = 0 "write of the next iteration before the flag";
  slot_start();
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "front end holds no unknown data"
  (capture.valid -> !isundefined(capture.data.writer))
  & forall i : 0..FRONT_STAGES - 1 do
      lane[i].valid -> !isundefined(lane[i].data.writer)
    end;
