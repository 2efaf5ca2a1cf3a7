const
  DEC: 0;                     -- IN, DEC and OREQ, which keep their distances
  ORD: 1;
  ORET: 2;
  JM: 3;
  LRD: 4;
  LUPD: 5;
  OCC: 6;
  LAG_MAX: 7;

type
  Stage: 0..OCC;
  OrderPlace: 0..2;           -- order bank 0 row 0, order bank 0 row 1, order bank 1 row 0
  LevelPlace: 0..2;           -- level bank 0 row 0, level bank 0 row 1, level bank 1 row 0
  Bank: 0..1;
  Row: 0..1;
  Lag: 0..LAG_MAX;

  Event: record
    valid: boolean;
    journal: boolean;         -- uses its journal set (fill, modify, delete, TIMEOUT)
    order: OrderPlace;
    level: LevelPlace;
    order_copy: Lag;
    journal_copy: Lag;
    level_copy: Lag;          -- after LUPD, the level as written
    occupancy_copy: array [LevelPlace] of Lag;
  end;

  Buffer: record
    valid: boolean;
    row: Row;
    lag: Lag;
  end;

  OccupancyWrite: record
    valid: boolean;
    level: LevelPlace;
    lag: Lag;
  end;

-- Every stored copy of a word (SRAM row, posted-write buffer, data held for an
-- event) is kept as its lag: the number of accepted events on that word that
-- the copy does not yet contain. An event that reads a word must see exactly
-- the events taken before it, so its copy lags by one plus the events taken
-- after it on that word. The level of an event is first known at ORET, so
-- the model picks it there; events reach ORET in the order taken.
var
  pipe: array [Stage] of Event;
  order_ram: array [OrderPlace] of Lag;
  order_buffer: array [Bank] of Buffer;
  journal_ram: array [Row] of Lag;
  journal_buffer: Buffer;
  level_ram: array [LevelPlace] of Lag;
  level_buffer: array [Bank] of Buffer;
  occupancy: array [LevelPlace] of Lag;
  occupancy_last: OccupancyWrite;
  frozen_last: boolean;
  held_last: boolean;

-- PLACES

-- One journal bank serves both order banks, and the journal set is the order row.
function order_bank(place: OrderPlace): Bank;
begin
  return place = 2 ? 1 : 0;
end;

function order_row(place: OrderPlace): Row;
begin
  return place = 1 ? 1 : 0;
end;

function level_bank(place: LevelPlace): Bank;
begin
  return place = 2 ? 1 : 0;
end;

function level_row(place: LevelPlace): Row;
begin
  return place = 1 ? 1 : 0;
end;

function order_place(bank: Bank; row: Row): OrderPlace;
begin
  return bank = 1 ? 2 : row;
end;

function level_place(bank: Bank; row: Row): LevelPlace;
begin
  return bank = 1 ? 2 : row;
end;

-- EVENTS TAKEN AFTER A STAGE

function later_on_order(s: Stage; place: OrderPlace): Lag;
var count: Lag;
begin
  count := 0;
  for k: Stage do
    if k < s & pipe[k].valid then
      if k <= JM then
        if pipe[k].order = place then
          count := count + 1;
        endif;
      endif;
    endif;
  endfor;
  return count;
end;

function later_on_journal(s: Stage; row: Row): Lag;
var count: Lag;
begin
  count := 0;
  for k: Stage do
    if k < s & pipe[k].valid then
      if k <= JM then
        if pipe[k].journal & order_row(pipe[k].order) = row then
          count := count + 1;
        endif;
      endif;
    endif;
  endfor;
  return count;
end;

function later_on_level(s: Stage; place: LevelPlace): Lag;
var count: Lag;
begin
  count := 0;
  for k: Stage do
    if k < s & k >= ORET & pipe[k].valid then
      if pipe[k].level = place then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

-- CLEARING

procedure empty_stage(s: Stage);
begin
  pipe[s].valid := false;
  undefine pipe[s].journal;
  undefine pipe[s].order;
  undefine pipe[s].level;
  undefine pipe[s].order_copy;
  undefine pipe[s].journal_copy;
  undefine pipe[s].level_copy;
  undefine pipe[s].occupancy_copy;
end;

procedure empty_buffer(var buffer: Buffer);
begin
  buffer.valid := false;
  undefine buffer.row;
  undefine buffer.lag;
end;

procedure post(var buffer: Buffer; row: Row; lag: Lag);
begin
  assert !buffer.valid "posted-write buffer overflows";
  buffer.valid := true;
  buffer.row := row;
  buffer.lag := lag;
end;

-- ACCEPTANCE

