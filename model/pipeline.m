-- ============================================================================
-- pipeline.m: dispatch_control pipeline, cycle by cycle
-- ============================================================================

-- The rule "cycle" is one clock edge of the controller. The engines, the
-- host and the faults act between edges. The controller's arbiters are
-- left free to choose, so the round-robin and fixed orders of the RTL are
-- among the behaviours checked.

const
  ENGINES    : 3;
  SLOTS      : 2;
  MAX_FAULTS : 1;

  -- QUARANTINE_SET acts on the faulty engine only, which a release then
  -- clears, or with SET_WORKING on any engine up to MAX_SETS times
  SET_WORKING : false;
  MAX_SETS    : 1;

  -- Edges from the core taking a RELEASE write to the release acting: 0 in
  -- revision 4, 1 in revisions 1 to 3, where the controller read the
  -- write from a pulse register
  RELEASE_DELAY : 0;

  -- The repeated digest fault is left out at three engines, to keep that
  -- run within five minutes on four threads, and is checked at two
  REPEAT_FAULT : false;

  -- A pending copy is claimed within this many edges in place of a waiting
  -- candidate that it goes before
  CLAIM_EDGES : 3;

type
  engine_t     : 0..ENGINES-1;
  slot_t       : 0..SLOTS-1;
  entry_t      : 0..1;
  count_t      : 0..SLOTS;
  role_t       : enum { ROLE_P, ROLE_S, ROLE_T };
  role_state_t : enum { COPY_NONE, COPY_RUN, COPY_DONE, COPY_PEND, COPY_WAIT, COPY_LOST };
  fault_t      : enum { FAULT_NONE, FAULT_VALUE, FAULT_REPEAT, FAULT_HANG };
  compare_t    : enum { COMPARE_PAIR, COMPARE_THIRD };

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
    -- edges spent in PEND, kept for the order check only
    waited : 0..CLAIM_EDGES;
  end;

  -- slot table (flops)
  job_t : record
    live          : boolean;
    gen           : boolean;
    sampled       : boolean;
    done          : boolean;
    result_shadow : boolean;
    unresolved    : boolean;
    copies        : array [role_t] of copy_t;
  end;

  -- engine table (flops)
  issued_t : record
    valid : boolean;
    slot  : slot_t;
    role  : role_t;
    fed   : boolean;
  end;

  port_t : record
    quarantined : boolean;
    request     : boolean;
    epoch       : boolean;
    issued      : array [entry_t] of issued_t;
  end;

  -- digest as it crosses dig_slot and dig_data
  wire_t : record
    slot    : slot_t;
    epoch   : boolean;
    data    : digest_t;
    stale   : boolean;
    blocked : boolean;
  end;

  -- per-port intake: pin register, holding register, dig_ready
  intake_t : record
    ready    : boolean;
    arrival  : boolean;
    pin_held : boolean;
    pin      : wire_t;
    hold     : boolean;
    held     : wire_t;
  end;

  stage1_t : record
    valid    : boolean;
    token    : boolean;
    port     : engine_t;
    accepted : boolean;
    slot     : slot_t;
    role     : role_t;
    data     : digest_t;
  end;

  stage2_t : record
    valid   : boolean;
    kind    : compare_t;
    slot    : slot_t;
    role    : role_t;
    data    : digest_t;
    first   : digest_t;
    second  : digest_t;
  end;

  candidate_t : record
    valid      : boolean;
    slot       : slot_t;
    role       : role_t;
    exclude    : array [engine_t] of boolean;
    other_copy : boolean;
  end;

  token_t : record
    valid : boolean;
    slot  : slot_t;
    role  : role_t;
  end;

  search_t : record
    valid : boolean;
    slot  : slot_t;
  end;

  assign_t : record
    valid  : boolean;
    slot   : slot_t;
    engine : array [engine_t] of boolean;
    role   : array [engine_t] of role_t;
  end;

  completion_t : record
    valid      : boolean;
    slot       : slot_t;
    gen        : boolean;
    sampled    : boolean;
    unresolved : boolean;
    data       : digest_t;
  end;

  -- address generator of one port
  generator_t : record
    busy    : boolean;
    slot    : slot_t;
    gen     : boolean;
    paired  : boolean;
    partner : engine_t;
    owed    : boolean;
    done    : boolean;
  end;

  -- the engine itself
  frame_t : record
    valid : boolean;
    fed   : boolean;
    slot  : slot_t;
    epoch : boolean;
    data  : digest_t;
  end;

  device_t : record
    fault    : fault_t;
    frames   : array [entry_t] of frame_t;
    offer    : boolean;
    word     : wire_t;
    timeout  : boolean;
    release  : boolean;
    set      : boolean;
  end;

