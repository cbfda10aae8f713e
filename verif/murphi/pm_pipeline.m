-- rules under check, 1 as adopted, 0 as first written
const
  FORWARD_TO_LOOKUP: 1;
  ADMISSION_HOLDS_FIRST: 1;
  DUE_FOR_NEXT_TICK: 1;
  ARMING_REWRITES_DUE: 1;
  SCAN_SKIPS_STALE: 1;

-- sizes, with two onus in one table row
  ONUS: 2;
  CELLS: 3;
  MAX_FRAME_CELLS: 1;
  LP_ADMIT_LIMIT: 0;
  LOW_POWER_INTERVAL: 2;
  ALERTED_INTERVAL: 1;
  FORCED_WAKES: 1;

type
  onu_t: 0..ONUS-1;
  cell_t: 0..CELLS-1;
  cells_t: 0..CELLS;
  left_t: 0..2;
  phase_t: 0..3;
  state_t: enum { AwakeFree, LowPower, Alerted, Defer };

  -- inputs of one cycle: a PLOAM event, a forced wake, both for one onu, or none
  event_t: enum { Idle, Awake0, Doze0, Awake1, Doze1, Force0, Force1,
                  Awake0Force0, Doze0Force0, Awake1Force1, Doze1Force1 };
  word_t: enum { NoCell, LastCell0, Cell0, LastCell1, Cell1 };

  -- generations and sequence bits are kept relative to the onu's own, which
  -- removes their absolute values from the state
  pm_t: record
    state: state_t;
    holding: boolean;
    wake_pending: boolean;
    due: boolean;
    due_stale: boolean;
    due_next: boolean;
    due_next_stale: boolean;
  end;

  -- deadlines are kept as frames left, which removes the frame count from the state
  timer_t: record
    armed: boolean;
    left: left_t;
    stale: boolean;
  end;

  cell_info_t: record
    seq: boolean;
    first: boolean;
    last: boolean;
    low_power: boolean;
    next: cell_t;
  end;

  queue_t: record
    filled: boolean;
    head: cell_t;
    tail: cell_t;
  end;

  ingress_t: record
    active: boolean;
    onu: onu_t;
    dropped: boolean;
    low_power: boolean;
    seq: boolean;
  end;

var
  pm: array [onu_t] of pm_t;
  timer: array [onu_t] of timer_t;
  scan_row: array [onu_t] of timer_t;
  phase: phase_t;

  free: array [cell_t] of boolean;
  cell: array [cell_t] of cell_info_t;
  queue: array [onu_t] of queue_t;
  low_power_cells: cells_t;
  ingress: ingress_t;
  in_seq: array [onu_t] of boolean;
  out_in_frame: array [onu_t] of boolean;

function passes_grants(s: state_t): boolean;
begin
  return s != LowPower & s != Defer;
end;

function sends_downstream(s: state_t): boolean;
begin
  return s != LowPower;
end;

function timed(s: state_t): boolean;
begin
  return s = LowPower | s = Alerted;
end;

function releasable(o: onu_t): boolean;
var c: cell_t;
begin
  if !queue[o].filled | !sends_downstream(pm[o].state) then
    return false;
  end;
  c := queue[o].head;
  return cell[c].last | c != queue[o].tail;
end;

function free_count(): cells_t;
var n: cells_t;
begin
  n := 0;
  for c: cell_t do
    if free[c] then
      n := n + 1;
    end;
  end;
  return n;
end;

function queue_has(o: onu_t; d: cell_t): boolean;
var c: cell_t;
begin
  if !queue[o].filled then
    return false;
  end;
  c := queue[o].head;
  for step: 0..CELLS-1 do
    if c = d then
      return true;
    end;
    if c = queue[o].tail then
      return false;
    end;
    c := cell[c].next;
  end;
  return false;
end;

function first_free(): cell_t;
begin
  for c: cell_t do
    if free[c] then
      return c;
    end;
  end;
  error "no free cell";
end;

function word_onu(word: word_t): onu_t;
begin
  return (word = LastCell0 | word = Cell0) ? 0 : 1;
end;

function takes_word(word: word_t): boolean;
var
  o: onu_t;
  last: boolean;
begin
  if word = NoCell then
    return true;
  end;
  o := word_onu(word);
  last := word = LastCell0 | word = LastCell1;
  if ingress.active then
    return ingress.onu = o & last & (ingress.dropped | free_count() > 0);
  end;
  return (last | MAX_FRAME_CELLS > 1)
    & (pm[o].state = LowPower & low_power_cells > LP_ADMIT_LIMIT | free_count() > 0);
end;

