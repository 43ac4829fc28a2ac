-- ==============================================================================
-- invalidation_messages.m : invalidation ordering between core, L2 and table
-- ==============================================================================

-- ------------------------------------------------------------------------------
-- Size and scope
-- ------------------------------------------------------------------------------
-- Two pages share the one modelled set, with disjoint group pairs (page p owns
-- primary group 2p and secondary group 2p+1), so the set's two ways are
-- contended by four groups. Two request tags, two probe slots, one line buffer,
-- one prefetch-buffer entry, one response-buffer entry and one credit of each
-- kind on the L2 link. One broadcast at a time, one core reset per run.
--
-- Cut down from the design, for run time:
--   beats          a line has BEATS = 2 beats instead of 4, which keeps a
--                  dropped slot with beats still to come
--   table          only page 0 changes, by broadcast or table move; page 1
--                  contends for the set, the slots and the line buffer
--   prefetch       launches only for page 0, and only with both slots free
--                  (the model's form of three free slots out of eight)
--   table move     the moved table keeps every entry's place, so only the
--                  ages tell old copies from new ones
--   L2             reads the table when it takes a request and returns the
--                  request credit with the first beat
-- Left out, and covered by lookup_pipeline.m or the testbench instead:
-- cycle timing of the pipeline (every lookup is one atomic step), the lock bit
-- and its retry bound, segment ops and segment misses, the reserved page size,
-- the AHB-Lite crossing (a table move is taken in the core domain directly),
-- BIST, the entry position inside a group (a probe decides after its last beat),
-- and translation contents (a copy only carries its age against the table).
--
-- Every copy of a translation (cached group, prefetch entry, line, L2 read,
-- probe result, completion, response) carries an age:
--   Fresh    the table still holds what the copy holds
--   Changed  the table changed after the copy was read, no acknowledge yet
--   Stale    the copy is older than an acknowledged broadcast, a core reset
--            or a table move now in effect, and must never reach the core
--
-- FAULT selects one deliberate design fault (0 is the design):
--   1  a probe slot marked by a broadcast is freed at once, not after its
--      last beat
--   2  the broadcast does not mark the response buffer before inv_ack
--   3  the group tags are not cleared after a core reset
--   4  the group tags are not cleared after a table move
--   5  a prefetch write is not compared with the registered broadcast
--   6  a demand probe dropped by a broadcast gets no retry completion
--   7  a marked miss is answered retry by the pipeline and by its probe
--   8  a cancelled fill never gives fill_done
--   9  the L2 side is not reset together with the core domain

const
  FAULT        : 0;
  CHANGED_PAGE : 0;
  BEATS        : 2;

type
  Page      : 0..1;
  Group     : 0..3;
  Way       : 0..1;
  Tag       : scalarset(2);
  Slot      : scalarset(2);
  BeatCount : 0..BEATS;
  SlotCount : 0..2;
  Holding   : 0..4;

  Place  : enum { Primary, Secondary, Absent };
  Age    : enum { Fresh, Changed, Stale };
  Status : enum { Found, NotFound, Retry };

  Request : record
    busy : boolean;
    page : Page;
  end;

  OpStage : enum { OpIdle, OpEarly, OpLate };
  Op : record
    stage  : OpStage;
    page   : Page;
    status : Status;
    age    : Age;
  end;

  WayEntry : record
    valid : boolean;
    group : Group;
    holds : boolean;
    age   : Age;
  end;

  PrefetchEntry : record
    valid : boolean;
    page  : Page;
    age   : Age;
  end;

  Answer : record
    valid  : boolean;
    tag    : Tag;
    page   : Page;
    status : Status;
    age    : Age;
  end;

  SlotState : enum { SlotFree, SlotReady, SlotReading, SlotDrop, SlotDone };
  ProbeSlot : record
    state     : SlotState;
    demand    : boolean;
    tag       : Tag;
    page      : Page;
    secondary : boolean;
    second    : boolean;
    age       : Age;
  end;

  ReadState : enum { ReadNone, ReadServed, ReadSending };
  L2Read : record
    state : ReadState;
    group : Group;
    holds : boolean;
    age   : Age;
    beats : BeatCount;
  end;

  LineState : enum { LineEmpty, LineFilling, LineFull };
  LineBuffer : record
    state : LineState;
    slot  : Slot;
    group : Group;
    holds : boolean;
    age   : Age;
    skip  : boolean;
  end;

  FillUnit : record
    busy      : boolean;
    way       : Way;
    group     : Group;
    holds     : boolean;
    age       : Age;
    cancelled : boolean;
  end;

  BroadcastState : enum { BroadcastNone, BroadcastOwed, BroadcastRegistered, BroadcastCleared };
  Mode           : enum { Starting, Running };

var
  core           : array [Tag] of Request;
  table          : array [Page] of Place;

  op             : array [Tag] of Op;
  ways           : array [Way] of WayEntry;
  lru            : Way;
  prefetch       : PrefetchEntry;
  response       : Answer;
  completion     : array [Slot] of Answer;
  slot           : array [Slot] of ProbeSlot;
  line           : LineBuffer;
  fill           : FillUnit;
  request_credit : 0..1;
  mode           : Mode;
  after_move     : boolean;

  l2             : array [Slot] of L2Read;
  l2_line_credit : 0..1;
  l2_sending     : boolean;
  l2_sending_id  : Slot;

  broadcast      : BroadcastState;
  broadcast_page : Page;
  move_pending   : boolean;
  resets_left    : 0..1;
  draining       : boolean;

-- ------------------------------------------------------------------------------
-- Functions
-- ------------------------------------------------------------------------------

function Worse(a : Age; b : Age) : Age;
begin
  if a = Stale | b = Stale then
    return Stale;
  end;
  if a = Changed | b = Changed then
    return Changed;
  end;
  return Fresh;
end;

function PageOf(g : Group) : Page;
begin
  return g / 2;
end;

function Holds(g : Group) : boolean;
begin
  if table[PageOf(g)] = Primary then
    return g % 2 = 0;
  end;
  if table[PageOf(g)] = Secondary then
    return g % 2 = 1;
  end;
  return false;
end;

function Step(a : Age; older : Age; newer : Age) : Age;
begin
  if a = older then
    return newer;
  end;
  return a;
end;

-- Age every copy of one page
procedure AgePage(p : Page; older : Age; newer : Age);
begin
  for w : Way do
    if ways[w].valid & PageOf(ways[w].group) = p then
      ways[w].age := Step(ways[w].age, older, newer);
    end;
  end;

  if prefetch.valid & prefetch.page = p then
    prefetch.age := Step(prefetch.age, older, newer);
  end;

  if response.valid & response.page = p then
    response.age := Step(response.age, older, newer);
  end;

  for s : Slot do
    if completion[s].valid & completion[s].page = p then
      completion[s].age := Step(completion[s].age, older, newer);
    end;
    if slot[s].state != SlotFree & slot[s].page = p then
      slot[s].age := Step(slot[s].age, older, newer);
    end;
    if l2[s].state = ReadServed | l2[s].state = ReadSending then
      if PageOf(l2[s].group) = p then
        l2[s].age := Step(l2[s].age, older, newer);
      end;
    end;
  end;

  for t : Tag do
    if op[t].stage = OpLate & op[t].page = p then
      op[t].age := Step(op[t].age, older, newer);
    end;
  end;

  if line.state = LineFull & PageOf(line.group) = p then
    line.age := Step(line.age, older, newer);
  end;

  if fill.busy & PageOf(fill.group) = p then
    fill.age := Step(fill.age, older, newer);
  end;
end;

procedure AgeAll(older : Age; newer : Age);
begin
  for p : Page do
    AgePage(p, older, newer);
  end;
end;

procedure ClearOp(t : Tag);
begin
  undefine op[t];
  op[t].stage := OpIdle;
end;

procedure ClearAnswer(var answer : Answer);
begin
  undefine answer;
  answer.valid := false;
end;

procedure ClearWay(w : Way);
begin
  undefine ways[w];
  ways[w].valid := false;
end;

procedure ClearPrefetch();
begin
  undefine prefetch;
  prefetch.valid := false;
end;

procedure ClearSlot(s : Slot);
begin
  undefine slot[s];
  slot[s].state := SlotFree;
end;

procedure ClearRead(s : Slot);
begin
  undefine l2[s];
  l2[s].state := ReadNone;
end;

procedure ClearLine();
begin
  undefine line;
  line.state := LineEmpty;
end;

procedure ClearFill();
begin
  undefine fill;
  fill.busy := false;
end;

procedure ReturnLineCredit();
begin
  assert l2_line_credit = 0 "line credit overflow at the L2";
  l2_line_credit := 1;
end;

procedure Complete(s : Slot; status : Status; age : Age);
begin
  completion[s].valid := true;
  completion[s].tag := slot[s].tag;
  completion[s].page := slot[s].page;
  completion[s].status := status;
  completion[s].age := age;
  slot[s].state := SlotDone;
  undefine slot[s].secondary;
  undefine slot[s].second;
end;

-- Slot end after its last beat or a mark without a read outstanding
procedure DropSlot(s : Slot);
begin
  if slot[s].demand & FAULT != 6 then
    Complete(s, Retry, Fresh);
  else
    ClearSlot(s);
  end;
end;

function Drained() : boolean;
begin
  for t : Tag do
    if op[t].stage != OpIdle then
      return false;
    end;
  end;
  for s : Slot do
    if slot[s].state != SlotFree | completion[s].valid | l2[s].state != ReadNone then
      return false;
    end;
  end;
  return !response.valid & line.state = LineEmpty & !fill.busy;
end;

function FreeSlots() : SlotCount;
var
  count : SlotCount;
begin
  count := 0;
  for s : Slot do
    if slot[s].state = SlotFree then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Places that hold a request's answer or will produce it
function Holders(t : Tag) : Holding;
var
  count : Holding;
begin
  count := 0;
  if op[t].stage != OpIdle then
    count := count + 1;
  end;
  if response.valid & response.tag = t then
    count := count + 1;
  end;
  for s : Slot do
    if slot[s].state != SlotFree & slot[s].demand & slot[s].tag = t then
      count := count + 1;
    end;
  end;
  return count;
end;

-- ------------------------------------------------------------------------------
-- Start state
-- ------------------------------------------------------------------------------

startstate
begin
  for t : Tag do
    undefine core[t];
    core[t].busy := false;
    ClearOp(t);
  end;

  for p : Page do
    table[p] := Primary;
  end;
  move_pending := false;

  for w : Way do
    ClearWay(w);
  end;
  lru := 0;

  ClearPrefetch();
  ClearAnswer(response);
  for s : Slot do
    ClearAnswer(completion[s]);
    ClearSlot(s);
    ClearRead(s);
  end;
  ClearLine();
  ClearFill();

  request_credit := 1;
  l2_line_credit := 1;
  l2_sending := false;
  undefine l2_sending_id;

  mode := Running;
  after_move := false;
  broadcast := BroadcastNone;
  undefine broadcast_page;
  resets_left := 1;
  draining := false;
end;

-- ------------------------------------------------------------------------------
-- Core requests and responses
-- ------------------------------------------------------------------------------

ruleset t : Tag; p : Page do
  rule "core request"
    !draining & mode = Running & !move_pending & !core[t].busy
  ==>
  begin
    assert op[t].stage = OpIdle "tag in use inside the block";
    core[t].busy := true;
    core[t].page := p;
    op[t].stage := OpEarly;
    op[t].page := p;
  end;
end;

rule "core takes response"
  response.valid
==>
begin
  assert core[response.tag].busy "response for a tag not outstanding";
  assert core[response.tag].page = response.page "response for another page";
  if response.status != Retry then
    assert response.age != Stale "stale translation reached the core";
  end;

  core[response.tag].busy := false;
  undefine core[response.tag].page;
  ClearAnswer(response);
end;

-- ------------------------------------------------------------------------------
-- Lookup (prefetch compare, group read and compare in one step)
-- ------------------------------------------------------------------------------

ruleset t : Tag do
  rule "lookup"
    op[t].stage = OpEarly
  ==>
  var
    p         : Page;
    primary   : boolean;
    secondary : boolean;
    pway      : Way;
    sway      : Way;
    chosen    : Slot;
    found     : boolean;
  begin
    p := op[t].page;

    -- Prefetch buffer
    if prefetch.valid & prefetch.page = p then
      assert prefetch.age != Stale "stale prefetch entry answered";
      op[t].stage := OpLate;
      op[t].status := Found;
      op[t].age := prefetch.age;
      return;
    end;

    -- Group buffer
    primary := false;
    secondary := false;
    for w : Way do
      if ways[w].valid & ways[w].group = 2 * p then
        primary := true;
        pway := w;
      end;
      if ways[w].valid & ways[w].group = 2 * p + 1 then
        secondary := true;
        sway := w;
      end;
    end;

    if primary & ways[pway].holds then
      assert ways[pway].age != Stale "stale cached group answered";
      op[t].stage := OpLate;
      op[t].status := Found;
      op[t].age := ways[pway].age;
      lru := 1 - pway;
      return;
    end;

    if secondary & ways[sway].holds then
      assert ways[sway].age != Stale "stale cached group answered";
      op[t].stage := OpLate;
      op[t].status := Found;
      op[t].age := ways[sway].age;
      lru := 1 - sway;
      return;
    end;

    if primary & secondary then
      assert Worse(ways[pway].age, ways[sway].age) != Stale "stale cached group answered";
      op[t].stage := OpLate;
      op[t].status := NotFound;
      op[t].age := Worse(ways[pway].age, ways[sway].age);
      return;
    end;

    -- Demand miss
    found := false;
    for s : Slot do
      if !found & slot[s].state = SlotFree then
        found := true;
        chosen := s;
      end;
    end;

    if !found then
      op[t].stage := OpLate;
      op[t].status := Retry;
      op[t].age := Fresh;
      return;
    end;

    slot[chosen].state := SlotReady;
    slot[chosen].demand := true;
    slot[chosen].tag := t;
    slot[chosen].page := p;
    if primary then
      slot[chosen].second := true;
      slot[chosen].secondary := false;
      slot[chosen].age := ways[pway].age;
    elsif secondary then
      slot[chosen].second := false;
      slot[chosen].secondary := false;
      slot[chosen].age := ways[sway].age;
    else
      slot[chosen].second := false;
      slot[chosen].secondary := true;
      slot[chosen].age := Fresh;
    end;
    ClearOp(t);
  end;

  rule "pipeline response"
    op[t].stage = OpLate & !response.valid
  ==>
  begin
    response.valid := true;
    response.tag := t;
    response.page := op[t].page;
    response.status := op[t].status;
    response.age := op[t].age;
    ClearOp(t);
  end;
end;

ruleset s : Slot do
  rule "completion to response"
    completion[s].valid & !response.valid
  ==>
  begin
    response := completion[s];
    ClearAnswer(completion[s]);
    ClearSlot(s);
  end;
end;

-- ------------------------------------------------------------------------------
-- Predictor
-- ------------------------------------------------------------------------------

-- Prefetch allocation keeps one slot for demand misses, the model's form of
-- the three free slots asked for out of eight.
ruleset s : Slot do
  rule "prefetch launch"
    !draining & mode = Running & !move_pending & FreeSlots() = 2
  ==>
  begin
    slot[s].state := SlotReady;
    slot[s].demand := false;
    slot[s].page := CHANGED_PAGE;
    slot[s].second := false;
    slot[s].secondary := true;
    slot[s].age := Fresh;
  end;
end;

-- ------------------------------------------------------------------------------
-- Probe reads and L2
-- ------------------------------------------------------------------------------

ruleset s : Slot do
  -- The L2 reads the table when it takes the request and returns the
  -- request credit with the first beat.
  rule "l2 request"
    slot[s].state = SlotReady & request_credit = 1
  ==>
  begin
    assert l2[s].state = ReadNone "probe ID reused while beats of its old read can come";
    l2[s].state := ReadServed;
    if slot[s].second then
      l2[s].group := 2 * slot[s].page + 1;
    else
      l2[s].group := 2 * slot[s].page;
    end;
    l2[s].holds := Holds(l2[s].group);
    l2[s].age := Fresh;
    l2[s].beats := 0;
    request_credit := 0;
    slot[s].state := SlotReading;
  end;

  rule "l2 fill beat"
    (l2[s].state = ReadServed & !l2_sending & l2_line_credit = 1)
    | (l2[s].state = ReadSending & l2_sending & l2_sending_id = s)
  ==>
  var
    status : Status;
    age    : Age;
  begin
    -- L2 side
    if l2[s].state = ReadServed then
      assert request_credit = 0 "request credit overflow";
      request_credit := 1;
      l2_line_credit := 0;
      l2_sending := true;
      l2_sending_id := s;
      l2[s].state := ReadSending;
    end;
    l2[s].beats := l2[s].beats + 1;

    -- Block side
    if slot[s].state != SlotReading & slot[s].state != SlotDrop then
      error "fill beat for a slot without a read";
    end;

    if l2[s].beats = 1 then
      if line.state != LineEmpty then
        error "fill beat without a free line buffer";
      end;
      line.state := LineFilling;
      line.slot := s;
      line.group := l2[s].group;
      line.skip := slot[s].state = SlotDrop | !slot[s].demand;
    end;

    if line.state != LineFilling | line.slot != s then
      error "fill beat interleaved with another line";
    end;

    if l2[s].beats < BEATS then
      return;
    end;

    -- Last beat
    line.holds := l2[s].holds;
    line.age := l2[s].age;
    ClearRead(s);
    l2_sending := false;
    undefine l2_sending_id;

    if slot[s].state = SlotDrop then
      ClearLine();
      ReturnLineCredit();
      DropSlot(s);
      return;
    end;

    age := Worse(slot[s].age, line.age);
    if line.holds then
      status := Found;
    else
      status := NotFound;
    end;

    if line.skip then
      ClearLine();
      ReturnLineCredit();
    else
      line.state := LineFull;
    end;

    if status = NotFound & slot[s].secondary then
      slot[s].state := SlotReady;
      slot[s].secondary := false;
      slot[s].second := true;
      slot[s].age := age;
    elsif slot[s].demand then
      Complete(s, status, age);
    else
      -- Prefetch write
      if status = Found then
        if FAULT = 5 | broadcast != BroadcastRegistered | broadcast_page != slot[s].page then
          prefetch.valid := true;
          prefetch.page := slot[s].page;
          prefetch.age := age;
        end;
      end;
      ClearSlot(s);
    end;
  end;
end;

-- ------------------------------------------------------------------------------
-- Group-buffer fill
-- ------------------------------------------------------------------------------

rule "fill victim invalid"
  line.state = LineFull & !line.skip & !fill.busy
==>
var
  victim : Way;
  found  : boolean;
begin
  found := false;
  for w : Way do
    if !found & ways[w].valid & ways[w].group = line.group then
      found := true;
      victim := w;
    end;
  end;
  for w : Way do
    if !found & !ways[w].valid then
      found := true;
      victim := w;
    end;
  end;
  if !found then
    victim := lru;
  end;

  ClearWay(victim);
  fill.busy := true;
  fill.way := victim;
  fill.group := line.group;
  fill.holds := line.holds;
  fill.age := line.age;
  fill.cancelled := false;
end;

rule "fill write"
  fill.busy & (!fill.cancelled | FAULT != 8)
==>
begin
  if !fill.cancelled then
    ways[fill.way].valid := true;
    ways[fill.way].group := fill.group;
    ways[fill.way].holds := fill.holds;
    ways[fill.way].age := fill.age;
    lru := 1 - fill.way;
  end;
  ClearFill();
  ClearLine();
  ReturnLineCredit();
end;

-- ------------------------------------------------------------------------------
-- Page table and broadcast
-- ------------------------------------------------------------------------------

ruleset place : Place do
  rule "table write"
    !draining & broadcast = BroadcastNone & !move_pending
  ==>
  begin
    table[CHANGED_PAGE] := place;
    AgePage(CHANGED_PAGE, Fresh, Changed);
    broadcast := BroadcastOwed;
    broadcast_page := CHANGED_PAGE;
  end;
end;

rule "broadcast intake"
  broadcast = BroadcastOwed
==>
begin
  if prefetch.valid & prefetch.page = broadcast_page then
    ClearPrefetch();
  end;
  broadcast := BroadcastRegistered;
end;

-- The bubble at stage 4 clears the set and marks everything past it
rule "broadcast set clear"
  broadcast = BroadcastRegistered
==>
var
  p : Page;
begin
  p := broadcast_page;

  for w : Way do
    ClearWay(w);
  end;

  for t : Tag do
    if op[t].stage = OpLate & op[t].page = p then
      op[t].status := Retry;
    end;
  end;

  if response.valid & response.page = p & FAULT != 2 then
    response.status := Retry;
  end;

  for s : Slot do
    if completion[s].valid & completion[s].page = p then
      completion[s].status := Retry;
    end;
  end;

  for s : Slot do
    if slot[s].state != SlotFree & slot[s].state != SlotDone then
      if slot[s].page = p then
        if slot[s].state = SlotReady then
          DropSlot(s);
        elsif FAULT = 1 & slot[s].state = SlotReading then
          DropSlot(s);
        elsif slot[s].state = SlotReading then
          slot[s].state := SlotDrop;
          if slot[s].demand & FAULT = 7 then
            -- The marked miss answers retry from the pipeline as well
            for t : Tag do
              if op[t].stage = OpIdle & core[t].busy & t = slot[s].tag then
                op[t].stage := OpLate;
                op[t].page := p;
                op[t].status := Retry;
                op[t].age := Fresh;
              end;
            end;
          end;
        end;
      end;
    end;
  end;

  if line.state != LineEmpty & PageOf(line.group) = p then
    line.skip := true;
  end;

  if line.state = LineFull & line.skip & !fill.busy then
    ClearLine();
    ReturnLineCredit();
  end;

  if fill.busy & PageOf(fill.group) = p then
    fill.cancelled := true;
  end;

  broadcast := BroadcastCleared;
end;

rule "inv_ack"
  broadcast = BroadcastCleared
==>
begin
  AgePage(broadcast_page, Changed, Stale);
  broadcast := BroadcastNone;
  undefine broadcast_page;
end;

-- ------------------------------------------------------------------------------
-- Table move
-- ------------------------------------------------------------------------------

-- The moved table holds the same places, so only the ages tell old from new
rule "table move written"
  !draining & broadcast = BroadcastNone & !move_pending & mode = Running
==>
begin
  move_pending := true;
end;

rule "table move in effect"
  move_pending & mode = Running & Drained()
==>
begin
  move_pending := false;
  AgeAll(Fresh, Stale);
  AgeAll(Changed, Stale);
  mode := Starting;
  after_move := true;
end;

-- ------------------------------------------------------------------------------
-- Core reset and start-up clear
-- ------------------------------------------------------------------------------

-- A broadcast in flight at the reset counts as acknowledged, and a table
-- move already written takes effect with the configuration fetched again.
rule "core reset"
  !draining & resets_left = 1
==>
begin
  resets_left := 0;

  if broadcast = BroadcastRegistered | broadcast = BroadcastCleared then
    AgePage(broadcast_page, Changed, Stale);
    broadcast := BroadcastNone;
    undefine broadcast_page;
  end;

  if move_pending then
    move_pending := false;
    AgeAll(Fresh, Stale);
    AgeAll(Changed, Stale);
  end;

  for t : Tag do
    undefine core[t];
    core[t].busy := false;
    ClearOp(t);
  end;

  ClearPrefetch();
  ClearAnswer(response);
  for s : Slot do
    ClearAnswer(completion[s]);
    ClearSlot(s);
  end;
  ClearLine();
  ClearFill();

  if FAULT = 9 then
    request_credit := 0;
    ReturnLineCredit();
  else
    for s : Slot do
      ClearRead(s);
    end;
    l2_sending := false;
    undefine l2_sending_id;
    request_credit := 1;
    l2_line_credit := 1;
  end;

  mode := Starting;
  after_move := false;
end;

rule "start-up clear"
  mode = Starting
==>
begin
  if !(FAULT = 3 & !after_move) & !(FAULT = 4 & after_move) then
    for w : Way do
      ClearWay(w);
    end;
  end;
  ClearPrefetch();
  mode := Running;
  after_move := false;
end;

-- ------------------------------------------------------------------------------
-- Properties
-- ------------------------------------------------------------------------------

invariant "no stale group cached while running"
  mode = Running ->
    forall w : Way do
      ways[w].valid -> ways[w].age != Stale
    end;

invariant "no stale prefetch entry while running"
  (mode = Running & prefetch.valid) -> prefetch.age != Stale;

invariant "one answer per request"
  forall t : Tag do
    Holders(t) <= 1 & (Holders(t) = 1 -> core[t].busy)
  end;

function Quiet() : boolean;
begin
  return broadcast = BroadcastNone & !move_pending & mode = Running
         & Drained() & forall t : Tag do !core[t].busy end;
end;

-- Completion is checked as a deadlock: once the core, the software and the
-- predictor stop starting work, every state must reach Quiet, and a state with
-- no rule left to fire is reported. No step of the block can repeat without
-- progress, so no livelock is left for this check to miss.
rule "drain starts"
  !draining
==>
begin
  draining := true;
end;

rule "drain ends"
  draining & Quiet()
==>
begin
  draining := false;
end;
