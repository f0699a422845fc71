-- ============================================================================
-- stream_protocol.m : input and output streams, slots and reset
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

const
  BEATS         : 3;
  LONG_EXTRA    : 2;
  OUT_BEATS     : 3;
  LAST_READ     : 2;
  LOAD          : 4;
  UNLOAD        : 3;
  BUDGETS       : 2;
  RESET_BUDGET  : 2;
  DISCARD_LIMIT : 3;
  SLOT_TAGS     : 4;
  QUEUE         : 3;
  SLOT_MAX      : LOAD + 2 * BUDGETS + UNLOAD;
  LATENCY_MAX   : SLOT_MAX + 4;

  -- Set to true to expect every codeword cut by reset to be discarded.
  CUT_DISCARDED : false;

  -- host actions
  IDLE          : 0;
  NEXT_BEAT     : 1;
  START_VALID   : 2;
  START_SHORT   : 3;
  START_LONG    : START_SHORT + BEATS - 1;
  CONFIGURE     : START_LONG + LONG_EXTRA;
  ABANDON       : CONFIGURE + BUDGETS;
  ACTIONS       : ABANDON + 1;

type
  budget_t      : 1..BUDGETS;
  discard_t     : 0..DISCARD_LIMIT;
  tag_t         : 0..SLOT_TAGS - 1;
  slot_t        : 0..SLOT_MAX - 1;
  length_t      : 0..BEATS + LONG_EXTRA;
  out_t         : 0..OUT_BEATS - 1;
  plan_t        : enum { NO_PLAN, VALID_PLAN, SHORT_PLAN, LONG_PLAN };

  codeword_t    : record
    budget   : budget_t;
    discards : discard_t;
    tag      : tag_t;
  end;

  expectation_t : record
    word      : codeword_t;
    countdown : 0..LATENCY_MAX;
    started   : boolean;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- reset: 0 running, 1 after E0, 2 asserted, 3 to 5 after R0 to R2,
  -- 6 leaf released
  reset_step      : 0..6;

  -- stream_input
  config_budget   : budget_t;
  beats           : 0..BEATS - 1;
  discarding      : boolean;
  first_budget    : budget_t;
  discards        : discard_t;
  buffer_busy     : boolean;
  start_pending   : boolean;
  received_word   : codeword_t;

  -- slot_controller
  slot_active     : boolean;
  slot_cycle      : slot_t;
  slot_word       : codeword_t;
  slot_count      : tag_t;

  -- output_stage
  output_full     : boolean;
  output_wait     : 0..2;
  output_position : out_t;
  output_word     : codeword_t;

  -- host
  plan            : plan_t;
  plan_length     : length_t;
  plan_sent       : length_t;
  plan_budget     : budget_t;
  plan_cut        : boolean;
  host_budget     : budget_t;
  host_discards   : discard_t;
  host_slots      : tag_t;
  queue           : array [0..QUEUE - 1] of expectation_t;
  queue_count     : 0..QUEUE;
  host_position   : out_t;
  held            : boolean;

-- ============================================================================
-- Timing
-- ============================================================================

function decode_length(b : budget_t) : 0..2 * BUDGETS;
begin
  return 2 * b;
end;

function slot_length(b : budget_t) : 0..SLOT_MAX;
begin
  return LOAD + decode_length(b) + UNLOAD;
end;

function latency(b : budget_t) : 0..LATENCY_MAX;
begin
  return slot_length(b) + 4;
end;

function saturate(n : 0..DISCARD_LIMIT) : discard_t;
begin
  if n = DISCARD_LIMIT then
    return n;
  end;
  return n + 1;
end;

-- ============================================================================
-- Reset
-- ============================================================================

procedure reset_decoder();
begin
  config_budget := RESET_BUDGET;
  beats := 0;
  discarding := false;
  undefine first_budget;
  discards := 0;
  buffer_busy := false;
  start_pending := false;
  undefine received_word;

  slot_active := false;
  slot_cycle := 0;
  undefine slot_word;
  slot_count := 0;

  output_full := false;
  output_wait := 0;
  output_position := 0;
  undefine output_word;
end;

procedure reset_host_view();
begin
  host_budget := RESET_BUDGET;
  host_discards := 0;
  host_slots := 0;
  for i : 0..QUEUE - 1 do
    undefine queue[i];
  end;
  queue_count := 0;
  host_position := 0;
  held := false;
