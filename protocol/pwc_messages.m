-- ----------------------------------------------------------------------
-- pwc_messages.m: message-level model of walks, fills and snoops
-- ----------------------------------------------------------------------

-- FAULT selects one seeded protocol fault, 0 for the design as specified.
-- The model run script sets it to show that each check can fail.

const
  FAULT    : 0;
  WALKERS  : 2;
  BANKS    : 2;
  LINES    : 2;
  DOMAINS  : 2;
  WAYS     : 2;
  MSRS     : 1;
  REQUESTS : 2;
  WRITES   : 2;
  SNOOPS   : 2;
  INVQ     : 2;
  CPLQ     : 1;
  CHANGES  : 0;

type
  walker_t  : scalarset(WALKERS);
  domain_t  : scalarset(DOMAINS);
  bank_t    : 0..BANKS-1;
  line_t    : 0..LINES-1;
  level_t   : 0..1;
  way_t     : 0..WAYS-1;
  msr_t     : 0..MSRS-1;
  version_t : 0..WRITES;
  snoop_t   : 0..SNOOPS-1;
  invq_count_t  : 0..INVQ;
  cplq_count_t  : 0..CPLQ;
  snoop_count_t : 0..SNOOPS;

  status_t    : enum { ST_NEXT, ST_LEAF, ST_WAIT, ST_RETRY };
  phase_t     : enum { PH_PRESENT, PH_RESPONSE, PH_WAITING };
  msr_state_t : enum { M_FREE, M_NEED, M_READ };
  kill_kind_t : enum { K_SNOOP, K_COPY };
  inv_kind_t  : enum { INV_DOMAIN, INV_ALL };

  -- Snoops named by their place in the snoop order, shifted as the head leaves
  blocks_t : array [snoop_t] of boolean;

  -- Walker with its lookup register and response slot
  walker_r : record
    busy       : boolean;
    domain     : domain_t;
    root       : line_t;
    level      : level_t;
    slot       : array [level_t] of line_t;
    root_ver   : version_t;
    phase      : phase_t;
    restart    : boolean;
    rsp_status : status_t;
    rsp_ver    : version_t;
    rsp_bank   : bank_t;
    rsp_msr    : msr_t;
    wait_bank  : bank_t;
    wait_msr   : msr_t;
  end;

  -- Cached copy, named by line, domain and level
  way_r : record
    valid  : boolean;
    line   : line_t;
    domain : domain_t;
    level  : level_t;
    ver    : version_t;
  end;

  msr_r : record
    state  : msr_state_t;
    line   : line_t;
    domain : domain_t;
    level  : level_t;
    stale  : boolean;
    low    : version_t;
  end;

  -- One kill queue entry, a snoop marker or a replaced copy
  kill_r : record
    valid     : boolean;
    kind      : kill_kind_t;
    line      : line_t;
    snoop     : snoop_t;
    killed    : boolean;
    cancelled : boolean;
    copy      : array [way_t] of domain_t;
    domain    : domain_t;
    level     : level_t;
    blocks    : blocks_t;
  end;

  bank_r : record
    way      : array [way_t] of way_r;
    msr      : array [msr_t] of msr_r;
    kill     : kill_r;
  end;

  inv_r : record
    kind     : inv_kind_t;
    domain   : domain_t;
    cpl_wait : cplq_count_t;
    blocks   : blocks_t;
  end;

  cpl_r : record
    domain   : domain_t;
    root     : line_t;
    root_ver : version_t;
    leaf_ver : version_t;
  end;

  -- Host write, from the block's acceptance of its snoop to the accepted
-- response. A read issued between the write and the acceptance behaves as
-- one issued before the write, so the two are one step.
  snoop_r : record
    line       : line_t;
    ver        : version_t;
    dispatched : boolean;
    marked     : boolean;
    inv_wait   : invq_count_t;
    responded  : boolean;
  end;

