const
  ORET: 0;
  JM: 1;                      -- level macros read from the ORET registers
  LCHK: 2;                    -- level update loop, late read
  LUPD: 3;                    -- level writes posted, occupancy row

  FRESH: 3;                   -- a row of level bank 0 that no other event in flight uses
  NO_LEVEL: 4;
  CHOICES: 10;
  ENTRIES: 5;
  LIMIT: 4;                   -- outstanding writes of a level bank that freeze ORET
  FREEZE_RUN: 5;
  LAG_MAX: 10;

type
  Stage: ORET..LUPD;
  LevelPlace: 0..NO_LEVEL;
  TrackedLevel: 0..FRESH-1;   -- level bank 0 rows 0 and 1, level bank 1 row 0
  Choice: 0..CHOICES;
  Slot: 0..1;
  Bank: 0..1;
  Lag: 0..LAG_MAX;
  Count: 0..ENTRIES;
  Ahead: 0..LIMIT;
  Writes: 0..2;
  Run: 0..FREEZE_RUN;

  Event: record
    valid: boolean;
    level: array [Slot] of LevelPlace;  -- slot 1 is read one cycle late when it shares the bank of slot 0
    writer: boolean;          -- the event writes its levels back (not a confirming modify)
    level_copy: array [Slot] of Lag;    -- from the read the word as read, from LCHK the word as written
    replayed: boolean;        -- the late level is updated, second cycle in LUPD
    occupancy_copy: array [TrackedLevel] of Lag;
  end;

  Entry: record
    valid: boolean;
    lag: Lag;
  end;

-- Every stored copy of a level word (SRAM row, posted-write entry, result
-- register, data held for an event) and of an occupancy bit is kept as its
-- lag: the number of level writes on it, taken in order, that the copy does
-- not yet contain. The three followed words share one occupancy row. A
-- fresh row stands for the rows of level bank 0 that no other event in
-- flight uses. Its writes take buffer entries of their own, and its data
-- is not followed. Events reach ORET in any cycle that the front allows,
-- and their levels are picked as they enter JM, in the order taken.
-- The macro copy of a word is left undefined while an entry holds it.
-- Reads without writes raise no freeze, so an entry can stay for as long
-- as its bank is read in every cycle, and the macro falls behind without
-- limit while the entry corrects every read.
var
  pipe: array [Stage] of Event;
  level_ram: array [TrackedLevel] of Lag;
  level_entry: array [TrackedLevel] of Entry;
  level_fresh: Count;
  level_ahead: array [Bank] of Ahead;      -- outstanding writes, registered and capped at the limit
  occupancy: array [TrackedLevel] of Lag;
  occupancy_last: array [TrackedLevel] of Entry;  -- the masked write of the previous cycle
  frozen: Run;                             -- freeze cycles in a row up to this cycle

-- PLACES

function level_bank(place: LevelPlace): Bank;
begin
  return place = 2 ? 1 : 0;
end;

function has_level(e: Event; s: Slot): boolean;
begin
  return e.valid & !isundefined(e.level[s]) & e.level[s] != NO_LEVEL;
end;

function writes_level(e: Event; s: Slot): boolean;
begin
  return has_level(e, s) & e.writer;
end;

function late(e: Event): boolean;
begin
  return has_level(e, 0) & has_level(e, 1) & level_bank(e.level[0]) = level_bank(e.level[1]);
end;

-- In the first LUPD cycle of a late event the LCHK logic replays its late word.
function replaying(): boolean;
begin
  return late(pipe[LUPD]) & !pipe[LUPD].replayed;
end;

-- Choices: no level, one level (three followed words, a fresh row), the two
-- orders of a late pair in level bank 0, two levels in two banks, one level
-- that is read and not written, and a late pair on two fresh rows.
function first_level(choice: Choice): LevelPlace;
begin
  switch choice
    case 0: return NO_LEVEL;
    case 1, 5, 7, 9: return 0;
    case 2, 6, 8: return 1;
    case 3: return 2;
  else
    return FRESH;
  endswitch;
end;

function second_level(choice: Choice): LevelPlace;
begin
  switch choice
    case 5: return 1;
    case 6: return 0;
    case 7, 8: return 2;
    case 10: return FRESH;
  else
    return NO_LEVEL;
  endswitch;
end;

