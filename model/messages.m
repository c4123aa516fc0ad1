-- ============================================================================
-- messages.m: dispatch, compare and replay messages
-- ============================================================================

-- Each rule is one message handled atomically. A handler that meets a
-- message its state does not expect raises an error.

const
  ENGINES    : 3;
  SLOTS      : 2;
  MAX_FAULTS : 1;

  -- QUARANTINE_SET acts on the faulty engine only, which a release then
  -- clears, or with SET_WORKING on any engine up to MAX_SETS times
  SET_WORKING : false;
  MAX_SETS    : 1;

type
  engine_t     : scalarset(ENGINES);
  slot_t       : 0..SLOTS-1;
  entry_t      : 0..1;
  role_t       : enum { ROLE_P, ROLE_S, ROLE_T };
  slot_state_t : enum { SLOT_FREE, SLOT_FILLING, SLOT_READY, SLOT_ACTIVE, SLOT_DONE, SLOT_SENT };
  role_state_t : enum { COPY_NONE, COPY_RUN, COPY_DONE, COPY_PEND, COPY_LOST };
  fault_t      : enum { FAULT_NONE, FAULT_VALUE, FAULT_SLOT, FAULT_HANG };

  -- digest contents: the job instance it was computed over, and whether
  -- a faulty engine spoiled it (two faulty engines never agree)
  digest_t : record
    slot  : slot_t;
    gen   : boolean;
    wrong : boolean;
    maker : engine_t;
  end;

  copy_t : record
    state  : role_state_t;
    engine : engine_t;
    epoch  : boolean;
  end;

  job_t : record
    state      : slot_state_t;
    gen        : boolean;
    sampled    : boolean;
    copies     : array [role_t] of copy_t;
    unresolved : boolean;
    result     : digest_t;
  end;

  -- controller view of one engine
  issued_t : record
    valid : boolean;
    slot  : slot_t;
    role  : role_t;
    fed   : boolean;
  end;

  port_t : record
    quarantined : boolean;
    epoch       : boolean;
    issued      : array [entry_t] of issued_t;
  end;

  -- the engine itself
  held_t : record
    valid : boolean;
    fed   : boolean;
    slot  : slot_t;
    epoch : boolean;
    data  : digest_t;
  end;

  wire_digest_t : record
    valid : boolean;
    slot  : slot_t;
    epoch : boolean;
    data    : digest_t;
    stale   : boolean;
    corrupt : boolean;
  end;

  device_t : record
    fault     : fault_t;
    held      : array [entry_t] of held_t;
    partner   : engine_t;
    paired    : boolean;
    outbox    : wire_digest_t;
  end;

  completion_t : record
    valid      : boolean;
    slot       : slot_t;
    gen        : boolean;
    sampled    : boolean;
    unresolved : boolean;
    data       : digest_t;
  end;

var
  jobs       : array [slot_t] of job_t;
  primary    : array [slot_t] of digest_t;
  shadow     : array [slot_t] of digest_t;
  ports      : array [engine_t] of port_t;
  devices    : array [engine_t] of device_t;
  tail       : slot_t;
  next_job   : slot_t;
  head       : slot_t;
  host_next  : slot_t;
  completion : completion_t;
  faults     : 0..MAX_FAULTS;
  host_sets  : 0..MAX_SETS;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function other_role(r : role_t) : role_t;
begin
  if r = ROLE_P then
    return ROLE_S;
  end;
  return ROLE_P;
end;

function same_digest(a : digest_t; b : digest_t) : boolean;
begin
  if a.slot != b.slot | a.gen != b.gen | a.wrong != b.wrong then
    return false;
  end;
  return !a.wrong | a.maker = b.maker;
end;

function healthy(e : engine_t) : boolean;
begin
  return !ports[e].quarantined;
end;

function room(e : engine_t) : boolean;
begin
  for k : entry_t do
    if ports[e].issued[k].valid & !ports[e].issued[k].fed then
      return false;
    end;
  end;
  return !(ports[e].issued[0].valid & ports[e].issued[1].valid);