function cells_owned_once(): boolean;
var
  count: array [cell_t] of 0..CELLS+1;
  c: cell_t;
  done: boolean;
begin
  for d: cell_t do
    count[d] := 0;
  end;
  for o: onu_t do
    if queue[o].filled then
      c := queue[o].head;
      done := false;
      for step: 0..CELLS do
        if !done then
          if step = CELLS | free[c] then
            return false;
          end;
          count[c] := count[c] + 1;
          if c = queue[o].tail then
            done := true;
          elsif isundefined(cell[c].next) then
            return false;
          else
            c := cell[c].next;
          end;
        end;
      end;
    end;
  end;
  for d: cell_t do
    if count[d] != (free[d] ? 0 : 1) then
      return false;
    end;
  end;
  return true;
end;

function lowpower_cells_tagged(): boolean;
var c: cell_t;
begin
  for o: onu_t do
    if queue[o].filled & pm[o].state = LowPower then
      c := queue[o].head;
      for step: 0..CELLS-1 do
        if !cell[c].low_power then
          return false;
        end;
        if c = queue[o].tail then
          return true;
        end;
        c := cell[c].next;
      end;
    end;
  end;
  return true;
end;

procedure set_due(o: onu_t; stale: boolean);
begin
  if DUE_FOR_NEXT_TICK = 1 then
    pm[o].due_next := true;
    pm[o].due_next_stale := stale;
  else
    pm[o].due := true;
    pm[o].due_stale := stale;
  end;
end;

-- timer table writes; the due flags follow at the end of the cycle
procedure arm(o: onu_t; interval: 1..2; var touched: array [onu_t] of 0..2);
begin
  timer[o].armed := true;
  timer[o].left := interval;
  touched[o] := interval = 1 ? 2 : 1;
end;

procedure disarm(o: onu_t; var touched: array [onu_t] of 0..2);
begin
  undefine timer[o];
  timer[o].armed := false;
  if ARMING_REWRITES_DUE = 1 then
    touched[o] := 1;
  end;
end;

procedure wake(o: onu_t; var touched: array [onu_t] of 0..2);
begin
  if timed(pm[o].state) then
    disarm(o, touched);
  end;
  pm[o].state := AwakeFree;
end;

-- request kinds of the update stage
procedure apply_expiry(o: onu_t; stale: boolean; var touched: array [onu_t] of 0..2);
begin
  if stale then
    return;
  end;
  assert timer[o].armed "expiry of a disarmed timer";
  assert timer[o].left = 0 "stale expiry";
  switch pm[o].state
  case LowPower:
    wake(o, touched);
    pm[o].wake_pending := true;
  case Alerted:
    pm[o].wake_pending := true;
    arm(o, ALERTED_INTERVAL, touched);
  else
    error "expiry in a state without a timer";
  end;
end;

procedure apply_request(o: onu_t; awake: boolean; var touched: array [onu_t] of 0..2);
begin
  switch pm[o].state
  case AwakeFree:
    if !awake then
      if pm[o].holding then
        pm[o].state := Defer;
      else
        pm[o].state := LowPower;
        arm(o, LOW_POWER_INTERVAL, touched);
      end;
    end;
  case LowPower:
    if awake then
      wake(o, touched);
    else
      arm(o, LOW_POWER_INTERVAL, touched);
    end;
  case Defer, Alerted:
    if awake then
      wake(o, touched);
    end;
  end;
end;

procedure apply_forced(o: onu_t; var touched: array [onu_t] of 0..2);
begin
  if pm[o].state = LowPower | pm[o].state = Defer then
    pm[o].state := Alerted;
    pm[o].wake_pending := true;
    arm(o, ALERTED_INTERVAL, touched);
  end;
end;

procedure apply_empty(o: onu_t; var touched: array [onu_t] of 0..2);
begin
  pm[o].holding := false;
  if pm[o].state = Defer then
    pm[o].state := LowPower;
    arm(o, LOW_POWER_INTERVAL, touched);
  end;
end;

-- hold queue
procedure enqueue(o: onu_t; first: boolean; last: boolean; low_power: boolean; seq: boolean);
var c: cell_t;
begin
  c := first_free();
  free[c] := false;
  cell[c].seq := seq;
  cell[c].first := first;
  cell[c].last := last;
  cell[c].low_power := low_power;
  undefine cell[c].next;
  if queue[o].filled then
    cell[queue[o].tail].next := c;
  else
    queue[o].filled := true;
    queue[o].head := c;
  end;
  queue[o].tail := c;
  if low_power then
    low_power_cells := low_power_cells + 1;
  end;
end;