var
  -- Memory: last written version, and version of the last answered write
  mem_ver     : array [line_t] of version_t;
  base_ver    : array [line_t] of version_t;
  writes      : 0..WRITES;
  requests    : 0..REQUESTS;

  walker      : array [walker_t] of walker_r;
  oldest      : walker_t;
  bank        : array [bank_t] of bank_r;

  invq        : array [0..INVQ-1] of inv_r;
  invq_count  : invq_count_t;
  cplq        : array [0..CPLQ-1] of cpl_r;
  cplq_count  : cplq_count_t;
  snoop       : array [snoop_t] of snoop_r;
  snoop_count : snoop_count_t;

  -- IOTLB: oldest version of each line that a live translation of a domain used
  iotlb_ver   : array [domain_t] of array [line_t] of version_t;

  -- Bank map: with bank 1 disabled every line goes to bank 0
  bank1_off   : boolean;
  hold        : boolean;
  changes     : 0..CHANGES;

-- ----------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------

function bank_of(l : line_t) : bank_t;
begin
  if bank1_off then
    return 0;
  end;
  return l;
end;

-- Entry of line l at version v: the next line at level 1, the page at level 0.
-- Every write changes it, so a walk changes shape, and a root can point at itself.
function entry(l : line_t; v : version_t) : line_t;
begin
  return (l + v + 1) % LINES;
end;

function slot_holds(w : walker_t; lv : level_t; l : line_t) : boolean;
begin
  return !isundefined(walker[w].slot[lv]) & walker[w].slot[lv] = l;
end;

-- A snoop of l is accepted and its response is not yet accepted
function snoop_waits(l : line_t) : boolean;
begin
  for i : snoop_t do
    if i < snoop_count then
      if snoop[i].line = l then
        return true;
      end;
    end;
  end;
  return false;
end;

function protected(b : bank_t; wy : way_t) : boolean;
begin
  if isundefined(oldest) then
    return false;
  end;
  return walker[oldest].domain = bank[b].way[wy].domain
       & slot_holds(oldest, bank[b].way[wy].level, bank[b].way[wy].line);
end;

function kill_queues_busy() : boolean;
begin
  for b : bank_t do
    if bank[b].kill.valid then
      return true;
    end;
  end;
  return false;
end;

-- ----------------------------------------------------------------------
-- Procedures
-- ----------------------------------------------------------------------

procedure clear_response(w : walker_t);
begin
  undefine walker[w].rsp_status;
  undefine walker[w].rsp_ver;
  undefine walker[w].rsp_bank;
  undefine walker[w].rsp_msr;
end;

procedure present_root(w : walker_t);
begin
  walker[w].level := 1;
  undefine walker[w].slot;
  walker[w].slot[1] := walker[w].root;
  undefine walker[w].root_ver;
  walker[w].phase := PH_PRESENT;
  walker[w].restart := false;
  clear_response(w);
  undefine walker[w].wait_bank;
  undefine walker[w].wait_msr;
end;

-- The walker leaves; the other walk, if any, becomes the oldest
procedure retire_walker(w : walker_t);
begin
  undefine walker[w];
  walker[w].busy := false;
  walker[w].restart := false;
  if oldest = w then
    undefine oldest;
    for o : walker_t do
      if walker[o].busy then
        oldest := o;
      end;
    end;
  end;
end;

-- A walker with a response on its way drops it and starts again afterwards
procedure restart_walker(w : walker_t);
begin
  if walker[w].phase = PH_RESPONSE then
    walker[w].restart := true;
    undefine walker[w].slot;
    undefine walker[w].root_ver;
  else
    present_root(w);
  end;
end;

procedure kill_line(l : line_t);
begin
  for w : walker_t do
    if walker[w].busy & (slot_holds(w, 0, l) | slot_holds(w, 1, l)) then
      restart_walker(w);
    end;
  end;
end;

procedure kill_copy(l : line_t; d : domain_t; lv : level_t);
begin
  for w : walker_t do
    if walker[w].busy & walker[w].domain = d & slot_holds(w, lv, l) then
      restart_walker(w);
    end;
  end;
end;

