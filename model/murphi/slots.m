const
  POINTER_BITS: 2;
  SLOTS: 1 << POINTER_BITS;
  TAGS: SLOTS;             -- bunch counter wider than the open window
  RECORDS: 2;              -- the third record of a slot overflows
  SHORT_DELAY: 1;          -- CLOSE_DELAY takes one of these two values
  LONG_DELAY: SLOTS - 1;   -- largest CLOSE_DELAY, as 63 is with 64 slots
  SETTLE_EDGES: 3;         -- from close to release or queue
  SEQS: 2 * SLOTS;         -- so that open order survives the wrap
  NONE: SLOTS;

type
  SlotId: 0..SLOTS-1;
  SlotRef: 0..SLOTS;
  Tag: 0..TAGS-1;
  Seq: 0..SEQS-1;
  RecordId: 0..RECORDS-1;
  RecordCount: 0..RECORDS;
  Delay: SHORT_DELAY..LONG_DELAY;
  Age: 0..LONG_DELAY;
  Stage: 0..SETTLE_EDGES-1;
  SlotState: enum { Free, Open, Closed, Waiting, Sending };
  Phase: enum { Idle, Header, Reading, Trailer };

  Slot: record
    state: SlotState;
    tag: Tag;
    age: Age;                -- bunch periods since open
    count: RecordCount;
    overflow: boolean;
    landed: RecordCount;     -- records whose first write reached the SRAM
    seq: Seq;                -- open order, for the checks only
    fresh: boolean;          -- free and never opened since the core reset
  end;

  Write: record
    valid: boolean;
    slot: SlotId;
    index: RecordId;
    first: boolean;          -- creates the record rather than updating it
  end;

  Builder: record
    phase: Phase;
    slot: SlotId;
    count: RecordCount;
    index: RecordId;         -- record read in this cycle
  end;

  Read: record
    valid: boolean;
    slot: SlotId;
    index: RecordId;
  end;

  Hit: record
    bunch: Tag;
    join: boolean;
    index: RecordId;
  end;

  Design: record
    counter: Tag;
    phase: 0..1;
    synced: boolean;
    delay: Delay;
    open_ptr: SlotId;
    close_ptr: SlotId;
    slot: array [SlotId] of Slot;
    settle: array [Stage] of SlotRef;   -- closed at the last three edges, newest first
    stage1: Write;           -- record and address register
    stage2: Write;           -- SRAM write port
    builder: Builder;
    fetch: Read;             -- read register beside the SRAM
    next_open: Seq;
    next_close: Seq;
  end;

var
  d: Design;

-- HELPERS

function Recency(s: SlotId): Seq;
begin
  return (d.next_open + SEQS - d.slot[s].seq) % SEQS;
end;

function Matches(s: SlotId; bunch: Tag): boolean;
begin
  if d.slot[s].state != Open then
    return false;
  end;
  return d.slot[s].tag = bunch;
end;

-- Slot s of the model is slot (s + base) % SLOTS of the design, where base
-- is the design's close pointer. The lookup takes the highest matching slot
-- below the open pointer, and failing that the highest matching slot.
function Lookup(bunch: Tag; base: SlotId): SlotRef;
var
  pointer: SlotId;
  s: SlotId;
begin
  pointer := (d.open_ptr + base) % SLOTS;
  for number := SLOTS-1 to 0 by -1 do
    s := (number + SLOTS - base) % SLOTS;
    if Matches(s, bunch) & number < pointer then
      return s;
    end;
  end;
  for number := SLOTS-1 to 0 by -1 do
    s := (number + SLOTS - base) % SLOTS;
    if Matches(s, bunch) then
      return s;
    end;
  end;
  return NONE;
end;

function Holders(bunch: Tag): 0..SLOTS;
var
  holders: 0..SLOTS;
begin
  holders := 0;
  for s: SlotId do
    if Matches(s, bunch) then
      holders := holders + 1;
    end;
  end;
  return holders;
end;

