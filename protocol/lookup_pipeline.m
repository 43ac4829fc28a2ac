-- ==============================================================================
-- lookup_pipeline.m : lookup pipeline, fills and invalidation by cycle
-- ==============================================================================

-- ------------------------------------------------------------------------------
-- Size and scope
-- ------------------------------------------------------------------------------
-- One rule firing is one core_clk cycle, with the inputs of that cycle chosen
-- by the ruleset: an offered request, core_rsp_ready, and at most one event
-- from outside the pipeline (a broadcast together with the table change in
-- front of it, the end of a probe read, or a prefetch write).
--
-- Stages 3 to 7 are registers of the model. Stages 0 to 2 only delay a request
-- and are folded into the accept step, so an accepted request is in stage 3 in
-- the next cycle, and segment valid is read and written there. Stage 8 is the
-- head of the response buffer.
--
-- One set of two ways is modelled, holding three groups: page A owns primary
-- group 0 and secondary group 1 (its entry is in one of them, in entries 4 to
-- 7), page B owns group 2 (its entry is in entries 0 to 3). Only page A changes
-- in the table. Each way keeps the version number of the fill that wrote its
-- tag and first doublewords, and each half (k = 0, 1) of its second doublewords
-- keeps the version of the fill that wrote it, so a lookup that pairs a tag
-- with second doublewords of another fill is seen at stage 6.
--
-- Cut down from the design, for run time:
--   response buffer depth    RESPONSE_DEPTH entries instead of 8, so the model
--                            checks flow control but not the throughput
--   fill bubble              after FILL_WAIT cycles instead of 16
--   completion bubble        after COMPLETION_WAIT cycles instead of 32
--   probe slots              two, each read and its L2 beats one event; a slot
--                            delivers one line and one completion
--   prefetch                 a prefetch write of page A is one event, taken
--                            only while no broadcast is in progress
--   replacement              way 0 is the victim when both ways hold other
--                            groups, instead of the set's LRU way
--   request skid buffer      left out, the accept step takes a request or not
--   requests                 two tags; translate A, translate B, and a segment
--                            op that sets or clears the one segment valid bit
--   drain                    every request must be answered once the core
--                            stops offering work and holds core_rsp_ready
--                            high; starvation under traffic is bounded by
--                            WAIT_LIMIT cycles on the fill and completion
--                            waits
-- The lock bit, secondary reads after a primary miss, the reserved page size,
-- core reset and table moves are left to invalidation_messages.m and the
-- testbench.
--
-- A waiting completion holds one of the two tags, so at most one other answer
-- is queued and the skid entries are always empty when a completion could
-- enter. The rule that holds a completion behind full skid entries is only
-- reached with a third tag and a third place, a size that does not finish
-- within the run limit.
--
-- The design needs 8 response-buffer entries (the response register and 7
-- skid entries) for one hit per cycle. A request takes its place when it
-- leaves the request skid buffer for stage 1 and frees it in the cycle after
-- the core takes its response, because the free count is a register. A hit
-- handshaken in cycle 0 leaves for stage 1 in cycle 1 and is taken in cycle 8
-- at the earliest, so eight requests hold places at any time.
--
-- FAULT selects one deliberate design fault (0 is the design):
--   1  a fill writes the new tag and first doublewords before step 3
--   2  a fill writes the second doublewords before step 2
--   3  inv_ack rises without the response buffer being marked
--   4  the set clear marks stages 6 to 8 but not stage 5
--   5  a request is accepted on the response buffer's free count alone,
--      without the ops still in the pipeline (seen only with RESPONSE_DEPTH
--      below the two tags, so it is run with RESPONSE_DEPTH 1)
--   6  a completion stays in its register after it enters the response buffer
--   7  a cancelled fill never gives fill_done, so its line buffer stays full
--   8  a waiting completion never asks for a bubble
--   9  step 3 does not keep its 2-cycle distance from step 2

const
  FAULT           : 0;
  RESPONSE_DEPTH  : 2;
  FILL_WAIT       : 1;
  COMPLETION_WAIT : 2;
  WAIT_LIMIT      : 8;