end;

function healthy_count() : 0..ENGINES;
var n : 0..ENGINES;
begin
  n := 0;
  for e : engine_t do
    if healthy(e) then
      n := n + 1;
    end;
  end;
  return n;
end;

-- an engine that holds another live copy of the job
function excluded(s : slot_t; r : role_t; e : engine_t) : boolean;
begin
  for q : role_t do
    if q != r & (jobs[s].copies[q].state = COPY_RUN | jobs[s].copies[q].state = COPY_DONE)
       & jobs[s].copies[q].engine = e then
      return true;
    end;
  end;
  return false;
end;

function other_copy(s : slot_t; r : role_t) : boolean;
begin
  for q : role_t do
    if q != r & (jobs[s].copies[q].state = COPY_RUN | jobs[s].copies[q].state = COPY_DONE) then
      return true;
    end;
  end;
  return false;
end;

function eligible_exists(s : slot_t; r : role_t) : boolean;
begin
  return exists e : engine_t do healthy(e) & !excluded(s, r, e) endexists;
end;

function pending_exists() : boolean;
begin
  return exists s : slot_t do exists r : role_t do jobs[s].copies[r].state = COPY_PEND endexists endexists;
end;

procedure issue(e : engine_t; s : slot_t; r : role_t);
var placed : boolean;
begin
  assert healthy(e) & room(e) "dispatch to an engine without room";
  placed := false;
  for k : entry_t do
    if !placed & !ports[e].issued[k].valid then
      ports[e].issued[k].valid := true;
      ports[e].issued[k].slot  := s;
      ports[e].issued[k].role  := r;
      ports[e].issued[k].fed   := false;
      placed := true;
    end;
  end;
  jobs[s].copies[r].state  := COPY_RUN;
  jobs[s].copies[r].engine := e;
  jobs[s].copies[r].epoch  := ports[e].epoch;

  -- feed frame message to the engine
  placed := false;
  for k : entry_t do
    if !placed & !devices[e].held[k].valid then
      devices[e].held[k].valid      := true;
      devices[e].held[k].fed        := false;
      devices[e].held[k].slot       := s;
      devices[e].held[k].epoch      := ports[e].epoch;
      devices[e].held[k].data.slot  := s;
      devices[e].held[k].data.gen   := jobs[s].gen;
      devices[e].held[k].data.wrong := false;
      placed := true;
    end;
  end;
  assert placed "engine received a frame while full";
  devices[e].paired := false;
  undefine devices[e].partner;
end;

procedure finish(s : slot_t; from : role_t; unresolved : boolean);
begin
  assert jobs[s].state = SLOT_ACTIVE "job finished twice";
  jobs[s].state      := SLOT_DONE;
  jobs[s].unresolved := unresolved;
  if from = ROLE_S then
    jobs[s].result := shadow[s];
  else
    jobs[s].result := primary[s];
  end;

  -- nothing of the job but its result matters from here on
  for r : role_t do
    assert jobs[s].copies[r].state != COPY_RUN & jobs[s].copies[r].state != COPY_PEND "job finished with a copy outstanding";
    undefine jobs[s].copies[r];
    jobs[s].copies[r].state := COPY_NONE;
  end;
  undefine primary[s];
  undefine shadow[s];
end;

procedure request_quarantine(e : engine_t);
begin
  if ports[e].quarantined then
    return;
  end;
  ports[e].quarantined := true;

  -- every copy still owed by the engine goes back for replay
  for k : entry_t do
    if ports[e].issued[k].valid then
      jobs[ports[e].issued[k].slot].copies[ports[e].issued[k].role].state := COPY_PEND;
    end;
    undefine ports[e].issued[k];
    ports[e].issued[k].valid := false;
  end;

  -- the feed of an unfinished frame stops, a partner goes on alone
  for k : entry_t do
    if devices[e].held[k].valid & !devices[e].held[k].fed then
      undefine devices[e].held[k];
      devices[e].held[k].valid := false;
    end;
  end;
  if devices[e].paired then
    devices[devices[e].partner].paired := false;
    undefine devices[devices[e].partner].partner;
  end;
  devices[e].paired := false;
  undefine devices[e].partner;