procedure release(o: onu_t);
var c: cell_t;
begin
  c := queue[o].head;
  assert !cell[c].seq "frames of one onu out of order";
  assert cell[c].first = !out_in_frame[o] "cell of a frame lost";
  if cell[c].last then
    in_seq[o] := !in_seq[o];
    for d: cell_t do
      if !free[d] & d != c & queue_has(o, d) then
        cell[d].seq := !cell[d].seq;
      end;
    end;
    if ingress.active & ingress.onu = o & !ingress.dropped then
      ingress.seq := !ingress.seq;
    end;
    out_in_frame[o] := false;
  else
    out_in_frame[o] := true;
  end;
  if cell[c].low_power then
    low_power_cells := low_power_cells - 1;
  end;
  if c = queue[o].tail then
    undefine queue[o];
    queue[o].filled := false;
  else
    queue[o].head := cell[c].next;
  end;
  undefine cell[c];
  free[c] := true;
end;

procedure clock(request: 0..4; forced: 0..ONUS; word: word_t;
                egress: boolean; grant_slot: boolean);
var
  last: boolean;
  state: array [onu_t] of state_t;
  touched: array [onu_t] of 0..2;
  admitted: array [onu_t] of boolean;
  filled: array [onu_t] of boolean;
  granted: array [onu_t] of boolean;
  expiry: boolean;
  expiry_onu: onu_t;
  expiry_stale: boolean;
  o: onu_t;
  sof: boolean;
  done: boolean;
  decision: boolean;
begin
  -- timer scan read, old data on a write cycle
  if phase = 1 then
    scan_row := timer;
  end;

  for i: onu_t do
    state[i] := pm[i].state;
    filled[i] := queue[i].filled;
    touched[i] := 0;
    admitted[i] := false;
    granted[i] := false;
  end;

  -- egress, lowest onu first
  if egress then
    done := false;
    for i: onu_t do
      if !done & releasable(i) then
        done := true;
        release(i);
      end;
    end;
  end;

  -- ingress, classified on the registered state
  if word != NoCell then
    o := word_onu(word);
    last := word = LastCell0 | word = LastCell1;
    sof := !ingress.active;
    if sof then
      ingress.active := true;
      ingress.onu := o;
      ingress.low_power := state[o] = LowPower;
      ingress.dropped := ingress.low_power & low_power_cells > LP_ADMIT_LIMIT;
      if ingress.dropped then
        undefine ingress.seq;
      else
        ingress.seq := in_seq[o];
        in_seq[o] := !in_seq[o];
        admitted[o] := true;
      end;
    end;
    if !ingress.dropped then
      enqueue(o, sof, last, ingress.low_power, ingress.seq);
    end;
    if last then
      undefine ingress;
      ingress.active := false;
    end;
  end;

  -- wake-up grant into a free grant slot
  if grant_slot then
    done := false;
    for i: onu_t do
      if !done & pm[i].wake_pending then
        done := true;
        granted[i] := true;
      end;
    end;
  end;

  -- expiries of the tick, holding onus first
  expiry := false;
  if phase = 1 | phase = 2 then
    for pass: 0..1 do
      for i: onu_t do
        if !expiry & pm[i].due & (pm[i].holding = (pass = 0)) then
          expiry := true;
          expiry_onu := i;
          expiry_stale := pm[i].due_stale;
          pm[i].due := false;
        end;
      end;
    end;
  end;

  -- scan compare one frame ahead, on the row read in phase 1
  if phase = 2 then
    for i: onu_t do
      if scan_row[i].armed then
        if scan_row[i].left = 1 then
          if SCAN_SKIPS_STALE = 0 | !scan_row[i].stale then
            set_due(i, scan_row[i].stale);
          end;
        end;
      end;
    end;
    undefine scan_row;
  end;

  -- update stage: timer, admission, PLOAM, forced wake, queue, acknowledgement
  for i: onu_t do
    if expiry & expiry_onu = i then
      apply_expiry(i, expiry_stale, touched);
    end;
    if ADMISSION_HOLDS_FIRST = 1 & admitted[i] then
      pm[i].holding := true;
    end;
    if request > 0 & (request - 1) / 2 = i then
      apply_request(i, request % 2 = 1, touched);
    end;
    if forced > 0 & forced - 1 = i then
      apply_forced(i, touched);
    end;
    if filled[i] & !queue[i].filled then
      apply_empty(i, touched);
    end;
    if ADMISSION_HOLDS_FIRST = 0 & admitted[i] then
      pm[i].holding := true;
    end;
    if granted[i] then
      pm[i].wake_pending := false;
    end;

    -- one generation step a cycle, however many requests armed the onu
    if touched[i] > 0 then
      if timer[i].armed then
        timer[i].stale := false;
      end;
      if phase = 1 then
        if scan_row[i].armed then
          scan_row[i].stale := !scan_row[i].stale;
        end;
      end;
      if pm[i].due then
        pm[i].due_stale := !pm[i].due_stale;
      end;
      if pm[i].due_next then
        pm[i].due_next_stale := !pm[i].due_next_stale;
      end;
      if ARMING_REWRITES_DUE = 1 then
        pm[i].due := false;
        pm[i].due_next := false;
      end;
      if touched[i] = 2 then
        set_due(i, false);
      end;
    end;
  end;

  -- grant lookup in the same cycle
  for i: onu_t do
    if FORWARD_TO_LOOKUP = 1 then
      decision := passes_grants(pm[i].state);
    else
      decision := passes_grants(state[i]);
    end;
    assert decision = passes_grants(pm[i].state) "grant decided on a state older than its cycle";
  end;

  -- frame timing
  if phase = 3 then
    for i: onu_t do
      if timer[i].armed then
        assert timer[i].left != 0 "missed expiry";
        timer[i].left := timer[i].left - 1;
      end;
      if DUE_FOR_NEXT_TICK = 1 then
        pm[i].due := pm[i].due_next;
        if pm[i].due_next then
          pm[i].due_stale := pm[i].due_next_stale;
        end;
        pm[i].due_next := false;
      end;
    end;
    phase := 0;
  else
    phase := phase + 1;
  end;

  for i: onu_t do
    if !pm[i].due then
      undefine pm[i].due_stale;
    end;
    if !pm[i].due_next then
      undefine pm[i].due_next_stale;
    end;
  end;