function Target(bunch: Tag): SlotRef;
begin
  return Lookup(bunch, 0);
end;

function Due(s: SlotId; new_bunch: boolean): boolean;
begin
  if d.slot[s].state != Open then
    return false;
  end;
  if new_bunch then
    return d.slot[s].age + 1 >= d.delay;
  end;
  return d.slot[s].age >= d.delay;
end;

function Held(bunch: Tag): boolean;
begin
  return exists s: SlotId do
    d.slot[s].state = Open & d.slot[s].tag = bunch
  end;
end;

function Unheld(): Tag;
begin
  for bunch: Tag do
    if !Held(bunch) then
      return bunch;
    end;
  end;
  error "every tag is held by an open slot";
end;

-- Open, and the most recently opened slot of its tag
function Newest(s: SlotId): boolean;
begin
  if d.slot[s].state != Open then
    return false;
  end;
  for other: SlotId do
    if other != s & Matches(other, d.slot[s].tag) then
      if Recency(other) < Recency(s) then
        return false;
      end;
    end;
  end;
  return true;
end;

function HasFrame(s: SlotId): boolean;
begin
  return d.slot[s].count > 0 | d.slot[s].overflow;
end;

-- The frame queue takes the lowest waiting slot at or above the close
-- pointer, and failing that the lowest waiting slot.
function Scan(base: SlotId): SlotRef;
var
  pointer: SlotId;
  s: SlotId;
begin
  pointer := (d.close_ptr + base) % SLOTS;
  for number: SlotId do
    s := (number + SLOTS - base) % SLOTS;
    if d.slot[s].state = Waiting & number >= pointer then
      return s;
    end;
  end;
  for number: SlotId do
    s := (number + SLOTS - base) % SLOTS;
    if d.slot[s].state = Waiting then
      return s;
    end;
  end;
  return NONE;
end;

function Waiters(): 0..SLOTS;
var
  waiters: 0..SLOTS;
begin
  waiters := 0;
  for s: SlotId do
    if d.slot[s].state = Waiting then
      waiters := waiters + 1;
    end;
  end;
  return waiters;
end;

procedure FreeSlot(s: SlotId; fresh: boolean);
begin
  undefine d.slot[s];
  d.slot[s].state := Free;
  d.slot[s].fresh := fresh;
end;

procedure ClearWrite(var w: Write);
begin
  undefine w;
  w.valid := false;
end;

procedure ClearRead(var r: Read);
begin
  undefine r;
  r.valid := false;
end;

function Framing(): boolean;
begin
  return d.builder.phase = Header | d.builder.phase = Reading;
end;

-- Slot numbers are rotated after every edge so that the close pointer is
-- slot 0. Only the lookup and the frame queue compare slot numbers, and they
-- are tried at every position of the close pointer, so this merges only
-- states that the design handles alike.
procedure Normalize();
var
  first: Slot;
begin
  if d.close_ptr = 0 then
    return;
  end;

  -- At most one slot closes at an edge, so the rotation is by one slot.
  first := d.slot[0];
  for s := 0 to SLOTS-2 do
    d.slot[s] := d.slot[s+1];
  end;
  d.slot[SLOTS-1] := first;
  for s: SlotId do
    if d.slot[s].state != Free then
      d.slot[s].seq := (d.slot[s].seq + SEQS - 1) % SEQS;
    end;
  end;
  d.next_open := (d.next_open + SEQS - 1) % SEQS;
  d.next_close := 0;

  d.open_ptr := (d.open_ptr + SLOTS - 1) % SLOTS;
  d.close_ptr := 0;
  for k: Stage do
    if d.settle[k] != NONE then
      d.settle[k] := (d.settle[k] + SLOTS - 1) % SLOTS;
    end;
  end;
  if d.stage1.valid then
    d.stage1.slot := (d.stage1.slot + SLOTS - 1) % SLOTS;
  end;
  if d.stage2.valid then
    d.stage2.slot := (d.stage2.slot + SLOTS - 1) % SLOTS;
  end;
  if Framing() then
    d.builder.slot := (d.builder.slot + SLOTS - 1) % SLOTS;
  end;
  if d.fetch.valid then
    d.fetch.slot := (d.fetch.slot + SLOTS - 1) % SLOTS;
  end;