type
  Tag      : 0..1;
  Slot     : 0..1;
  Page     : enum { PageA, PageB };
  Group    : 0..2;
  Way      : 0..1;
  Half     : 0..1;
  Version  : 0..1;
  Depth    : 0..RESPONSE_DEPTH;
  Position : 0..RESPONSE_DEPTH - 1;
  Wait     : 0..WAIT_LIMIT;
  Stage    : 3..7;
  Count    : 0..8;

  Age    : enum { Fresh, Changed, Stale };
  Status : enum { Found, NotFound, Retry, SegmentMiss, Done };
  Kind   : enum { Empty, Translate, SegmentSet, SegmentClear,
                  FillBubble, CompletionBubble, InvalidationBubble };
  Result : enum { Pending, PrefetchHit, Hit, NoMatch, Miss, Answer };

  StageEntry : record
    kind    : Kind;
    tag     : Tag;
    page    : Page;
    result  : Result;
    status  : Status;
    group   : Group;
    way     : Way;
    version : Version;
    age     : Age;
  end;

  Response : record
    tag    : Tag;
    kind   : Kind;
    page   : Page;
    status : Status;
    age    : Age;
  end;

  WayEntry : record
    valid   : boolean;
    group   : Group;
    holds   : boolean;
    age     : Age;
    version : Version;
  end;

  SecondHalf : record
    version : Version;
    page    : Page;
    age     : Age;
  end;

  Request : record
    busy : boolean;
    kind : Kind;
    page : Page;
  end;

  SlotState : enum { SlotFree, SlotReading, SlotDone };
  ProbeSlot : record
    state : SlotState;
    tag   : Tag;
    page  : Page;
    group : Group;
    age   : Age;
    drop  : boolean;
  end;

  Completion : record
    valid  : boolean;
    status : Status;
    age    : Age;
  end;

  LineBuffer : record
    valid : boolean;
    group : Group;
    holds : boolean;
    age   : Age;
    skip  : boolean;
  end;

  FillStep : enum { FillIdle, FillRead, FillInvalid, FillSecond0, FillSecond1,
                    FillWrite, FillDone };
  FillUnit : record
    step      : FillStep;
    way       : Way;
    version   : Version;
    distance  : 0..2;
    cancelled : boolean;
  end;

  InvalidationState : enum { InvIdle, InvRegistered, InvBubble, InvCleared };

  RequestInput : enum { NoRequest, OfferA, OfferB, OfferSegment };
  EventInput   : enum { NoEvent, Broadcast, SlotEnd, PrefetchWrite };

var
  core             : array [Tag] of Request;
  entry_place      : Group;

  segment_valid    : boolean;
  stage            : array [Stage] of StageEntry;
  ways             : array [Way] of WayEntry;
  second           : array [Way] of array [Half] of SecondHalf;

  prefetch_valid   : boolean;
  prefetch_age     : Age;

  response         : array [Position] of Response;
  response_count   : Depth;

  slot             : array [Slot] of ProbeSlot;
  completion       : array [Slot] of Completion;
  completion_wait  : Wait;

  line             : LineBuffer;
  fill             : FillUnit;
  fill_wait        : Wait;
  fill_bubble      : boolean;
  completion_bubble: boolean;

  invalidation     : InvalidationState;
  draining         : boolean;

-- ------------------------------------------------------------------------------
-- Functions
-- ------------------------------------------------------------------------------

function Step(a : Age; older : Age; newer : Age) : Age;
begin
  if a = older then
    return newer;
  end;
  return a;
end;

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
  if g = 2 then
    return PageB;
  end;
  return PageA;
end;

function HalfOf(p : Page) : Half;
begin
  if p = PageA then
    return 1;
  end;
  return 0;
end;

function Holds(g : Group) : boolean;
begin
  return g = 2 | g = entry_place;
end;

