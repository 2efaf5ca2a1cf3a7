const
  IN: 0;                      -- the head of the skid, where DEC decides
  DEC: 1;
  OREQ: 2;                    -- order and journal macros read
  ORD: 3;                     -- sets returned and corrected in the bank port
  ORET: 4;
  JM: 5;
  LCHK: 6;
  LUPD: 7;

  WORD: 0;                    -- order bank 0 row 0, whose set and journal set are followed
  FRESH: 1;                   -- a row of order bank 0 that no other event in flight uses
  OTHER: 2;                   -- order bank 1, sharing the followed journal set
  ENTRIES: 2;
  FREEZE_RUN: 5;              -- longest run of freeze cycles, from the level model
  LAG_MAX: 12;
  WAIT_MAX: 6;
  ARRIVALS: 6;
  SWEEP: 1;
  STARVE: 2;

type
  Stage: IN..LUPD;
  OrderPlace: WORD..OTHER;
  Bank: 0..1;
  Lag: 0..LAG_MAX;
  Count: 0..ENTRIES;
  Wait: 0..WAIT_MAX;
  Run: 0..FREEZE_RUN;
  Arrival: 0..ARRIVALS;
  Environment: 0..STARVE;

  Event: record
    valid: boolean;
    order: OrderPlace;
    journal: boolean;         -- uses its journal set (fill, modify, delete, TIMEOUT)
    refusable: boolean;       -- add whose bound check can fail (a level is near a bound)
    order_copy: Lag;          -- from ORD the set as read, from JM the set as written
    journal_copy: Lag;
  end;

  Entry: record
    valid: boolean;
    lag: Lag;
  end;

-- Every stored copy of the followed set and journal set (SRAM row,
-- posted-write entry, lane register, data held for an event) is kept as its
-- lag: the number of taken events on it that the copy does not yet contain.
-- An event that reads it must see exactly the events taken before it, so
-- its copy lags by one plus the events taken after it. A fresh row stands
-- for the rows of order bank 0 that no other event in flight uses, with a
-- journal set of its own. Its writes take buffer entries of their own, and
-- its data is not followed. Order bank 1 is followed only as the other user
-- of the journal set. The ORET freeze is an input here, and the level model
-- bounds its runs. It can also fall on an event of order bank 1 without a
-- journal set, which the model leaves out as a bubble.
var
  pipe: array [Stage] of Event;
  order_ram: Lag;
  order_entry: Entry;
  order_fresh: Count;
  journal_ram: Lag;
  journal_entry: Entry;
  journal_fresh: Count;
  frozen: Run;                -- freeze cycles in a row up to this cycle
  sweep_read: boolean;        -- a sweep read at the journal macro
  sweep_return: boolean;
  starved: boolean;
  starve_armed: boolean;      -- a bank starves at most once per emptied skid head, not every few cycles
  waited: Wait;               -- cycles in which the front moved and the head did not

-- PLACES

function order_bank(place: OrderPlace): Bank;
begin
  return place = OTHER ? 1 : 0;
end;

-- One journal bank serves both order banks, and the journal set is the order row.
function on_journal(e: Event): boolean;
begin
  return e.valid & !isundefined(e.journal) & e.journal & e.order != FRESH;
end;

-- EVENTS TAKEN AFTER A STAGE

function later_on_order(s: Stage): Lag;
var count: Lag;
begin
  count := 0;
  for k: Stage do
    if k < s & pipe[k].valid then
      if pipe[k].order = WORD then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

function later_on_journal(s: Stage): Lag;
var count: Lag;
begin
  count := 0;
  for k: Stage do
    if k < s & on_journal(pipe[k]) then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- BUFFER OCCUPANCY

function order_count(): Count;
begin
  return order_fresh + (order_entry.valid ? 1 : 0);
end;

function journal_count(): Count;
begin
  return journal_fresh + (journal_entry.valid ? 1 : 0);
end;

-- CLEARING

procedure empty_stage(s: Stage);
begin
  pipe[s].valid := false;
  undefine pipe[s].order;
  undefine pipe[s].journal;
  undefine pipe[s].refusable;
  undefine pipe[s].order_copy;
  undefine pipe[s].journal_copy;
end;

procedure empty_entry(var entry: Entry);
begin
  entry.valid := false;
  undefine entry.lag;
end;

procedure fill_entry(var entry: Entry; lag: Lag);
begin
  entry.valid := true;
  entry.lag := lag;
end;

-- ACCEPTANCE

