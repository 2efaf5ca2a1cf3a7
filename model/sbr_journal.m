const
  ORDER_IDS: 3;               -- IDs 0 and 1 hash to order bank 0, ID 2 to order bank 1
  ENTRIES: 2;
  QUANTITY_MAX: 2;
  TICKS: 2;
  LEVEL_QUANTITY_MAX: 3;      -- stands for 16,777,215
  LEVEL_COUNT_MAX: 2;         -- stands for 255

type
  OrderId: 0..ORDER_IDS-1;
  Slot: 0..3;                 -- {order bank[0], way}
  Way: 0..1;
  EntryIndex: 0..ENTRIES-1;
  Quantity: 0..QUANTITY_MAX;
  FillQuantity: 1..QUANTITY_MAX;
  Price: 0..TICKS-1;
  Tick: 0..TICKS-1;

  OrderRecord: record
    valid: boolean;
    id: OrderId;
    price: Price;
    quantity: Quantity;
    before_fill: Quantity;    -- quantity before the pending fill, kept for the check only
  end;

  JournalEntry: record
    valid: boolean;
    slot: Slot;
    quantity: FillQuantity;
    expired: boolean;
  end;

  Level: record
    quantity: 0..LEVEL_QUANTITY_MAX;
    count: 0..LEVEL_COUNT_MAX;
    deficit: 0..1;   -- a rollback saturated since the level was last empty
  end;

  TimeoutBeat: record
    queued: boolean;
    slot: Slot;
  end;

var
  order: array [Slot] of OrderRecord;
  journal: array [EntryIndex] of JournalEntry;
  level: array [Tick] of Level;
  queue: array [EntryIndex] of TimeoutBeat;

-- LOOKUP

function bank_of(id: OrderId): Slot;
begin
  if id = 2 then
    return 1;
  endif;
  return 0;
end;

function slot_of(bank: Slot; way: Way): Slot;
begin
  return bank * 2 + way;
end;

function find_order(id: OrderId): Slot;
begin
  for way: Way do
    if order[slot_of(bank_of(id), way)].valid & order[slot_of(bank_of(id), way)].id = id then
      return slot_of(bank_of(id), way);
    endif;
  endfor;
  return 3;                   -- slot 3 never holds an order, so it reads as not found
end;

function find_entry(slot: Slot): EntryIndex;
begin
  for e: EntryIndex do
    if journal[e].valid & journal[e].slot = slot then
      return e;
    endif;
  endfor;
  return ENTRIES;
end;

-- LEVEL ARITHMETIC

procedure level_gain(tick: Tick; amount: Quantity; orders: 0..1);
begin
  assert level[tick].count + orders <= LEVEL_COUNT_MAX "level count passes its bound";
  assert level[tick].quantity + amount <= LEVEL_QUANTITY_MAX "level quantity passes its bound";
  level[tick].quantity := level[tick].quantity + amount;
  level[tick].count := level[tick].count + orders;
end;

-- After a saturated rollback the level can hold less than its orders, so a
-- decrease stops at 0. The level is then exact again once it is empty.
procedure level_lose(tick: Tick; amount: Quantity; orders: 0..1);
begin
  assert level[tick].count >= orders "level count goes below 0";
  if level[tick].quantity < amount then
    assert level[tick].deficit != 0 "level quantity goes below 0 without a saturated rollback";
    level[tick].quantity := 0;
  else
    level[tick].quantity := level[tick].quantity - amount;
  endif;
  level[tick].count := level[tick].count - orders;
  if level[tick].count = 0 then
    assert level[tick].quantity = 0 "empty level keeps a quantity";
    level[tick].deficit := 0;
  endif;
end;

procedure level_restore(tick: Tick; amount: Quantity);
begin
  if level[tick].quantity + amount > LEVEL_QUANTITY_MAX then
    level[tick].deficit := 1;
    level[tick].quantity := LEVEL_QUANTITY_MAX;
  else
    level[tick].quantity := level[tick].quantity + amount;
  endif;
end;

-- JOURNAL ACTIONS

procedure clear_entry(e: EntryIndex);
begin
  journal[e].valid := false;
  undefine journal[e].slot;
  undefine journal[e].quantity;
  undefine journal[e].expired;