-- MSR m of bank b is free again: its waiters present their lookup again.
-- A wait response still on its way becomes a retry, as the bank would send.
procedure fill_done(b : bank_t; m : msr_t);
begin
  for w : walker_t do
    if walker[w].busy then
      if walker[w].phase = PH_WAITING & walker[w].wait_bank = b & walker[w].wait_msr = m then
        walker[w].phase := PH_PRESENT;
        undefine walker[w].wait_bank;
        undefine walker[w].wait_msr;
      end;
      if walker[w].phase = PH_RESPONSE & !walker[w].restart
         & walker[w].rsp_status = ST_WAIT & walker[w].rsp_bank = b & walker[w].rsp_msr = m then
        walker[w].rsp_status := ST_RETRY;
        undefine walker[w].rsp_bank;
        undefine walker[w].rsp_msr;
      end;
    end;
  end;
end;

procedure free_msr(b : bank_t; m : msr_t);
begin
  undefine bank[b].msr[m];
  bank[b].msr[m].state := M_FREE;
  bank[b].msr[m].stale := false;
  fill_done(b, m);
end;

procedure clear_kill(b : bank_t);
begin
  undefine bank[b].kill;
  bank[b].kill.valid := false;
  bank[b].kill.killed := false;
  bank[b].kill.cancelled := false;
  for s : snoop_t do
    bank[b].kill.blocks[s] := false;
  end;
end;

procedure clear_way(b : bank_t; wy : way_t);
begin
  undefine bank[b].way[wy];
  bank[b].way[wy].valid := false;
end;

procedure drop_translations(d : domain_t);
begin
  for l : line_t do
    undefine iotlb_ver[d][l];
  end;
end;

procedure note_use(d : domain_t; l : line_t; v : version_t);
begin
  if isundefined(iotlb_ver[d][l]) then
    iotlb_ver[d][l] := v;
  elsif v < iotlb_ver[d][l] then
    iotlb_ver[d][l] := v;
  end;
end;

procedure push_inv(k : inv_kind_t; d : domain_t; blocks : blocks_t);
begin
  assert invq_count < INVQ "invalidation queue overflow";
  invq[invq_count].kind := k;
  if k = INV_DOMAIN then
    invq[invq_count].domain := d;
  end;
  if FAULT = 3 then
    invq[invq_count].cpl_wait := 0;
  else
    invq[invq_count].cpl_wait := cplq_count;
  end;
  invq[invq_count].blocks := blocks;
  invq_count := invq_count + 1;
end;

procedure shift_blocks(var blocks : blocks_t);
begin
  for s : snoop_t do
    if s < SNOOPS - 1 then
      blocks[s] := blocks[s + 1];
    else
      blocks[s] := false;
    end;
  end;
end;

-- ----------------------------------------------------------------------
-- IOTLB: requests, completions, invalidations
-- ----------------------------------------------------------------------

ruleset w : walker_t; d : domain_t; r : line_t do
  rule "IOTLB sends a walk request"
    !walker[w].busy & requests < REQUESTS
  ==>
  begin
    requests := requests + 1;
    walker[w].busy := true;
    walker[w].domain := d;
    walker[w].root := r;
    present_root(w);
    if isundefined(oldest) then
      oldest := w;
    end;
  end;
end;

rule "IOTLB accepts a completion"
  cplq_count > 0
==>
var c : cpl_r;
begin
  c := cplq[0];
  note_use(c.domain, c.root, c.root_ver);
  note_use(c.domain, entry(c.root, c.root_ver), c.leaf_ver);

  for i : 0..CPLQ-1 do
    if i < CPLQ - 1 then
      cplq[i] := cplq[i + 1];
    end;
  end;
  undefine cplq[CPLQ - 1];
  cplq_count := cplq_count - 1;

  for i : 0..INVQ-1 do
    if i < invq_count then
      if invq[i].cpl_wait > 0 then
        invq[i].cpl_wait := invq[i].cpl_wait - 1;
      end;
    end;
  end;
end;

rule "IOTLB accepts an invalidation"
  invq_count > 0 & invq[0].cpl_wait = 0