-- Every copy that a new event changes falls one event further behind.
procedure accept(e: Event);
begin
  if e.order = WORD then
    order_ram := order_ram + 1;
    if order_entry.valid then
      order_entry.lag := order_entry.lag + 1;
    endif;
    for s: Stage do
      if pipe[s].valid & !isundefined(pipe[s].order_copy) then
        pipe[s].order_copy := pipe[s].order_copy + 1;
      endif;
    endfor;
  endif;

  if on_journal(e) then
    journal_ram := journal_ram + 1;
    if journal_entry.valid then
      journal_entry.lag := journal_entry.lag + 1;
    endif;
    for s: Stage do
      if pipe[s].valid & !isundefined(pipe[s].journal_copy) then
        pipe[s].journal_copy := pipe[s].journal_copy + 1;
      endif;
    endfor;
  endif;
end;

-- STALLS

function shares_bank(a: Event; b: Event): boolean;
begin
  return order_bank(a.order) = order_bank(b.order) | (a.journal & b.journal);
end;

-- DEC holds the head for a bank used one cycle ahead, a full posted-write
-- buffer, a journal bank waiting for its forced sweep, and an order set
-- whose write two cycles ahead still waits for a bound check that can fail.
function holding(): boolean;
begin
  if !pipe[IN].valid then
    return false;
  endif;
  if pipe[DEC].valid then
    if shares_bank(pipe[IN], pipe[DEC]) then
      return true;
    endif;
  endif;
  if order_bank(pipe[IN].order) = 0 & order_count() = ENTRIES then
    return true;
  endif;
  if pipe[IN].journal & (journal_count() = ENTRIES | (starved & !sweep_read)) then
    return true;
  endif;
  if pipe[OREQ].valid & pipe[IN].order = WORD then
    if pipe[OREQ].refusable & pipe[OREQ].order = WORD then
      return true;
    endif;
  endif;
  return false;
end;

function journal_deposit(): boolean;
begin
  return pipe[LCHK].valid & !isundefined(pipe[LCHK].journal) & pipe[LCHK].journal;
end;

-- The sweep read is taken one cycle ahead of its macro cycle. It needs a
-- cycle without an event read, an empty buffer and no arriving write, or,
-- when forced, only a buffer that is not full.
function sweep_possible(freeze: boolean): boolean;
begin
  if pipe[DEC].valid & !freeze then
    if pipe[DEC].journal then
      return false;
    endif;
  endif;
  if pipe[OREQ].valid & freeze then
    if pipe[OREQ].journal then
      return false;
    endif;
  endif;
  if sweep_read | sweep_return then
    return false;
  endif;
  return (starved & journal_count() < ENTRIES) | (journal_count() = 0 & !journal_deposit());
end;

-- STARTING STATE

startstate "after the init sweep"
  for s: Stage do
    empty_stage(s);
  endfor;
  order_ram := 0;
  empty_entry(order_entry);
  order_fresh := 0;
  journal_ram := 0;
  empty_entry(journal_entry);
  journal_fresh := 0;
  frozen := 0;
  sweep_read := false;
  sweep_return := false;
  starved := false;
  starve_armed := true;
  waited := 0;
end;

-- ONE CYCLE

