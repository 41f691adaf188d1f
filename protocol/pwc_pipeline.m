-- ----------------------------------------------------------------------
-- pwc_pipeline.m: cycle model of one bank's lookup, snoop and install
-- ----------------------------------------------------------------------

-- One set of one bank. Lines 0 and 1 have a miss-status register each, and
-- line 2 may be cached at the start. One rule firing is one clock cycle.
-- FAULT selects one seeded fault, 0 for the design as specified.

const
  FAULT  : 0;
  WAYS   : 2;
  LINES  : 3;
  MSRS   : 2;
  WRITES : 2;
  KILLQ  : 3;

type
  way_t     : 0..WAYS-1;
  line_t    : 0..LINES-1;
  input_t   : 0..LINES;
  msr_t     : 0..MSRS-1;
  version_t : 0..WRITES;
  stage_t   : 0..5;

  -- Install stages: row read, way choice, write, miss-status register retires
  install_t : enum { I_NONE, I_READ, I_CHOOSE, I_WRITE, I_RETIRE };
  msr_state_t : enum { M_FREE, M_NEED, M_READY };

  row_t  : array [way_t] of line_t;
  match_t : array [way_t] of boolean;

  data_r : record
    line : line_t;
    ver  : version_t;
  end;

  -- Lookup pipeline register, cycles 0 to 5 of the lookup loop
  lookup_r : record
    valid : boolean;
    line  : line_t;
    match : match_t;
    hit   : boolean;
    way   : way_t;
    base  : version_t;
    data  : data_r;
  end;

  -- Row copies taken at the miss, used only by FAULT 1
  msr_r : record
    state : msr_state_t;
    stale : boolean;
    ver   : version_t;
    row   : row_t;
    dup   : row_t;
  end;

var
  -- Macros without write masks and the valid flops beside them
  lookup_row : row_t;
  dup_row    : row_t;
  data       : array [way_t] of data_r;
  valid      : array [way_t] of boolean;

  msr        : array [msr_t] of msr_r;

  install    : install_t;
  inst_msr   : msr_t;
  inst_way   : way_t;
  inst_row   : row_t;
  inst_dup   : row_t;

  lookup     : array [stage_t] of lookup_r;

  -- Snoop input register and compare stage
  snoop_in   : boolean;
  snoop_line : line_t;
  cmp_valid  : boolean;
  cmp_line   : line_t;
  cmp_match  : match_t;

  kill_count : 0..KILLQ;

  -- Memory version per line, and version whose snoop has compared
  mem_ver    : array [line_t] of version_t;
  base_ver   : array [line_t] of version_t;
  writes     : 0..WRITES;

-- ----------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------

function row_holds(row : row_t; w : way_t; l : line_t) : boolean;
begin
  return !isundefined(row[w]) & row[w] = l;
end;

-- Miss-status register visible to lookups and snoops, through its retire cycle
function msr_visible(m : msr_t) : boolean;
begin
  if msr[m].state = M_FREE then
    return false;
  end;
  return true;
end;

function has_invalid() : boolean;
begin
  return exists w : way_t do !valid[w] endexists;
end;

function first_invalid() : way_t;
var result : way_t;
begin
  undefine result;
  for w : way_t do
    if !valid[w] & isundefined(result) then
      result := w;
    end;
  end;
  return result;
end;

-- Kill queue entries held or reserved after this cycle. Snoops and installs
-- reserve one from intake until their kill is queued.
function kill_claims(snp : input_t; start : boolean) : 0..KILLQ + 5;
var used : 0..KILLQ + 5;
begin
  used := kill_count;
  if snoop_in then
    used := used + 1;
  end;
  if cmp_valid then
    used := used + 1;
  end;
  if install = I_READ | install = I_CHOOSE then
    used := used + 1;
  end;
  if snp != LINES then
    used := used + 1;
  end;
  if start then
    used := used + 1;
  end;
  return used;
end;

