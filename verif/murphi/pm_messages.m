-- rules under check, 1 as adopted, 0 as first written
const
  FREE_AFTER_ALLOW_OFF: 1;
  WAKE_TO_FORCED: 1;
  RESET_SENDS_ALLOW_OFF: 1;

-- environment choices that a counterexample run may switch off
  CORE_RESETS: 1;
  LOCAL_WAKES: 1;

  DEPTH: 2;

type
  activity_t: enum { Awake, Doze, Sleep, Watch };
  olt_t: enum { AwakeForced, AwakeFree, LowPower, Alerted, Defer };
  onu_t: enum { Active, Asleep };
  slot_t: 0..DEPTH-1;
  count_t: 0..DEPTH;
  bad_t: 0..2;

var
  olt: olt_t;
  olt_mode: activity_t;
  allow_sent: boolean;
  xoff_sent: boolean;
  wake_pending: boolean;
  holding: boolean;
  pm_en: boolean;
  ploam_bad: bad_t;

  onu: onu_t;
  onu_mode: activity_t;
  allowed: boolean;

  up: array [slot_t] of activity_t;
  up_count: count_t;
  down: array [slot_t] of boolean;
  down_count: count_t;
  grant_flight: boolean;
  xoff_flight: boolean;
  xoff_value: boolean;
  tm_stop: boolean;

  quiet: boolean;

function allow_wanted(): boolean;
begin
  return olt = AwakeFree | olt = LowPower | olt = Defer;
end;

function xoff_wanted(): boolean;
begin
  return olt = LowPower | olt = Defer;
end;

function passes_grants(): boolean;
begin
  return olt = AwakeForced | olt = AwakeFree | olt = Alerted;
end;

function sends_downstream(): boolean;
begin
  return olt != LowPower;
end;

function up_has_awake(): boolean;
begin
  for i: slot_t do
    if i < up_count & up[i] = Awake then
      return true;
    end;
  end;
  return false;
end;

procedure push_up(a: activity_t);
begin
  up[up_count] := a;
  up_count := up_count + 1;
end;

procedure pop_up();
begin
  for i: slot_t do
    if i + 1 < up_count then
      up[i] := up[i + 1];
    end;
  end;
  up_count := up_count - 1;
  undefine up[up_count];
end;

procedure push_down(v: boolean);
begin
  down[down_count] := v;
  down_count := down_count + 1;
end;

procedure pop_down();
begin
  for i: slot_t do
    if i + 1 < down_count then
      down[i] := down[i + 1];
    end;
  end;
  down_count := down_count - 1;
  undefine down[down_count];
end;

procedure count_bad();
begin
  if ploam_bad < 2 then
    ploam_bad := ploam_bad + 1;
  end;
end;

procedure olt_wakes();
begin
  if WAKE_TO_FORCED = 1 then
    olt := AwakeForced;
  else
    olt := AwakeFree;
  end;
  undefine olt_mode;
end;

procedure onu_wakes(keep: boolean);
begin
  push_up(Awake);
  onu := Active;
  undefine onu_mode;
  allowed := allowed & keep;
end;

startstate "reset"
begin
  olt := AwakeForced;
  undefine olt_mode;
  allow_sent := false;
  xoff_sent := true;
  wake_pending := false;
  holding := false;
  pm_en := false;
  ploam_bad := 0;
  onu := Active;
  undefine onu_mode;
  allowed := false;
  undefine up;
  up_count := 0;
  undefine down;
  down_count := 0;
  grant_flight := false;
  xoff_flight := false;
  undefine xoff_value;
  tm_stop := true;
  quiet := false;
end;

-- olt receives a sleep request
rule "olt takes Sleep_Request"
  up_count > 0
==>
var a: activity_t;
begin
  a := up[0];
  pop_up();
  switch olt
  case AwakeForced:
    if a != Awake then
      count_bad();
    end;
  case AwakeFree:
    if a = Awake then
    elsif allow_sent then
      olt_mode := a;
      if holding then
        olt := Defer;
      else
        olt := LowPower;
      end;
    else
      count_bad();
    end;
  case LowPower:
    if a = Awake then
      olt_wakes();
    else
      olt_mode := a;
    end;
  case Defer:
    if a = Awake then
      olt_wakes();
    else
      count_bad();
    end;
  case Alerted:
    if a = Awake then
      olt := AwakeForced;
      undefine olt_mode;
    else
      count_bad();
    end;
  else
    error "sleep request in an unknown state";
  end;
end;

rule "timer expiry"
  olt = LowPower | olt = Alerted
==>
begin
  if olt = LowPower then
    olt_wakes();
  else
    allow_sent := true;
  end;
  wake_pending := true;
end;

rule "forced wake"
  !quiet & (olt = LowPower | olt = Defer)
