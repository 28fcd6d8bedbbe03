-- Slice write and read pipelines, one rule firing per clock edge. Cut down to
-- 3 groups, a 2-entry request queue, an age limit of 2 and group numbers for
-- data. Leaves out the stages after the SRAM address flops.

const
  NUM_SETS      : 2;
  SET0_GROUPS   : 2;
  NUM_GROUPS    : 3;
  WRITE_DEPTH   : 6;
  READY_MARGIN  : 2;
  REQUEST_DEPTH : 2;
  AGE_LIMIT     : 2;

type
  GroupId   : 0..NUM_GROUPS-1;
  NoGroup   : 0..NUM_GROUPS;
  SetId     : 0..NUM_SETS-1;
  Tag       : 0..WRITE_DEPTH;
  Ahead     : 0..WRITE_DEPTH+3;

  -- tag: place in acceptance order among the writes not yet in SRAM,
  -- kept by the model only
  Write : record
    valid : boolean;
    group : GroupId;
    tag   : Tag;
  end;

  -- ahead: writes of the group accepted no later than the request's cycle
  -- on rq_* that have not reached SRAM, kept by the model only
  Request : record
    valid    : boolean;
    read     : boolean;
    group    : GroupId;
    rel      : boolean;
    relgroup : GroupId;
    ahead    : Ahead;
  end;

var
  -- group table and allocator
  hold          : array [GroupId] of boolean;
  count         : array [GroupId] of 0..REQUEST_DEPTH+1;
  offer         : record valid: boolean; group: GroupId; end;
  lastset       : SetId;

  -- write path
  port          : Write;
  ready         : boolean;
  stage_in      : Write;
  stage_rotate1 : Write;
  stage_rotate2 : Write;
  write_queue   : record n: 0..WRITE_DEPTH; entry: array [0..WRITE_DEPTH-1] of Write; end;
  age           : 0..AGE_LIMIT+2;

  -- read path
  rq            : Request;
  request_queue : record n: 0..REQUEST_DEPTH; entry: array [0..REQUEST_DEPTH-1] of Request; end;
  beat1         : record valid: boolean; group: GroupId; end;
  credits       : 0..REQUEST_DEPTH;
  st_credit     : boolean;

  -- groups that the SM and distributor hold
  owned         : array [GroupId] of boolean;

  -- cycles that the head read has waited with its interlock clear
  clear_wait    : 0..3;

-- functions

function set_of(g: GroupId): SetId;
begin
  return g < SET0_GROUPS ? 0 : 1;
end;

function is_free(g: GroupId): boolean;
begin
  return !hold[g] & count[g] = 0;
end;

function writes_of(g: GroupId): Ahead;
var n: Ahead;
begin
  n := 0;
  if stage_in.valid then if stage_in.group = g then n := n + 1; end; end;
  if stage_rotate1.valid then if stage_rotate1.group = g then n := n + 1; end; end;
  if stage_rotate2.valid then if stage_rotate2.group = g then n := n + 1; end; end;
  for i : 0..WRITE_DEPTH-1 do
    if i < write_queue.n then if write_queue.entry[i].group = g then n := n + 1; end; end;
  end;
  return n;
end;

function writes_pending(): 0..WRITE_DEPTH+3;
begin
  return write_queue.n + (stage_in.valid ? 1 : 0) + (stage_rotate1.valid ? 1 : 0) + (stage_rotate2.valid ? 1 : 0);
end;

function pending_reads(g: GroupId): 0..REQUEST_DEPTH+1;
var n: 0..REQUEST_DEPTH+1;
begin
  n := 0;
  for i : 0..REQUEST_DEPTH-1 do
    if i < request_queue.n then
      if request_queue.entry[i].read & request_queue.entry[i].group = g then n := n + 1; end;
    end;
  end;
  if beat1.valid then if beat1.group = g then n := n + 1; end; end;
  return n;
end;

procedure clear_write(var w: Write);
begin
  undefine w;
  w.valid := false;
end;

procedure clear_request(var r: Request);
begin
  undefine r;
  r.valid := false;
end;

-- Where the SM's port will stand after this edge if it offers nothing new.
function port_keeps(g: GroupId): boolean;
begin
  return port.valid & !ready & port.group = g;
end;

startstate "reset"
begin
  for g : GroupId do
    hold[g] := false;
    count[g] := 0;
    owned[g] := false;
  end;
  offer.valid := true;
  offer.group := 0;
  lastset := NUM_SETS - 1;
  clear_write(port);
  ready := true;
  clear_write(stage_in);
  clear_write(stage_rotate1);
  clear_write(stage_rotate2);
  write_queue.n := 0;
  for i : 0..WRITE_DEPTH-1 do clear_write(write_queue.entry[i]); end;
  age := 0;
  clear_request(rq);
  request_queue.n := 0;
  for i : 0..REQUEST_DEPTH-1 do clear_request(request_queue.entry[i]); end;
  beat1.valid := false;
  undefine beat1.group;
  credits := REQUEST_DEPTH;
  st_credit := false;
  clear_wait := 0;
