Bushtit-SBR interface
=====================

This note gives what is seen at the ports and in the configuration registers of
``sbr``. It is written to verify from. Every number that the testbench needs is
stated here once.

Ports
-----

============== ===== ======== ==========================================================
Port           Dir   Width    Use
============== ===== ======== ==========================================================
clk            in    1        ``core_clk`` (1.111 ns) in mode ``func``, ``scan_clk`` (10 ns) in mode ``shift``
rst_n          in    1        reset, active low, sampled on the rising edge of ``clk``
ev_valid       in    1        event beat offered
ev_ready       out   1        event beat can be taken (a register)
ev_data        in    128      event beat
upd_valid      out   1        update beat offered
upd_ready      in    1        update beat can be taken
upd_data       out   128      update beat
scan_en        in    1        scan shift enable, 0 in ``func``
scan_in        in    16       scan chain inputs
scan_out       out   16       scan chain outputs, held at 0 until the chains are stitched
============== ===== ======== ==========================================================

All ports are synchronous to the rising edge of ``clk``. There is no
asynchronous input and no other clock.

Transfers
~~~~~~~~~

An event beat is transferred at a rising edge of ``clk`` at which ``ev_valid``,
``ev_ready`` and ``rst_n`` are all 1. The decoder may change ``ev_valid`` and
``ev_data`` in any cycle. Note that ``ev_ready`` is a register, so it can still
read 1 in the first cycle in which ``rst_n`` is low. No beat is taken in that
cycle, because ``rst_n`` gates the transfer.

An update beat is transferred at a rising edge at which ``upd_valid`` and
``upd_ready`` are 1. Once ``upd_valid`` is 1, ``upd_valid`` and ``upd_data``
hold until the transfer.

Reset
-----

``rst_n`` must stay low for at least 16 cycles. It clears every valid bit and
state register of the block, the configuration registers, the counters, the
output FIFO and the credit count. Data registers, such as those behind clock
gates, have no reset and are loaded before they are used. When ``rst_n`` has
been sampled high, the block clears every row of every SRAM (the init sweep,
256 cycles, all memories together), and then raises ``ev_ready``. ``ev_ready``
is 1 at most 272 cycles after the first edge at which ``rst_n`` is sampled
high. ``rst_n`` is registered before it is distributed, so ``upd_valid`` can
stay 1 for up to three cycles after the first edge at which ``rst_n`` is
sampled low. It is then 0 until the first event beat after reset has been
taken, and a beat transferred in those three cycles has no meaning. A reset in
mid-traffic drops every beat in flight and every beat in the output FIFO.

Event beat
----------

``ev_data[127:125]`` gives the kind. The other fields depend on the kind.
Unused bits are ignored.

===== ============= =================================================================
Code  Kind          Fields
===== ============= =================================================================
1     add           ID ``[31:0]``, instrument ``[36:32]``, side ``[37]``, price ``[53:38]``, quantity ``[73:54]``
2     modify        ID ``[31:0]``, new quantity ``[51:32]``, new price ``[67:52]``
3     delete        ID ``[31:0]``
4     fill          first fill: ID ``[31:0]``, quantity ``[51:32]``; second fill: ID ``[83:52]``, quantity ``[103:84]``, present ``[104]``; last of summary ``[105]``
5     configuration address ``[7:0]``, write ``[8]``, write data ``[40:9]``
0,6,7 (none)        rejected with status ``REJ_FORMAT``
===== ============= =================================================================

With ``present`` at 0 the second fill's fields are unused.

Side 0 is a bid (buy order) and side 1 an ask (sell order). The last-of-summary
flag is carried for the neighbour and has no effect inside the block.

Update beat
-----------

Every event beat that is taken gives exactly one update beat, and update beats
leave in the order in which their events were taken. The rollback sequencer adds
beats of its own (status ``TIMEOUT``) between them.