end;

-- blame a copy only if its engine has not been released since the copy ran
procedure blame(s : slot_t; r : role_t);
begin
  alias c : jobs[s].copies[r] do
    if ports[c.engine].epoch = c.epoch & !ports[c.engine].quarantined then
      assert devices[c.engine].fault != FAULT_NONE "rerun blamed a healthy engine";
      request_quarantine(c.engine);
    end;
  end;
end;

-- The epoch is one bit, so a second release of an engine gives back the
-- epoch that its finished copy of a sampled job recorded, and a rerun of
-- that job could blame the engine again. The host is assumed not to
-- release an engine twice while such a job is open. Without a third
-- engine there is no rerun, and the assumption is not needed.
function released_since(e : engine_t) : boolean;
begin
  return ENGINES >= 3 & exists s : slot_t do exists r : role_t do
    jobs[s].state = SLOT_ACTIVE & jobs[s].sampled
    & jobs[s].copies[r].state = COPY_DONE & jobs[s].copies[r].engine = e
    & jobs[s].copies[r].epoch != ports[e].epoch
  endexists endexists;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate
begin
  for s : slot_t do
    undefine jobs[s];
    jobs[s].state := SLOT_FREE;
    jobs[s].gen   := false;
    for r : role_t do
      jobs[s].copies[r].state := COPY_NONE;
    end;
    undefine primary[s];
    undefine shadow[s];
  end;
  for e : engine_t do
    ports[e].quarantined := false;
    ports[e].epoch       := false;
    for k : entry_t do
      undefine ports[e].issued[k];
      ports[e].issued[k].valid := false;
      undefine devices[e].held[k];
      devices[e].held[k].valid := false;
    end;
    devices[e].fault      := FAULT_NONE;
    devices[e].paired     := false;
    undefine devices[e].partner;
    undefine devices[e].outbox;
    devices[e].outbox.valid := false;
  end;
  tail      := 0;
  next_job  := 0;
  head      := 0;
  host_next := 0;
  faults    := 0;
  host_sets := 0;
  undefine completion;
  completion.valid := false;
end;

-- ----------------------------------------------------------------------------
-- Descriptor and source
-- ----------------------------------------------------------------------------

ruleset sampled : boolean do
  rule "descriptor"
    jobs[tail].state = SLOT_FREE
  ==>
  begin
    jobs[tail].state      := SLOT_FILLING;
    jobs[tail].gen        := !jobs[tail].gen;
    jobs[tail].sampled    := sampled;
    jobs[tail].unresolved := false;
    for r : role_t do
      jobs[tail].copies[r].state := COPY_NONE;
      undefine jobs[tail].copies[r].engine;
    end;
    undefine jobs[tail].result;
    tail := (tail + 1) % SLOTS;
  end;
end;

ruleset s : slot_t do
  rule "source written"
    jobs[s].state = SLOT_FILLING
  ==>
  begin
    jobs[s].state := SLOT_READY;
  end;
end;

-- ----------------------------------------------------------------------------
-- Dispatch of new jobs, oldest first, after every replay and rerun
-- ----------------------------------------------------------------------------

ruleset e : engine_t do
  rule "dispatch plain"
    jobs[next_job].state = SLOT_READY & !pending_exists()
    & (!jobs[next_job].sampled | healthy_count() < 2)
    & healthy(e) & room(e)
  ==>
  begin
    jobs[next_job].sampled := false;
    jobs[next_job].state   := SLOT_ACTIVE;
    issue(e, next_job, ROLE_P);
    next_job := (next_job + 1) % SLOTS;
  end;
end;