end;

-- MESSAGE HANDLERS

procedure OpenSlot(bunch: Tag);
var
  s: SlotId;
begin
  s := d.open_ptr;
  if d.slot[s].state != Free then
    error "open of a slot that is not free";
  end;
  d.slot[s].state := Open;
  undefine d.slot[s].fresh;
  d.slot[s].tag := bunch;
  d.slot[s].age := 0;
  d.slot[s].count := 0;
  d.slot[s].overflow := false;
  d.slot[s].landed := 0;
  d.slot[s].seq := d.next_open;
  d.next_open := (d.next_open + 1) % SEQS;
  d.open_ptr := (s + 1) % SLOTS;
end;

procedure LoseBunch(fresh_free: boolean);
begin
  assert !fresh_free "bunch lost while a slot never used was free";
end;

procedure CloseSlot(s: SlotId; new_bunch: boolean);
begin
  if d.slot[s].state != Open then
    error "close of a slot that is not open";
  end;
  assert Due(s, new_bunch) "slot closed before its age reached CLOSE_DELAY";
  assert d.slot[s].seq = d.next_close "slots closed out of open order";
  d.next_close := (d.next_close + 1) % SEQS;
  d.slot[s].state := Closed;
  undefine d.slot[s].tag;
  undefine d.slot[s].age;
  d.settle[0] := s;
  d.close_ptr := (s + 1) % SLOTS;
end;

procedure CheckOwner(bunch: Tag; t: SlotRef);
begin
  if t = NONE then
    for s: SlotId do
      if d.slot[s].state = Open then
        assert d.slot[s].tag != bunch "hit dropped while a slot with its tag is open";
      end;
    end;
  else
    assert d.slot[t].state = Open "hit taken by a slot that is not open";
    assert d.slot[t].tag = bunch "hit taken by a slot with another tag";
    for s: SlotId do
      if s != t & d.slot[s].state = Open then
        if d.slot[s].tag = bunch then
          assert Recency(s) > Recency(t) "hit taken by an older slot with its tag";
        end;
      end;
    end;
  end;
end;

procedure TakeHit(t: SlotId; hit: Hit; count: RecordCount);
begin
  if hit.join then
    d.stage1.valid := true;
    d.stage1.slot := t;
    d.stage1.index := hit.index;
    d.stage1.first := false;
  elsif count < RECORDS then
    d.stage1.valid := true;
    d.stage1.slot := t;
    d.stage1.index := count;
    d.stage1.first := true;
    d.slot[t].count := count + 1;
  else
    d.slot[t].overflow := true;
  end;
end;

procedure LandWrite(w: Write);
begin
  switch d.slot[w.slot].state
  case Open, Closed:
    assert w.index < d.slot[w.slot].count "record write beyond the record count";
    if w.first then
      assert w.index = d.slot[w.slot].landed "records landed out of index order";
      d.slot[w.slot].landed := d.slot[w.slot].landed + 1;
    else
      assert w.index < d.slot[w.slot].landed "update landed before its record";
    end;
  case Waiting, Sending:
    error "record write to a slot whose count was taken";
  case Free:
    error "record write to a free slot";
  end;
end;

procedure ReadRecord(s: SlotId; index: RecordId);
begin
  if d.slot[s].state != Sending then
    error "record read from a slot that is not being sent";
  end;
  assert index < d.slot[s].landed "record read before it was written";
  d.fetch.valid := true;
  d.fetch.slot := s;
  d.fetch.index := index;
end;

procedure SettleSlot(s: SlotId);
begin
  if d.slot[s].state != Closed then
    error "settle of a slot that is not closed";
  end;
  assert d.slot[s].count = d.slot[s].landed "record count taken before its records landed";
  if HasFrame(s) then
    d.slot[s].state := Waiting;
  else
    FreeSlot(s, false);
  end;