end;

procedure confirm(slot: Slot; e: EntryIndex);
begin
  assert order[slot].valid "confirm for a slot with no order";
  clear_entry(e);
  order[slot].before_fill := order[slot].quantity;
end;

procedure roll_back(slot: Slot; e: EntryIndex);
begin
  assert order[slot].valid "rollback for a slot with no order";
  assert order[slot].quantity + journal[e].quantity = order[slot].before_fill "rollback restores a wrong quantity";
  order[slot].quantity := order[slot].quantity + journal[e].quantity;
  level_restore(order[slot].price, journal[e].quantity);
  clear_entry(e);
end;

procedure remove_order(slot: Slot);
begin
  level_lose(order[slot].price, order[slot].quantity, 1);
  order[slot].valid := false;
  undefine order[slot].id;
  undefine order[slot].price;
  undefine order[slot].quantity;
  undefine order[slot].before_fill;
end;

-- SUMS FOR THE CHECKS

function orders_at(tick: Tick): 0..4;
var count: 0..4;
begin
  count := 0;
  for s: Slot do
    if order[s].valid then
      if order[s].price = tick then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

function quantity_at(tick: Tick): 0..8;
var total: 0..8;
begin
  total := 0;
  for s: Slot do
    if order[s].valid then
      if order[s].price = tick then
        total := total + order[s].quantity;
      endif;
    endif;
  endfor;
  return total;
end;

-- STARTING STATE

startstate "empty"
  for s: Slot do
    order[s].valid := false;
    undefine order[s].id;
    undefine order[s].price;
    undefine order[s].quantity;
    undefine order[s].before_fill;
  endfor;
  for e: EntryIndex do
    clear_entry(e);
  endfor;
  for t: Tick do
    level[t].quantity := 0;
    level[t].count := 0;
    level[t].deficit := 0;
  endfor;
  for e: EntryIndex do
    queue[e].queued := false;
    undefine queue[e].slot;
  endfor;
end;

-- EVENTS FROM THE DECODER

ruleset id: OrderId; price: Price; quantity: FillQuantity do
  rule "add"
    find_order(id) = 3
    & (!order[slot_of(bank_of(id), 0)].valid | !order[slot_of(bank_of(id), 1)].valid)
  ==>
  var slot: Slot;
  begin
    if !order[slot_of(bank_of(id), 0)].valid then
      slot := slot_of(bank_of(id), 0);
    else
      slot := slot_of(bank_of(id), 1);
    endif;
    assert find_entry(slot) = ENTRIES "add into a slot that still owns a journal entry";

    -- REJ_BOUND leaves everything as it was
    if level[price].count = LEVEL_COUNT_MAX | level[price].quantity + quantity > LEVEL_QUANTITY_MAX then
      return;
    endif;
    level_gain(price, quantity, 1);

    order[slot].valid := true;
    order[slot].id := id;
    order[slot].price := price;
    order[slot].quantity := quantity;
    order[slot].before_fill := quantity;
  end;
endruleset;

ruleset id: OrderId; quantity: FillQuantity do
  rule "fill"
    find_order(id) != 3 & quantity <= order[find_order(id)].quantity
  ==>
  var slot: Slot;
  var e: 0..ENTRIES;
  begin
    slot := find_order(id);
    order[slot].quantity := order[slot].quantity - quantity;
    level_lose(order[slot].price, quantity, 0);

    -- merge into the pending entry, else take the first free entry
    e := find_entry(slot);
    if e != ENTRIES then
      assert journal[e].quantity + quantity <= QUANTITY_MAX "merged fill passes the order quantity";
      journal[e].quantity := journal[e].quantity + quantity;
      return;
    endif;
    for free: EntryIndex do
      if !journal[free].valid & e = ENTRIES then
        e := free;
      endif;
    endfor;
    if e = ENTRIES then
      order[slot].before_fill := order[slot].quantity;    -- UNJOURNALED
      return;
    endif;
    journal[e].valid := true;
    journal[e].slot := slot;
    journal[e].quantity := quantity;
    journal[e].expired := false;
  end;
endruleset;