end;

startstate "after the initialization sweep"
begin
  for i: onu_t do
    pm[i].state := AwakeFree;
    pm[i].holding := false;
    pm[i].wake_pending := false;
    pm[i].due := false;
    undefine pm[i].due_stale;
    pm[i].due_next := false;
    undefine pm[i].due_next_stale;
    undefine timer[i];
    timer[i].armed := false;
    undefine queue[i];
    queue[i].filled := false;
    in_seq[i] := false;
    out_in_frame[i] := false;
  end;
  undefine scan_row;
  phase := 0;
  for c: cell_t do
    free[c] := true;
  end;
  undefine cell;
  low_power_cells := 0;
  undefine ingress;
  ingress.active := false;
end;

ruleset event: event_t; word: word_t; egress: boolean; grant_slot: boolean do
  rule "clock"
    (FORCED_WAKES = 1 | event = Idle | event = Awake0 | event = Doze0
     | event = Awake1 | event = Doze1)
    & (!grant_slot | exists o: onu_t do pm[o].wake_pending end)
    & (!egress | exists o: onu_t do releasable(o) end)
    & takes_word(word)
  ==>
  var
    request: 0..4;
    forced: 0..ONUS;
  begin
    switch event
    case Idle, Force0, Force1:
      request := 0;
    case Awake0, Awake0Force0:
      request := 1;
    case Doze0, Doze0Force0:
      request := 2;
    case Awake1, Awake1Force1:
      request := 3;
    case Doze1, Doze1Force1:
      request := 4;
    end;
    switch event
    case Force0, Awake0Force0, Doze0Force0:
      forced := 1;
    case Force1, Awake1Force1, Doze1Force1:
      forced := 2;
    else
      forced := 0;
    end;
    clock(request, forced, word, egress, grant_slot);
  end;
end;

invariant "every cell is free or in exactly one queue"
  cells_owned_once();

invariant "an onu in LowPower holds only cells admitted under the cap"
  lowpower_cells_tagged();

invariant "cells held for low-power onus stay under the cap"
  low_power_cells <= LP_ADMIT_LIMIT + MAX_FRAME_CELLS;

invariant "holding follows the queue"
  forall o: onu_t do
    pm[o].holding = (queue[o].filled | ingress.active & ingress.onu = o & !ingress.dropped)
  end;

invariant "a full hold buffer drains without a wake"
  free_count() > 0 | exists o: onu_t do releasable(o) end;

invariant "timer armed exactly in timed states"
  forall o: onu_t do
    timer[o].armed = timed(pm[o].state)
  end;

liveness "every onu wakes and the hold buffer empties"
  free_count() = CELLS & forall o: onu_t do pm[o].state = AwakeFree end;

cover "sleep request deferred" exists o: onu_t do pm[o].state = Defer end;
-- a negative limit drops every frame for a low-power onu
cover "low-power frame held" LP_ADMIT_LIMIT < 0 | low_power_cells > 0;
cover "both onus due at one tick" pm[0].due & pm[1].due;