end;

-- The rest of a codeword cut by reset is framed afresh. It is short unless
-- the cut codeword was too long, and then it can be exactly one codeword.
procedure cut_plan();
var
  remaining : length_t;
begin
  if plan != NO_PLAN then
    remaining := plan_length - plan_sent;
    plan_length := remaining;
    plan_sent := 0;
    undefine plan_budget;
    if CUT_DISCARDED then
      plan_cut := true;
    elsif remaining = BEATS then
      plan := VALID_PLAN;
    elsif remaining < BEATS then
      plan := SHORT_PLAN;
    else
      plan := LONG_PLAN;
    end;
  end;
end;

startstate "power on"
begin
  reset_step := 0;
  reset_decoder();
  reset_host_view();
  plan := NO_PLAN;
  plan_length := 0;
  plan_sent := 0;
  undefine plan_budget;
  plan_cut := false;
end;

-- ============================================================================
-- Port signals
-- ============================================================================

function in_reset() : boolean;
begin
  return reset_step >= 2;
end;

-- The beat that would close a codeword waits until its slot can start as
-- the previous slot ends.
function input_ready() : boolean;
begin
  if in_reset() | buffer_busy then
    return false;
  end;
  if beats = BEATS - 1 & !discarding & slot_active then
    return slot_length(slot_word.budget) - slot_cycle <= 2;
  end;
  return true;
end;

function output_valid() : boolean;
begin
  return !in_reset() & output_full & output_wait = 0;
end;

-- ============================================================================
-- Clock
-- ============================================================================

ruleset action : 0..ACTIONS - 1; accept : boolean; rst_low : boolean do
rule "cycle"
  (reset_step = 0 | reset_step = 2 | rst_low = (reset_step = 1))
  & (action = IDLE
     | (action = ABANDON & in_reset() & plan != NO_PLAN)
     | (action != ABANDON & input_ready()
        & (action = NEXT_BEAT -> plan != NO_PLAN)
        & (action >= START_VALID & action < CONFIGURE -> plan = NO_PLAN)))
  & (accept -> output_valid())
==>
var
  tvalid   : boolean;
  input    : boolean;
  config   : boolean;
  status   : boolean;
  tlast    : boolean;
  position : 1..BEATS;
  reading  : boolean;
  waiting  : boolean;