end;

procedure CheckOldest(s: SlotId);
begin
  for other: SlotId do
    if other != s & d.slot[other].state = Waiting then
      assert Recency(other) < Recency(s) "slots taken out of close order";
    end;
  end;
end;

-- The header goes out in the cycle after the take, and the records are read
-- one a cycle from the cycle after the header.
procedure TakeSlot(s: SlotId);
begin
  if d.slot[s].state != Waiting then
    error "frame builder took a slot that is not waiting";
  end;
  CheckOldest(s);
  d.slot[s].state := Sending;
  undefine d.slot[s].overflow;
  d.builder.phase := Header;
  d.builder.slot := s;
  d.builder.count := d.slot[s].count;
end;

-- The slot is freed at the edge that takes its last record into the read
-- register, and the trailer follows in the next cycle.
procedure FreeSent(s: SlotId);
begin
  if d.slot[s].state != Sending then
    error "free of a slot that is not being sent";
  end;
  assert d.builder.count = d.slot[s].landed "frame record count differs from records written";
  FreeSlot(s, false);
  undefine d.builder;
  d.builder.phase := Trailer;
end;

-- ONE CLOCK EDGE

-- Every decision of the edge is taken from the state before it, and the
-- handlers then run in an order in which none of them sees another's result.
procedure Edge(hit: Hit; reset: boolean; write: boolean);
var
  land: Write;
  latch: Read;
  target: SlotRef;
  choice: SlotRef;
  count: RecordCount;
  settled: SlotRef;
  offer: SlotRef;
  taking: boolean;
  closing: boolean;
  opening: boolean;
  fresh_free: boolean;
  new_bunch: boolean;
begin
  new_bunch := reset | d.phase = 1;

  -- decisions
  land := d.stage2;
  latch := d.fetch;
  target := NONE;
  if d.synced then
    target := Target(hit.bunch);
    CheckOwner(hit.bunch, target);

    -- With one candidate or none every pointer position gives the same slot.
    if Holders(hit.bunch) > 1 then
      for base := 1 to SLOTS-1 do
        choice := Lookup(hit.bunch, base);
        if choice != target then
          CheckOwner(hit.bunch, choice);
        end;
      end;
    end;
    if target != NONE then
      count := d.slot[target].count;
    end;
  end;
  settled := d.settle[SETTLE_EDGES-1];
  offer := NONE;
  if d.builder.phase = Idle | d.builder.phase = Trailer then
    offer := Scan(0);
    if offer != NONE then
      CheckOldest(offer);
      if Waiters() > 1 then
        for base := 1 to SLOTS-1 do
          choice := Scan(base);
          if choice = NONE then
            error "waiting slot not offered to the frame builder";
          elsif choice != offer then
            CheckOldest(choice);
          end;
        end;
      end;
    end;
    if offer = NONE & settled != NONE then
      if HasFrame(settled) then
        offer := settled;
      end;
    end;
  end;
  taking := offer != NONE;
  closing := Due(d.close_ptr, new_bunch);
  opening := new_bunch & d.slot[d.open_ptr].state = Free;
  fresh_free := exists other: SlotId do
    d.slot[other].state = Free & d.slot[other].fresh
  end;
  if latch.valid then
    cover opening & latch.slot = d.open_ptr "freed slot reopens as its last read reaches the SRAM";
  end;

  -- event buffer ports
  -- The SRAM latches a read one edge after the read register takes it, so
  -- the read register's content before the edge meets the write landing now.
  if land.valid then
    LandWrite(land);
    if latch.valid then
      assert land.slot != latch.slot | land.index != latch.index "one record written and read at the SRAM in one edge";
      assert land.slot != latch.slot "record write and frame read of one slot at the SRAM in one edge";
    end;
  end;
  d.stage2 := d.stage1;
  ClearWrite(d.stage1);
  ClearRead(d.fetch);

  -- cluster compare
  if target != NONE then
    TakeHit(target, hit, count);
  end;

  -- frame builder
  switch d.builder.phase
  case Header:
    assert d.builder.count > 0 "frame of a slot without records";
    d.builder.phase := Reading;
    d.builder.index := 0;
  case Reading:
    ReadRecord(d.builder.slot, d.builder.index);
    if d.builder.index + 1 = d.builder.count then
      FreeSent(d.builder.slot);
    else
      d.builder.index := d.builder.index + 1;
    end;
  else
    undefine d.builder;
    d.builder.phase := Idle;
  end;

  -- release and frame queue
  if settled != NONE then
    SettleSlot(settled);
  end;
  for k := SETTLE_EDGES-1 to 1 by -1 do
    d.settle[k] := d.settle[k-1];
  end;
  d.settle[0] := NONE;
  if taking then
    TakeSlot(offer);
  end;

  -- close
  if closing then
    CloseSlot(d.close_ptr, new_bunch);
  end;

  -- bunch counter and open
  if reset then
    d.counter := 0;
    d.synced := true;
  elsif new_bunch then
    d.counter := (d.counter + 1) % TAGS;
  end;
  if new_bunch then
    d.phase := 0;
    for other: SlotId do
      if d.slot[other].state = Open & d.slot[other].age < LONG_DELAY then
        d.slot[other].age := d.slot[other].age + 1;
      end;
    end;
    if opening then
      OpenSlot(d.counter);
    else
      LoseBunch(fresh_free);
    end;
  else
    d.phase := 1;
  end;

  -- register write
  if write then
    d.delay := d.delay = SHORT_DELAY ? LONG_DELAY : SHORT_DELAY;
  end;

  Normalize();