============== ============ ============================================================
Bits           Field        Meaning
============== ============ ============================================================
[127:124]      status       outcome of the event, or of the first fill (table below)
[123:121]      fill2        outcome of the second fill of a fill beat, else 0
[120:116]      instrument   instrument of the levels and best price
[115]          side         side of the levels and best price
[114]          best_valid   the side has at least one occupied tick in its window
[113:98]       best_price   best price of the side after the event: highest occupied bid, lowest occupied ask
[97]           a_valid      level A is reported
[96:81]        a_price      price of level A
[80:57]        a_quantity   quantity of level A after the event
[56:49]        a_count      order count of level A after the event
[48]           b_valid      level B is reported
[47:32]        b_price      price of level B
[31:8]         b_quantity   quantity of level B after the event
[7:0]          b_count      order count of level B after the event
============== ============ ============================================================

A beat with status ``TIMEOUT`` reports the restored level as level A, has
``b_valid`` at 0, and carries the order ID in ``[47:16]`` and 0 in ``[15:0]``.
A configuration response has every field 0 except status, the address in
``[39:32]`` and the data in ``[31:0]``. The data of a ``CFG_REJECTED`` beat is
0.

The instrument and side of a beat are those of the order that the event names
when it rests, or those of the add itself. The best price is reported for them
after the event, whatever the status. A beat whose event names no resting order
(an unknown ID, or an unknown kind) has instrument, side and best price at 0.
For an add, they are always the add's own. A level is reported only when it
lies in the window and the status is not a ``REJ_*`` code, except in a fill
beat, where level A is reported when the first fill applied and level B when the
second fill applied (``fill2`` 1 or 2), each in the window. The level fields
then give the level after the event, also when the event left it unchanged (a
``CONFIRMED`` beat). Every field that is not reported is 0: the best price when
``best_valid`` is 0, and the price, quantity and count of a level that is not
reported.

Status codes
~~~~~~~~~~~~

====== ================ =============================================================
Code   Name             Meaning
====== ================ =============================================================
0      APPLIED          event applied
1      CONFIRMED        a delete or modify agreed with the order's pending fill, which is confirmed
2      ROLLED_BACK      a delete or modify disagreed with the pending fill; the fill was rolled back and the event applied
3      TIMEOUT          beat of the rollback sequencer: a pending fill timed out and was rolled back
4      UNJOURNALED      fill applied without a journal entry, because its journal set was full
5      OUT_OF_WINDOW    add or modify applied; the order's price is outside its instrument's window
6      REJ_NOT_FOUND    no resting order has the ID
7      REJ_EXISTS       add of an ID that is resting already
8      REJ_SET_FULL     add to an order set whose two ways are taken
9      REJ_BOUND        the level would pass 255 orders or 16,777,215 contracts
10     REJ_DISABLED     add for an instrument that is not enabled
11     REJ_FORMAT       unknown kind, zero quantity, or a fill larger than the resting quantity
12     CFG_READ         configuration read
13     CFG_WRITE        configuration write applied
14     CFG_REJECTED     configuration access to an unknown address, to a read-only register, or a write refused
====== ================ =============================================================

``fill2`` is 0 with no second fill, 1 applied, 2 applied without a journal
entry, 3 no resting order, 4 zero quantity or larger than the resting quantity,
5 the order rests on another instrument or side than the first fill's order.

Order identity
--------------

An order ID is turned into a 32-bit key by an invertible function, two rounds of
a Feistel network on 16-bit halves. With ``rotl(x, n)`` a 16-bit left rotation:

.. code-block:: text

   F(x) = rotl(x, 5) ^ rotl(x, 11) ^ 16'h9E37
   G(x) = rotl(x, 3) ^ rotl(x, 8)  ^ 16'h79B9
   L0 = id[31:16]      R0 = id[15:0]
   R1 = R0 ^ F(L0)     L1 = L0 ^ G(R1)
   key = {L1, R1}

The order bank is ``key[2:0]``, the row ``key[10:3]`` and the tag ``key[31:11]``.
Bank, row and tag give the ID back exactly, so two IDs never share a record. The
inverse is ``L0 = L1 ^ G(R1)``, ``R0 = R1 ^ F(L0)``.

Each row of an order bank is a set of two ways. The journal bank of an order is
its order bank divided by two, the journal set is its row, and the slot of its
journal entry is ``{order bank[0], way}``.