begin
  tvalid := output_valid();
  input := action != IDLE & action != ABANDON & action < CONFIGURE;
  config := action >= CONFIGURE & action < ABANDON;
  status := tvalid & accept & output_position = OUT_BEATS - 1;
  reading := start_pending | (slot_active & slot_cycle <= LAST_READ);
  waiting := output_full;

  -- output stream as the host sees it
  if held & !in_reset() then
    assert tvalid "m_axis_tvalid dropped before the transfer";
  end;
  for i : 0..QUEUE - 1 do
    if i < queue_count then
      if !queue[i].started & queue[i].countdown = 0 then
        assert i = 0 & tvalid "first output beat late";
        queue[i].started := true;
      end;
    end;
  end;
  if tvalid then
    assert queue_count > 0 "output beat with no codeword outstanding";
    assert queue[0].started "first output beat early";
    assert output_position = host_position "output beat out of order";
    assert output_word.tag = queue[0].word.tag "output beat of the wrong codeword";
  end;
  if status then
    assert output_word.budget = queue[0].word.budget "status budget wrong";
    assert output_word.discards = queue[0].word.discards "status discard count wrong";
  end;
  held := tvalid & !accept;

  -- The discard count is latched in the last unload cycle, three cycles
  -- before the first beat. A discard closed in that cycle goes to the next
  -- status beat.
  for i : 0..QUEUE - 1 do
    if i < queue_count then
      if !queue[i].started & queue[i].countdown = 3 then
        queue[i].word.discards := host_discards;
        host_discards := 0;
      end;
    end;
  end;

  -- latency count, held at the unload while an earlier codeword has beats
  -- waiting
  for i : 0..QUEUE - 1 do
    if i < queue_count then
      if !queue[i].started & !(i > 0 & queue[i].countdown = UNLOAD + 2) then
        queue[i].countdown := queue[i].countdown - 1;
      end;
    end;
  end;
  if tvalid & accept then
    if status then
      for i : 0..QUEUE - 2 do
        queue[i] := queue[i + 1];
      end;
      undefine queue[QUEUE - 1];
      queue_count := queue_count - 1;
      host_position := 0;
    else
      host_position := host_position + 1;
    end;
  end;

  -- what the host sent
  tlast := false;
  if input then
    if action = START_VALID then
      plan := VALID_PLAN;
      plan_length := BEATS;
    elsif action >= START_SHORT & action < START_LONG then
      plan := SHORT_PLAN;
      plan_length := action - START_SHORT + 1;
    elsif action >= START_LONG then
      plan := LONG_PLAN;
      plan_length := BEATS + action - START_LONG + 1;
    end;
    if plan_sent = 0 then
      plan_budget := host_budget;
    end;
    plan_sent := plan_sent + 1;
    tlast := plan_sent = plan_length;
    if tlast then
      if plan = VALID_PLAN & !plan_cut then
        assert queue_count < QUEUE "more codewords in flight than expected";
        queue[queue_count].word.budget := plan_budget;
        undefine queue[queue_count].word.discards;
        queue[queue_count].word.tag := host_slots;
        queue[queue_count].countdown := latency(plan_budget) - 1;
        queue[queue_count].started := false;
        queue_count := queue_count + 1;
        host_slots := (host_slots + 1) % SLOT_TAGS;
      elsif plan != LONG_PLAN | plan_cut then
        host_discards := saturate(host_discards);
      end;
    elsif plan = LONG_PLAN & !plan_cut & plan_sent = BEATS then
      -- an overlong codeword is counted at the beat that should close it
      host_discards := saturate(host_discards);
    end;
  end;
  if config then
    host_budget := action - CONFIGURE + 1;
  end;
  if tlast | action = ABANDON then
    plan := NO_PLAN;
    plan_length := 0;
    plan_sent := 0;
    undefine plan_budget;
    plan_cut := false;
  end;

  -- output_stage
  if tvalid & accept then
    if status then
      output_full := false;
      output_position := 0;
      undefine output_word;
    else
      output_position := output_position + 1;
    end;
  elsif output_full & output_wait > 0 then
    output_wait := output_wait - 1;
  end;

  -- slot_controller
  if slot_active then
    if slot_cycle = LOAD + decode_length(slot_word.budget) & waiting then
      -- unload waits for the previous codeword's status beat
    elsif slot_cycle = slot_length(slot_word.budget) - 1 then
      assert !output_full "output buffer overwritten";
      output_full := true;
      output_wait := 2;
      output_position := 0;
      output_word := slot_word;
      output_word.discards := discards;
      discards := 0;
      slot_active := false;
      slot_cycle := 0;
      undefine slot_word;
    else
      if slot_cycle = LAST_READ then
        buffer_busy := false;
      end;
      slot_cycle := slot_cycle + 1;
    end;
  end;
  if start_pending then
    assert !slot_active "slot starts before the previous slot ends";
    start_pending := false;
    slot_active := true;
    slot_cycle := 0;
    slot_word := received_word;
    slot_word.tag := slot_count;
    undefine received_word;
    slot_count := (slot_count + 1) % SLOT_TAGS;
  end;

  -- stream_input
  if input then
    assert !reading "input buffer written before the converter read it";
    if discarding then
      if tlast then
        discarding := false;
      end;
    else
      position := beats + 1;
      if position = 1 then
        first_budget := config_budget;
      end;
      if tlast & position = BEATS then
        start_pending := true;
        buffer_busy := true;
        received_word.budget := first_budget;
        undefine received_word.discards;
        undefine received_word.tag;
      elsif tlast | position = BEATS then
        discards := saturate(discards);
        discarding := !tlast;
      end;
      if tlast | position = BEATS then
        beats := 0;
        undefine first_budget;
      else
        beats := position;
      end;
    end;
  end;
  if config then
    config_budget := action - CONFIGURE + 1;
  end;

  -- reset tree
  if reset_step = 1 then
    reset_decoder();
    reset_host_view();
    cut_plan();
  end;
  if reset_step = 0 then
    if rst_low then
      reset_step := 1;
    end;
  elsif reset_step = 2 then
    if !rst_low then
      reset_step := 3;
    end;
  elsif reset_step = 6 then
    reset_step := 0;
  else
    reset_step := reset_step + 1;
  end;
end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

liveness "every codeword leaves"
  queue_count = 0 & !output_full & !slot_active & !start_pending;