end;

-- START STATE

ruleset long: boolean do
  startstate "after core reset"
    undefine d;
    d.counter := 0;
    d.phase := 0;
    d.synced := false;
    d.delay := long ? LONG_DELAY : SHORT_DELAY;
    d.open_ptr := 0;
    d.close_ptr := 0;
    for s: SlotId do
      FreeSlot(s, true);
    end;
    for k: Stage do
      d.settle[k] := NONE;
    end;
    ClearWrite(d.stage1);
    ClearWrite(d.stage2);
    ClearRead(d.fetch);
    d.builder.phase := Idle;
    d.next_open := 0;
    d.next_close := 0;
  end;
end;

-- INPUTS OF ONE CYCLE

-- A write of CLOSE_DELAY gives it the other value.
ruleset reset: boolean; write: boolean do
  -- A hit whose tag no open slot holds is dropped as late whatever its tag, so
  -- one such tag stands for all of them. It leaves the state as an edge
  -- without a hit does, so it stands for that too.
  rule "no hit or a late hit"
  var
    hit: Hit;
  begin
    hit.bunch := Unheld();
    hit.join := false;
    undefine hit.index;
    Edge(hit, reset, write);
  end;

  -- A hit of a held tag is named by the most recent slot of that tag.
  ruleset s: SlotId do
    rule "hit opens a record"
      d.synced & d.slot[s].state = Open & Newest(s)
    ==>
    var
      hit: Hit;
    begin
      hit.bunch := d.slot[s].tag;
      hit.join := false;
      undefine hit.index;
      Edge(hit, reset, write);
    end;

    rule "hit joins the newest record"
      d.synced & d.slot[s].state = Open & d.slot[s].count > 0 & Newest(s)
    ==>
    var
      hit: Hit;
    begin
      hit.bunch := d.slot[s].tag;
      hit.join := true;
      hit.index := d.slot[s].count - 1;
      Edge(hit, reset, write);
    end;
  end;
end;

-- CHECKS

function SettledEmpty(s: SlotId): boolean;
begin
  switch d.slot[s].state
  case Waiting:
    return !HasFrame(s);
  case Sending:
    return d.slot[s].count = 0;
  else
    return false;
  end;
end;