ruleset id: OrderId do
  rule "delete"
    find_order(id) != 3
  ==>
  var slot: Slot;
  var e: 0..ENTRIES;
  begin
    slot := find_order(id);
    e := find_entry(slot);
    if e != ENTRIES then
      if order[slot].quantity = 0 then
        confirm(slot, e);
      else
        roll_back(slot, e);
      endif;
    endif;
    remove_order(slot);
  end;
endruleset;

ruleset id: OrderId; quantity: FillQuantity; price: Price do
  rule "modify"
    find_order(id) != 3
  ==>
  var slot: Slot;
  var e: 0..ENTRIES;
  var old_price: Price;
  var old_quantity: Quantity;
  begin
    slot := find_order(id);
    e := find_entry(slot);

    -- agreeing modify confirms and changes nothing else
    if e != ENTRIES then
      if price = order[slot].price & quantity = order[slot].quantity then
        confirm(slot, e);
        return;
      endif;
      roll_back(slot, e);
    endif;

    old_price := order[slot].price;
    old_quantity := order[slot].quantity;

    -- bound checks on the level that gains
    if price = old_price then
      if quantity > old_quantity & level[price].quantity + (quantity - old_quantity) > LEVEL_QUANTITY_MAX then
        return;
      endif;
    elsif level[price].count = LEVEL_COUNT_MAX | level[price].quantity + quantity > LEVEL_QUANTITY_MAX then
      return;
    endif;

    if price != old_price then
      level_lose(old_price, old_quantity, 1);
      level_gain(price, quantity, 1);
    elsif quantity >= old_quantity then
      level_gain(price, quantity - old_quantity, 0);
    else
      level_lose(price, old_quantity - quantity, 0);
    endif;
    order[slot].price := price;
    order[slot].quantity := quantity;
    order[slot].before_fill := quantity;
  end;
endruleset;

-- TIME AND THE ROLLBACK SEQUENCER

-- The sweep reads the entries in any order, and an entry expires when the sweep
-- reads it. The sweep never queues an entry twice, because a pass over 256 sets
-- outlasts the beat that it queued.
ruleset e: EntryIndex do
  rule "sweep finds an expired entry"
    !queue[e].queued & journal[e].valid
  ==>
  begin
    journal[e].expired := true;
    queue[e].queued := true;
    queue[e].slot := journal[e].slot;
  end;
endruleset;

-- The beat re-reads its entry at JM and acts only when the entry is still
-- valid, still owned by the same slot and still expired. An entry that the
-- sweep queued may be confirmed, or freed and taken again, before its beat
-- arrives. Queued beats are applied in any order.
ruleset e: EntryIndex do
  rule "timeout beat"
    queue[e].queued
  ==>
  var slot: Slot;
  begin
    slot := queue[e].slot;
    queue[e].queued := false;
    undefine queue[e].slot;
    if journal[e].valid & journal[e].slot = slot & journal[e].expired then
      assert journal[e].expired "TIMEOUT beat rolls back a fill that has not expired";
      roll_back(slot, e);
    endif;
  end;
endruleset;

-- OWNERSHIP

invariant "an entry belongs to a resting order"
  forall e: EntryIndex do
    journal[e].valid -> order[journal[e].slot].valid
  endforall;

invariant "an order owns at most one entry"
  forall e: EntryIndex do
    forall k: EntryIndex do
      (e != k & journal[e].valid & journal[k].valid) -> journal[e].slot != journal[k].slot
    endforall
  endforall;

-- DATA

invariant "order quantity and pending fill give the quantity before the fill"
  forall s: Slot do
    order[s].valid ->
      (find_entry(s) = ENTRIES
        ? order[s].quantity = order[s].before_fill
        : order[s].quantity + journal[find_entry(s)].quantity = order[s].before_fill)
  endforall;

invariant "level count is the number of resting orders"
  forall t: Tick do
    level[t].count = orders_at(t)
  endforall;

invariant "level quantity is the sum of resting quantities, or less after a saturated rollback"
  forall t: Tick do
    level[t].deficit = 0
      ? level[t].quantity = quantity_at(t)
      : level[t].quantity <= quantity_at(t)
  endforall;