==>
begin
  if invq[0].kind = INV_ALL then
    for d : domain_t do
      drop_translations(d);
    end;
  else
    drop_translations(invq[0].domain);
  end;

  for i : 0..INVQ-1 do
    if i < INVQ - 1 then
      invq[i] := invq[i + 1];
    end;
  end;
  undefine invq[INVQ - 1];
  invq_count := invq_count - 1;

  for i : snoop_t do
    if i < snoop_count then
      if snoop[i].marked & snoop[i].inv_wait > 0 then
        snoop[i].inv_wait := snoop[i].inv_wait - 1;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------
-- Walkers and bank lookups
-- ----------------------------------------------------------------------

ruleset w : walker_t do
  rule "bank takes a lookup"
    walker[w].busy & walker[w].phase = PH_PRESENT & !hold
  ==>
  var l : line_t;
      b : bank_t;
      lv : level_t;
      d : domain_t;
      found : boolean;
  begin
    lv := walker[w].level;
    l := walker[w].slot[lv];
    d := walker[w].domain;
    b := bank_of(l);
    found := false;
    walker[w].phase := PH_RESPONSE;

    -- Way compare on line, domain and level
    for wy : way_t do
      if !found & bank[b].way[wy].valid & bank[b].way[wy].line = l
         & bank[b].way[wy].domain = d & bank[b].way[wy].level = lv then
        found := true;
        if lv = 1 then
          walker[w].rsp_status := ST_NEXT;
        else
          walker[w].rsp_status := ST_LEAF;
        end;
        walker[w].rsp_ver := bank[b].way[wy].ver;
      end;
    end;

    -- Miss-status compare, then allocation
    for m : msr_t do
      if !found & bank[b].msr[m].state != M_FREE & bank[b].msr[m].line = l
         & bank[b].msr[m].domain = d & bank[b].msr[m].level = lv then
        found := true;
        walker[w].rsp_status := ST_WAIT;
        walker[w].rsp_bank := b;
        walker[w].rsp_msr := m;
      end;
    end;
    for m : msr_t do
      if !found & bank[b].msr[m].state = M_FREE then
        found := true;
        bank[b].msr[m].state := M_NEED;
        bank[b].msr[m].line := l;
        bank[b].msr[m].domain := d;
        bank[b].msr[m].level := lv;
        walker[w].rsp_status := ST_WAIT;
        walker[w].rsp_bank := b;
        walker[w].rsp_msr := m;
      end;
    end;
    if !found then
      walker[w].rsp_status := ST_RETRY;
    end;
  end;

  rule "walker takes its response"
    walker[w].busy & walker[w].phase = PH_RESPONSE
    & (walker[w].restart | walker[w].rsp_status != ST_LEAF | cplq_count < CPLQ)
  ==>
  var v : version_t;
  begin
    if walker[w].restart then
      present_root(w);
    else
      switch walker[w].rsp_status
      case ST_NEXT:
        v := walker[w].rsp_ver;
        walker[w].root_ver := v;
        walker[w].level := 0;
        walker[w].slot[0] := entry(walker[w].root, v);
        walker[w].phase := PH_PRESENT;
        clear_response(w);

      case ST_LEAF:
        v := walker[w].rsp_ver;

        -- Data check: every entry is current or under a write not yet answered
        assert walker[w].root_ver >= base_ver[walker[w].root] "completion from a root entry older than an answered write";
        assert v >= base_ver[walker[w].slot[0]] "completion from a leaf entry older than an answered write";

        cplq[cplq_count].domain := walker[w].domain;
        cplq[cplq_count].root := walker[w].root;
        cplq[cplq_count].root_ver := walker[w].root_ver;
        cplq[cplq_count].leaf_ver := v;
        cplq_count := cplq_count + 1;
        retire_walker(w);

      case ST_WAIT:
        walker[w].phase := PH_WAITING;
        walker[w].wait_bank := walker[w].rsp_bank;
        walker[w].wait_msr := walker[w].rsp_msr;
        clear_response(w);

      case ST_RETRY:
        walker[w].phase := PH_PRESENT;
        clear_response(w);
      endswitch;
    end;
  end;