ruleset e : engine_t; f : engine_t do
  rule "dispatch pair"
    e != f & jobs[next_job].state = SLOT_READY & !pending_exists() & jobs[next_job].sampled
    & healthy(e) & room(e) & healthy(f) & room(f)
  ==>
  begin
    jobs[next_job].state := SLOT_ACTIVE;
    issue(e, next_job, ROLE_P);
    issue(f, next_job, ROLE_S);
    devices[e].paired  := true;
    devices[e].partner := f;
    devices[f].paired  := true;
    devices[f].partner := e;
    next_job := (next_job + 1) % SLOTS;
  end;
end;

-- ----------------------------------------------------------------------------
-- Replay and rerun
-- ----------------------------------------------------------------------------

ruleset s : slot_t; r : role_t; e : engine_t do
  rule "replay or rerun"
    jobs[s].copies[r].state = COPY_PEND & healthy(e) & room(e) & !excluded(s, r, e)
  ==>
  begin
    issue(e, s, r);
  end;
end;

ruleset s : slot_t; r : role_t do
  rule "give up copy"
    jobs[s].copies[r].state = COPY_PEND & !eligible_exists(s, r) & other_copy(s, r)
    & healthy_count() > 0
  ==>
  begin
    jobs[s].copies[r].state := COPY_LOST;
    if r = ROLE_T then
      finish(s, ROLE_P, true);
    else
      -- the job completes as a plain job with the surviving copy
      jobs[s].sampled := false;
      if jobs[s].copies[other_role(r)].state = COPY_DONE then
        finish(s, other_role(r), false);
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Engines: feed, digest, faults
-- ----------------------------------------------------------------------------

ruleset e : engine_t do
  rule "feed frame done"
    !ports[e].quarantined & devices[e].fault != FAULT_HANG
    & exists k : entry_t do devices[e].held[k].valid & !devices[e].held[k].fed endexists
    & (!devices[e].paired | devices[devices[e].partner].fault != FAULT_HANG)
  ==>
  var found : boolean;
  begin
    -- a pair finishes its multicast frame together
    for k : entry_t do
      if devices[e].held[k].valid & !devices[e].held[k].fed then
        devices[e].held[k].fed := true;
      end;
    end;
    found := false;
    for k : entry_t do
      if ports[e].issued[k].valid & !ports[e].issued[k].fed then
        ports[e].issued[k].fed := true;
        found := true;
      end;
    end;
    if !found then
      error "feed done from an engine with no frame";
    end;
    if devices[e].paired then
      alias f : devices[e].partner do
        found := false;
        for k : entry_t do
          if devices[f].held[k].valid & !devices[f].held[k].fed then
            devices[f].held[k].fed := true;
          end;
          if ports[f].issued[k].valid & !ports[f].issued[k].fed then
            ports[f].issued[k].fed := true;
            found := true;
          end;
        end;
        if !found then
          error "partner lost its frame";
        end;
        devices[f].paired := false;
        undefine devices[f].partner;
      end;
    end;
    devices[e].paired := false;
    undefine devices[e].partner;
  end;

  rule "engine sends digest"
    !devices[e].outbox.valid & devices[e].fault != FAULT_HANG
    & exists k : entry_t do devices[e].held[k].valid & devices[e].held[k].fed endexists
  ==>
  var k : entry_t;
  begin
    if devices[e].held[0].valid & devices[e].held[0].fed then
      k := 0;
    else
      k := 1;
    end;
    devices[e].outbox.valid := true;
    devices[e].outbox.slot  := devices[e].held[k].slot;
    devices[e].outbox.epoch := devices[e].held[k].epoch;
    devices[e].outbox.data  := devices[e].held[k].data;
    devices[e].outbox.stale   := false;
    devices[e].outbox.corrupt := false;
    if devices[e].fault = FAULT_VALUE then
      devices[e].outbox.data.wrong := true;
      devices[e].outbox.data.maker    := e;
    elsif devices[e].fault = FAULT_SLOT then
      -- a wrong slot number that names another job of the same engine
      -- cannot be caught, so the fault corrupts the epoch bit of dig_slot
      devices[e].outbox.epoch   := !devices[e].held[k].epoch;
      devices[e].outbox.corrupt := true;
    end;
    undefine devices[e].held[k];
    devices[e].held[k].valid := false;
  end;