end;

-- One clock edge. The inputs for the next cycle are chosen here:
--   sm   the SM's next write is of group sm (NUM_GROUPS: none);
--   take the SM takes the group on offer;
--   rd   the top's next request reads group rd (NUM_GROUPS: no read);
--   rel  and releases group rd, or group rl alone if it reads nothing.
-- The distributor may release a group in the cycle after the edge that
-- accepts its last write, which is the earliest it can know of it.
ruleset sm : NoGroup; take : boolean; rd : NoGroup; rel : boolean; rl : GroupId do
  rule "clock"
    (take -> offer.valid)
    & (rd < NUM_GROUPS | !rel -> rl = 0)
    & (sm < NUM_GROUPS -> owned[sm] & (!port.valid | ready))
    & (rd < NUM_GROUPS | rel -> credits > 0)
    & (rd < NUM_GROUPS -> owned[rd])
    & (rel -> owned[rd < NUM_GROUPS ? rd : rl]
              & !port_keeps(rd < NUM_GROUPS ? rd : rl) & sm != (rd < NUM_GROUPS ? rd : rl))
  ==>
  var
    accept    : boolean;
    head      : Request;
    head_read : boolean;
    blocked   : boolean;
    beat0_go  : boolean;
    write_go  : boolean;
    leave     : boolean;
    pending   : 0..WRITE_DEPTH+3;
    landed    : Write;
    checked   : Write;
    taken     : NoGroup;
    release   : NoGroup;
    free_before : array [GroupId] of boolean;
    new_offer : NoGroup;
  begin
    for g : GroupId do free_before[g] := is_free(g); end;
    pending := writes_pending();
    accept := port.valid & ready;

    -- set scheduler
    head_read := false;
    blocked := false;
    if request_queue.n > 0 then
      head := request_queue.entry[0];
      head_read := head.read;
      if head_read then
        blocked := writes_of(head.group) > 0;
      end;
    else
      clear_request(head);
    end;

    -- A read beat pair goes first on its set, except that a write that has
    -- waited AGE_LIMIT cycles takes the set at the next boundary between pairs.
    beat0_go := head_read & !blocked & !beat1.valid;
    if beat0_go & write_queue.n > 0 then
      if set_of(write_queue.entry[0].group) = set_of(head.group) & age >= AGE_LIMIT then
        beat0_go := false;
      end;
    end;
    write_go := write_queue.n > 0;
    if write_go & beat1.valid then
      if set_of(write_queue.entry[0].group) = set_of(beat1.group) then write_go := false; end;
    end;
    if write_go & beat0_go then
      if set_of(write_queue.entry[0].group) = set_of(head.group) then write_go := false; end;
    end;
    leave := beat0_go | request_queue.n > 0 & !head_read;

    if head_read & !blocked & !leave then
      clear_wait := clear_wait + 1;
    else
      clear_wait := 0;
    end;

    -- read beats and reference counts
    if beat1.valid then
      if count[beat1.group] = 0 then
        error "reference count underflow";
      end;
      count[beat1.group] := count[beat1.group] - 1;
    end;
    if beat0_go then
      assert head.ahead = 0 "read issued before an earlier write of its group reached SRAM";
      beat1.valid := true;
      beat1.group := head.group;
    else
      beat1.valid := false;
      undefine beat1.group;
    end;

    -- A release takes effect as its request leaves the queue, after the
    -- request's own read has been counted.
    if leave then
      if head.rel then
        if !hold[head.relgroup] then
          error "release of an unheld group";
        end;
        hold[head.relgroup] := false;
      end;
      for i : 0..REQUEST_DEPTH-2 do
        request_queue.entry[i] := request_queue.entry[i + 1];
      end;
      request_queue.n := request_queue.n - 1;
      clear_request(request_queue.entry[request_queue.n]);
    end;

    -- write queue to SRAM
    if write_go then
      landed := write_queue.entry[0];
      assert landed.tag = 0 "write reaches SRAM out of acceptance order";
      for i : 0..WRITE_DEPTH-2 do
        write_queue.entry[i] := write_queue.entry[i + 1];
      end;
      write_queue.n := write_queue.n - 1;
      clear_write(write_queue.entry[write_queue.n]);
      for i : 0..REQUEST_DEPTH-1 do
        if i < request_queue.n then
          if request_queue.entry[i].read & request_queue.entry[i].group = landed.group & request_queue.entry[i].ahead > 0 then
            request_queue.entry[i].ahead := request_queue.entry[i].ahead - 1;
          end;
        end;
      end;
      age := 0;
    elsif write_queue.n > 0 then
      age := age + 1;
    else
      age := 0;
    end;

    -- write stages, which never stall
    if stage_rotate2.valid then
      if write_queue.n = WRITE_DEPTH then
        error "write queue overflow";
      end;
      write_queue.entry[write_queue.n] := stage_rotate2;
      write_queue.n := write_queue.n + 1;
    end;
    stage_rotate2 := stage_rotate1;
    checked := stage_in;
    if checked.valid then
      if !hold[checked.group] then
        error "accepted write dropped by the group check";
      end;
    end;
    stage_rotate1 := checked;
    if accept then
      stage_in := port;
      stage_in.tag := pending;
    else
      clear_write(stage_in);
    end;
    if write_go then
      if stage_rotate1.valid then stage_rotate1.tag := stage_rotate1.tag - 1; end;
      if stage_rotate2.valid then stage_rotate2.tag := stage_rotate2.tag - 1; end;
      if stage_in.valid then stage_in.tag := stage_in.tag - 1; end;
      for i : 0..WRITE_DEPTH-1 do
        if i < write_queue.n then write_queue.entry[i].tag := write_queue.entry[i].tag - 1; end;
      end;
    end;

    -- sm_wr_ready is registered from the count before this edge
    ready := pending <= WRITE_DEPTH - READY_MARGIN;

    -- request arrives from rq_*
    if rq.valid then
      if request_queue.n = REQUEST_DEPTH then
        error "request queue overflow";
      end;
      if rq.read then
        if free_before[rq.group] then
          error "read of a free group";
        end;
        if count[rq.group] = REQUEST_DEPTH + 1 then
          error "reference count overflow";
        end;
        count[rq.group] := count[rq.group] + 1;
        rq.ahead := writes_of(rq.group);
      end;
      request_queue.entry[request_queue.n] := rq;
      request_queue.n := request_queue.n + 1;
    end;

    -- hand-out and the next offer
    taken := NUM_GROUPS;
    if take then
      taken := offer.group;
      if !free_before[taken] then
        error "hand-out of a group that is not free";
      end;
      hold[taken] := true;
      lastset := set_of(taken);
      owned[taken] := true;
    end;
    if take | !offer.valid then
      -- The offer looks at the table before this edge, so a group freed
      -- now is offered a cycle later. It prefers the set that was not
      -- handed out from last.
      new_offer := NUM_GROUPS;
      for g : GroupId do
        if free_before[g] & g != taken & new_offer = NUM_GROUPS & set_of(g) != lastset then
          new_offer := g;
        end;
      end;
      for g : GroupId do
        if free_before[g] & g != taken & new_offer = NUM_GROUPS then
          new_offer := g;
        end;
      end;
      offer.valid := new_offer < NUM_GROUPS;
      if offer.valid then
        offer.group := new_offer;
      else
        undefine offer.group;
      end;
    end;

    -- credits
    if st_credit then
      credits := credits + 1;
    end;
    st_credit := leave;

    -- top's next request
    if rd < NUM_GROUPS | rel then
      credits := credits - 1;
      rq.valid := true;
      rq.read := rd < NUM_GROUPS;
      if rq.read then rq.group := rd; else undefine rq.group; end;
      rq.rel := rel;
      if rel then
        release := rd < NUM_GROUPS ? rd : rl;
        rq.relgroup := release;
        owned[release] := false;
      else
        undefine rq.relgroup;
      end;
      undefine rq.ahead;
    else
      clear_request(rq);
    end;

    -- SM's next write
    if accept | !port.valid then
      if sm < NUM_GROUPS then
        port.valid := true;
        port.group := sm;
        undefine port.tag;
      else
        clear_write(port);
      end;
    end;
  end;
end;

-- properties

invariant "credits conserved"
  credits + (rq.valid ? 1 : 0) + request_queue.n + (st_credit ? 1 : 0) = REQUEST_DEPTH;

invariant "writes not in SRAM within capacity"
  writes_pending() <= WRITE_DEPTH;

invariant "count equals pending reads"
  forall g : GroupId do count[g] = pending_reads(g) end;

invariant "no pending read of a free group"
  forall i : 0..REQUEST_DEPTH-1 do
    i < request_queue.n -> (request_queue.entry[i].read -> !is_free(request_queue.entry[i].group))
  end
  & (beat1.valid -> !is_free(beat1.group));

invariant "offered group is free"
  offer.valid -> is_free(offer.group);

invariant "SM writes only held groups"
  forall g : GroupId do owned[g] -> hold[g] end;

invariant "aged write goes at the next boundary"
  age <= AGE_LIMIT + 1;

invariant "read with a clear interlock waits at most two cycles"
  clear_wait <= 2;