end;

-- ----------------------------------------------------------------------
-- Fills: AXI reads and installs
-- ----------------------------------------------------------------------

ruleset b : bank_t; m : msr_t do
  rule "fill unit issues the read"
    bank[b].msr[m].state = M_NEED & (FAULT = 2 | !snoop_waits(bank[b].msr[m].line))
  ==>
  begin
    bank[b].msr[m].state := M_READ;
    bank[b].msr[m].low := base_ver[bank[b].msr[m].line];
  end;
end;

-- The fabric may return any version from the oldest unanswered write on.
-- The data installs as it arrives; the fill bus register between is left out.
ruleset b : bank_t; m : msr_t do
  rule "bank drops a cancelled fill"
    bank[b].msr[m].state = M_READ & bank[b].msr[m].stale
  ==>
  begin
    free_msr(b, m);
  end;

  -- Every way held by the oldest walk: the data is dropped as if cancelled.
  -- The oldest walk then holds every copy it needs in this set, so it ends
  -- without a fill, and the waiting walks miss and read the line again.
  rule "bank drops a fill that finds no way"
    bank[b].msr[m].state = M_READ & !bank[b].msr[m].stale
    & forall x : way_t do bank[b].way[x].valid & protected(b, x) endforall
  ==>
  begin
    assert FAULT != 9 "install finds every way held by the oldest walk";
    free_msr(b, m);
  end;
end;

-- First invalid way, else any victim that the oldest walk does not hold
ruleset b : bank_t; m : msr_t; v : version_t; wy : way_t do
  rule "bank installs the read data"
    bank[b].msr[m].state = M_READ & !bank[b].msr[m].stale
    & v >= bank[b].msr[m].low & v <= mem_ver[bank[b].msr[m].line]
    & (exists x : way_t do !bank[b].way[x].valid endexists
         -> (!bank[b].way[wy].valid
             & !exists x : way_t do x < wy & !bank[b].way[x].valid endexists))
    & (!exists x : way_t do !bank[b].way[x].valid endexists
         -> (!protected(b, wy) & !bank[b].kill.valid))
  ==>
  begin
    -- Replacement: the victim leaves now and its kill is queued
    if bank[b].way[wy].valid then
      bank[b].kill.valid := true;
      bank[b].kill.kind := K_COPY;
      bank[b].kill.line := bank[b].way[wy].line;
      bank[b].kill.domain := bank[b].way[wy].domain;
      bank[b].kill.level := bank[b].way[wy].level;
    end;

    assert v >= base_ver[bank[b].msr[m].line] "fill with data older than an answered write is installed";
    bank[b].way[wy].valid := true;
    bank[b].way[wy].line := bank[b].msr[m].line;
    bank[b].way[wy].domain := bank[b].msr[m].domain;
    bank[b].way[wy].level := bank[b].msr[m].level;
    bank[b].way[wy].ver := v;
    free_msr(b, m);
  end;
end;

-- ----------------------------------------------------------------------
-- Host writes, snoops and responses
-- ----------------------------------------------------------------------

ruleset l : line_t do
  rule "host writes a line and the block accepts its snoop"
    writes < WRITES & snoop_count < SNOOPS
  ==>
  begin
    writes := writes + 1;
    mem_ver[l] := mem_ver[l] + 1;
    snoop[snoop_count].line := l;
    snoop[snoop_count].ver := mem_ver[l];
    snoop[snoop_count].dispatched := false;
    snoop[snoop_count].marked := false;
    snoop[snoop_count].responded := false;
    snoop_count := snoop_count + 1;
  end;
end;