Prices, windows and levels
--------------------------

Each instrument has a window of 64 ticks that starts at its base price. An order
at price ``p`` is in the window when ``0 <= p - base < 64`` (unsigned 16-bit
prices, no wrap), and its tick is ``p - base``. The level table keeps, for each
instrument, side and tick, a quantity (24 bits) and an order count (8 bits).
Orders outside the window are kept in the order table and are counted in no
level. A level's order count counts the orders resting at it, whatever their
remaining quantity. The best price of a side is found over the ticks whose order
count is not 0.

The level of an event's instrument, side and tick is in level bank
``tick[3:1] ^ instrument[2:0]``.

Event rules
-----------

Events are applied one at a time, in the order taken, with these rules. ``q`` is
the quantity of the resting order, ``f`` the quantity of its pending fill if it
has one.

Add
  Rejected with ``REJ_FORMAT`` for quantity 0, ``REJ_DISABLED`` when the
  instrument is not enabled, ``REJ_EXISTS`` when the ID rests, ``REJ_SET_FULL``
  when both ways of the set are taken, in that order of checks. In the window,
  ``REJ_BOUND`` when the level's count is 255 or its quantity plus the order's
  passes 16,777,215; otherwise the level gains the quantity and one order and the
  status is ``APPLIED``. Outside the window the order is stored with status
  ``OUT_OF_WINDOW``. The order takes way 0 when it is free, else way 1. Level A
  is the order's level.

Modify
  Rejected with ``REJ_FORMAT`` for new quantity 0 and ``REJ_NOT_FOUND`` for an
  unknown ID, in that order of checks, with nothing changed. With a pending
  fill, the modify agrees when the new price equals the order's price and the
  new quantity equals ``q``: the fill is confirmed (its entry cleared), nothing
  else changes, and the status is
  ``CONFIRMED``. When it disagrees, the fill is rolled back first (the order and
  its level regain ``f``, the entry is cleared) and the modify is then applied as
  below with status ``ROLLED_BACK``. The modify moves the order to the new
  quantity and price. At an unchanged price the level changes by the difference;
  at a new price the old level loses the old quantity and one order and the new
  level gains the new quantity and one order. ``REJ_BOUND`` is given when the
  level that gains would pass a bound: at an unchanged price when the quantity
  grows past 16,777,215, at a new price when that level holds 255 orders or its
  quantity plus the new quantity passes 16,777,215. The order and levels then
  stay as they were after any rollback. A modify whose new price is outside the window is
  applied with status ``OUT_OF_WINDOW`` unless a rollback happened. Level A is
  the level at the old price and level B the level at a new price.

Delete
  Rejected with ``REJ_NOT_FOUND`` for an unknown ID. With a pending fill, the
  delete agrees when ``q`` is 0: the fill is confirmed and the status is
  ``CONFIRMED``. When ``q`` is not 0 the fill is rolled back first and the status
  is ``ROLLED_BACK``. The order is then removed, and its level loses its
  remaining quantity and one order. Level A is the order's level.

Fill
  Each fill is applied in turn, the first before the second, and is checked in
  this order. A fill naming no resting order is rejected (``REJ_NOT_FOUND``, or
  ``fill2`` 3), then one with a quantity of 0 or above ``q`` (``REJ_FORMAT``, or
  ``fill2`` 4), then a second fill whose order rests on another instrument or
  side than the first fill's resting order (``fill2`` 5). Otherwise the order
  and its level lose ``f``, with the order count unchanged. The fill is
  journaled: when the order has a pending entry its quantity grows by ``f`` and
  its timestamp stays; else the first free entry of the journal set (entry 0
  first) takes the slot, ``f`` and the current time. With no free entry the fill
  stays applied without journal and the status is ``UNJOURNALED`` (``fill2`` 2).
  Level A is the first fill's level and level B the second's. When both fills
  apply at the same level, level A reports it after both and level B is not
  reported. The instrument and side of the beat are those of the first fill's
  order when it rests, else of the second's.

Configuration
  Described below. Events taken after a configuration beat see its effect.