var
  -- controller
  jobs        : array [slot_t] of job_t;
  primary     : array [slot_t] of digest_t;
  shadow      : array [slot_t] of digest_t;
  ports       : array [engine_t] of port_t;
  intake      : array [engine_t] of intake_t;
  stage1      : stage1_t;
  stage2      : stage2_t;
  search      : search_t;
  candidate   : candidate_t;
  token       : token_t;
  assign      : assign_t;
  next_job    : slot_t;
  ready_count : count_t;
  head        : slot_t;
  read_stage  : completion_t;
  out_reg     : completion_t;
  skid        : completion_t;
  free_valid  : boolean;
  free_slot   : slot_t;
  two_healthy   : boolean;
  three_healthy : boolean;

  -- surroundings
  generators  : array [engine_t] of generator_t;
  devices     : array [engine_t] of device_t;
  tail        : slot_t;
  unwritten   : count_t;
  in_block    : count_t;
  host_next   : slot_t;
  faults      : 0..MAX_FAULTS;
  host_sets   : 0..MAX_SETS;

  -- release pulse register (RELEASE_DELAY 1), and the engines whose
  -- release the core took at the last edge
  release_pulse : array [engine_t] of boolean;
  release_taken : array [engine_t] of boolean;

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
  return !ports[e].quarantined & !ports[e].request;
end;

function room(e : engine_t) : boolean;
begin
  for k : entry_t do
    if ports[e].issued[k].valid & !ports[e].issued[k].fed then
      return false;
    end;
  end;
  return !(ports[e].issued[0].valid & ports[e].issued[1].valid) & !generators[e].busy;
end;

function available(e : engine_t) : boolean;
begin
  return healthy(e) & room(e);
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

function pending_any() : boolean;
begin
  return exists s : slot_t do exists r : role_t do jobs[s].copies[r].state = COPY_PEND endexists endexists;
end;

function role_rank(r : role_t) : 0..2;
begin
  switch r
  case ROLE_P:
    return 0;
  case ROLE_S:
    return 1;
  else
    return 2;
  endswitch;
end;

-- whether copy (s, r) is sent ahead of copy (t, q), by the age of its job
-- from the completion head, then by role
function goes_before(s : slot_t; r : role_t; t : slot_t; q : role_t) : boolean;
var age_s : slot_t;
    age_t : slot_t;
begin
  age_s := (s + SLOTS - head) % SLOTS;
  age_t := (t + SLOTS - head) % SLOTS;
  return age_s < age_t | (s = t & role_rank(r) < role_rank(q));
end;

function live_copy(s : slot_t; r : role_t) : boolean;
begin
  return jobs[s].copies[r].state = COPY_RUN | jobs[s].copies[r].state = COPY_DONE;
end;

-- port precheck of the holding register
function digest_hit(e : engine_t) : boolean;
begin
  if intake[e].held.blocked | intake[e].held.epoch != ports[e].epoch then
    return false;
  end;
  return exists k : entry_t do
    ports[e].issued[k].valid & ports[e].issued[k].fed & ports[e].issued[k].slot = intake[e].held.slot
  endexists;
end;

function grantable(e : engine_t) : boolean;
begin
  return intake[e].hold & !token.valid;
end;

function owes(e : engine_t) : boolean;
begin
  return generators[e].owed
         | exists k : entry_t do ports[e].issued[k].valid & ports[e].issued[k].fed endexists;
end;

procedure allocate(var p : port_t; s : slot_t; r : role_t);
var placed : boolean;
begin
  placed := false;
  for k : entry_t do
    if !placed & !p.issued[k].valid then
      placed := true;
      p.issued[k].valid := true;
      p.issued[k].slot  := s;
      p.issued[k].role  := r;
      p.issued[k].fed   := false;
    end;
  end;
  assert placed "dispatch to a full engine";
end;

function can_offer(e : engine_t) : boolean;
begin
  return !devices[e].offer & devices[e].fault != FAULT_HANG & !devices[e].release
         & exists k : entry_t do devices[e].frames[k].valid & devices[e].frames[k].fed endexists;
end;

-- the engine drives its oldest digest on dig_valid from the next cycle
procedure offer_digest(e : engine_t);
var k : entry_t;
begin
  if devices[e].frames[0].valid & devices[e].frames[0].fed then
    k := 0;
  else
    k := 1;
  end;
  devices[e].offer      := true;
  devices[e].word.slot  := devices[e].frames[k].slot;
  devices[e].word.epoch := devices[e].frames[k].epoch;
  devices[e].word.data  := devices[e].frames[k].data;
  devices[e].word.stale := false;
  undefine devices[e].word.blocked;
  if devices[e].fault = FAULT_VALUE then
    devices[e].word.data.wrong := true;
    devices[e].word.data.maker := e;
  end;

  -- a repeating engine sends the same digest again and again
  if devices[e].fault != FAULT_REPEAT then
    undefine devices[e].frames[k];
    devices[e].frames[k].valid := false;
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
    jobs[s].live & !jobs[s].done & jobs[s].sampled
    & jobs[s].copies[r].state = COPY_DONE & jobs[s].copies[r].engine = e
    & jobs[s].copies[r].epoch != ports[e].epoch
  endexists endexists;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

procedure clear_job(s : slot_t);
begin
  undefine jobs[s];
  jobs[s].live := false;
  jobs[s].done := false;
  for r : role_t do
    jobs[s].copies[r].state := COPY_NONE;
  end;
end;