-- Age every copy of page A
procedure AgePageA(older : Age; newer : Age);
begin
  for w : Way do
    if ways[w].valid & PageOf(ways[w].group) = PageA then
      ways[w].age := Step(ways[w].age, older, newer);
    end;
    for k : Half do
      if second[w][k].page = PageA then
        second[w][k].age := Step(second[w][k].age, older, newer);
      end;
    end;
  end;

  if prefetch_valid then
    prefetch_age := Step(prefetch_age, older, newer);
  end;

  for s : Stage do
    if stage[s].kind = Translate & stage[s].page = PageA & !isundefined(stage[s].age) then
      stage[s].age := Step(stage[s].age, older, newer);
    end;
  end;

  for i : Position do
    if i < response_count & response[i].kind = Translate & response[i].page = PageA then
      response[i].age := Step(response[i].age, older, newer);
    end;
  end;

  for s : Slot do
    if slot[s].state != SlotFree & slot[s].page = PageA then
      slot[s].age := Step(slot[s].age, older, newer);
    end;
    if completion[s].valid & slot[s].page = PageA then
      completion[s].age := Step(completion[s].age, older, newer);
    end;
  end;

  if line.valid & PageOf(line.group) = PageA then
    line.age := Step(line.age, older, newer);
  end;
end;

procedure ClearStage(var entry : StageEntry);
begin
  undefine entry;
  entry.kind := Empty;
end;

procedure ClearSlot(s : Slot);
begin
  undefine slot[s];
  slot[s].state := SlotFree;
  undefine completion[s];
  completion[s].valid := false;
end;

procedure ClearLine();
begin
  undefine line;
  line.valid := false;
end;

procedure ClearFill();
begin
  undefine fill;
  fill.step := FillIdle;
end;

-- Ops past the accept step that hold a place in the response buffer
function Reserved() : Count;
var
  count : Count;
begin
  count := 0;
  for s : Stage do
    if stage[s].kind = Translate | stage[s].kind = SegmentSet
       | stage[s].kind = SegmentClear | stage[s].kind = CompletionBubble then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Place in the response buffer, from the registered count
function Credit() : boolean;
begin
  if FAULT = 5 then
    return response_count < RESPONSE_DEPTH;
  end;
  return response_count + Reserved() < RESPONSE_DEPTH;
end;

-- A request offered in this cycle is accepted
function AcceptFree() : boolean;
begin
  return invalidation != InvRegistered & !fill_bubble & !completion_bubble & Credit();
end;

function EventApplies(event : EventInput; event_slot : Slot) : boolean;
begin
  switch event
    case NoEvent:        return event_slot = 0;
    case Broadcast:      return event_slot = 0 & !draining & invalidation = InvIdle;
    case SlotEnd:        return slot[event_slot].state = SlotReading & !line.valid;
    case PrefetchWrite:  return event_slot = 0 & !draining & !prefetch_valid
                                & invalidation = InvIdle;
  end;
  return false;
end;

function Waiting() : boolean;
begin
  for s : Slot do
    if completion[s].valid then
      return true;
    end;
  end;
  return false;
end;

-- Stage 4 reads no macro
function Stage4Free() : boolean;
begin
  return stage[4].kind != Translate | stage[4].result != Pending;
end;

-- Stage 6 reads no second doubleword
function Stage6Free() : boolean;
begin
  return stage[6].kind != Translate | stage[6].result != Hit;
end;

-- Order of the fill steps
function Following(step : FillStep) : FillStep;
begin
  if FAULT = 1 then
    switch step
      case FillRead:    return FillInvalid;
      case FillInvalid: return FillWrite;
      case FillWrite:   return FillSecond0;
      case FillSecond0: return FillSecond1;
      else              return FillDone;
    end;
  end;
  if FAULT = 2 then
    switch step
      case FillRead:    return FillSecond0;
      case FillSecond0: return FillSecond1;
      case FillSecond1: return FillInvalid;
      case FillInvalid: return FillWrite;
      else              return FillDone;
    end;
  end;
  switch step
    case FillRead:    return FillInvalid;
    case FillInvalid: return FillSecond0;
    case FillSecond0: return FillSecond1;
    case FillSecond1: return FillWrite;
    else              return FillDone;
  end;
end;

-- Forget the versions of a way that nobody can read any more
procedure Normalize();
var
  used : boolean;