-- The install holds the snoop-tag macros in the next cycle
function install_next_busy(start : boolean) : boolean;
begin
  return start | install = I_READ | install = I_CHOOSE;
end;

-- ----------------------------------------------------------------------
-- Fill data and kill queue, between clock edges
-- ----------------------------------------------------------------------

-- One fill bus register: data for one MSR at a time. The read was issued at
-- the start, so its data is any version up to the present one.
ruleset m : msr_t; v : version_t do
  rule "fill data reaches the bank"
    msr[m].state = M_NEED & v <= mem_ver[m]
    & !exists x : msr_t do msr[x].state = M_READY endexists
  ==>
  begin
    msr[m].state := M_READY;
    msr[m].ver := v;
  end;
end;

rule "kill queue entry leaves"
  kill_count > 0
==>
begin
  kill_count := kill_count - 1;
end;

-- ----------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------

-- look: line presented to the bank in this cycle (LINES for none)
-- snoop: line whose snoop enters the input register (LINES for none)
-- start: an install of the waiting fill begins with its row read next cycle
-- victim: way replaced when the chosen set is full
ruleset look : input_t; snp : input_t; start : boolean; victim : way_t do
  rule "clock"
    -- One rule for each distinct choice
    (victim = 0 | (install = I_CHOOSE & !has_invalid()))
    & (!start | (install = I_NONE
                 & exists x : msr_t do msr[x].state = M_READY endexists))
    & (snp = LINES | writes < WRITES)
    & kill_claims(snp, start) <= KILLQ

    -- Stalls: the snoop intake from the row read to the write, lookups so
    -- that none reads a macro in a cycle that the install uses
    & (snp = LINES | FAULT = 2 | !install_next_busy(start))
    & (look = LINES | FAULT = 4 | !start)
    & (!start | FAULT = 4 | !lookup[1].valid)
  ==>
  var next_install : install_t;
      next_valid   : array [way_t] of boolean;
      next_lookup  : array [stage_t] of lookup_r;
      m            : msr_t;
      w            : way_t;
      hit          : boolean;
      hit_way      : way_t;
      l            : line_t;
      cancel       : boolean;
      killed       : boolean;
      new_row      : row_t;
      new_dup      : row_t;
      install_writes : boolean;
      stale_now    : array [msr_t] of boolean;
      base_now     : array [line_t] of version_t;
  begin
    -- Registered values as they stand at the start of the cycle
    for x : msr_t do
      stale_now[x] := msr[x].stale;
    end;
    base_now := base_ver;
    next_valid := valid;
    undefine next_lookup;
    for s : stage_t do
      next_lookup[s].valid := false;
    end;
    install_writes := false;

    -- Install stage: the next cycle's stage decides the stalls below
    switch install
    case I_NONE:
      next_install := I_NONE;
    case I_READ:
      next_install := I_CHOOSE;
    case I_CHOOSE:
      next_install := I_WRITE;
    case I_WRITE:
      next_install := I_RETIRE;
    case I_RETIRE:
      next_install := I_NONE;
    endswitch;

    -- Snoop compare: duplicate tags read last cycle, valid flops and MSRs now
    if cmp_valid then
      l := cmp_line;
      killed := false;
      for x : way_t do
        if valid[x] & cmp_match[x] then
          next_valid[x] := false;
          killed := true;
        end;
      end;
      for x : msr_t do
        if x = l & msr_visible(x) then
          msr[x].stale := true;
          killed := true;
        end;
      end;

      -- Answered "not cached": no copy or fill of the line may hold older data
      if !killed then
        for x : way_t do
          assert !(valid[x] & row_holds(lookup_row, x, l)) "snoop answers not cached while the line is valid";
        end;
        for x : msr_t do
          assert !(x = l & msr[x].state != M_FREE & !msr[x].stale) "snoop answers not cached while a fill of the line will install";
        end;
      end;
      base_ver[l] := mem_ver[l];
      kill_count := kill_count + 1;
    end;

    -- Install: row read, way choice, merged write, retire
    switch install
    case I_READ:
      assert FAULT = 4 | !lookup[2].valid "lookup and install read the lookup-tag macro together";
      assert FAULT = 2 | !snoop_in "snoop and install read the snoop-tag macros together";
      if FAULT = 1 then
        inst_row := msr[inst_msr].row;
        inst_dup := msr[inst_msr].dup;
      else
        inst_row := lookup_row;
        inst_dup := dup_row;
      end;

    case I_CHOOSE:
      m := inst_msr;
      if stale_now[m] then
        next_install := I_NONE;
        undefine msr[m];
        msr[m].state := M_FREE;
        msr[m].stale := false;
        undefine inst_msr;
        undefine inst_row;
        undefine inst_dup;
      else
        if has_invalid() then
          w := first_invalid();
        else
          w := victim;
          next_valid[w] := false;
          kill_count := kill_count + 1;
        end;
        inst_way := w;
      end;

    case I_WRITE:
      assert FAULT = 4 | !lookup[2].valid "lookup and install use the lookup-tag macro together";
      assert FAULT = 4 | !lookup[4].valid "lookup and install use a data macro together";
      assert FAULT = 2 | !snoop_in "snoop and install use the snoop-tag macros together";
      m := inst_msr;
      w := inst_way;
      if stale_now[m] then
        -- Cancelled after the victim left: nothing is written
        next_install := I_NONE;
        undefine msr[m];
        msr[m].state := M_FREE;
        msr[m].stale := false;
        undefine inst_msr;
        undefine inst_way;
        undefine inst_row;
        undefine inst_dup;
      else
        -- Installs keep other ways: the merged rows equal the macros there
        for x : way_t do
          if x != w then
            assert isundefined(inst_row[x]) = isundefined(lookup_row[x])
                   & (isundefined(inst_row[x]) | inst_row[x] = lookup_row[x]) "install changes another way of the lookup-tag row";
            assert isundefined(inst_dup[x]) = isundefined(dup_row[x])
                   & (isundefined(inst_dup[x]) | inst_dup[x] = dup_row[x]) "install changes another way of the duplicate-tag row";
          end;
        end;
        new_row := inst_row;
        new_dup := inst_dup;
        new_row[w] := m;
        new_dup[w] := m;
        install_writes := true;
        next_valid[w] := true;
      end;

    case I_RETIRE:
      m := inst_msr;
      undefine msr[m];
      msr[m].state := M_FREE;
      msr[m].stale := false;
      undefine inst_msr;
      undefine inst_way;
      undefine inst_row;
      undefine inst_dup;
    else
    endswitch;

    -- Lookup cycle 5: response from the data read in cycle 4
    if lookup[5].valid & lookup[5].hit then
      assert lookup[5].data.line = lookup[5].line "lookup returns the data of another line";
      assert lookup[5].data.ver >= lookup[5].base "lookup returns data older than a snoop that compared before it";
    end;

    -- Lookup cycle 4: data macro read of the hit way
    if lookup[4].valid then
      next_lookup[5] := lookup[4];
      if lookup[4].hit then
        next_lookup[5].data := data[lookup[4].way];
      end;
    end;

    -- Lookup cycle 3: tag compare with the valid flops, then the MSRs
    if lookup[3].valid then
      l := lookup[3].line;
      next_lookup[4] := lookup[3];
      hit := false;
      for x : way_t do
        if !hit & valid[x] & lookup[3].match[x] then
          hit := true;
          hit_way := x;
        end;
      end;
      next_lookup[4].hit := hit;
      if hit then
        next_lookup[4].way := hit_way;
      end;
      next_lookup[4].base := base_now[l];
      undefine next_lookup[4].match;
    end;

    -- Lookup cycle 2: lookup-tag macro read
    if lookup[2].valid then
      next_lookup[3] := lookup[2];
      for x : way_t do
        next_lookup[3].match[x] := row_holds(lookup_row, x, lookup[2].line);
      end;
    end;
    if lookup[1].valid then
      next_lookup[2] := lookup[1];
    end;
    if lookup[0].valid then
      next_lookup[1] := lookup[0];
    end;

    -- Macro writes land at the end of the cycle
    if install_writes then
      lookup_row := new_row;
      dup_row := new_dup;
      data[inst_way].line := inst_msr;
      data[inst_way].ver := msr[inst_msr].ver;
      assert msr[inst_msr].ver >= base_ver[inst_msr] "install writes data older than a snoop that compared";
    end;

    -- Snoop input register: duplicate-tag read, then compare next cycle
    if snoop_in then
      assert FAULT = 2 | !install_writes "snoop reads the snoop-tag macros in the install's write";
      cmp_valid := true;
      cmp_line := snoop_line;
      for x : way_t do
        cmp_match[x] := row_holds(dup_row, x, snoop_line);
      end;
    else
      cmp_valid := false;
      undefine cmp_line;
      undefine cmp_match;
    end;

    -- New install: the fill on the bus
    if start then
      next_install := I_READ;
      for x : msr_t do
        if msr[x].state = M_READY then
          inst_msr := x;
        end;
      end;
    end;

    -- Snoop intake
    if snp != LINES then
      snoop_in := true;
      snoop_line := snp;
      mem_ver[snp] := mem_ver[snp] + 1;
      writes := writes + 1;
    else
      snoop_in := false;
      undefine snoop_line;
    end;
    if look != LINES then
      next_lookup[0].valid := true;
      next_lookup[0].line := look;
    end;

    install := next_install;
    valid := next_valid;
    lookup := next_lookup;
  end;