-- Every copy of a word that a new event changes falls one event further behind.
procedure accept(journal: boolean; order: OrderPlace);
begin
  order_ram[order] := order_ram[order] + 1;
  if order_buffer[order_bank(order)].valid then
    if order_buffer[order_bank(order)].row = order_row(order) then
      order_buffer[order_bank(order)].lag := order_buffer[order_bank(order)].lag + 1;
    endif;
  endif;
  if journal then
    journal_ram[order_row(order)] := journal_ram[order_row(order)] + 1;
    if journal_buffer.valid then
      if journal_buffer.row = order_row(order) then
        journal_buffer.lag := journal_buffer.lag + 1;
      endif;
    endif;
  endif;

  for s: Stage do
    if pipe[s].valid then
      if !isundefined(pipe[s].order_copy) then
        if pipe[s].order = order then
          pipe[s].order_copy := pipe[s].order_copy + 1;
        endif;
      endif;
      if !isundefined(pipe[s].journal_copy) & journal then
        if order_row(pipe[s].order) = order_row(order) then
          pipe[s].journal_copy := pipe[s].journal_copy + 1;
        endif;
      endif;
    endif;
  endfor;
end;

procedure accept_level(level: LevelPlace);
begin
  level_ram[level] := level_ram[level] + 1;
  if level_buffer[level_bank(level)].valid then
    if level_buffer[level_bank(level)].row = level_row(level) then
      level_buffer[level_bank(level)].lag := level_buffer[level_bank(level)].lag + 1;
    endif;
  endif;
  occupancy[level] := occupancy[level] + 1;
  if occupancy_last.valid then
    if occupancy_last.level = level then
      occupancy_last.lag := occupancy_last.lag + 1;
    endif;
  endif;

  for s: Stage do
    if pipe[s].valid then
      if !isundefined(pipe[s].level_copy) then
        if pipe[s].level = level then
          pipe[s].level_copy := pipe[s].level_copy + 1;
        endif;
      endif;
      if !isundefined(pipe[s].occupancy_copy[level]) then
        pipe[s].occupancy_copy[level] := pipe[s].occupancy_copy[level] + 1;
      endif;
    endif;
  endfor;
end;

-- STALLS

-- An event at ORET is frozen with everything before it when the event at
-- JM uses its level bank, so that two reads of a level bank stay two cycles apart.
function freezing(): boolean;
begin
  if pipe[ORET].valid & pipe[JM].valid then
    return level_bank(pipe[ORET].level) = level_bank(pipe[JM].level);
  endif;
  return false;
end;

function holding(): boolean;
begin
  if pipe[DEC].valid & pipe[ORD].valid & !freezing() then
    return order_bank(pipe[DEC].order) = order_bank(pipe[ORD].order)
           | (pipe[DEC].journal & pipe[ORD].journal);
  endif;
  return false;
end;

-- The sweep reads a journal set only in a cycle in which the journal bank has
-- no event read and no write waiting, so that it never delays a drain.
function sweep_possible(): boolean;
begin
  return !(pipe[ORD].valid & !frozen_last & pipe[ORD].journal) & !journal_buffer.valid;
end;

-- STARTING STATE

startstate "after the init sweep"
  for s: Stage do
    empty_stage(s);
  endfor;
  for p: OrderPlace do
    order_ram[p] := 0;
  endfor;
  for b: Bank do
    empty_buffer(order_buffer[b]);
    empty_buffer(level_buffer[b]);
  endfor;
  for r: Row do
    journal_ram[r] := 0;
  endfor;
  empty_buffer(journal_buffer);
  for p: LevelPlace do
    level_ram[p] := 0;
    occupancy[p] := 0;
  endfor;
  occupancy_last.valid := false;
  undefine occupancy_last.level;
  undefine occupancy_last.lag;
  frozen_last := false;
  held_last := false;
end;

-- ONE CYCLE