begin
  for w : Way do
    used := ways[w].valid;
    if fill.step != FillIdle & !isundefined(fill.way) then
      used := used | fill.way = w;
    end;
    for s : Stage do
      if s = 5 | s = 6 then
        if stage[s].kind = Translate & stage[s].result = Hit then
          used := used | stage[s].way = w;
        end;
      end;
    end;
    if !used then
      ways[w].version := 0;
      for k : Half do
        second[w][k].version := 0;
        second[w][k].page := PageB;
        second[w][k].age := Fresh;
      end;
    end;
  end;
end;

function Quiet() : boolean;
begin
  for s : Stage do
    if stage[s].kind != Empty then
      return false;
    end;
  end;
  for s : Slot do
    if slot[s].state != SlotFree then
      return false;
    end;
  end;
  for t : Tag do
    if core[t].busy then
      return false;
    end;
  end;
  return response_count = 0 & !line.valid & fill.step = FillIdle
         & invalidation = InvIdle
         & !fill_bubble & !completion_bubble;
end;

-- ------------------------------------------------------------------------------
-- Start state
-- ------------------------------------------------------------------------------

startstate
begin
  for t : Tag do
    undefine core[t];
    core[t].busy := false;
  end;
  entry_place := 0;

  segment_valid := true;
  for s : Stage do
    ClearStage(stage[s]);
  end;

  for w : Way do
    undefine ways[w];
    ways[w].valid := false;
    ways[w].version := 0;
    for k : Half do
      second[w][k].version := 0;
      second[w][k].page := PageB;
      second[w][k].age := Fresh;
    end;
  end;

  prefetch_valid := false;
  undefine prefetch_age;

  undefine response;
  response_count := 0;

  for s : Slot do
    ClearSlot(s);
  end;
  completion_wait := 0;

  ClearLine();
  ClearFill();
  fill_wait := 0;
  fill_bubble := false;
  completion_bubble := false;

  invalidation := InvIdle;
  draining := false;
end;

-- ------------------------------------------------------------------------------
-- One core_clk cycle
-- ------------------------------------------------------------------------------