startstate
begin
  for s : slot_t do
    clear_job(s);
    jobs[s].gen := false;
    undefine primary[s];
    undefine shadow[s];
  end;
  for e : engine_t do
    undefine ports[e];
    ports[e].quarantined := false;
    ports[e].request     := false;
    ports[e].epoch       := false;
    for k : entry_t do
      ports[e].issued[k].valid := false;
    end;
    undefine intake[e];
    intake[e].ready    := false;
    intake[e].arrival  := false;
    intake[e].pin_held := false;
    intake[e].hold     := false;
    undefine generators[e];
    generators[e].busy   := false;
    generators[e].owed   := false;
    generators[e].done   := false;
    generators[e].paired := false;
    undefine devices[e];
    devices[e].fault    := FAULT_NONE;
    devices[e].offer    := false;
    devices[e].timeout  := false;
    devices[e].release  := false;
    devices[e].set      := false;
    release_pulse[e]    := false;
    release_taken[e]    := false;
    for k : entry_t do
      devices[e].frames[k].valid := false;
    end;
  end;
  undefine stage1;
  stage1.valid := false;
  undefine stage2;
  stage2.valid := false;
  undefine search;
  search.valid := false;
  undefine candidate;
  candidate.valid := false;
  undefine token;
  token.valid := false;
  undefine assign;
  assign.valid := false;
  next_job    := 0;
  ready_count := 0;
  head        := 0;
  undefine read_stage;
  read_stage.valid := false;
  undefine out_reg;
  out_reg.valid := false;
  undefine skid;
  skid.valid := false;
  free_valid := false;
  undefine free_slot;
  two_healthy   := true;
  three_healthy := true;
  tail      := 0;
  unwritten := 0;
  in_block  := 0;
  host_next := 0;
  faults    := 0;
  host_sets := 0;
end;

-- ----------------------------------------------------------------------------
-- Engines, host and faults between two edges
-- ----------------------------------------------------------------------------

ruleset e : engine_t do
  -- the timer fires only on an engine that owes a credit or a digest
  rule "progress timeout"
    devices[e].fault = FAULT_HANG & healthy(e) & owes(e) & !devices[e].timeout
  ==>
  begin
    devices[e].timeout := true;
  end;

  -- the host resets the engine, then releases it (a digest in flight may
  -- cross one release only, and only with its true epoch bit)
  rule "release"
    ports[e].quarantined
    & !released_since(e) & !devices[e].release & !release_pulse[e]
    & !exists f : engine_t do devices[f].set endexists
    & !(devices[e].offer & devices[e].word.stale)
    & !(intake[e].pin_held & intake[e].pin.stale)
    & !(intake[e].arrival & intake[e].pin.stale)
    & !(intake[e].hold & intake[e].held.stale)
  ==>
  begin
    devices[e].release := true;
  end;

  -- QUARANTINE_SET, taken by the controller at the next edge. Writes are
  -- several cycles apart, so a set and a release never share a cycle.
  rule "host set"
    ((SET_WORKING & host_sets < MAX_SETS) | (!SET_WORKING & devices[e].fault != FAULT_NONE))
    & !exists f : engine_t do devices[f].set | devices[f].release | release_pulse[f] endexists
  ==>
  begin
    devices[e].set := true;
  end;
end;

ruleset e : engine_t; kind : fault_t do
  rule "engine fault"
    kind != FAULT_NONE & (REPEAT_FAULT | kind != FAULT_REPEAT) & faults < MAX_FAULTS & devices[e].fault = FAULT_NONE & healthy(e)
  ==>
  begin
    faults := faults + 1;
    devices[e].fault := kind;
  end;
end;

-- ----------------------------------------------------------------------------
-- One clock edge
-- ----------------------------------------------------------------------------