ruleset offered: boolean; journal: boolean; order: OrderPlace; level: LevelPlace; sweep: boolean do
  rule "cycle"
    (offered | (!journal & order = 0))
    & ((pipe[ORD].valid & !freezing()) | level = 0)
    & (sweep_possible() | !sweep)
  ==>
  var freeze: boolean;
  var hold: boolean;
  var order_read: boolean;
  var journal_read: boolean;
  var sweep_read: boolean;
  var level_read: boolean;
  var view: Lag;
  var bank: Bank;
  var row: Row;
  begin

    -- STALLS
    freeze := freezing();
    assert !(freeze & frozen_last) "ORET frozen for two cycles";
    hold := holding();
    assert !(hold & held_last) "DEC held for two cycles";

    -- ORDER AND JOURNAL READS
    -- The event at ORD reads in its first cycle there, and a frozen bank port keeps its read register.
    order_read := pipe[ORD].valid & !frozen_last;
    journal_read := order_read & pipe[ORD].journal;
    sweep_read := sweep;
    assert !(journal_read & sweep_read) "journal bank read twice in a cycle";

    if order_read then
      bank := order_bank(pipe[ORD].order);
      row := order_row(pipe[ORD].order);
      pipe[ORD].order_copy := order_ram[pipe[ORD].order];
      if order_buffer[bank].valid then
        if order_buffer[bank].row = row then
          pipe[ORD].order_copy := order_buffer[bank].lag;
        endif;
      endif;
    endif;
    if journal_read then
      row := order_row(pipe[ORD].order);
      pipe[ORD].journal_copy := journal_ram[row];
      if journal_buffer.valid then
        if journal_buffer.row = row then
          pipe[ORD].journal_copy := journal_buffer.lag;
        endif;
      endif;
    endif;

    -- LEVEL READ
    level_read := pipe[LRD].valid;
    if level_read then
      bank := level_bank(pipe[LRD].level);
      row := level_row(pipe[LRD].level);
      pipe[LRD].level_copy := level_ram[pipe[LRD].level];
      if level_buffer[bank].valid then
        if level_buffer[bank].row = row then
          pipe[LRD].level_copy := level_buffer[bank].lag;
        endif;
      endif;
    endif;

    -- DRAINS
    -- A posted write goes to its SRAM in a cycle in which the bank has no read.
    for b: Bank do
      if order_buffer[b].valid & !(order_read & order_bank(pipe[ORD].order) = b) then
        order_ram[order_place(b, order_buffer[b].row)] := order_buffer[b].lag;
        empty_buffer(order_buffer[b]);
      endif;
      if level_buffer[b].valid & !(level_read & level_bank(pipe[LRD].level) = b) then
        level_ram[level_place(b, level_buffer[b].row)] := level_buffer[b].lag;
        empty_buffer(level_buffer[b]);
      endif;
    endfor;
    if journal_buffer.valid & !journal_read & !sweep_read then
      journal_ram[journal_buffer.row] := journal_buffer.lag;
      empty_buffer(journal_buffer);
    endif;

    -- JOURNAL MATCH
    -- A write posted from JM reaches the events that have read the same word
    -- and not yet used it.
    if pipe[JM].valid then
      assert pipe[JM].order_copy = 1 + later_on_order(JM, pipe[JM].order) "JM sees a wrong order word";
      bank := order_bank(pipe[JM].order);
      row := order_row(pipe[JM].order);
      post(order_buffer[bank], row, pipe[JM].order_copy - 1);
      for s: Stage do
        if (s = ORD | s = ORET) & pipe[s].valid then
          if pipe[s].order = pipe[JM].order then
            pipe[s].order_copy := pipe[JM].order_copy - 1;
          endif;
        endif;
      endfor;

      if pipe[JM].journal then
        assert pipe[JM].journal_copy = 1 + later_on_journal(JM, row) "JM sees a wrong journal set";
        post(journal_buffer, row, pipe[JM].journal_copy - 1);
        for s: Stage do
          if (s = ORD | s = ORET) & pipe[s].valid then
            if pipe[s].journal & order_row(pipe[s].order) = row then
              pipe[s].journal_copy := pipe[JM].journal_copy - 1;
            endif;
          endif;
        endfor;
      endif;
    endif;

    -- LEVEL UPDATE AND OCCUPANCY READ
    if pipe[LUPD].valid then
      assert pipe[LUPD].level_copy = 1 + later_on_level(LUPD, pipe[LUPD].level) "LUPD sees a wrong level";
      pipe[LUPD].level_copy := pipe[LUPD].level_copy - 1;
      post(level_buffer[level_bank(pipe[LUPD].level)], level_row(pipe[LUPD].level), pipe[LUPD].level_copy);
      for p: LevelPlace do
        pipe[LUPD].occupancy_copy[p] := occupancy[p];
      endfor;
    endif;

    -- OCCUPANCY
    -- The row read at the edge of the previous event's masked write misses that write.
    if pipe[OCC].valid then
      for p: LevelPlace do
        view := pipe[OCC].occupancy_copy[p];
        if occupancy_last.valid then
          if occupancy_last.level = p then
            view := occupancy_last.lag;
          endif;
        endif;
        if p = pipe[OCC].level then
          view := pipe[OCC].level_copy;
        endif;
        assert view = later_on_level(OCC, p) "OCC sees a wrong occupancy row";
      endfor;
      occupancy[pipe[OCC].level] := pipe[OCC].level_copy;
      occupancy_last.valid := true;
      occupancy_last.level := pipe[OCC].level;
      occupancy_last.lag := pipe[OCC].level_copy;
    else
      occupancy_last.valid := false;
      undefine occupancy_last.level;
      undefine occupancy_last.lag;
    endif;

    -- ADVANCE
    pipe[OCC] := pipe[LUPD];
    pipe[LUPD] := pipe[LRD];
    pipe[LRD] := pipe[JM];
    if pipe[LRD].valid then
      undefine pipe[LRD].journal;
      undefine pipe[LRD].order;
      undefine pipe[LRD].order_copy;
      undefine pipe[LRD].journal_copy;
    endif;
    if freeze then
      empty_stage(JM);
    else
      pipe[JM] := pipe[ORET];
      pipe[ORET] := pipe[ORD];
      if pipe[ORET].valid then
        pipe[ORET].level := level;
        accept_level(level);
      endif;
      if hold then
        empty_stage(ORD);
      else
        pipe[ORD] := pipe[DEC];
        empty_stage(DEC);
        if offered then
          pipe[DEC].valid := true;
          pipe[DEC].journal := journal;
          pipe[DEC].order := order;
          accept(journal, order);
        endif;
      endif;
    endif;
    frozen_last := freeze;
    held_last := hold;
  end;
endruleset;
