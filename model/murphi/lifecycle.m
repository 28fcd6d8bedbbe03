-- Slot lifecycle of one slice as messages. Cut down to one group per set, two
-- writes in flight, two references a triangle and data for one word, and a
-- slot is one lane pair. Leaves out credits and the reuse filter's memory.

const
  NUM_SETS        : 2;
  GROUPS_PER_SET  : 1;
  SLOTS_PER_GROUP : 2;
  QUEUE_DEPTH     : 4;
  FLIGHT_DEPTH    : 2;
  NUM_GROUPS      : NUM_SETS * GROUPS_PER_SET;

  -- Data and owner generations are kept for one component of this slot.
  -- Groups, lanes and components are interchangeable in the model, so one
  -- word stands for all of them.
  WATCH_GROUP     : 0;
  WATCH_LANE      : 0;

  -- Lets the distributor release a group while the SM still has writes
  -- for it. Off for the real protocol, on only to show the failure.
  EARLY_RELEASE   : false;

type
  GroupId  : 0..NUM_GROUPS-1;
  SetId    : 0..NUM_SETS-1;
  LaneId   : 0..SLOTS_PER_GROUP-1;
  -- A read names the watched slot (0), the other slot of its group (1) or
  -- a slot of another group (2 on), and the model needs nothing more.
  Target   : 0..NUM_GROUPS;
  NoTarget : 0..NUM_GROUPS+1;
  NoGroup  : 0..NUM_GROUPS;
  Gen      : 0..1;
  Depth    : 0..QUEUE_DEPTH;
  Lanes    : array [LaneId] of boolean;
  Phase    : enum { Idle, Writing, Closed };

  -- gen: the hand-out of the watched group that the writer owned
  Write : record
    group : GroupId;
    gen   : Gen;
    watch : boolean;
  end;

  -- written: the owner had a write of the watched word accepted when the
  -- request reached the slice
  Request : record
    read     : boolean;
    group    : GroupId;
    watch    : boolean;
    written  : boolean;
    rel      : boolean;
    relgroup : GroupId;
  end;

  Owner : record
    phase     : Phase;
    open      : Lanes;
    late      : boolean;
    lategen   : Gen;
    latelanes : Lanes;
  end;

var
  -- slice group table
  hold      : array [GroupId] of boolean;
  count     : array [GroupId] of Depth;
  lastset   : SetId;

  -- hand-outs of the watched group, mod 2, as the slice and the SM see
  -- them, and whether the group has been read since its hand-out
  gen       : Gen;
  ownergen  : Gen;
  named     : boolean;

  -- slice write path and the watched word
  flight    : record n: 0..FLIGHT_DEPTH; entry: array [0..FLIGHT_DEPTH-1] of Write; end;
  word      : Gen;

  -- slice request queue
  queue     : record n: Depth; entry: array [0..QUEUE_DEPTH-1] of Request; end;

  -- SM
  owner     : array [GroupId] of Owner;

-- functions

function set_of(g: GroupId): SetId;
begin
  return g / GROUPS_PER_SET;
end;

function is_free(g: GroupId): boolean;
begin
  return !hold[g] & count[g] = 0;
end;

function set_has_free(s: SetId): boolean;
begin
  return exists g : GroupId do set_of(g) = s & is_free(g) end;
end;

function writer_gen(g: GroupId): Gen;
begin
  return g = WATCH_GROUP ? ownergen : 0;
end;

function in_flight(g: GroupId): boolean;
begin
  return exists i : 0..FLIGHT_DEPTH-1 do i < flight.n & flight.entry[i].group = g end;
end;

function all_closed(g: GroupId): boolean;
begin
  return forall l : LaneId do !owner[g].open[l] end;
end;

function target_group(t: Target): GroupId;
begin
  return t <= 1 ? WATCH_GROUP : (t - 1 <= WATCH_GROUP ? t - 2 : t - 1);
end;

function pending_reads(g: GroupId): Depth;
var n: Depth;
begin
  n := 0;
  for i : 0..QUEUE_DEPTH-1 do
    if i < queue.n then
      if queue.entry[i].read & queue.entry[i].group = g then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- A slot may be named once the SM has finished it, which in this model
-- means that its writes have been accepted.
function nameable(t: Target): boolean;
var g: GroupId;
begin
  g := target_group(t);
  if owner[g].phase = Idle then
    return false;
  end;
  if t = 0 then
    return !owner[g].open[WATCH_LANE];
  elsif t = 1 then
    return !owner[g].open[1 - WATCH_LANE];
  end;
  return exists l : LaneId do !owner[g].open[l] end;