ruleset i : snoop_t do
  rule "snoop unit sends a response"
    i < snoop_count & snoop[i].marked & !snoop[i].responded
    & (FAULT = 4 | snoop[i].inv_wait = 0)
    & (FAULT = 6 | i = 0 | snoop[i - 1].responded)
  ==>
  begin
    -- Order check: what was pending at the compare is accepted
    for j : 0..INVQ-1 do
      if j < invq_count then
        assert FAULT = 4 | !invq[j].blocks[i] "snoop response before an invalidation queued at its compare";
      end;
    end;
    for b : bank_t do
      assert !bank[b].kill.blocks[i] "snoop response before a kill of its line pending at its compare";
    end;
    snoop[i].responded := true;
  end;
end;

rule "fabric accepts a snoop response"
  exists i : snoop_t do i < snoop_count & snoop[i].responded endexists
==>
begin
  -- Response order check
  assert snoop[0].responded "snoop response out of snoop order";
  if base_ver[snoop[0].line] < snoop[0].ver then
    base_ver[snoop[0].line] := snoop[0].ver;
  end;

  for i : snoop_t do
    if i < SNOOPS - 1 then
      snoop[i] := snoop[i + 1];
    end;
  end;
  undefine snoop[SNOOPS - 1];
  snoop_count := snoop_count - 1;

  for b : bank_t do
    if bank[b].kill.valid & bank[b].kill.kind = K_SNOOP then
      bank[b].kill.snoop := bank[b].kill.snoop - 1;
    end;
    shift_blocks(bank[b].kill.blocks);
  end;
  for j : 0..INVQ-1 do
    if j < invq_count then
      shift_blocks(invq[j].blocks);
    end;
  end;
end;

-- Dispatch and compare in one step: ways and MSRs match on the line alone
ruleset s : snoop_t do
  rule "bank compares a snoop"
    s < snoop_count & !snoop[s].dispatched & !hold
    & (s = 0 | snoop[s - 1].dispatched)
    & !bank[bank_of(snoop[s].line)].kill.valid
  ==>
  var b : bank_t;
      l : line_t;
  begin
    l := snoop[s].line;
    b := bank_of(l);
    snoop[s].dispatched := true;

    -- Ghost: queued invalidations and pending kills of this line go first
    for j : 0..INVQ-1 do
      if j < invq_count then
        invq[j].blocks[s] := true;
      end;
    end;
    for x : bank_t do
      if bank[x].kill.valid & bank[x].kill.line = l then
        bank[x].kill.blocks[s] := true;
      end;
    end;

    bank[b].kill.valid := true;
    bank[b].kill.kind := K_SNOOP;
    bank[b].kill.line := l;
    bank[b].kill.snoop := s;
    bank[b].kill.blocks[s] := true;
    for wy : way_t do
      if bank[b].way[wy].valid & bank[b].way[wy].line = l then
        bank[b].kill.killed := true;
        bank[b].kill.copy[wy] := bank[b].way[wy].domain;
        clear_way(b, wy);
      end;
    end;
    for m : msr_t do
      if bank[b].msr[m].state != M_FREE & bank[b].msr[m].line = l & FAULT != 1 then
        bank[b].kill.cancelled := true;
        if bank[b].msr[m].state = M_NEED then
          free_msr(b, m);
        else
          bank[b].msr[m].stale := true;
        end;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------
-- Kill bus and invalidation queue
-- ----------------------------------------------------------------------

ruleset b : bank_t do
  rule "kill bus takes a bank's kill"
    bank[b].kill.valid & invq_count <= INVQ - WAYS
  ==>
  var k : kill_r;
  begin
    k := bank[b].kill;
    clear_kill(b);
    if k.kind = K_SNOOP then
      if k.killed | k.cancelled then
        kill_line(k.line);
      end;
      for wy : way_t do
        if !isundefined(k.copy[wy]) then
          push_inv(INV_DOMAIN, k.copy[wy], k.blocks);
        end;
      end;
      snoop[k.snoop].marked := true;
      if FAULT = 4 then
        snoop[k.snoop].inv_wait := 0;
      else
        snoop[k.snoop].inv_wait := invq_count;
      end;
    else
      if FAULT != 7 then
        kill_copy(k.line, k.domain, k.level);
      end;
      push_inv(INV_DOMAIN, k.domain, k.blocks);
    end;
  end;
end;