end;

ruleset e : engine_t; kind : fault_t do
  rule "engine fault kind"
    kind != FAULT_NONE & faults < MAX_FAULTS & devices[e].fault = FAULT_NONE & !ports[e].quarantined
  ==>
  begin
    faults := faults + 1;
    devices[e].fault := kind;
  end;
end;

-- ----------------------------------------------------------------------------
-- Digest intake, compare, rerun and quarantine
-- ----------------------------------------------------------------------------

ruleset e : engine_t do
  rule "digest"
    devices[e].outbox.valid
  ==>
  var hit   : boolean;
      k     : entry_t;
      s     : slot_t;
      r     : role_t;
      d     : digest_t;
  begin
    hit := false;
    for j : entry_t do
      if !ports[e].quarantined & devices[e].outbox.epoch = ports[e].epoch
         & ports[e].issued[j].valid & ports[e].issued[j].fed
         & ports[e].issued[j].slot = devices[e].outbox.slot then
        hit := true;
        k   := j;
      end;
    end;
    d := devices[e].outbox.data;

    if !hit then
      -- discarded and counted, the engine is quarantined
      if !ports[e].quarantined & !devices[e].outbox.stale then
        assert devices[e].fault != FAULT_NONE "healthy engine blamed for a digest";
      end;
      request_quarantine(e);
    else
      s := ports[e].issued[k].slot;
      r := ports[e].issued[k].role;
      undefine ports[e].issued[k];
      ports[e].issued[k].valid := false;

      assert jobs[s].state = SLOT_ACTIVE "digest for a job that is not active";
      assert jobs[s].copies[r].state = COPY_RUN & jobs[s].copies[r].engine = e "digest for a copy not issued";
      assert d.slot = s & d.gen = jobs[s].gen "stale digest accepted";
      jobs[s].copies[r].state := COPY_DONE;

      switch r
      case ROLE_P:
        primary[s] := d;
      case ROLE_S:
        shadow[s] := d;
      case ROLE_T:
      endswitch;

      if !jobs[s].sampled then
        finish(s, r, false);
      elsif r != ROLE_T then
        switch jobs[s].copies[other_role(r)].state
        case COPY_DONE:
          if same_digest(primary[s], shadow[s]) then
            finish(s, r, false);
          elsif healthy_count() < 3 then
            finish(s, ROLE_P, true);
          else
            -- rerun on a third engine
            jobs[s].copies[ROLE_T].state := COPY_PEND;
          end;
        case COPY_LOST:
          finish(s, r, false);
        case COPY_RUN, COPY_PEND:
        else
          error "digest while the other copy is in an unexpected state";
        endswitch;
      else
        if same_digest(d, primary[s]) then
          blame(s, ROLE_S);
          finish(s, ROLE_P, false);
        elsif same_digest(d, shadow[s]) then
          blame(s, ROLE_P);
          finish(s, ROLE_S, false);
        else
          finish(s, ROLE_P, true);
        end;
      end;
    end;
    undefine devices[e].outbox;
    devices[e].outbox.valid := false;
  end;

  -- the progress timer fires only on an engine that owes a credit or a digest
  rule "progress timeout"
    !ports[e].quarantined & devices[e].fault = FAULT_HANG
    & exists k : entry_t do devices[e].held[k].valid endexists
  ==>
  begin
    request_quarantine(e);
  end;

  -- QUARANTINE_SET, of no effect on an engine that is already
  -- quarantined. Only a set that acts counts against the bound.
  rule "host sets quarantine"
    (SET_WORKING & host_sets < MAX_SETS) | (!SET_WORKING & devices[e].fault != FAULT_NONE)
  ==>
  begin
    if SET_WORKING & !ports[e].quarantined then
      host_sets := host_sets + 1;
    end;
    request_quarantine(e);
  end;

  -- the host resets the engine, then releases it. A digest still in flight
  -- may cross one release only, and only with its true epoch bit, because
  -- the epoch is one bit.
  rule "release"
    ports[e].quarantined
    & !released_since(e)
    & !(devices[e].outbox.valid & (devices[e].outbox.stale | devices[e].outbox.corrupt))
  ==>
  begin
    ports[e].quarantined := false;
    ports[e].epoch       := !ports[e].epoch;
    devices[e].fault     := FAULT_NONE;
    for k : entry_t do
      undefine devices[e].held[k];
      devices[e].held[k].valid := false;
    end;
    if devices[e].outbox.valid then
      devices[e].outbox.stale := true;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Completion and chunk free