A rollback of a fill restores the order's quantity and the level's quantity.
When the level would pass 16,777,215 it is held at 16,777,215 and the
``COUNT_SATURATE`` counter counts the event.
A decrease that would take a level's quantity below 0 leaves it at 0. This can
only follow a saturated rollback, after which the level's quantity can stay
below the sum of its orders' quantities until the level is empty.

Pending fills and timeouts
--------------------------

Time counts in units of 64 cycles from the end of the init sweep, and a journal
entry keeps the 9-bit unit count at which it was written. The timeout is the
``TIMEOUT`` register, in those units, and 0 turns timeouts off. ``TIMEOUT``
beats of entries found expired before a write of 0 may still follow it. The
rollback sequencer reads every set of every journal bank in turn. Every journal
bank gets a sweep read at least once every 64 cycles under any load, so a pass
over the 256 sets of a bank takes at most 16,384 cycles (256 units). The
largest legal timeout is therefore 254 units: the timeout plus the longest pass
plus the unit in which the entry was written stay below the 512 units of the
timestamp's wrap.

A pending fill taken in cycle ``c`` with timeout ``T`` in force from then on is
rolled back by a ``TIMEOUT`` beat that is offered no earlier than cycle
``c + 64 * T - 64`` and no later than ``c + 64 * (T + 1) + 16,384 + 128``, while
``upd_ready`` is 1 and the events after it meet no configuration beat. For a
fill that is pending when ``TIMEOUT`` is written, the earlier bound holds with
the smaller non-zero value of the two, and the later bound with the new value
and ``c`` taken as the cycle of the write. The later bound grows by 16,384
cycles when the entry's 9-bit timestamp wraps before the sweep reaches it.

A ``TIMEOUT`` beat is applied between the events around it like any event. It
acts on its journal entry as it is when the beat is applied, after the events
before it. It is dropped, and no update beat leaves for it, unless the entry is
still pending for the same order with the same timestamp. Its rollback
restores the entry's quantity at that point, including fills merged into the
entry after it expired.

Configuration registers
-----------------------

A configuration beat reads or writes one 32-bit register. A read gives
``CFG_READ`` with the register's value. A write gives ``CFG_WRITE`` with the
register's new value, or ``CFG_REJECTED``.

=========== ================= ===== ================= =============================================
Address     Name              Type  Reset             Bits
=========== ================= ===== ================= =============================================
0x00        VERSION           RO    0x5342_0001       block version
0x01        TIMEOUT           RW    16                ``[8:0]`` timeout in units of 64 cycles; a write whose 32-bit data is above 254 is rejected
0x02        STATUS            RO    0                 ``[0]`` reserved (journal overflow), reads 0
0x03        COUNT_REJECT      RC    0                 ``[15:0]`` update beats with a ``REJ_*`` status
0x04        COUNT_ROLLBACK    RC    0                 ``[15:0]`` update beats with status ``ROLLED_BACK``
0x05        COUNT_TIMEOUT     RC    0                 ``[15:0]`` update beats with status ``TIMEOUT``
0x06        COUNT_UNJOURNALED RC    0                 ``[15:0]`` fills applied without journal entry
0x07        COUNT_SATURATE    RC    0                 ``[15:0]`` rollbacks that held a level at its bound
0x20 + i    WINDOW[i]         RW    0                 ``[15:0]`` base price, ``[16]`` enable, for instrument ``i`` (0 to 31)
0x40 + i    ORDERS[i]         RO    0                 ``[12:0]`` resting orders of instrument ``i``
=========== ================= ===== ================= =============================================

Counters stop at 65,535. A write of any value to an RC register clears it and
returns ``CFG_WRITE`` with value 0. A write to ``WINDOW[i]`` is applied only
when ``ORDERS[i]`` is 0, else it is rejected, so no resting order ever changes
tick. Bits of the write data above a register's fields are ignored and read
as 0. Writes to RO registers and any access to another address are rejected.



Throughput, contention and latency
----------------------------------