ruleset offer : RequestInput; offer_tag : Tag; ready : boolean;
        event : EventInput; event_slot : Slot do
  rule "cycle"
    (offer = NoRequest & offer_tag = 0
     | offer != NoRequest & !draining & !core[offer_tag].busy & AcceptFree())
    & (ready | response_count > 0 & !draining)
    & EventApplies(event, event_slot)
  ==>
  var
    next       : array [Stage] of StageEntry;
    leaving    : StageEntry;
    entering   : StageEntry;
    taken      : boolean;
    clearing      : boolean;
    stage4_use : boolean;
    stage6_use : boolean;
    credit     : boolean;
    skid_empty : boolean;
    moved      : boolean;
    performed  : boolean;
    started    : boolean;
    acknowledge : boolean;
    candidate  : array [Group] of boolean;
    cached     : array [Group] of boolean;
    where      : array [Group] of Way;
    chosen     : Slot;
    found      : boolean;
    head       : Response;
  begin
    for s : Stage do
      ClearStage(next[s]);
    end;
    ClearStage(entering);
    clearing := stage[4].kind = InvalidationBubble;
    stage4_use := false;
    stage6_use := false;
    moved := false;
    acknowledge := false;

    credit := Credit();

    -- The skid entries are the places behind the head. Their state is taken
    -- from the count registered before this cycle's take, as in the RTL.
    skid_empty := response_count <= 1;

    -- Core takes the head of the response buffer
    taken := false;
    if ready & response_count > 0 then
      head := response[0];
      assert core[head.tag].busy "response for a tag not outstanding";
      assert core[head.tag].kind = head.kind "response for another request";
      if head.kind = Translate then
        assert core[head.tag].page = head.page "response for another page";
        if head.status = Found | head.status = NotFound then
          assert head.age != Stale "stale translation passed inv_ack";
        end;
      end;
      core[head.tag].busy := false;
      undefine core[head.tag].kind;
      undefine core[head.tag].page;
      for i : Position do
        if i + 1 < response_count then
          response[i] := response[i + 1];
        end;
      end;
      response_count := response_count - 1;
      undefine response[response_count];
      taken := true;
    end;

    -- Stage 7 into the response buffer
    -- A completion enters a miss's place only behind empty skid entries, so
    -- that it never queues ahead of hits, and its own bubble's place always;
    -- otherwise the place is returned.
    leaving := stage[7];
    if leaving.kind = Translate & leaving.result = Miss
       | leaving.kind = CompletionBubble then
      found := false;
      for s : Slot do
        if !found & (skid_empty | leaving.kind = CompletionBubble) & completion[s].valid then
          found := true;
          chosen := s;
        end;
      end;
      if found then
        moved := true;
        assert response_count < RESPONSE_DEPTH "response lost at a full response buffer";
        response[response_count].tag := slot[chosen].tag;
        response[response_count].kind := Translate;
        response[response_count].page := slot[chosen].page;
        response[response_count].status := completion[chosen].status;
        response[response_count].age := completion[chosen].age;
        response_count := response_count + 1;
        if FAULT != 6 then
          ClearSlot(chosen);
        end;
        completion_wait := 0;
      end;
    elsif leaving.kind = Translate | leaving.kind = SegmentSet | leaving.kind = SegmentClear then
      assert response_count < RESPONSE_DEPTH "response lost at a full response buffer";
      response[response_count].tag := leaving.tag;
      response[response_count].kind := leaving.kind;
      if leaving.kind = Translate then
        response[response_count].page := leaving.page;
        response[response_count].age := leaving.age;
      end;
      response[response_count].status := leaving.status;
      response_count := response_count + 1;
    end;

    -- Stage 6: second doubleword read
    next[7] := stage[6];
    if stage[6].kind = Translate & stage[6].result = Hit then
      assert second[stage[6].way][HalfOf(stage[6].page)].version = stage[6].version
        "tag and second doublewords of different fills";
      next[7].age := second[stage[6].way][HalfOf(stage[6].page)].age;
      next[7].result := Answer;
      next[7].status := Found;
      undefine next[7].way;
      undefine next[7].version;
    end;

    -- Stage 5: compare, select and probe allocation
    next[6] := stage[5];
    if stage[5].kind = Translate & stage[5].result = Miss then
      found := false;
      for s : Slot do
        if !found & slot[s].state = SlotFree then
          found := true;
          chosen := s;
        end;
      end;
      if !found then
        next[6].result := Answer;
        next[6].status := Retry;
        next[6].age := Fresh;
      elsif clearing & stage[5].page = PageA & FAULT != 4 then
        -- A miss marked in this cycle allocates no slot and answers retry
        next[6].result := Answer;
        next[6].status := Retry;
        next[6].age := Fresh;
      else
        slot[chosen].state := SlotReading;
        slot[chosen].tag := stage[5].tag;
        slot[chosen].page := stage[5].page;
        slot[chosen].group := stage[5].group;
        slot[chosen].age := Fresh;
        slot[chosen].drop := false;
        undefine next[6].group;
      end;
    end;

    -- Stage 4: group read
    next[5] := stage[4];
    if stage[4].kind = Translate & stage[4].result = Pending then
      stage4_use := true;
      for g : Group do
        cached[g] := false;
        undefine where[g];
      end;
      for w : Way do
        if ways[w].valid then
          cached[ways[w].group] := true;
          where[ways[w].group] := w;
        end;
      end;
      for g : Group do
        candidate[g] := PageOf(g) = stage[4].page;
      end;

      found := false;
      for g : Group do
        if !found & candidate[g] & cached[g] then
          if ways[where[g]].holds then
            found := true;
            next[5].result := Hit;
            next[5].way := where[g];
            next[5].version := ways[where[g]].version;
          end;
        end;
      end;

      if !found then
        if stage[4].page = PageA & cached[0] & cached[1] then
          next[5].result := NoMatch;
          next[5].status := NotFound;
          next[5].age := Worse(ways[where[0]].age, ways[where[1]].age);
        else
          next[5].result := Miss;
          if stage[4].page = PageB then
            next[5].group := 2;
          elsif cached[0] then
            next[5].group := 1;
          else
            next[5].group := 0;
          end;
        end;
      end;
    end;
    if next[5].kind = Translate & next[5].result = NoMatch then
      next[5].result := Answer;
    end;

    -- Stage 3: prefetch compare
    next[4] := stage[3];
    if stage[3].kind = Translate & stage[3].result = Pending then
      if stage[3].page = PageA & prefetch_valid then
        next[4].result := PrefetchHit;
        next[4].status := Found;
        next[4].age := prefetch_age;
      end;
    end;
    if next[4].kind = Translate & next[4].result = PrefetchHit then
      next[4].result := Answer;
    end;

    -- Accept: bubbles first, then a request with a reserved response place
    if invalidation = InvRegistered then
      entering.kind := InvalidationBubble;
      invalidation := InvBubble;
    elsif fill_bubble then
      entering.kind := FillBubble;
      fill_bubble := false;
    elsif completion_bubble & credit then
      entering.kind := CompletionBubble;
      completion_bubble := false;
      moved := true;
    elsif offer != NoRequest & credit then
      core[offer_tag].busy := true;
      entering.tag := offer_tag;
      if offer = OfferA | offer = OfferB then
        entering.kind := Translate;
        core[offer_tag].kind := Translate;
        if offer = OfferA then
          entering.page := PageA;
        else
          entering.page := PageB;
        end;
        core[offer_tag].page := entering.page;
        if segment_valid then
          entering.result := Pending;
        else
          entering.result := Answer;
          entering.status := SegmentMiss;
          entering.age := Fresh;
        end;
      else
        if segment_valid then
          entering.kind := SegmentClear;
          segment_valid := false;
        else
          entering.kind := SegmentSet;
          segment_valid := true;
        end;
        core[offer_tag].kind := entering.kind;
        entering.result := Answer;
        entering.status := Done;
      end;
    end;
    next[3] := entering;

    -- Group-buffer fill
    performed := false;
    started := false;
    if fill.step = FillIdle & line.valid & !line.skip then
      started := true;
      fill.step := FillRead;
      fill.cancelled := false;
      fill_wait := 0;

    elsif fill.step = FillRead | fill.step = FillInvalid | fill.step = FillWrite then
      if !stage4_use & !clearing & Stage4Free() then
        performed := true;
        stage4_use := true;
        if fill.step = FillRead then
          found := false;
          for w : Way do
            if !found & ways[w].valid & ways[w].group = line.group then
              found := true;
              fill.way := w;
            end;
          end;
          for w : Way do
            if !found & !ways[w].valid then
              found := true;
              fill.way := w;
            end;
          end;
          if !found then
            fill.way := 0;
          end;
          fill.version := 1 - ways[fill.way].version;
        elsif fill.step = FillInvalid then
          undefine ways[fill.way].group;
          undefine ways[fill.way].holds;
          undefine ways[fill.way].age;
          ways[fill.way].valid := false;
          if Following(fill.step) = FillSecond0 then
            fill.distance := 0;
          end;
        else
          ways[fill.way].valid := true;
          ways[fill.way].group := line.group;
          ways[fill.way].holds := line.holds;
          ways[fill.way].age := line.age;
          ways[fill.way].version := fill.version;
        end;
      end;

    elsif fill.step = FillSecond0 | fill.step = FillSecond1 then
      if Stage6Free() & (fill.step = FillSecond1 | FAULT = 9 | isundefined(fill.distance)) then
        performed := true;
      elsif Stage6Free() & fill.distance = 2 then
        performed := true;
      end;
      if performed then
        if fill.step = FillSecond0 then
          second[fill.way][0].version := fill.version;
          second[fill.way][0].page := PageOf(line.group);
          second[fill.way][0].age := line.age;
        else
          second[fill.way][1].version := fill.version;
          second[fill.way][1].page := PageOf(line.group);
          second[fill.way][1].age := line.age;
        end;
      end;

    elsif fill.step = FillDone then
      -- fill_done
      ClearFill();
      ClearLine();
      fill_wait := 0;
    end;

    if performed then
      fill.step := Following(fill.step);
      fill_wait := 0;
    elsif !started & fill.step != FillIdle & fill.step != FillDone then
      assert fill_wait < WAIT_LIMIT "fill step starved";
      fill_wait := fill_wait + 1;
      if fill_wait = FILL_WAIT then
        fill_bubble := true;
      end;
    end;
    if fill.step = FillSecond0 & !isundefined(fill.distance) then
      if fill.distance < 2 then
        fill.distance := fill.distance + 1;
      end;
    end;

    -- Completion wait, not counting cycles without a response place
    if moved then
      completion_wait := 0;
    elsif Waiting() & credit then
      assert completion_wait < WAIT_LIMIT "completion starved";
      completion_wait := completion_wait + 1;
      if completion_wait = COMPLETION_WAIT & FAULT != 8 then
        completion_bubble := true;
      end;
    end;

    -- Set clearing at stage 4 and marks on everything that read before it
    if clearing then
      for w : Way do
        undefine ways[w].group;
        undefine ways[w].holds;
        undefine ways[w].age;
        ways[w].valid := false;
      end;

      for s : Stage do
        if s >= 6 & next[s].kind = Translate & next[s].page = PageA then
          if (s > 6 | FAULT != 4) & next[s].result != Miss then
            next[s].result := Answer;
            next[s].status := Retry;
            next[s].age := Fresh;
            undefine next[s].way;
            undefine next[s].version;
          end;
        end;
      end;

      if FAULT != 3 then
        for i : Position do
          if i < response_count & response[i].kind = Translate & response[i].page = PageA then
            response[i].status := Retry;
          end;
        end;
      end;

      for s : Slot do
        if slot[s].state = SlotReading & slot[s].page = PageA then
          slot[s].drop := true;
        end;
        if completion[s].valid & slot[s].page = PageA then
          completion[s].status := Retry;
        end;
      end;

      if line.valid & PageOf(line.group) = PageA then
        line.skip := true;
        if fill.step = FillIdle then
          ClearLine();
        end;
      end;

      if fill.step != FillIdle & fill.step != FillDone & PageOf(line.group) = PageA then
        fill.cancelled := true;
        if FAULT = 7 then
          ClearFill();
        else
          fill.step := FillDone;
        end;
      end;

      invalidation := InvCleared;
    elsif invalidation = InvCleared then
      acknowledge := true;
      invalidation := InvIdle;
    end;

    -- Pipeline advance
    for s : Stage do
      stage[s] := next[s];
    end;
    if fill.step != FillSecond0 then
      undefine fill.distance;
    end;
    Normalize();

    -- inv_ack
    if acknowledge then
      AgePageA(Changed, Stale);
    end;

    -- Events from outside the pipeline
    -- Broadcast with the table change in front of it, registered in the
    -- cycle after inv_valid with the prefetch entries removed
    if event = Broadcast then
      entry_place := 1 - entry_place;
      AgePageA(Fresh, Changed);
      if prefetch_valid then
        prefetch_valid := false;
        undefine prefetch_age;
      end;
      invalidation := InvRegistered;
    elsif event = SlotEnd then
      if slot[event_slot].drop then
        completion[event_slot].valid := true;
        completion[event_slot].status := Retry;
        completion[event_slot].age := Fresh;
      else
        line.valid := true;
        line.group := slot[event_slot].group;
        line.holds := Holds(line.group);
        line.age := slot[event_slot].age;
        line.skip := false;
        completion[event_slot].valid := true;
        completion[event_slot].status := Found;
        completion[event_slot].age := slot[event_slot].age;
      end;
      slot[event_slot].state := SlotDone;
    elsif event = PrefetchWrite then
      prefetch_valid := true;
      prefetch_age := Fresh;
    end;
  end;
end;

-- ------------------------------------------------------------------------------
-- Drain
-- ------------------------------------------------------------------------------

-- Once the core stops offering work and holds core_rsp_ready high, every state
-- must reach Quiet. A state that can only repeat itself is reported.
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

-- ------------------------------------------------------------------------------
-- Properties
-- ------------------------------------------------------------------------------

invariant "no group in two ways"
  !(ways[0].valid & ways[1].valid & ways[0].group = ways[1].group);

-- Bookkeeping of the design, left off for fault 5 so that its run shows
-- the lost response itself
invariant "response buffer within its reservation"
  FAULT = 5 | response_count + Reserved() <= RESPONSE_DEPTH;

invariant "no stale group cached"
  forall w : Way do
    ways[w].valid -> ways[w].age != Stale
  end;