-- WRITES TAKEN AFTER A STAGE

function later_on_level(s: Stage; place: TrackedLevel): Lag;
var count: Lag;
begin
  count := 0;
  for k: Stage do
    if k < s & k >= JM then
      for t: Slot do
        if writes_level(pipe[k], t) then
          if pipe[k].level[t] = place then
            count := count + 1;
          endif;
        endif;
      endfor;
    endif;
  endfor;
  return count;
end;

-- BUFFER OCCUPANCY

function level_count(bank: Bank): Count;
var count: Count;
begin
  count := 0;
  for p: TrackedLevel do
    if level_bank(p) = bank & level_entry[p].valid then
      count := count + 1;
    endif;
  endfor;
  if bank = 0 then
    count := count + level_fresh;
  endif;
  return count;
end;

function level_writes(e: Event; bank: Bank): Writes;
var count: Writes;
begin
  count := 0;
  for t: Slot do
    if writes_level(e, t) then
      if level_bank(e.level[t]) = bank then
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
  undefine pipe[s].level;
  undefine pipe[s].writer;
  undefine pipe[s].level_copy;
  undefine pipe[s].replayed;
  undefine pipe[s].occupancy_copy;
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

-- Every copy of a word that a new write changes falls one write further behind.
procedure accept(place: LevelPlace);
begin
  if place != FRESH & place != NO_LEVEL then
    if !isundefined(level_ram[place]) then
      level_ram[place] := level_ram[place] + 1;
    endif;
    if level_entry[place].valid then
      level_entry[place].lag := level_entry[place].lag + 1;
    endif;
    occupancy[place] := occupancy[place] + 1;
    if occupancy_last[place].valid then
      occupancy_last[place].lag := occupancy_last[place].lag + 1;
    endif;
    for s: Stage do
      if pipe[s].valid then
        for t: Slot do
          if has_level(pipe[s], t) & !isundefined(pipe[s].level_copy[t]) then
            if pipe[s].level[t] = place then
              pipe[s].level_copy[t] := pipe[s].level_copy[t] + 1;
            endif;
          endif;
        endfor;
        if !isundefined(pipe[s].occupancy_copy[place]) then
          pipe[s].occupancy_copy[place] := pipe[s].occupancy_copy[place] + 1;
        endif;
      endif;
    endfor;
  endif;
end;

-- FREEZE

-- The freeze comes from registers: a late read of the JM event, or a level
-- bank whose outstanding writes, counted one cycle ahead, leave no room for
-- the two writes of the ORET event.
function crowded(): boolean;
var writes: Writes;
begin
  for b: Bank do
    writes := level_writes(pipe[JM], b);
    if level_ahead[b] >= LIMIT
       | (level_ahead[b] >= LIMIT - 1 & writes >= 1)
       | (level_ahead[b] >= LIMIT - 2 & writes = 2) then
      return true;
    endif;
  endfor;
  return false;
end;

function freezing(): boolean;
begin
  return pipe[ORET].valid & (late(pipe[JM]) | crowded());
end;

-- STARTING STATE

startstate "after the init sweep"
  for s: Stage do
    empty_stage(s);
  endfor;
  for p: TrackedLevel do
    level_ram[p] := 0;
    empty_entry(level_entry[p]);
    occupancy[p] := 0;
    empty_entry(occupancy_last[p]);
  endfor;
  level_fresh := 0;
  for b: Bank do
    level_ahead[b] := 0;
  endfor;
  frozen := 0;
end;

-- ONE CYCLE