-- ----------------------------------------------------------------------------

rule "completion"
  jobs[head].state = SLOT_DONE & !completion.valid
==>
begin
  completion.valid      := true;
  completion.slot       := head;
  completion.gen        := jobs[head].gen;
  completion.sampled    := jobs[head].sampled;
  completion.unresolved := jobs[head].unresolved;
  completion.data       := jobs[head].result;
  jobs[head].state      := SLOT_SENT;
  head := (head + 1) % SLOTS;
end;

rule "host takes completion"
  completion.valid
==>
begin
  if completion.slot != host_next then
    error "completion out of order";
  end;
  if completion.data.slot != completion.slot | completion.data.gen != completion.gen then
    error "completion carries another job's digest";
  end;
  if completion.sampled & !completion.unresolved & completion.data.wrong then
    error "compared job completed with a wrong digest";
  end;
  host_next := (host_next + 1) % SLOTS;

  -- chunk free at the handshake
  alias s : completion.slot do
    if jobs[s].state != SLOT_SENT then
      error "chunk free for a job that has not left";
    end;
    for e : engine_t do
      for k : entry_t do
        if devices[e].held[k].valid & !devices[e].held[k].fed & devices[e].held[k].slot = s
           & devices[e].held[k].data.gen = jobs[s].gen then
          error "chunk freed while an engine is still fed from it";
        end;
      end;
    end;
    undefine jobs[s];
    jobs[s].state := SLOT_FREE;
    jobs[s].gen   := completion.gen;
    for r : role_t do
      jobs[s].copies[r].state := COPY_NONE;
    end;
  end;
  undefine completion;
  completion.valid := false;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "every running copy is issued to its engine"
  forall s : slot_t do forall r : role_t do
    (jobs[s].state = SLOT_ACTIVE & jobs[s].copies[r].state = COPY_RUN) ->
      exists k : entry_t do
        ports[jobs[s].copies[r].engine].issued[k].valid
        & ports[jobs[s].copies[r].engine].issued[k].slot = s
        & ports[jobs[s].copies[r].engine].issued[k].role = r
      endexists
  endforall endforall;

invariant "every issued entry names a running copy"
  forall e : engine_t do forall k : entry_t do
    ports[e].issued[k].valid ->
      (jobs[ports[e].issued[k].slot].state = SLOT_ACTIVE
       & jobs[ports[e].issued[k].slot].copies[ports[e].issued[k].role].state = COPY_RUN
       & jobs[ports[e].issued[k].slot].copies[ports[e].issued[k].role].engine = e)
  endforall endforall;

invariant "a pair never shares one engine"
  forall s : slot_t do forall q : role_t do forall r : role_t do
    (q != r & jobs[s].state = SLOT_ACTIVE
     & (jobs[s].copies[q].state = COPY_RUN | jobs[s].copies[q].state = COPY_DONE)
     & (jobs[s].copies[r].state = COPY_RUN | jobs[s].copies[r].state = COPY_DONE)) ->
      jobs[s].copies[q].engine != jobs[s].copies[r].engine
  endforall endforall endforall;

liveness "every job completes"
  forall s : slot_t do jobs[s].state = SLOT_FREE endforall;