end;

-- The distributor rule for rel, and the broken variant.
function releasable(g: GroupId): boolean;
begin
  if EARLY_RELEASE then
    return owner[g].phase != Idle;
  end;
  return owner[g].phase = Closed;
end;

-- A reference is kept only from the triangle before, so a group has been
-- read in its current hand-out before a triangle can release it unread.
-- Without this, a write of the watched group could wait in flight over two
-- hand-outs, and its generation mod 2 would alias.
function read_before(g: GroupId; a: NoTarget; b: NoTarget): boolean;
begin
  return g != WATCH_GROUP | named
         | a <= NUM_GROUPS & target_group(a) = g
         | b <= NUM_GROUPS & target_group(b) = g;
end;

-- Whether the current owner of the watched word has a write of it accepted.
function watch_written(): boolean;
begin
  if !isundefined(word) then
    if word = gen then
      return true;
    end;
  end;
  return exists i : 0..FLIGHT_DEPTH-1 do
    i < flight.n & flight.entry[i].watch & flight.entry[i].gen = gen
  end;
end;

procedure push_write(g: GroupId; w: Gen; hit: boolean);
begin
  flight.entry[flight.n].group := g;
  if g = WATCH_GROUP then
    flight.entry[flight.n].gen := w;
  end;
  flight.entry[flight.n].watch := hit;
  flight.n := flight.n + 1;
end;

-- A read is counted, and checked, as it reaches the slice.
procedure push_request(read: boolean; t: Target; rel: boolean; g: NoGroup);
var r: Request;
begin
  undefine r;
  r.read := read;
  if read then
    r.group := target_group(t);
    r.watch := t = 0;
    if is_free(r.group) then
      error "read of a free group";
    end;
    count[r.group] := count[r.group] + 1;
    if r.watch then
      r.written := watch_written();
    end;
  end;
  r.rel := rel;
  if rel then
    r.relgroup := g;
  end;
  queue.entry[queue.n] := r;
  queue.n := queue.n + 1;
end;

startstate "reset"
begin
  for g : GroupId do
    hold[g] := false;
    count[g] := 0;
    owner[g].phase := Idle;
    undefine owner[g].open;
    owner[g].late := false;
    undefine owner[g].lategen;
    undefine owner[g].latelanes;
  end;
  lastset := NUM_SETS - 1;
  gen := 0;
  undefine ownergen;
  undefine named;
  flight.n := 0;
  undefine flight.entry;
  undefine word;
  queue.n := 0;
  undefine queue.entry;
end;

-- allocator

-- The allocator alternates sets when both have a free group. Its offer and
-- the SM taking it are one step here.
ruleset g : GroupId do
  rule "SM takes hand-out"
    is_free(g) & (set_of(g) != lastset | !set_has_free(NUM_SETS - 1 - set_of(g)))
  ==>
  begin
    if owner[g].phase != Idle then
      error "hand-out of a group that the SM still owns";
    end;
    hold[g] := true;
    lastset := set_of(g);

    owner[g].phase := Writing;
    for l : LaneId do owner[g].open[l] := true; end;

    -- What the last owner left reads as undefined, so the model forgets it.
    if g = WATCH_GROUP then
      for i : 0..FLIGHT_DEPTH-1 do
        if i < flight.n & flight.entry[i].group = g then
          assert flight.entry[i].gen = gen "write in flight across two hand-outs";
        end;
      end;
      gen := 1 - gen;
      ownergen := gen;
      named := false;
      undefine word;
    end;
  end;
end;

-- SM and slice write path

-- The slice checks the hold as it accepts a write.
procedure accept_write(g: GroupId; w: Gen; hit: boolean);
begin
  if hold[g] then
    if g = WATCH_GROUP then
      assert w = gen "write of an old owner accepted into the next owner's group";
    end;
    push_write(g, w, hit);
  elsif !EARLY_RELEASE then
    error "write to an unheld group";
  end;
end;

-- The SM writes only lanes that it has not finished. hit: the write is of
-- the watched component and enables the watched lane.
ruleset g : GroupId; hit : boolean do
  rule "SM write accepted"
    flight.n < FLIGHT_DEPTH & owner[g].phase = Writing
    & (hit -> g = WATCH_GROUP & owner[g].open[WATCH_LANE])
  ==>
  begin
    accept_write(g, writer_gen(g), hit);
  end;
end;