-- ----------------------------------------------------------------------
-- Bank map change
-- ----------------------------------------------------------------------

rule "ring writes the bank disables"
  !hold & changes < CHANGES
==>
begin
  hold := true;
  changes := changes + 1;
end;

-- With the kill queues empty the flush goes out as KILL_ALL,
-- then the map changes. Waiting for the kill queues keeps every pending kill
-- of a line in the bank that the line maps to when its next snoop compares.
rule "change sequencer flushes and applies the map"
  hold & (FAULT = 10 | !kill_queues_busy())
  & invq_count <= INVQ - WAYS
==>
var none : blocks_t;
    any : domain_t;
begin
  for s : snoop_t do
    none[s] := false;
  end;
  for w : walker_t do
    if walker[w].busy then
      restart_walker(w);
    end;
  end;
  for b : bank_t do
    for wy : way_t do
      clear_way(b, wy);
    end;
    for m : msr_t do
      if bank[b].msr[m].state = M_NEED then
        free_msr(b, m);
      elsif bank[b].msr[m].state != M_FREE & FAULT != 5 then
        bank[b].msr[m].stale := true;
      end;
    end;
  end;
  undefine any;
  push_inv(INV_ALL, any, none);
  bank1_off := !bank1_off;
  hold := false;
end;

-- ----------------------------------------------------------------------
-- Start state and properties
-- ----------------------------------------------------------------------

ruleset off : boolean do
  startstate "bank 1 enabled or disabled"
  begin
    undefine walker;
    undefine bank;
    undefine invq;
    undefine cplq;
    undefine snoop;
    undefine iotlb_ver;
    undefine oldest;
    for l : line_t do
      mem_ver[l] := 0;
      base_ver[l] := 0;
    end;
    writes := 0;
    requests := 0;
    for w : walker_t do
      walker[w].busy := false;
      walker[w].restart := false;
    end;
    for b : bank_t do
      for wy : way_t do
        clear_way(b, wy);
      end;
      for m : msr_t do
        bank[b].msr[m].state := M_FREE;
        bank[b].msr[m].stale := false;
      end;
      clear_kill(b);
    end;
    invq_count := 0;
    cplq_count := 0;
    snoop_count := 0;
    bank1_off := off;
    hold := false;
    changes := 0;
  end;
end;

-- Ownership: once a write's response is accepted nothing holds older data
invariant "no cached copy older than an answered write"
  forall b : bank_t do forall wy : way_t do
    bank[b].way[wy].valid -> bank[b].way[wy].ver >= base_ver[bank[b].way[wy].line]
  endforall endforall;

invariant "no IOTLB translation older than an answered write"
  forall d : domain_t do forall l : line_t do
    !isundefined(iotlb_ver[d][l]) -> iotlb_ver[d][l] >= base_ver[l]
  endforall endforall;

invariant "no queued completion older than an answered write"
  forall i : 0..CPLQ-1 do
    i < cplq_count -> (cplq[i].root_ver >= base_ver[cplq[i].root]
                       & cplq[i].leaf_ver >= base_ver[entry(cplq[i].root, cplq[i].root_ver)])
  endforall;

invariant "one cached copy for each line, domain and level"
  forall b : bank_t do forall x : way_t do forall y : way_t do
    (x < y & bank[b].way[x].valid & bank[b].way[y].valid)
      -> !(bank[b].way[x].line = bank[b].way[y].line
           & bank[b].way[x].domain = bank[b].way[y].domain
           & bank[b].way[x].level = bank[b].way[y].level)
  endforall endforall endforall;

function drained() : boolean;
begin
  return (forall w : walker_t do !walker[w].busy endforall)
       & snoop_count = 0 & cplq_count = 0 & invq_count = 0 & !hold
       & !kill_queues_busy();
end;

-- A drained block stays where it is, so only a stuck state with work left
-- is reported as a deadlock
rule "block is idle"
  drained()
==>
begin
end;

-- Deadlock: from every state the block can drain once requests and writes stop
liveness "every walk completes and every snoop is answered"
  drained();