==>
begin
  olt := Alerted;
  wake_pending := true;
end;

rule "PM_EN toggled"
  !quiet
==>
begin
  pm_en := !pm_en;
end;

rule "PM_EN set frees"
  pm_en & olt = AwakeForced & (FREE_AFTER_ALLOW_OFF = 0 | !allow_sent)
==>
begin
  olt := AwakeFree;
end;

rule "PM_EN clear forces"
  !pm_en & (olt = AwakeFree | olt = LowPower | olt = Defer)
==>
begin
  if olt = AwakeFree then
    olt := AwakeForced;
  else
    olt := Alerted;
    wake_pending := true;
  end;
end;

rule "core reset"
  !quiet & CORE_RESETS = 1
==>
begin
  olt := AwakeForced;
  undefine olt_mode;
  allow_sent := RESET_SENDS_ALLOW_OFF = 1;
  xoff_sent := true;
  wake_pending := false;
  holding := false;
  pm_en := false;
  ploam_bad := 0;
end;

-- hold queue
rule "frame arrives"
  !quiet & !holding
==>
begin
  holding := true;
end;

rule "queue drains"
  holding & sends_downstream()
==>
begin
  holding := false;
  if olt = Defer then
    olt := LowPower;
  end;
end;

-- olt transmitters
rule "olt sends Sleep_Allow"
  allow_sent != allow_wanted() & down_count < DEPTH
==>
begin
  push_down(allow_wanted());
  allow_sent := allow_wanted();
end;

rule "olt sends xoff"
  xoff_sent != xoff_wanted() & !xoff_flight
==>
begin
  xoff_flight := true;
  xoff_value := xoff_wanted();
  xoff_sent := xoff_wanted();
end;

rule "olt inserts wake-up grant"
  wake_pending & !grant_flight
==>
begin
  grant_flight := true;
  wake_pending := false;
end;

rule "traffic manager takes xoff"
  xoff_flight
==>
begin
  tm_stop := xoff_value;
  xoff_flight := false;
  undefine xoff_value;
end;

-- onu
ruleset m: activity_t do
  rule "onu asks to sleep"
    !quiet & m != Awake & onu = Active & allowed & up_count < DEPTH
  ==>
  begin
    push_up(m);
    onu := Asleep;
    onu_mode := m;
  end;

  rule "onu asks again"
    !quiet & m != Awake & onu = Asleep & up_count < DEPTH
  ==>
  begin
    push_up(m);
    onu_mode := m;
  end;
end;

-- a waking onu may keep its Sleep_Allow(ON) or fall back to held
ruleset keep: boolean do
  rule "onu wakes by itself"
    !quiet & LOCAL_WAKES = 1 & onu = Asleep & up_count < DEPTH
  ==>
  begin
    onu_wakes(keep);
  end;

  rule "onu takes wake-up grant"
    grant_flight & (onu = Active | up_count < DEPTH)
  ==>
  begin
    grant_flight := false;
    if onu = Asleep then
      onu_wakes(keep);
    end;
  end;
end;

rule "onu takes Sleep_Allow"
  down_count > 0 & (down[0] | onu = Active | up_count < DEPTH)
==>
begin
  if down[0] then
    allowed := true;
  else
    if onu = Asleep then
      onu_wakes(false);
    end;
    allowed := false;
  end;
  pop_down();
end;

-- from here on only obligations and armed timers act
rule "environment goes quiet"
  !quiet
==>
begin
  quiet := true;
end;

-- this idle step lets stuck-state detection tell a settled system from a deadlock
rule "settled"
  quiet & up_count = 0 & down_count = 0 & !grant_flight & !xoff_flight
  & !wake_pending & allow_sent = allow_wanted() & xoff_sent = xoff_wanted()
==>
begin
end;

invariant "grants dropped only for an onu that has not yet said it is awake"
  passes_grants() | onu = Asleep | up_has_awake();

invariant "low-power states carry a mode"
  (olt = LowPower | olt = Defer | olt = Alerted) = !isundefined(olt_mode);

liveness "every wake reaches an awake state"
  !quiet | ((olt = AwakeForced | olt = AwakeFree) & onu = Active);

liveness "olt and onu agree about sleep"
  !quiet | ((onu = Asleep) = !passes_grants());

liveness "olt and onu agree about Sleep_Allow"
  !quiet | (allowed = allow_wanted() & allow_sent = allow_wanted() & down_count = 0);

liveness "xoff last sent equals wanted"
  !quiet | (xoff_sent = xoff_wanted() & !xoff_flight & tm_stop = xoff_wanted());

cover "defer entered" olt = Defer;
cover "request counted in PLOAM_BAD" ploam_bad > 0;
cover "onu asleep while olt passes grants" onu = Asleep & passes_grants();
cover "alerted onu" olt = Alerted;