function ClosedInPipeline(): boolean;
var
  stages: 0..SETTLE_EDGES;
  closed: 0..SLOTS;
begin
  stages := 0;
  for k: Stage do
    if d.settle[k] != NONE then
      if d.slot[d.settle[k]].state != Closed then
        return false;
      end;
      stages := stages + 1;
    end;
  end;
  closed := 0;
  for s: SlotId do
    if d.slot[s].state = Closed then
      closed := closed + 1;
    end;
  end;
  return stages = closed;
end;

function OverflowFull(s: SlotId): boolean;
begin
  switch d.slot[s].state
  case Open, Closed, Waiting:
    return !d.slot[s].overflow | d.slot[s].count = RECORDS;
  else
    return true;
  end;
end;

function BuilderHoldsItsSlot(): boolean;
var
  sending: 0..SLOTS;
begin
  sending := 0;
  for s: SlotId do
    if d.slot[s].state = Sending then
      sending := sending + 1;
    end;
  end;
  if Framing() then
    return sending = 1 & d.slot[d.builder.slot].state = Sending;
  end;
  return sending = 0;
end;

function WaitingInCloseOrder(): boolean;
var
  base: SlotId;
  s: SlotId;
  last: Seq;
  seen: boolean;
begin
  base := d.close_ptr;
  seen := false;
  for k: 0..SLOTS-1 do
    s := (base + k) % SLOTS;
    if d.slot[s].state = Waiting then
      if seen then
        if Recency(s) > last then
          return false;
        end;
      end;
      last := Recency(s);
      seen := true;
    end;
  end;
  return true;
end;

invariant "overflow only in a full slot"
  forall s: SlotId do
    OverflowFull(s)
  end;

invariant "close pipeline holds exactly the closed slots"
  ClosedInPipeline();

invariant "empty slot is free three edges after its close"
  forall s: SlotId do !SettledEmpty(s) end;

-- Every unit serves its oldest slot, and each of its steps is bounded, so no
-- slot can wait for ever.
invariant "oldest open slot is the next to close"
  (exists s: SlotId do d.slot[s].state = Open end) -> d.slot[d.close_ptr].state = Open;

invariant "oldest waiting slot is the next for the frame builder"
  WaitingInCloseOrder();

invariant "frame builder holds exactly the slot being sent"
  BuilderHoldsItsSlot();

-- REACHED CASES

cover "two open slots share a tag"
  exists s: SlotId do exists t: SlotId do
    s != t & d.slot[s].state = Open & d.slot[t].state = Open & d.slot[s].tag = d.slot[t].tag
  end end;

cover "bunch lost with every slot busy"
  forall s: SlotId do d.slot[s].state != Free end & d.phase = 1;

cover "record overflow"
  exists s: SlotId do d.slot[s].state = Closed & d.slot[s].overflow end;

cover "write in flight to a closed slot"
  d.stage2.valid & d.settle[1] = d.stage2.slot;

cover "next frame waits for the trailer of the one before"
  d.builder.phase = Trailer & exists s: SlotId do d.slot[s].state = Waiting end;

cover "empty slot released behind a backlog"
  d.settle[SETTLE_EDGES-1] != NONE & Framing()
  & exists s: SlotId do d.slot[s].state = Waiting end
  & !HasFrame(d.settle[SETTLE_EDGES-1]);

cover "bunch lost while an empty slot freed out of order is free"
  d.slot[d.open_ptr].state != Free & d.phase = 1
  & exists s: SlotId do d.slot[s].state = Free end;

cover "two open slots past a lowered CLOSE_DELAY"
  exists s: SlotId do exists t: SlotId do
    s != t & d.slot[s].state = Open & d.slot[t].state = Open
    & d.slot[s].age >= d.delay & d.slot[t].age >= d.delay
  end end;

cover "frame builder takes one of two waiting slots"
  !Framing()
  & exists s: SlotId do exists t: SlotId do
    s != t & d.slot[s].state = Waiting & d.slot[t].state = Waiting
  end end;