-- An arrival is an event on the followed set with or without a journal set,
-- or as an add whose bound check can fail, an event on a fresh row with or
-- without a journal set, or an event of order bank 1 on the followed
-- journal set. The environment asks for a sweep read or starves the journal
-- bank.
ruleset arrival: Arrival; freeze: boolean; environment: Environment do
  rule "cycle"
    (arrival = 0 | !pipe[IN].valid)
    & (!freeze | frozen < FREEZE_RUN)
    & (environment != SWEEP | sweep_possible(freeze))
    & (environment != STARVE | (!starved & starve_armed))
  ==>
  var hold: boolean;
  var issue: boolean;
  var read: boolean;
  begin

    -- ARRIVAL
    -- A new event is decided in the cycle in which it reaches the head of the skid.
    if arrival != 0 then
      pipe[IN].valid := true;
      pipe[IN].order := arrival <= 3 ? WORD : (arrival <= 5 ? FRESH : OTHER);
      pipe[IN].journal := arrival = 2 | arrival = 5 | arrival = 6;
      pipe[IN].refusable := arrival = 3;
      accept(pipe[IN]);
    endif;

    -- STALLS
    hold := holding();
    issue := environment = SWEEP | (starved & sweep_possible(freeze));

    -- OREQ READS
    if pipe[OREQ].valid then
      assert !(pipe[OREQ].journal & sweep_read) "journal bank read twice in a cycle";
    endif;

    -- ORD RETURN
    -- A fresh return is the macro word replaced by the posted-write entry of
    -- its row. The return register then takes every write that arrives
    -- while it holds the set, also in the freeze.
    if pipe[ORD].valid then
      if frozen = 0 then
        if pipe[ORD].order = WORD then
          pipe[ORD].order_copy := order_entry.valid ? order_entry.lag : order_ram;
        endif;
        if on_journal(pipe[ORD]) then
          pipe[ORD].journal_copy := journal_entry.valid ? journal_entry.lag : journal_ram;
        endif;
      endif;
      if pipe[ORD].order = WORD & pipe[LUPD].valid then
        if pipe[LUPD].order = WORD then
          pipe[ORD].order_copy := pipe[LUPD].order_copy;
        endif;
      endif;
      if on_journal(pipe[ORD]) & on_journal(pipe[LCHK]) then
        pipe[ORD].journal_copy := pipe[LCHK].journal_copy;
      endif;
    endif;

    -- ORET LANE FORWARDING
    -- The waiting write of the LCHK event goes ahead of the posted write of
    -- the LUPD event. The waiting write is taken as if its check passes.
    if pipe[ORET].valid then
      if pipe[ORET].order = WORD then
        if pipe[LCHK].valid & pipe[LCHK].order = WORD then
          assert !pipe[LCHK].refusable "ORET takes a waiting write that its bound check can refuse";
          pipe[ORET].order_copy := pipe[LCHK].order_copy;
        elsif pipe[LUPD].valid then
          if pipe[LUPD].order = WORD then
            pipe[ORET].order_copy := pipe[LUPD].order_copy;
          endif;
        endif;
      endif;
      if on_journal(pipe[ORET]) & on_journal(pipe[LCHK]) then
        pipe[ORET].journal_copy := pipe[LCHK].journal_copy;
      endif;
    endif;

    -- JOURNAL MATCH
    if pipe[JM].valid then
      if pipe[JM].order = WORD then
        assert pipe[JM].order_copy = 1 + later_on_order(JM) "JM sees a wrong order set";
        pipe[JM].order_copy := pipe[JM].order_copy - 1;
      endif;
      if on_journal(pipe[JM]) then
        assert pipe[JM].journal_copy = 1 + later_on_journal(JM) "JM sees a wrong journal set";
        pipe[JM].journal_copy := pipe[JM].journal_copy - 1;
      endif;
    endif;

    -- DRAINS
    -- A posted write goes to its macro in a cycle without a read, the followed row first.
    read := pipe[OREQ].valid & order_bank(pipe[OREQ].order) = 0;
    if !read & order_entry.valid then
      assert order_entry.lag <= order_ram "an order drain writes an older set";
      order_ram := order_entry.lag;
      empty_entry(order_entry);
    elsif !read & order_fresh > 0 then
      order_fresh := order_fresh - 1;
    endif;

    read := (pipe[OREQ].valid & pipe[OREQ].journal) | sweep_read;
    if !read & journal_entry.valid then
      assert journal_entry.lag <= journal_ram "a journal drain writes an older set";
      journal_ram := journal_entry.lag;
      empty_entry(journal_entry);
    elsif !read & journal_fresh > 0 then
      journal_fresh := journal_fresh - 1;
    endif;

    -- DEPOSITS
    -- The decided order write enters its bank from LUPD, the journal write from LCHK.
    if pipe[LUPD].valid then
      if pipe[LUPD].order = FRESH then
        assert order_count() < ENTRIES "order posted-write buffer overflows";
        order_fresh := order_fresh + 1;
      elsif pipe[LUPD].order = WORD then
        if !order_entry.valid then
          assert order_count() < ENTRIES "order posted-write buffer overflows";
        endif;
        fill_entry(order_entry, pipe[LUPD].order_copy);
      endif;
    endif;
    if journal_deposit() then
      if pipe[LCHK].order = FRESH then
        assert journal_count() < ENTRIES "journal posted-write buffer overflows";
        journal_fresh := journal_fresh + 1;
      else
        if !journal_entry.valid then
          assert journal_count() < ENTRIES "journal posted-write buffer overflows";
        endif;
        fill_entry(journal_entry, pipe[LCHK].journal_copy);
      endif;
    endif;

    -- SWEEP
    if sweep_read then
      starved := false;
    endif;
    sweep_return := sweep_read;
    sweep_read := issue;
    if environment = STARVE then
      starved := true;
      starve_armed := false;
    endif;

    -- ADVANCE
    pipe[LUPD] := pipe[LCHK];
    if pipe[LUPD].valid then
      undefine pipe[LUPD].journal;
      undefine pipe[LUPD].journal_copy;
      undefine pipe[LUPD].refusable;
    endif;
    pipe[LCHK] := pipe[JM];
    if freeze then
      empty_stage(JM);
      frozen := frozen + 1;
    else
      pipe[JM] := pipe[ORET];
      pipe[ORET] := pipe[ORD];
      pipe[ORD] := pipe[OREQ];
      pipe[OREQ] := pipe[DEC];
      if hold then
        empty_stage(DEC);
      else
        pipe[DEC] := pipe[IN];
        empty_stage(IN);
      endif;
      frozen := 0;
    endif;

    -- A held head must issue within a few cycles in which the front moves.
    if pipe[IN].valid then
      if !freeze then
        assert waited < WAIT_MAX "DEC holds an event for seven cycles";
        waited := waited + 1;
      endif;
    else
      waited := 0;
      starve_armed := true;
    endif;
  end;
endruleset;