Each event uses banks: an add its order bank; a modify or delete its order bank
and journal bank; a fill the order and journal banks of each fill; a ``TIMEOUT``
beat the order and journal bank of its entry. Each event also uses the level
bank of every level that it reads, whether or not it changes it:

- an add reads the level of its own instrument, side and price;
- a modify or delete reads the level of the order that it names, a fill beat
  that of the order of each fill, and a modify also the level at its new price;
- a ``TIMEOUT`` beat reads the level of the record in the way of its entry;
- where an ID does not rest, the record in way 0 of its order set stands in,
  which is price 0 of instrument 0, side 0 when that way is empty;
- only levels in their instrument's window are read.

The testbench classifies contention exactly as follows. In each case the block
may hold the later event for one cycle, and it always does so for an order bank
or a journal bank:

- two events taken in adjacent cycles use one order bank, one journal bank, or
  one level bank;
- the two fills of one fill beat use one order bank or one journal bank (the
  second fill is issued two cycles after the first, so that it sees the first
  fill's journal entry);
- the two levels that one event reads fall in one level bank at different rows;
- the event uses a journal bank that has been read or written in every cycle
  for so long that the rollback sequencer takes a guaranteed sweep cycle on it
  (after 36 + 4j cycles without a sweep read of journal bank ``j``);
- the event uses an order or journal bank whose posted-write buffer is full,
  which happens only on a bank that is read or written in every cycle, after a
  guaranteed sweep cycle or a hold for a level bank has taken one of its write
  cycles;
- the event uses the order set (order bank and row) of an add or modify taken
  two cycles before it, while some level holds at least 240 orders or 2,097,152
  contracts.

The block sees a level reach or leave these thresholds late. An event taken 9
or more cycles after the event that changed the level is judged on the new
state, and one taken earlier on the old. Each cycle for which the changing
event was itself held, including the cycle for two levels that it read in one
level bank, moves that point one cycle later.

A configuration beat is applied after every event taken before it.
``ev_ready`` is 0 from the cycle after it is taken until it has passed the
order-set read of the pipeline, for at least five cycles, so no event waits
behind it. A write to ``WINDOW[i]`` therefore counts every earlier add of
instrument ``i`` in ``ORDERS[i]``, and every later event sees the new window.

A ``TIMEOUT`` beat enters the pipeline only where no taken event waits for
it: in a cycle in which no event is waiting, or after a cycle in which
``ev_ready`` was held at 0 for it. For contention it counts as an event taken
in the cycle in which ``ev_ready`` was held at 0 for it, or in the idle cycle
that it used, so the next event taken that uses one of its order or journal
banks may be held for one cycle. With no contention, no configuration beat and
``upd_ready`` at 1, the block takes one event per cycle, apart from one cycle
for each ``TIMEOUT`` beat.

Fill beats are taken one every second cycle with two fill lanes and one per
cycle with four. At four lanes they can keep every journal bank read or
written in every cycle (for example journal banks 0 and 1 in one beat, 2 and 3
in the next). Such a stream meets the hold for each guaranteed sweep cycle
and, depending on which journal banks share a beat, the hold for a full
posted-write buffer after it. After a hold the block takes no new beat until
the beats already taken have issued, which costs two more cycles. The stream is
taken at 0.437 to 0.447 fills per cycle per lane (2,000 beats of two fills in
2,237 to 2,287 cycles) while no entry expires.

The latency of an event is the number of cycles from the edge at which it is
taken to the edge after which its update beat is first offered. It is at most
11 cycles for every kind when neither the event nor any event still in the
pipeline when it was taken meets contention, and no update beat has waited for
``upd_ready`` since the output FIFO was last empty. Within that bound the
block's latency is not fixed by this note, and the testbench does not hold it
to a single value.

Order is free in these cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- When a sweep finds an entry expired, the point at which its ``TIMEOUT`` beat
  is inserted among the events is free, within the bounds above.
- When several entries expire in one pass, the order of their ``TIMEOUT`` beats
  is free.

Everything else is in order: two events on one order, one set, one level, one
bank or one journal entry are applied in the order taken, and an event that
follows a ``TIMEOUT`` beat sees its rollback.