ruleset cpl_ready : boolean; new_job : boolean; sampled : boolean; stall : 0..ENGINES;
        grant : engine_t; first : engine_t; second : engine_t do
  rule "cycle"
    -- inputs that the intake can give
    (!new_job | (in_block < SLOTS)) & (new_job | !sampled)
    -- an engine may hold back a digest for a cycle
    & (stall = ENGINES | can_offer(stall))
    -- cpl_ready matters only while a completion is offered
    & (cpl_ready | out_reg.valid)
    -- arbiter choices, canonical where there is nothing to choose
    & (grantable(grant) | (grant = 0 & !exists g : engine_t do grantable(g) endexists))
    & (available(first) | (first = 0 & !exists a : engine_t do available(a) endexists))
    & ((available(second) & second != first)
       | (second = first & !exists a : engine_t do available(a) & a != first endexists))
  ==>
  var
    n_jobs       : array [slot_t] of job_t;
    n_primary    : array [slot_t] of digest_t;
    n_shadow     : array [slot_t] of digest_t;
    n_ports      : array [engine_t] of port_t;
    n_intake     : array [engine_t] of intake_t;
    n_stage1     : stage1_t;
    n_stage2     : stage2_t;
    n_search     : search_t;
    n_candidate  : candidate_t;
    n_token      : token_t;
    n_assign     : assign_t;
    n_generators : array [engine_t] of generator_t;
    granted      : boolean;
    moved        : boolean;
    hit          : entry_t;
    found        : boolean;
    d1_slot      : slot_t;
    d1_active    : boolean;
    read_primary : boolean;
    read_shadow  : boolean;
    occupancy    : 0..3;
    issue        : boolean;
    dispatched   : boolean;
    given_up     : boolean;
    waits        : boolean;
    launch       : boolean;
    cs           : slot_t;
    cr           : role_t;
    item         : completion_t;
    partner      : engine_t;
    released     : array [engine_t] of boolean;
    applying     : boolean;
  begin
    n_jobs       := jobs;
    n_primary    := primary;
    n_shadow     := shadow;
    n_ports      := ports;
    n_intake     := intake;
    n_stage1     := stage1;
    n_stage2     := stage2;
    n_candidate  := candidate;
    n_token      := token;
    n_assign     := assign;
    n_generators := generators;
    d1_active    := false;
    read_primary := false;
    read_shadow  := false;

    -- A copy of the job can lose its engine to a quarantine while the
    -- candidate waits, so its exclusion is read again from this state.
    if candidate.valid then
      n_candidate.other_copy := false;
      for e : engine_t do
        n_candidate.exclude[e] := false;
      end;
      for q : role_t do
        if q != candidate.role & live_copy(candidate.slot, q) then
          n_candidate.other_copy := true;
          n_candidate.exclude[jobs[candidate.slot].copies[q].engine] := true;
        end;
      end;
    end;

    -- digest grant (stage A)
    undefine n_stage1;
    n_stage1.valid := false;
    granted := grantable(grant);
    if token.valid then
      n_stage1.valid := true;
      n_stage1.token := true;
      n_stage1.slot  := token.slot;
      n_stage1.role  := token.role;
      undefine n_token;
      n_token.valid := false;
    elsif granted then
      n_stage1.valid    := true;
      n_stage1.token    := false;
      n_stage1.port     := grant;
      n_stage1.accepted := digest_hit(grant);
      n_stage1.data     := intake[grant].held.data;
      n_stage1.slot     := intake[grant].held.slot;
      if n_stage1.accepted then
        found := false;
        for k : entry_t do
          if ports[grant].issued[k].valid & ports[grant].issued[k].fed
             & ports[grant].issued[k].slot = intake[grant].held.slot then
            hit   := k;
            found := true;
          end;
        end;
        n_stage1.role := ports[grant].issued[hit].role;
        undefine n_ports[grant].issued[hit];
        n_ports[grant].issued[hit].valid := false;
      else
        undefine n_stage1.role;
        if !intake[grant].held.blocked then
          assert !ports[grant].quarantined "digest judged after its engine's quarantine";
          if !intake[grant].held.stale then
            assert devices[grant].fault != FAULT_NONE "healthy engine blamed for a digest";
          end;
          n_ports[grant].request := true;
        end;
      end;
    end;

    -- pin and holding registers, dig_ready
    for e : engine_t do
      alias i : intake[e]; n : n_intake[e] do
        moved := (i.arrival | i.pin_held) & (!i.hold | (granted & grant = e & !token.valid));
        if i.hold & granted & grant = e & !token.valid then
          n.hold := false;
          undefine n.held;
        end;
        if moved then
          n.hold := true;
          n.held := i.pin;
        end;
        n.pin_held := (i.arrival | i.pin_held) & !moved;
        if i.ready then
          n.ready := !n.hold;
        else
          n.ready := !n.pin_held | !n.hold;
        end;
        n.ready := n.ready & !ports[e].request;

        -- transfer on the pins
        n.arrival := i.ready & devices[e].offer;
        if i.ready then
          if devices[e].offer then
            assert !n.pin_held "digest overwritten in the pin register";
            assert !(release_taken[e] & ports[e].quarantined)
              "digest taken one edge after the core took a release judged as from a quarantined engine";
            n.pin := devices[e].word;
            n.pin.blocked := ports[e].quarantined;
            devices[e].offer := false;
            undefine devices[e].word;
          elsif !n.pin_held then
            undefine n.pin;
          end;
        elsif !n.pin_held then
          undefine n.pin;
        end;
      end;
    end;

    -- digest action (stage D1)
    undefine n_stage2;
    n_stage2.valid := false;
    if stage1.valid & (stage1.token | stage1.accepted) then
      cs := stage1.slot;
      cr := stage1.role;
      d1_slot   := cs;
      d1_active := true;
      alias j : n_jobs[cs] do
        assert j.live & !j.done "digest action on a slot that is not running";
        if stage1.token then
          assert jobs[cs].copies[cr].state = COPY_WAIT "give-up of a copy not waiting";
          j.copies[cr].state := COPY_LOST;
          if cr = ROLE_T then
            j.done := true;
            j.unresolved := true;
            j.result_shadow := false;
          else
            j.sampled := false;
            switch jobs[cs].copies[other_role(cr)].state
            case COPY_DONE:
              j.done := true;
              j.unresolved := false;
              j.result_shadow := (other_role(cr) = ROLE_S);
            case COPY_RUN, COPY_PEND, COPY_WAIT:
            else
              error "give-up while the other copy is gone";
            endswitch;
          end;
        else
          assert jobs[cs].copies[cr].state = COPY_RUN & jobs[cs].copies[cr].engine = stage1.port "digest for a copy not issued";
          assert stage1.data.slot = cs & stage1.data.gen = jobs[cs].gen "stale digest accepted";
          j.copies[cr].state := COPY_DONE;
          if cr = ROLE_P then
            n_primary[cs] := stage1.data;
          elsif cr = ROLE_S then
            n_shadow[cs] := stage1.data;
          end;
          if !jobs[cs].sampled then
            j.done := true;
            j.result_shadow := (cr = ROLE_S);
            j.unresolved := false;
          elsif cr != ROLE_T then
            switch jobs[cs].copies[other_role(cr)].state
            case COPY_DONE:
              n_stage2.valid  := true;
              n_stage2.kind   := COMPARE_PAIR;
              n_stage2.slot   := cs;
              n_stage2.role   := cr;
              n_stage2.data   := stage1.data;
              if cr = ROLE_P then
                n_stage2.first := shadow[cs];
                read_shadow := true;
              else
                n_stage2.first := primary[cs];
                read_primary := true;
              end;
            case COPY_LOST:
              j.done := true;
              j.unresolved := false;
              j.result_shadow := (cr = ROLE_S);
            case COPY_RUN, COPY_PEND, COPY_WAIT:
            else
              error "digest while the other copy is in an unexpected state";
            endswitch;
          else
            n_stage2.valid  := true;
            n_stage2.kind   := COMPARE_THIRD;
            n_stage2.slot   := cs;
            n_stage2.role   := cr;
            n_stage2.data   := stage1.data;
            n_stage2.first  := primary[cs];
            n_stage2.second := shadow[cs];
            read_primary := true;
            read_shadow  := true;
          end;
        end;
      end;
    end;

    -- compare and rerun (stage D2)
    if stage2.valid then
      cs := stage2.slot;
      if d1_active then
        assert d1_slot != cs "two digest stages update one slot";
      end;
      alias j : n_jobs[cs] do
        if stage2.kind = COMPARE_PAIR then
          if same_digest(stage2.data, stage2.first) then
            j.done := true;
            j.unresolved := false;
            j.result_shadow := (stage2.role = ROLE_S);
          elsif !three_healthy then
            j.done := true;
            j.unresolved := true;
            j.result_shadow := false;
          else
            j.copies[ROLE_T].state := COPY_PEND;
          end;
        else
          if same_digest(stage2.data, stage2.first) then
            j.done := true;
            j.unresolved := false;
            j.result_shadow := false;
            alias c : jobs[cs].copies[ROLE_S] do
              if ports[c.engine].epoch = c.epoch & !ports[c.engine].quarantined then
                assert devices[c.engine].fault != FAULT_NONE "rerun blamed a healthy engine";
                n_ports[c.engine].request := true;
              end;
            end;
          elsif same_digest(stage2.data, stage2.second) then
            j.done := true;
            j.unresolved := false;
            j.result_shadow := true;
            alias c : jobs[cs].copies[ROLE_P] do
              if ports[c.engine].epoch = c.epoch & !ports[c.engine].quarantined then
                assert devices[c.engine].fault != FAULT_NONE "rerun blamed a healthy engine";
                n_ports[c.engine].request := true;
              end;
            end;
          else
            j.done := true;
            j.unresolved := true;
            j.result_shadow := false;
          end;
        end;
      end;
    end;

    -- dispatch (stage X0)
    undefine n_assign;
    n_assign.valid := false;
    dispatched := false;
    given_up := false;
    if candidate.valid then
      cs := candidate.slot;
      cr := candidate.role;
      if available(first) & !candidate.exclude[first] then
        dispatched := true;
        n_assign.valid := true;
        n_assign.slot  := cs;
        for e : engine_t do
          n_assign.engine[e] := (e = first);
        end;
        n_assign.role[first] := cr;
        allocate(n_ports[first], cs, cr);
        undefine n_candidate;
        n_candidate.valid := false;
      elsif (available(second) & !candidate.exclude[second]) then
        dispatched := true;
        n_assign.valid := true;
        n_assign.slot  := cs;
        for e : engine_t do
          n_assign.engine[e] := (e = second);
        end;
        n_assign.role[second] := cr;
        allocate(n_ports[second], cs, cr);
        undefine n_candidate;
        n_candidate.valid := false;
      elsif !exists e : engine_t do healthy(e) & !candidate.exclude[e] endexists
            & healthy_count() > 0 & candidate.other_copy then
        assert forall e : engine_t do
                 !healthy(e) | exists q : role_t do q != cr & live_copy(cs, q) & jobs[cs].copies[q].engine = e endexists
               endforall "copy given up while a healthy engine holds no other copy of its job";
        given_up := true;
        n_token.valid := true;
        n_token.slot  := cs;
        n_token.role  := cr;
        undefine n_candidate;
        n_candidate.valid := false;
      end;
    elsif !pending_any() & !search.valid & ready_count > 0 then
      cs := next_job;
      if jobs[cs].sampled & two_healthy then
        if available(first) & available(second) & first != second then
          dispatched := true;
          n_assign.valid := true;
          n_assign.slot  := cs;
          for e : engine_t do
            n_assign.engine[e] := (e = first | e = second);
          end;
          n_assign.role[first]  := ROLE_P;
          n_assign.role[second] := ROLE_S;
          allocate(n_ports[first], cs, ROLE_P);
          allocate(n_ports[second], cs, ROLE_S);
        end;
      elsif available(first) then
        dispatched := true;
        n_jobs[cs].sampled := false;
        n_assign.valid := true;
        n_assign.slot  := cs;
        for e : engine_t do
          n_assign.engine[e] := (e = first);
        end;
        n_assign.role[first] := ROLE_P;
        allocate(n_ports[first], cs, ROLE_P);
      end;
      if dispatched then
        next_job    := (next_job + 1) % SLOTS;
        ready_count := ready_count - 1;
      end;
    end;
    waits := candidate.valid & !dispatched & !given_up;

    -- replay order of Websterite-SCH Interface, section 6.4, less the
    -- search and claim latency
    if candidate.valid & dispatched then
      for s : slot_t do
        for r : role_t do
          if jobs[s].copies[r].state = COPY_PEND then
            assert !(jobs[s].copies[r].waited = CLAIM_EDGES & goes_before(s, r, candidate.slot, candidate.role))
              "replay sent ahead of a pending copy that goes before it";
          end;
        end;
      end;
    end;

    -- search for the oldest slot with a pending copy (stage S), also while a
    -- candidate waits, and off for one edge after the candidate leaves
    undefine n_search;
    n_search.valid := false;
    if !search.valid & !(candidate.valid & !waits) & pending_any() then
      found := false;
      for age : slot_t do
        cs := (head + age) % SLOTS;
        if !found & exists r : role_t do jobs[cs].copies[r].state = COPY_PEND endexists then
          found := true;
          n_search.valid := true;
          n_search.slot  := cs;
        end;
      end;
    end;

    -- claim of its first pending copy (stage K), one edge after the search;
    -- a waiting candidate that the copy goes before is put back to PEND
    if search.valid & (!candidate.valid | waits) then
      found := false;
      alias s : search.slot do
        for r : role_t do
          if !found & jobs[s].copies[r].state = COPY_PEND then
            found := true;
            if !candidate.valid | goes_before(s, r, candidate.slot, candidate.role) then
              if candidate.valid then
                n_jobs[candidate.slot].copies[candidate.role].state := COPY_PEND;
              end;
              n_candidate.valid := true;
              n_candidate.slot  := s;
              n_candidate.role  := r;
              n_candidate.other_copy := false;
              for e : engine_t do
                n_candidate.exclude[e] := false;
              end;
              for q : role_t do
                if q != r & live_copy(s, q) then
                  n_candidate.other_copy := true;
                  n_candidate.exclude[jobs[s].copies[q].engine] := true;
                end;
              end;
              n_jobs[s].copies[r].state := COPY_WAIT;
            end;
          end;
        end;
      end;
    end;

    -- feed: last beat launched marks the copy fed
    for e : engine_t do
      if generators[e].done & !ports[e].quarantined then
        found := false;
        for k : entry_t do
          if n_ports[e].issued[k].valid & !n_ports[e].issued[k].fed then
            n_ports[e].issued[k].fed := true;
            found := true;
          end;
        end;
      end;
    end;

    -- quarantine of every requested engine whose digest port has drained;
    -- each running copy on it goes back for replay
    for e : engine_t do
      applying := ports[e].request & !ports[e].quarantined & !intake[e].ready
                  & !intake[e].arrival & !intake[e].pin_held & !intake[e].hold
                  & !(stage1.valid & !stage1.token & stage1.port = e);
      if applying then
        n_ports[e].quarantined := true;
        n_ports[e].request     := false;
        for k : entry_t do
          undefine n_ports[e].issued[k];
          n_ports[e].issued[k].valid := false;
        end;
        for s : slot_t do
          for r : role_t do
            if n_jobs[s].live & n_jobs[s].copies[r].state = COPY_RUN & n_jobs[s].copies[r].engine = e then
              n_jobs[s].copies[r].state := COPY_PEND;
            end;
          end;
        end;
      end;
    end;

    -- progress timeout and release
    for e : engine_t do
      if RELEASE_DELAY = 0 then
        released[e] := devices[e].release & ports[e].quarantined;
      else
        released[e] := release_pulse[e] & ports[e].quarantined;
      end;
    end;
    for e : engine_t do
      if devices[e].timeout then
        devices[e].timeout := false;
        if healthy(e) then
          n_ports[e].request := true;
        end;
      end;
      -- only a set that acts counts against the bound
      if devices[e].set then
        devices[e].set := false;
        if healthy(e) then
          n_ports[e].request := true;
          if SET_WORKING then
            host_sets := host_sets + 1;
          end;
        end;
      end;
      if released[e] then
        n_ports[e].quarantined := false;
        n_ports[e].epoch := !ports[e].epoch;
      end;

      -- the host reset the engine before its write reached the core
      if devices[e].release then
        devices[e].fault := FAULT_NONE;
        for k : entry_t do
          undefine devices[e].frames[k];
          devices[e].frames[k].valid := false;
        end;
        if devices[e].offer then
          devices[e].word.stale := true;
        end;
        if n_intake[e].pin_held | n_intake[e].arrival then
          n_intake[e].pin.stale := true;
        end;
        if n_intake[e].hold then
          n_intake[e].held.stale := true;
        end;
      end;
      release_taken[e] := devices[e].release & ports[e].quarantined;
      if RELEASE_DELAY > 0 then
        release_pulse[e] := devices[e].release;
      end;
      devices[e].release := false;
    end;

    -- address generators
    for e : engine_t do
      alias g : generators[e]; n : n_generators[e] do
        n.done := false;
        -- a working engine returns each credit in the next cycle
        if devices[e].fault != FAULT_HANG then
          n.owed := false;
        end;
        if ports[e].quarantined then
          if g.busy then
            undefine n.slot;
            undefine n.gen;
            n.busy := false;
            n.paired := false;
            undefine n.partner;
          end;
        elsif g.busy then
          launch := !g.owed;
          if g.paired then
            partner := g.partner;
            if generators[partner].busy & !ports[partner].quarantined then
              launch := launch & !generators[partner].owed;
            end;
          end;
          if launch then
            n.owed := true;
            n.done := true;
            n.busy := false;
            for k : entry_t do
              if devices[e].frames[k].valid & !devices[e].frames[k].fed then
                devices[e].frames[k].fed := true;
              end;
            end;
            undefine n.slot;
            undefine n.gen;
            n.paired := false;
            undefine n.partner;
          end;
        end;
        if released[e] then
          n.owed := false;
        end;
      end;
    end;

    -- the dispatched copies enter the slot table one cycle after the
    -- dispatch, straight back for replay if their engine was quarantined
    if assign.valid then
      for e : engine_t do
        if assign.engine[e] then
          alias c : n_jobs[assign.slot].copies[assign.role[e]] do
            assert c.state = COPY_NONE | c.state = COPY_WAIT "dispatched copy in an unexpected state";
            c.engine := e;
            c.epoch  := ports[e].epoch;
            if n_ports[e].quarantined then
              c.state := COPY_PEND;
            else
              c.state := COPY_RUN;
            end;
          end;
        end;
      end;
    end;

    -- assignment to the generators, dropped for a quarantined engine
    if assign.valid then
      for e : engine_t do
        if assign.engine[e] & healthy(e) then
          n_generators[e].busy := true;
          n_generators[e].slot := assign.slot;
          n_generators[e].gen  := jobs[assign.slot].gen;
          n_generators[e].paired := false;
          found := false;
          for k : entry_t do
            if !found & !devices[e].frames[k].valid then
              found := true;
              devices[e].frames[k].valid      := true;
              devices[e].frames[k].fed        := false;
              devices[e].frames[k].slot       := assign.slot;
              devices[e].frames[k].epoch      := ports[e].epoch;
              devices[e].frames[k].data.slot  := assign.slot;
              devices[e].frames[k].data.gen   := jobs[assign.slot].gen;
              devices[e].frames[k].data.wrong := false;
              undefine devices[e].frames[k].data.maker;
            end;
          end;
          assert found "engine received a frame while full";
          for f : engine_t do
            if f != e & assign.engine[f] & healthy(f) then
              n_generators[e].paired  := true;
              n_generators[e].partner := f;
            end;
          end;
        end;
      end;
    end;

    -- completion issue (stage C0) and read (stage C1)
    occupancy := 0;
    if read_stage.valid then occupancy := occupancy + 1; end;
    if out_reg.valid then occupancy := occupancy + 1; end;
    if skid.valid then occupancy := occupancy + 1; end;
    undefine item;
    item.valid := false;
    issue := jobs[head].live & jobs[head].done & occupancy < 2;
    if issue then
      if jobs[head].result_shadow then
        issue := !(stage1.valid & !stage1.token & stage1.accepted
                   & (stage1.role = ROLE_P | stage1.role = ROLE_T));
      else
        issue := !(stage1.valid & !stage1.token & stage1.accepted
                   & (stage1.role = ROLE_S | stage1.role = ROLE_T));
      end;
    end;
    if issue then
      if jobs[head].result_shadow then
        assert !read_shadow "two reads of the shadow table in one cycle";
      else
        assert !read_primary "two reads of the primary table in one cycle";
      end;
      item.valid      := true;
      item.slot       := head;
      item.gen        := jobs[head].gen;
      item.sampled    := jobs[head].sampled;
      item.unresolved := jobs[head].unresolved;
      if jobs[head].result_shadow then
        item.data := shadow[head];
      else
        item.data := primary[head];
      end;
      n_jobs[head].live := false;
      head := (head + 1) % SLOTS;
    end;

    -- completion output register and skid
    if free_valid then
      -- intake frees the slot and its chunks
      in_block := in_block - 1;
      undefine free_slot;
    end;
    free_valid := out_reg.valid & cpl_ready;
    if out_reg.valid & cpl_ready then
      free_slot := out_reg.slot;
      if out_reg.slot != host_next then
        error "completion out of order";
      end;
      if out_reg.data.slot != out_reg.slot | out_reg.data.gen != out_reg.gen then
        error "completion carries another job's digest";
      end;
      if out_reg.sampled & !out_reg.unresolved & out_reg.data.wrong then
        error "compared job completed with a wrong digest";
      end;
      for e : engine_t do
        if generators[e].busy & generators[e].slot = out_reg.slot & generators[e].gen = out_reg.gen
           & !ports[e].quarantined then
          error "chunk freed while a generator still reads it";
        end;
      end;
      host_next := (host_next + 1) % SLOTS;
    end;
    if !out_reg.valid | cpl_ready then
      if skid.valid then
        out_reg := skid;
        skid := read_stage;
      else
        out_reg := read_stage;
      end;
    else
      if read_stage.valid then
        assert !skid.valid "completion skid overflow";
        skid := read_stage;
      end;
    end;
    if !out_reg.valid then
      undefine out_reg;
      out_reg.valid := false;
    end;
    if !skid.valid then
      undefine skid;
      skid.valid := false;
    end;
    read_stage := item;

    -- new and written jobs from the intake, a source written in the
    -- cycle after its descriptor
    if unwritten > 0 then
      unwritten := unwritten - 1;
      ready_count := ready_count + 1;
    end;
    if new_job then
      assert !jobs[tail].live "descriptor accepted into a live slot";
      if d1_active then
        assert d1_slot != tail "new job on a slot in the digest stage";
      end;
      n_jobs[tail].live          := true;
      n_jobs[tail].gen           := !jobs[tail].gen;
      n_jobs[tail].sampled       := sampled;
      n_jobs[tail].done          := false;
      n_jobs[tail].unresolved    := false;
      n_jobs[tail].result_shadow := false;
      for r : role_t do
        undefine n_jobs[tail].copies[r];
        n_jobs[tail].copies[r].state := COPY_NONE;
      end;
      undefine n_primary[tail];
      undefine n_shadow[tail];
      tail := (tail + 1) % SLOTS;
      in_block := in_block + 1;
      unwritten := unwritten + 1;
    end;

    -- retire finished slots so that idle fields stay undefined
    for s : slot_t do
      if !n_jobs[s].live then
        if !isundefined(n_jobs[s].sampled) then
          n_jobs[s].sampled := false;
        end;
        for r : role_t do
          undefine n_jobs[s].copies[r];
          n_jobs[s].copies[r].state := COPY_NONE;
        end;
        undefine n_primary[s];
        undefine n_shadow[s];
        undefine n_jobs[s].sampled;
        undefine n_jobs[s].unresolved;
        undefine n_jobs[s].result_shadow;
        n_jobs[s].done := false;
      end;
    end;

    -- edges in PEND for the order check
    for s : slot_t do
      for r : role_t do
        if n_jobs[s].copies[r].state = COPY_PEND then
          if jobs[s].copies[r].state != COPY_PEND then
            n_jobs[s].copies[r].waited := 0;
          elsif jobs[s].copies[r].waited < CLAIM_EDGES then
            n_jobs[s].copies[r].waited := jobs[s].copies[r].waited + 1;
          end;
        else
          undefine n_jobs[s].copies[r].waited;
        end;
      end;
    end;

    -- the counts of healthy engines are used one cycle late
    two_healthy   := healthy_count() >= 2;
    three_healthy := healthy_count() >= 3;

    -- engines drive their next digests
    for e : engine_t do
      if can_offer(e) & stall != e then
        offer_digest(e);
      end;
    end;

    jobs       := n_jobs;
    primary    := n_primary;
    shadow     := n_shadow;
    ports      := n_ports;
    intake     := n_intake;
    stage1     := n_stage1;
    stage2     := n_stage2;
    search     := n_search;
    candidate  := n_candidate;
    token      := n_token;
    assign     := n_assign;
    generators := n_generators;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "every issued entry names a running copy"
  forall e : engine_t do forall k : entry_t do
    ports[e].issued[k].valid ->
      (jobs[ports[e].issued[k].slot].live
       & ((jobs[ports[e].issued[k].slot].copies[ports[e].issued[k].role].state = COPY_RUN
           & jobs[ports[e].issued[k].slot].copies[ports[e].issued[k].role].engine = e)
          | (assign.valid & assign.slot = ports[e].issued[k].slot & assign.engine[e])))
  endforall endforall;