end;

-- ----------------------------------------------------------------------
-- Start state and properties
-- ----------------------------------------------------------------------

-- Way 0 holds line 2 or nothing; lines 0 and 1 are being read
ruleset cached : boolean do
  startstate "line 2 cached or not"
  begin
    undefine lookup_row;
    undefine dup_row;
    undefine data;
    for w : way_t do
      valid[w] := false;
    end;
    if cached then
      lookup_row[0] := 2;
      dup_row[0] := 2;
      data[0].line := 2;
      data[0].ver := 0;
      valid[0] := true;
    end;
    undefine msr;
    for m : msr_t do
      msr[m].state := M_NEED;
      msr[m].stale := false;
    end;
    install := I_NONE;
    undefine inst_msr;
    undefine inst_way;
    undefine inst_row;
    undefine inst_dup;
    undefine lookup;
    for s : stage_t do
      lookup[s].valid := false;
    end;
    snoop_in := false;
    undefine snoop_line;
    cmp_valid := false;
    undefine cmp_line;
    undefine cmp_match;
    kill_count := 0;
    if FAULT = 1 then
      for m : msr_t do
        msr[m].row := lookup_row;
        msr[m].dup := dup_row;
      end;
    end;
    for l : line_t do
      mem_ver[l] := 0;
      base_ver[l] := 0;
    end;
    writes := 0;
  end;
end;

invariant "valid ways agree in all three macros"
  forall w : way_t do
    valid[w] -> (row_holds(lookup_row, w, data[w].line) & row_holds(dup_row, w, data[w].line))
  endforall;

invariant "no valid way older than a snoop that compared"
  forall w : way_t do
    valid[w] -> data[w].ver >= base_ver[data[w].line]
  endforall;

invariant "one valid way for each line"
  forall x : way_t do forall y : way_t do
    (x < y & valid[x] & valid[y]) -> data[x].line != data[y].line
  endforall endforall;

invariant "every waiting fill that is not cancelled read data after its snoops"
  forall m : msr_t do
    (msr[m].state = M_READY & !msr[m].stale) -> msr[m].ver >= base_ver[m]
  endforall;