ruleset arrival: boolean; choice: Choice do
  rule "cycle"
    (!arrival | !pipe[ORET].valid | !freezing())
    & ((pipe[ORET].valid & !freezing()) | choice = 0)
  ==>
  var freeze: boolean;
  var place: LevelPlace;
  var view: Lag;
  var read: array [Bank] of boolean;
  var drain: array [Bank] of LevelPlace;
  var deposit: array [Slot] of LevelPlace;
  var ahead: array [Bank] of 0..ENTRIES + 6;
  begin

    -- FREEZE
    freeze := freezing();
    if freeze then
      assert frozen < FREEZE_RUN "ORET frozen for six cycles";
    endif;

    -- LEVEL BANK READS
    -- The JM event reads its words from registers. A late word is read at
    -- LCHK, and the freeze keeps JM empty in that cycle.
    for b: Bank do
      read[b] := false;
    endfor;
    for t: Slot do
      if has_level(pipe[JM], t) & !(t = 1 & late(pipe[JM])) then
        read[level_bank(pipe[JM].level[t])] := true;
      endif;
    endfor;
    if late(pipe[LCHK]) then
      assert !pipe[JM].valid "late level read meets an event at JM";
      assert !read[level_bank(pipe[LCHK].level[1])] "level bank read twice in a cycle";
      read[level_bank(pipe[LCHK].level[1])] := true;
    endif;

    -- LCHK LEVEL UPDATE LOOP
    -- The word that the LUPD event writes in this cycle is not in the bank
    -- yet, and its result register replaces the read.
    for t: Slot do
      deposit[t] := NO_LEVEL;
    endfor;
    if pipe[LUPD].valid & pipe[LUPD].writer then
      if !late(pipe[LUPD]) then
        deposit[0] := pipe[LUPD].level[0];
        deposit[1] := pipe[LUPD].level[1];
      elsif !pipe[LUPD].replayed then
        deposit[0] := pipe[LUPD].level[0];
      else
        deposit[1] := pipe[LUPD].level[1];
      endif;
    endif;

    if pipe[LCHK].valid then
      for t: Slot do
        if has_level(pipe[LCHK], t) & !(t = 1 & late(pipe[LCHK])) then
          place := pipe[LCHK].level[t];
          if place != FRESH then
            for u: Slot do
              if deposit[u] = place then
                pipe[LCHK].level_copy[t] := pipe[LUPD].level_copy[u];
              endif;
            endfor;
            if pipe[LCHK].writer then
              assert pipe[LCHK].level_copy[t] = 1 + later_on_level(LCHK, place) "LCHK sees a wrong level";
              pipe[LCHK].level_copy[t] := pipe[LCHK].level_copy[t] - 1;
            else
              assert pipe[LCHK].level_copy[t] = later_on_level(LCHK, place) "LCHK sees a wrong level";
            endif;
          endif;
        endif;
      endfor;
    endif;

    -- LATE LEVEL REPLAY
    -- The LCHK logic updates the late word of the LUPD event in the idle
    -- cycle behind it, with the same loop.
    if replaying() then
      assert !pipe[LCHK].valid "LCHK holds two events";
      place := pipe[LUPD].level[1];
      if place != FRESH then
        if deposit[0] = place then
          pipe[LUPD].level_copy[1] := pipe[LUPD].level_copy[0];
        endif;
        assert pipe[LUPD].level_copy[1] = 1 + later_on_level(LUPD, place) "LCHK sees a wrong level";
        pipe[LUPD].level_copy[1] := pipe[LUPD].level_copy[1] - 1;
      endif;
    endif;

    -- DRAINS
    -- A bank without a read writes one entry, which keeps its place to the
    -- end of the cycle because it is released from a register.
    for b: Bank do
      drain[b] := NO_LEVEL;
      if !read[b] then
        for p: TrackedLevel do
          if drain[b] = NO_LEVEL & level_bank(p) = b & level_entry[p].valid then
            drain[b] := p;
          endif;
        endfor;
        if drain[b] = NO_LEVEL & b = 0 & level_fresh > 0 then
          drain[b] := FRESH;
        endif;
      endif;
      ahead[b] := level_count(b);
      place := drain[b];
      if place != NO_LEVEL & place != FRESH then
        level_ram[place] := level_entry[place].lag;
      endif;
    endfor;

    -- DEPOSITS
    -- The two slots of the LUPD event can write one bank in the same cycle.
    for t: Slot do
      place := deposit[t];
      if place = FRESH then
        ahead[0] := ahead[0] + 1;
        assert ahead[0] <= ENTRIES "level posted-write buffer overflows";
        level_fresh := level_fresh + 1;
      elsif place != NO_LEVEL then
        if !level_entry[place].valid then
          ahead[level_bank(place)] := ahead[level_bank(place)] + 1;
          assert ahead[level_bank(place)] <= ENTRIES "level posted-write buffer overflows";
        else
          assert pipe[LUPD].level_copy[t] < level_entry[place].lag "a level write replaces a newer one";
          if drain[level_bank(place)] = place then
            drain[level_bank(place)] := NO_LEVEL;
          endif;
        endif;
        fill_entry(level_entry[place], pipe[LUPD].level_copy[t]);
      endif;
    endfor;
    for b: Bank do
      place := drain[b];
      if place = FRESH then
        level_fresh := level_fresh - 1;
      elsif place != NO_LEVEL then
        empty_entry(level_entry[place]);
      endif;
    endfor;
    for p: TrackedLevel do
      if level_entry[p].valid then
        undefine level_ram[p];
      endif;
    endfor;

    -- READ RETURNS
    -- A read is corrected by the entries as they stand after its edge.
    for t: Slot do
      if has_level(pipe[JM], t) & !(t = 1 & late(pipe[JM])) then
        place := pipe[JM].level[t];
        if place != FRESH then
          pipe[JM].level_copy[t] := level_entry[place].valid ? level_entry[place].lag : level_ram[place];
        endif;
      endif;
    endfor;
    if late(pipe[LCHK]) then
      place := pipe[LCHK].level[1];
      if place != FRESH then
        pipe[LCHK].level_copy[1] := level_entry[place].valid ? level_entry[place].lag : level_ram[place];
      endif;
    endif;

    -- OUTSTANDING WRITES, registered for the next freeze
    -- The entries after the edge, the writes of the JM event and those of
    -- the LCHK event, or the late write of a replay.
    for b: Bank do
      ahead[b] := ahead[b] + level_writes(pipe[JM], b);
      if pipe[LCHK].valid then
        ahead[b] := ahead[b] + level_writes(pipe[LCHK], b);
      elsif replaying() then
        if level_bank(pipe[LUPD].level[1]) = b then
          ahead[b] := ahead[b] + 1;
        endif;
      endif;
      level_ahead[b] := ahead[b] > LIMIT ? LIMIT : ahead[b];
    endfor;

    -- OCCUPANCY
    -- The row read at the edge of the LUPD event's masked write misses that
    -- write, so LUPD forwards the bits written one cycle earlier. A held
    -- LUPD event reads its row again in the idle LCHK cycle.
    if pipe[LUPD].valid & !replaying() then
      for p: TrackedLevel do
        view := pipe[LUPD].occupancy_copy[p];
        if occupancy_last[p].valid then
          view := occupancy_last[p].lag;
        endif;
        for t: Slot do
          if writes_level(pipe[LUPD], t) then
            if pipe[LUPD].level[t] = p then
              view := pipe[LUPD].level_copy[t];
            endif;
          endif;
        endfor;
        assert view = later_on_level(LUPD, p) "LUPD sees a wrong occupancy row";
      endfor;
    endif;

    if pipe[LCHK].valid then
      for p: TrackedLevel do
        pipe[LCHK].occupancy_copy[p] := occupancy[p];
      endfor;
    endif;
    if replaying() then
      for p: TrackedLevel do
        pipe[LUPD].occupancy_copy[p] := occupancy[p];
      endfor;
    endif;

    for p: TrackedLevel do
      empty_entry(occupancy_last[p]);
    endfor;
    if pipe[LUPD].valid & !replaying() then
      for t: Slot do
        if writes_level(pipe[LUPD], t) then
          place := pipe[LUPD].level[t];
          if place != FRESH then
            occupancy[place] := pipe[LUPD].level_copy[t];
            fill_entry(occupancy_last[place], pipe[LUPD].level_copy[t]);
          endif;
        endif;
      endfor;
    endif;

    -- ADVANCE
    if replaying() then
      pipe[LUPD].replayed := true;
    else
      pipe[LUPD] := pipe[LCHK];
      if pipe[LUPD].valid then
        pipe[LUPD].replayed := false;
      endif;
    endif;
    pipe[LCHK] := pipe[JM];
    if freeze then
      empty_stage(JM);
      frozen := frozen + 1;
    else
      pipe[JM] := pipe[ORET];
      if pipe[JM].valid then
        pipe[JM].level[0] := first_level(choice);
        pipe[JM].level[1] := second_level(choice);
        pipe[JM].writer := choice != 9;
        if pipe[JM].writer then
          accept(pipe[JM].level[0]);
          accept(pipe[JM].level[1]);
        endif;
      endif;
      empty_stage(ORET);
      pipe[ORET].valid := arrival;
      frozen := 0;
    endif;
  end;
endruleset;