invariant "every running copy is issued or in the digest stage"
  forall s : slot_t do forall r : role_t do
    (jobs[s].live & jobs[s].copies[r].state = COPY_RUN) ->
      ((exists k : entry_t do
          ports[jobs[s].copies[r].engine].issued[k].valid
          & ports[jobs[s].copies[r].engine].issued[k].slot = s
          & ports[jobs[s].copies[r].engine].issued[k].role = r
        endexists)
       | (stage1.valid & !stage1.token & stage1.accepted & stage1.slot = s & stage1.role = r))
  endforall endforall;

invariant "a job never runs twice on one engine"
  forall s : slot_t do forall q : role_t do forall r : role_t do
    (q != r & jobs[s].live & live_copy(s, q) & live_copy(s, r)) ->
      jobs[s].copies[q].engine != jobs[s].copies[r].engine
  endforall endforall endforall;

invariant "no request is pending on a quarantined engine"
  forall e : engine_t do
    !(ports[e].request & ports[e].quarantined)
  endforall;

invariant "a finished job has no copy outstanding"
  forall s : slot_t do
    (jobs[s].live & jobs[s].done) ->
      forall r : role_t do
        jobs[s].copies[r].state != COPY_RUN & jobs[s].copies[r].state != COPY_PEND
        & jobs[s].copies[r].state != COPY_WAIT
      endforall
  endforall;

-- Deadlock is the stuttering check of the verifier: a state from which
-- every edge leads back to itself while the block holds jobs.