ruleset g : GroupId; l : LaneId do
  rule "SM finishes slot"
    owner[g].phase = Writing & owner[g].open[l]
  ==>
  begin
    owner[g].open[l] := false;
    if all_closed(g) then
      owner[g].phase := Closed;
    end;
  end;
end;

-- Writes that a released group was still owed, only with EARLY_RELEASE.
ruleset g : GroupId; hit : boolean do
  rule "SM late write accepted"
    owner[g].late & flight.n < FLIGHT_DEPTH
    & (hit -> g = WATCH_GROUP & owner[g].latelanes[WATCH_LANE])
  ==>
  begin
    accept_write(g, owner[g].lategen, hit);
    owner[g].late := false;
    undefine owner[g].lategen;
    undefine owner[g].latelanes;
  end;
end;

rule "write reaches SRAM"
  flight.n > 0
==>
var w: Write;
begin
  w := flight.entry[0];
  if w.watch then
    if w.gen != gen & !isundefined(word) then
      assert word != gen "write of an old owner lands after a write of the next owner";
    end;
    word := w.gen;
  end;
  for i : 0..FLIGHT_DEPTH-2 do
    flight.entry[i] := flight.entry[i + 1];
  end;
  flight.n := flight.n - 1;
  undefine flight.entry[flight.n];
end;

-- distributor and top

-- A triangle reads up to two of its references (a, then b), because the
-- reuse filter keeps some and others may live in another slice. The release
-- of ref0's group rides on the last read or takes a request of its own. The
-- top sends a triangle's requests only when the queue has room for them all.
ruleset a : NoTarget; b : NoTarget; rel : NoGroup do
  rule "distributor sends triangle"
    (a <= NUM_GROUPS -> nameable(a))
    & (b <= NUM_GROUPS -> nameable(b) & a <= NUM_GROUPS & !(a = b & a <= 1))
    & (a <= NUM_GROUPS | rel < NUM_GROUPS)
    & queue.n + (b <= NUM_GROUPS ? 2 : 1) <= QUEUE_DEPTH
    & (rel < NUM_GROUPS -> releasable(rel) & read_before(rel, a, b))
  ==>
  var last: NoTarget;
  begin
    if a <= NUM_GROUPS & target_group(a) = WATCH_GROUP
       | b <= NUM_GROUPS & target_group(b) = WATCH_GROUP then
      named := true;
    end;

    last := b <= NUM_GROUPS ? b : a;
    if b <= NUM_GROUPS then
      push_request(true, a, false, 0);
    end;
    if last <= NUM_GROUPS then
      push_request(true, last, rel < NUM_GROUPS, rel);
    else
      push_request(false, 0, true, rel);
    end;

    if rel < NUM_GROUPS then
      if owner[rel].phase = Writing then
        owner[rel].late := true;
        owner[rel].lategen := writer_gen(rel);
        owner[rel].latelanes := owner[rel].open;
      end;
      owner[rel].phase := Idle;
      undefine owner[rel].open;
      if rel = WATCH_GROUP then
        undefine ownergen;
        undefine named;
      end;
    end;
  end;
end;

-- slice request path

-- A read waits while its group has a write on its way to the SRAM. The
-- release takes effect as the request leaves, after its own read.
rule "request leaves queue"
  queue.n > 0
  & !(queue.entry[0].read & in_flight(queue.entry[0].group))
==>
var r: Request; g: GroupId;
begin
  r := queue.entry[0];
  if r.read then
    g := r.group;
    if r.watch & r.written then
      assert !isundefined(word) "read misses an accepted write";
      assert word = gen "read returns another owner's write";
    end;
    if count[g] = 0 then
      error "reference count underflow";
    end;
    count[g] := count[g] - 1;
  end;
  if r.rel then
    if !hold[r.relgroup] then
      error "release of an unheld group";
    end;
    hold[r.relgroup] := false;
  end;

  for i : 0..QUEUE_DEPTH-2 do
    queue.entry[i] := queue.entry[i + 1];
  end;
  queue.n := queue.n - 1;
  undefine queue.entry[queue.n];
end;

-- properties

invariant "count equals pending reads"
  forall g : GroupId do count[g] = pending_reads(g) end;

invariant "no pending read of a free group"
  forall i : 0..QUEUE_DEPTH-1 do
    i < queue.n -> (queue.entry[i].read -> !is_free(queue.entry[i].group))
  end;

invariant "SM owns only held groups"
  forall g : GroupId do owner[g].phase != Idle -> hold[g] end;

liveness "every group can be free again"
  forall g : GroupId do is_free(g) end & queue.n = 0 & flight.n = 0;
