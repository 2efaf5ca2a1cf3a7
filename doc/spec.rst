Bushtit-SBR block specification
===============================

Bushtit-SBR is the speculative order-book reconciler of one market-data
channel. It takes one decoded event per cycle from the decoder on the west
edge, keeps the order table and the price levels of 32 instruments, and sends
one update beat per event to the trigger engine on the east edge. Trade-summary
fills are applied at once and journaled. A later delete or modify of the same
order confirms the fill when it agrees with it and rolls it back when it does
not, and the rollback sequencer rolls back fills that stay pending past the
timeout. The block is flat, in ASAP7, with one clock at 900 MHz in function.

Ports, beat layouts, status codes, registers and the event rules are given in
*Bushtit-SBR interface*. This note gives the design behind them and derives
its sizes and margins.

Units
-----

=================== =================================================================
Unit                Contents
=================== =================================================================
Ingress             three-entry skid, ``ev_ready`` register with the gap for TIMEOUT beats and the wait behind a configuration beat, credit count, order-ID hash
Issue               decode, contention and full-buffer check at DEC, fill-beat split to the lanes, fill pacing, TIMEOUT beat insertion, configuration hold
Fill lanes          ``FILL_LANES`` lanes (2 built, 4 allowed), each with a crossbar path to all order and journal banks
Order table         8 banks of ``fakeram_256x128``, one bank port each with a two-entry posted-write buffer
Journal             4 banks of ``fakeram_256x64``, one bank port each with a two-entry posted-write buffer, and the journal match module
Level table         8 banks of ``fakeram_256x64``, each with a five-entry posted-write buffer, two level-update slots, the ORET freeze and the near-bound count
Occupancy map       one ``fakeregfile_128x64`` (one read and one masked write port) and the best-price encoder
Rollback sequencer  one sweep pointer per journal bank, expiry queue, time counter
Configuration       registers and counters of the interface note, per-instrument order counts
Egress              update formatting, 16-beat output FIFO, pop return to the west edge
=================== =================================================================

An order or journal bank port holds the SRAM's read address register next to
its pins, the posted-write buffer, whose oldest entry drives the macro's write
data, the read-return correction and one return register. The tag compare of
both ways is made in the fill lane at ORET. SRAMs, clock gates and the reset register stand
behind wrappers.

Pipeline
--------

All events pass the same nine stages. An update beat is offered after the
edge that ends OUT, 9 cycles after the event was taken. An event with a level
read late spends two cycles in LUPD (see Bank ports and contention).

====== ===== =======================================================================
Stage  Cycle Work
====== ===== =======================================================================
IN     0     event hashed and registered in the skid at the west edge
DEC    1     decode, contention and full-buffer check, lane split, fill pacing, TIMEOUT beat insertion
OREQ   2     request crosses the highway to the order and journal bank ports
ORD    3     order set and journal set read
ORET   4     sets returned and corrected, tag compare of both ways, level address from the record or the add beat registered, ORET freeze
JM     5     journal match, level read issued from registers, journal write posted, order write formed for both outcomes of the bound check
LCHK   6     level word returned, level update and bound check, order write posted, occupancy read address
LUPD   7     level writes posted, occupancy row with the event's own bits, best-price encode
OUT    8     update beat registered at the east edge
====== ===== =======================================================================

The level read has a stage of its own. ORET registers the candidate level
words of the event (instrument, side and tick), and the level macros are
driven from these registers in JM. The level word returns in LCHK, where the
level update and the bound check of an add or a quantity increase are made in
one cycle. The results are written to the level bank's posted-write buffer at
the end of LUPD.

The order write is formed in JM for both outcomes of the bound check and waits
one cycle in its lane. LCHK decides it, and it is posted to the order bank at
the end of LCHK, so no write needs undoing. A refused add or modify writes its
set back unchanged, so a write is posted whatever the check decides. The lanes
therefore register the selects of their set sources one cycle ahead of ORET,
and the outcome of the check reaches only the posted data. The journal write does not depend
on the bound check and is posted at the end of JM.

The level update is a one-cycle loop. A word written by the event one cycle
ahead is not yet in the bank, and its result register replaces the read word.
Words written by events further ahead are still in the posted-write buffer,
which corrects the read. Two level-changing events on one level bank in
adjacent cycles therefore need no hold.

Order writes reach an ORET event from two lane registers:

=============== ============================================ =================
Register        Holds                                        Event ahead by
=============== ============================================ =================
waiting write   the write of the LCHK event, both outcomes   2 cycles
posted write    the decided write, as it enters the bank     3 cycles
=============== ============================================ =================

The waiting write is forwarded as if the bound check passes. This is correct
only when the check cannot fail, and DEC ensures it with the bound-check hold
(see Level bounds). Writes of events further ahead are corrected in the bank
port.

The journal match is kept in its own module (``sbr_journal_match``) with its
registers named. It compares the slot of the order with both entries of the
journal set, subtracts 20 bits and selects. The remainder of the subtract is
computed already, for the first late change.

Memories
--------

Order table
~~~~~~~~~~~

An order ID is hashed to a 32-bit key (the Feistel function of the interface
note). The order bank is ``key[2:0]``, the row ``key[10:3]`` and the tag
``key[31:11]``. A 128-bit word is one set of two ways, and each way holds one
64-bit record.

=========== ====== ============
Field       Bits   Position
=========== ====== ============
valid       1      [63]
tag         21     [62:42]
instrument  5      [41:37]
side        1      [36]
price       16     [35:20]
quantity    20     [19:0]
=========== ====== ============

The 21-bit tag with the 11 bits of bank and row gives the ID back, and two IDs
cannot share a record.

Journal
~~~~~~~

Journal bank ``j`` serves order banks ``2j`` and ``2j+1``. The journal set is
the order row, and a 64-bit word holds two 32-bit entries.

=========== ====== ==============================================
Field       Bits   Use
=========== ====== ==============================================
valid       1      entry pending
slot        2      ``{order bank[0], way}`` of the order
quantity    20     pending fill quantity
timestamp   9      time unit (64 cycles) in which the entry was written
=========== ====== ==============================================

Level table
~~~~~~~~~~~

A level is ``{quantity 24, count 8}``, and a 64-bit word holds the levels of
two neighbouring ticks (``tick[0]`` selects the half). The bank is
``tick[3:1] ^ instrument[2:0]`` and the row ``{instrument, side, tick[5:4]}``.
Neighbouring ticks of one instrument, and one tick of neighbouring instruments,
therefore fall in different banks.

Occupancy map
~~~~~~~~~~~~~

The row is ``{instrument, side}``, with one bit per tick, set when the level's
count is not 0. Rows 64 to 127 are spare. A masked write sets or clears the
bits of the event's levels, and the map needs no read-modify-write. The
best-price encoder finds the highest set bit of a bid row and the lowest set
bit of an ask row.

Bank ports and contention
-------------------------

The SRAMs are single-ported, apart from the occupancy map. The testbench
classifies contention as given in *Bushtit-SBR interface*, section
*Throughput, contention and latency*. For order and journal banks the block
holds the later event at DEC for one cycle, exactly as that section says.
DEC also holds an event whose order or journal bank has a full posted-write
buffer. This is reached only when one bank is busy in every cycle (fills into
one journal bank every second cycle, together with its sweep reads).

For level banks the block is faster than that model. The level update loop
in LCHK makes adjacent use of one level bank correct without a hold, and the
ORET freeze is raised from registers only:

- a level bank has four writes outstanding in its buffer, JM, LCHK and LUPD
  (the ORET event adds at most two, and the buffer holds five);
- the event in JM has two levels in one level bank at different rows. The
  level without the bound check is read one cycle late, during LCHK, and the
  event behind it waits one cycle, so that it does not read in that cycle.

The buffer entries of the next cycle and the writes of the events that will
be in LCHK and LUPD are summed one cycle ahead, so that the freeze cycle adds
only the writes of the JM event.

A late level is updated by the LCHK logic, in the cycle after its read, which
the freeze leaves idle. The LCHK registers keep the event for that cycle, and
the level update loop corrects the late word like any other. The event stays
in LUPD for a second cycle. The other level is written at the end of the
first, the late level at the end of the second, and the update beat, the
occupancy bits and the near-bound count follow the second. The late write
counts as outstanding for the freeze until it is posted. ``COUNT_SATURATE``
counts from LUPD without a register, so that a configuration beat three cycles
behind still sees a saturation found in the second cycle. The beat takes the
place of the idle cycle, so the events behind lose nothing, and the event's own
latency is one cycle longer, as its contention allows. A late word that was
applied in LUPD itself crossed the level section twice in one cycle, from the
bank's read correction to the level update and back to all eight posted-write
buffers, and it was the longest path of the block after placement.

The freeze holds IN to ORET for one cycle while JM and the later stages go
on. A frozen read at OREQ is repeated, because the freeze is known too late to
change the macro's next operation, and a frozen ORET event keeps its
corrected sets in its lane's JM registers, which are idle during the freeze.
The ingress computes ``ev_ready`` without the freeze, which arrives from the
middle of the block too late for the west edge, and the third skid entry
takes the one beat that can arrive in a freeze cycle. Every register that the
freeze holds is formed for both of its values, and the freeze selects last. The
ingress does the same for the accept from the pins. After any hold at DEC or
ORET, the bubble of a split fill and a pacing cycle included, the ingress
takes no new beat until the skid is empty. Beats taken apart
would otherwise issue back to back behind the held one, meet holds of their
own and keep a backlog.

Each order and journal bank port follows these rules:

- A read has priority. A write is posted and drains in a cycle with no read.
- The data returned for a read is the SRAM word, replaced by the posted-write
  buffer when it holds the same row.
- It is also replaced by a write to the same row that arrives in the read
  cycle or while the returned data is held, and the newest write wins.

Writes are whole words. The posted-write buffer has two entries. A repeated
frozen read and a forced sweep read can each take a cycle ahead of the
drains, so one bank can miss two drain slots in a row, and one entry would
overflow. A level bank port has five entries, because the two level slots of
one event can write one bank in the same cycle and three stages hold writes
that are not yet in the buffer. With four entries the freeze for outstanding
writes held events of the testbench's workload run.

The occupancy map is read at the end of LCHK, at the same edge at which the
event ahead writes its bits, and the register file then returns the old row.
LUPD therefore forwards the bits written in the previous cycle. Events on one
instrument and side in adjacent cycles need no hold. The event's own bits come
from its level results in LUPD. An event with a late level writes them in its
second LUPD cycle, and its row is read again in the idle LCHK cycle before
that, because the register file returns no data without a read.

The rollback sequencer reads a journal bank in a cycle with no event read, an
empty posted-write buffer and no arriving write. A forced sweep read (see
Timeouts) needs only a cycle with no event read and a buffer that is not full,
and it goes ahead of the posted writes. A waiting sweep read is issued in the
first cycle that meets its conditions, and an ORET freeze cycle counts as one
when the repeated read holds no event read, since its read slot is free.

Design changes from the plan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The *Bushtit-SBR architecture plan* forwarded between adjacent events on one
bank, with the journal match and the level update as one-cycle loops. We hold
an event that follows another on the same order bank or journal bank for one
cycle instead. The requirements ask for one event per cycle only while
consecutive events use different banks, and the hold costs no throughput that
is asked for. The journal loop becomes forwarding across two cycles, and the
clock is no longer bounded by a tag compare, a 20-bit subtract and a select in
one cycle. The second fill of a beat that shares an order or journal bank with
the first issues two cycles after it, by the same rule.

The level update stays a one-cycle loop, as in the plan, and now runs in
LCHK. A first version froze ORET for adjacent use of one level bank, but that
decision needed the hit record's level bank and fanned out to every front
register and bank port, and it was the longest path of the block in synthesis
and in placement. The freeze now comes from registers only, as described
above.

The plan's LRD stage is back. With the level read issued from ORET, the
longest path ran from a lane's forwarding register through the tag compare,
the record's price, the tick subtract, the level bank number and the address
mux to the level macro pins, and placement put about 600 ps of wire and
buffers on it (runs record *First placements at 900 MHz*). The level macros
are now driven from registers, and the bound check moves to LCHK, one cycle
after JM. Two changes keep the latency at 9 cycles:

- The order write waits one cycle in its lane for the bound check, instead of
  a stage being added for every event.
- The occupancy read moves from the end of LUPD to the end of LCHK, and the
  occupancy row and best-price encode share LUPD with the level writes, so
  the OCC stage is gone.

Latency and throughput
----------------------

The latency is 9 cycles for every kind of event without contention, as
measured in the testbench's workload run, and the interface note allows 11.
TIMEOUT beats take the same 9 cycles. An event with two levels in one level
bank at different rows takes 10, because of its late level. A hold adds
its cycles to the events behind it: contention or a full posted-write buffer
at DEC, the bound-check hold at DEC, the ORET freeze, fill pacing and a
journal bank waiting for its guaranteed sweep.

The spare cycles cannot hold a repeater stage. Configuration beats, which wait
at DEC for the events ahead of them, take up to 11 cycles in the bench runs,
and in the runs directed_c and timeout_pair some events that the testbench
counts as free of contention reach 11 behind the block's own holds. A register
stage in front of the output FIFO made them 12.

An inserted TIMEOUT beat is not such a hold. It enters DEC only while the skid
is empty (see Timeouts), so it costs a cycle of ``ev_ready`` and no cycle of
latency. The event taken after it is held for one cycle when it shares an
order or journal bank with the TIMEOUT beat, as for any contention, because
it is still on the west pins when the TIMEOUT beat enters DEC.

A configuration beat is not such a hold either. DEC takes no beat while one is
between DEC and ORET, so that every later event sees its effect, and the
ingress keeps ``ev_ready`` at 0 from the cycle after it takes one until it has
left ORET. No beat waits in the skid behind it, and the next event meets the
latency limit.

Without contention the block takes one event per cycle, apart from one cycle
for each TIMEOUT beat. ``FILL_LANES`` is 2,
one lane pair, and fill beats are taken one every second cycle. The ingress
drops ``ev_ready`` in the cycle after it takes a fill beat, which is the cycle
that DEC spends on pacing, so no beat waits behind it. Each lane starts one
fill every second cycle, which is the locked goal of 0.5 fills per cycle per
lane. The two fills of a beat at one level are summed before the level stage,
and at different levels they use the two level slots.

We chose two lanes at trial synthesis. The same RTL gave 93,943 cells with
two lanes and 112,140 with four, and two lanes are the nearest to the planned
50,000. Four lanes remain a setting of the package, with fill beats taken one
per cycle and fill beat ``k`` sent to lane pair ``k mod 2``. At four lanes the
testbench's timeout_load run exceeds the latency limit of 11 cycles on some
seeds, behind two guaranteed sweeps, and this is not pursued.

Output FIFO depth
~~~~~~~~~~~~~~~~~

``upd_ready`` never reaches ``ev_ready`` through logic. The credit count and
the ``ev_ready`` register stand at the west edge, and FIFO pops return to the
credit count through one register stage. A credit is taken when a beat is
accepted and is free again after the loop below.

===== =============================================================
Edge  Step
===== =============================================================
0     beat accepted, credit taken
9     update beat registered at OUT and offered (9 pipeline cycles)
10    beat transferred and popped, with ``upd_ready`` at 1
11    pop registered in the return stage at the west edge
12    credit count and ``ev_ready`` register updated
13    a new beat accepted with the returned credit
===== =============================================================

A credit is therefore out for 13 cycles, and one event per cycle needs at
least 13 credits. We use 16, which also leaves room for an event with a late
level, whose credit is out for one cycle more, and for an inserted TIMEOUT
beat, since it takes a credit like any event.

Timeouts
--------

Time counts in units of 64 cycles from the end of the init sweep. A journal
entry keeps the 9-bit unit count at which it was written, and the timestamp
wraps after 512 units (32,768 cycles). An entry has expired when
``(now - timestamp) mod 512 >= TIMEOUT``.

Each journal bank has its own sweep pointer, and the sweep uses idle cycles of
its bank. A bank that has had no sweep read for 36 + 4j cycles (bank j, 36 to
48) is starved. DEC then takes no new event read of that bank until its sweep
read is issued, and the sweep read goes ahead of the bank's posted writes. It
costs one read slot of that bank and holds no other bank. Reads already past
DEC are at least two cycles apart, so the sweep read follows within a few
cycles, and the gap between sweep reads of a bank stays below 64 cycles. A
pass over 256 sets then takes at most 256 x 64 = 16,384 cycles, which is 256
units.

An entry is found expired at most one pass after its age reaches the timeout.
Its age is then at most the timeout plus 256 units of the pass plus one unit
for the quantization of the timestamp, and this must stay below the wrap::

   T + 256 + 1 < 512, so T <= 254

A write of ``TIMEOUT`` above 254 is rejected. The reset value is 16 units
(1,024 cycles).

Note that the starvation count of a bank is held at 0 while the bank's expiry
queue holds entries, so the time that expired entries wait for insertion at DEC
adds to the gap. The 16 cycles between 48 and 64 must cover that wait with
``upd_ready`` at 1. A TIMEOUT beat waits for a cycle with an empty skid (see
TIMEOUT beat insertion), and under sustained fills (testbench run
timeout_load, 20 seeds) a queue waited up to 20 cycles, which is more than
those 16. The longest gap between sweep reads was 59 cycles, on the journal
bank that is busy in every cycle, so the bound held in these runs, but the
margin is not derived. The testbench checks the bound at a timeout of 254
only on an idle block, and under load only at small timeouts.

A starved bank keeps its hold at DEC. A cycle of ``ev_ready`` low does not
replace it, because the forced sweep read takes a drain slot of its bank, and
only an event held on that bank gives the slot back. The cycle that the
ingress drops can fall where fill pacing leaves DEC idle anyway. With the hold
moved six cycles later and the ingress asked for such cycles instead, the
journal posted-write buffer overflowed in the testbench runs directed_c and
timeout_load.

TIMEOUT beat insertion
~~~~~~~~~~~~~~~~~~~~~~

An expired entry goes to a two-entry queue of its bank. DEC takes the queued
entries as TIMEOUT beats, round robin over the banks, and only in a cycle in
which the skid is empty. A beat that has been taken therefore never waits at
DEC behind a TIMEOUT beat. The beat also needs two credits, no split fill
beat between its two fills, no configuration beat between DEC and ORET and no
order or journal bank in common with the slot issued one cycle before.

Idle cycles of the decoder, the cycle after a fill beat that DEC spends on
pacing, and the cycle in which the skid runs empty after a hold give such a
cycle without cost. When the traffic leaves none, the ingress holds
``ev_ready`` at 0 for one cycle, so that no beat is taken in it and DEC finds
the skid empty one cycle later. The issue stage gives the ingress three
signals, made from the early DEC decisions without the ORET freeze, like the
rest of the ready logic.

============== ===============================================================
Signal         Meaning
============== ===============================================================
insert_wait    a TIMEOUT beat still waits after this edge
insert_next    it can enter DEC in the next cycle, because the beat issued in this cycle shares no order or journal bank with it and is not the first fill of a split beat
insert_chain   a second queued beat is in another journal bank and can follow the first directly
============== ===============================================================

``ev_ready`` stays at 1 when the skid empties at this edge, two credits
remain and ``insert_next`` is set, because the beat then enters in the next
cycle without a gap. Otherwise a waiting beat drops ``ev_ready`` for one
cycle. ``insert_chain`` drops it in any case, so that TIMEOUT beats of
different banks enter back to back at one dropped cycle each. The two
entries of one journal set share a bank, and a taken event enters between
their beats.

Back-to-back TIMEOUT beats that restore levels in one level bank fill its
posted-write buffer like any events on one level bank, and the ORET freeze
that follows holds the events taken after them. In a directed simulation with
eight entries expiring together on two level banks, and ORET freezes keeping
two or three beats in the skid, events taken within eight cycles of a TIMEOUT
beat reached a latency of 12 cycles, against 18 when TIMEOUT beats went ahead
of the skid. Without the back-to-back chain they reached 11, but a queue then
waited up to 28 cycles under sustained fills, so we keep the chain.

A dropped cycle that DEC cannot use is lost, and the ingress drops the next
one. This happens after an ORET freeze, with a full posted-write buffer on the
beat's banks, or while a configuration beat is between DEC and ORET. A lost
cycle leaves the beat's journal bank without a read, so the buffer drains, and
a waiting beat cannot be passed over for good. The RTL assertion
``timeout_behind_beat`` checks that no TIMEOUT beat enters DEC while the skid
holds a beat.

The beat reads the order set and the journal set like a delete. At JM it
checks that the entry is still valid with the same slot and the same
timestamp, else it is dropped at OUT and no update beat leaves. The rollback
restores the entry's quantity as read at JM.

Level bounds
------------

The count of a level is 8 bits and its quantity 24 bits. A level holds at
most 255 orders and 16,777,215 contracts. An order holds at most 1,048,575
contracts (20 bits), so 17 full orders pass the quantity bound. An add, or a
modify that would pass either bound, is rejected with ``REJ_BOUND`` at LCHK,
before its order write is posted. A rollback cannot be refused. A level that
it would take past 16,777,215 is held there and ``COUNT_SATURATE`` counts it.
A decrease that would take a level below 0 leaves it at 0. After a saturated
rollback a level can hold less than the sum of its orders, and it is exact again
once it is empty (see Protocol models).

Bound-check hold
~~~~~~~~~~~~~~~~

An event two cycles behind an add or modify on the same order set reaches
ORET while that write waits in LCHK, and it takes the write as if the check
passes. A failed check would then leave the event acting on an order that
does not rest, or on a quantity that was not applied. For example, a level
holds 255 orders, an add of order X with quantity 10 is taken, and a delete of
X follows two cycles later. The delete would take 10 contracts and one order
from the level, the add would be refused, and the level would show 254 orders
with 255 resting. Without the forwarding the delete would miss X whenever the
add is applied.

DEC therefore holds an event for one cycle when one of its order sets is that
of an add or modify at OREQ, two cycles ahead, while any level is near a
bound. The held event reaches ORET one cycle later and takes the decided
write from the posted-write register.

A level is near a bound at 240 orders or 2,097,152 contracts. The level update
counts the near levels from the old and new words of each write-back in LUPD,
and the count is registered twice, so DEC reads it up to six events before the
check that it guards. An event changes a level by at most one order and
2,097,150 contracts (a rollback and a new quantity). A check refuses a level
of 255 orders, or one of more than 15,728,640 contracts before the change. Six
events bring a level from below 240 orders to at most 245, and from below
2,097,152 contracts to at most 14,680,051, so no check can fail while the
count is 0. The testbench's workload run never reaches a near level and sees
no bound-check hold.

Reset and start
---------------

``rst_n`` is registered by two flops at the south edge (``sbr_reset_reg``) and
distributed as a synchronous reset. The ``ev_ready`` register is also cleared
straight from the ``rst_n`` pin, and no beat is taken at the edges before the
registered reset acts.

The reset clears every valid bit and state register of the block, the
configuration registers, the counters, the skid, the output FIFO and the credit
count. The data registers behind them, such as the skid and FIFO entries, the
pipeline slots and the lane, bank-port and posted-write buffer registers, have
no reset and are loaded before they are used. The SRAMs are not reset. After
release the init sweep writes all rows of all SRAMs together in 256 cycles,
with ``ev_ready`` low.

``rst_n`` must be low for at least 16 cycles:

- Each register with state is reset directly, and one edge of internal reset
  clears it.
- The longest loop that must be empty at release is the credit loop of 13
  cycles. Holding the internal reset for that long clears a pop that was on
  its way back to the credit count together with the FIFO that it came from,
  and covers the three skid entries, which lie inside that loop.
- The internal reset follows the pin two edges later and keeps its length.
  From a random start state the two reset flops hold unknown values until the
  pin has passed through them, so only the last N - 2 cycles of an N-cycle
  reset are certain at the registers.

N - 2 >= 13 gives 15 cycles, and the interface note asks for 16. The spare
cycle covers a third reset stage, if distribution needs one.

After release ``ev_ready`` rises after the two reset stages, the 256 cycles of
the init sweep and its own register, about 260 cycles after the first edge
with ``rst_n`` high, against the 272 of the interface note.

Floorplan
---------

The core is 4:1 and is sized from a starting utilization of 46% over cells
and macros. The outline is fixed at RTL freeze from synthesis.

====================== ================ ===== ============ ==========
Macro                  Use              Count Size (um)    Area (um2)
====================== ================ ===== ============ ==========
``fakeram_256x128``    order banks      8     16.72 x 84   11,236
``fakeram_256x64``     journal, levels  12    16.72 x 42   8,427
``fakeregfile_128x64`` occupancy map    1     8.36 x 33.6  281
Total                                   21                 19,944
====================== ================ ===== ============ ==========

The plan assumed 5,000 to 7,000 um2 of cells and a core of about
470 x 118 um. The RTL is frozen at commit 7c02c2c, whose RTL is that of run
place-closure-o. Its synthesis gave 90,303 cells (11,781 um2), and with the
macros at 46% the core is 523.476 x 131.760 um (68,973 um2) in a die of
527.796 x 136.080 um (71,822 um2), with a margin of 2.16 um. This outline is
fixed from the freeze on: the floorplan script takes these numbers from its
settings and no longer sizes the core from the netlist, so that a later
netlist moves no macro or pin.

All macro pins are on M4 along one tall edge (west at R0, east at MY), and
the macros keep R0 or MY only. They stand in facing pairs that share one pin
channel of 14 um, flush to the north or south core edge. The order banks
are 84 um tall and leave a strip of 47.7 um along the south edge. This strip is
the highway for the main pipeline and the lane buses.

The columns below are those that the floorplan script places in the frozen
outline (x from the die's west edge). The gaps for the ingress, the lanes
and the egress share what the macro pairs leave, in the ratio 24 to 30 to 30.

================= ================ ==========================================================================================
Region            x (um)           Contents
================= ================ ==========================================================================================
Ingress           0 to 40.2        ``ev_*`` pins, skid, hash, credit count
Order pair 0, 1   40.2 to 87.7     order banks 0 and 1
Journal pair 0, 1 87.7 to 135.1    journal banks 0 and 1, north, with logic below them
Order pair 2, 3   135.2 to 182.6   order banks 2 and 3
Lanes             182.6 to 230.2   both fill lanes and their journal match logic, and the spare room
Order pair 4, 5   230.2 to 277.6   order banks 4 and 5
Journal pair 2, 3 277.7 to 325.1   journal banks 2 and 3, north, with logic below them
Order pair 6, 7   325.1 to 372.6   order banks 6 and 7
Turn              372.6 to 383.4   the highway turning north between the level columns
Level             383.4 to 478.3   level banks 0 to 3 on the north edge and 4 to 7 on the south edge, the highway between them
Egress            478.3 to 527.8   occupancy map (north-east corner, from 517.3), best-price encoder, output FIFO, ``upd_*`` pins
================= ================ ==========================================================================================

The journal match logic of both lanes is placed in the lanes column, level
with the journal banks. A hard placement keep-out of 12.96 x 6.48 um at
(199.908, 92.070) is left empty at the south end of that group as room for
the late changes (250 instances of about 0.09 um2 at half density need
45 um2). The floorplan check holds the placed design to at least 45 um2 free
there, and the ECO scripts release the keep-out before they place new cells.

Signal pins are on the west edge (``ev_valid``, ``ev_ready``, ``ev_data``) and
the east edge (``upd_valid``, ``upd_ready``, ``upd_data``) on M4, with the
valid and ready pins in the middle of the bus. ``clk``, ``rst_n``,
``scan_en`` and the scan pins are on the south edge on M5. The update pins
stop below the occupancy map at the north end of the east edge. ``clk`` and
``scan_en`` enter in the middle of the south edge. ``rst_n`` enters a quarter
of the way from the west end, because it gates the accept and the ``ev_ready``
register of the ingress within the cycle.

Signals route on M1 to M7, and M8 and M9 carry power. Routing congestion is the
main risk, because the lane buses and the level-bank buses run the length of
the outline past all pin channels.

Clocking
--------

``clk`` is the only clock port. It carries ``core_clk`` (1.111 ns, 900 MHz) in
mode ``func`` and ``scan_clk`` (10 ns, 100 MHz) in mode ``shift``. Mode
``func`` holds ``scan_en`` at 0 by case analysis. Mode ``shift`` leaves it
free, so its input delay is timed at ``scan_clk`` from the pin to the
scan-enable pin of every scan flop and the test enable of every clock gate.
With no asynchronous input, the block has no clock-domain crossing.

========================== ========= =========
Item                       func      shift
========================== ========= =========
Period                     1.111 ns  10 ns
Setup uncertainty          33 ps     33 ps
Hold uncertainty           8 ps      8 ps
========================== ========= =========

Setup is timed at SS, 0.63 V and 100 C with 5% OCV, and hold at SS and FF.
Placed timing is not yet met.

The clock tree is built from the south pin. SRAM clock pins hang on the
register tree, not on a separate tree. Clock gates are ICG cells
(``ICGx1_ASAP7_75t_R``) behind the ``sbr_clock_gate`` wrapper, with the test
enable on ``scan_en``, on the bank ports' data registers, the lane
registers, the output FIFO entries, the per-instrument configuration registers
and the registers that the level update holds for a late level. The kit has no
enable flop, and a hold mux on each of these bits would cost about 3,400 cells.

The SRAM input pins need about 50 ps of hold each at all corners. The bank
ports drive them from registers placed next to the pins, so that few hold
buffers are needed. Left to repair, about 2,100 pins could cost up to 10,000
buffers.

Power
-----

The standard cells are fed by M1 and M2 rails. An M8 and M9 mesh carries the
supply, with the block's supply pins on M9, and via stacks reach down to the
rails and to the macro power pins on M4. M5 to M7 carry power only where a via
stack or a macro strap needs it. The static IR drop must stay within 3% per
rail. For that analysis we take 5 mW per ``fakeram_256x128``, 3 mW per
``fakeram_256x64`` and 2 mW for the register file, 78 mW for the 21 macros.
These figures are estimates.

Test
----

All flops are scan flops (SDFH) in 16 chains, swapped and stitched by location
in the back-end scripts and shifted by ``scan_clk``. ``scan_out`` is held at 0
until the chains are stitched.

Cell mix
--------

Cells are LVT, RVT and SLVT. SLVT is limited to 32% of the cells.

Protocol models
---------------

The journal protocol and the pipeline's forwarding were model-checked in
Murphi before the RTL, and the pipeline was modelled again for the level read
stage. ``make model`` generates, compiles and runs the three models with rumur
on two threads, and each must finish within five minutes. The target also
applies the broken copies in ``tests/cases/model`` and checks that each fails
with its expected message.

Journal model
~~~~~~~~~~~~~

The journal model (``model/sbr_journal.m``) applies adds, fills, agreeing and
disagreeing deletes and modifies, and TIMEOUT beats to one journal set with two
entries. Three order IDs rest in two order banks of that set, so the set can
fill up, and two ticks carry the levels. Quantities are at most 2, and a level
holds at most 2 orders and 3 contracts. It checks:

- Ownership. A valid entry belongs to a resting order, and an order has at
  most one entry.
- Data. The order's quantity plus its pending fill is the quantity before the
  fill, the level count is the number of resting orders, and the level quantity
  is the sum of the resting quantities, or less after a saturated rollback.
- Order. A TIMEOUT beat does not roll back a fill that has not expired, and
  queued TIMEOUT beats may be applied in any order.
- Deadlock. No state is stuck.

It explores about 0.74 million states in under two minutes on two threads.
Writing it made us decide these points:

- A TIMEOUT beat re-reads its entry at JM and acts only when the entry is still
  valid with the same slot and timestamp. Between the sweep read and the beat
  the entry can be confirmed, or freed and taken by a new fill.
- The rollback restores the quantity read at JM, not the one that the sweep
  saw, because a later fill of the same order can merge into the expired entry.
- A level quantity that counted on modulo 2^24 after a saturated rollback
  would wrap when the level empties, keep a quantity near 2^24 and refuse all
  later adds at that price until reset. The model found this as a deadlock. A
  decrease now stops at 0, so the level is 0 again once it is empty.

It leaves out the timestamp arithmetic (an entry expires in one step, when the
sweep reads it), the wrap, which the derivation above covers, IDs outside the
set, and the ECOs.

Pipeline and level models
~~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline is checked in two models that meet at the ORET freeze. The
pipeline model (``model/sbr_pipeline.m``) steps IN to LUPD cycle by cycle with
the order and journal banks. The level model (``model/sbr_level.m``) steps
ORET to LUPD with the level banks and the occupancy map. A first model with
both halves held 29 million states after ten minutes and did not finish.
Each stored copy of a word is kept as the number of taken events that it does
not yet contain, so the check that every event sees the state of a sequential
model needs no data values.

The pipeline model follows one order set in order bank 0 and its journal set.
An event of order bank 1 shares that journal set, and a fresh row stands for
the other rows of order bank 0, with a journal set of its own. Writes to a
fresh row take buffer entries of their own, and their data is not followed.
The model contains:

- the DEC holds for a bank used one cycle ahead, a full posted-write buffer,
  a journal bank that waits for its forced sweep, and the bound-check hold;
- the macro read at OREQ, repeated in each freeze cycle, and the return at
  ORD, corrected from the posted-write buffer and by every write that arrives
  while the return register holds the set;
- the waiting and the posted order write of the lane at ORET, and the journal
  write of the LCHK event;
- two-entry posted-write buffers with read priority, fed by the journal write
  from LCHK and the decided order write from LUPD;
- sweep reads, forced sweep reads and the starvation hold.

The freeze is an input that can fall in any cycle, in runs of up to five
cycles, which is the longest run that the level model finds. An add is marked
as refusable when a level is near a bound, and DEC then holds the event two
cycles behind it on the same set.

The level model follows two rows of level bank 0 and one of level bank 1,
which share one occupancy row, and fresh rows of level bank 0. An event
reaches ORET in any cycle that the freeze allows, and its levels are picked as
it enters JM. It has no level, one level, two levels at two rows of level
bank 0 (a late pair) in either order, two levels in two banks, a late pair on
fresh rows, or one level that is read and not written (a confirming modify). The model contains the freeze from
registers, the level reads from registers at JM, the late read at LCHK and its
replay in the idle LCHK cycle, the level update loop, the five-entry buffers
with the release register, and the occupancy read at the end of LCHK with the
forwarding of the previous write and the second read of a held event.

The models check:

- Ownership. No bank is read twice in a cycle, no event is at JM during a
  late read, and LCHK holds one event at a time.
- Data. Each event sees the events before it, and no others, at JM (order and
  journal sets), at LCHK (level words) and at LUPD (occupancy row). No event
  takes a waiting write that its bound check can refuse, and no posted-write
  buffer overflows.
- Order. A drain never writes an older set to the macro, and a level write
  never replaces a newer entry.
- Deadlock. A held event issues within six cycles in which the front moves,
  and a freeze lasts at most five cycles. No state is stuck.

The pipeline model explores about 1.16 million states in 20 seconds and the
level model about 71,000 states in 10 seconds. A whole ``make model``, with
the journal model and all broken copies, takes about three and a half
minutes.

=================================== =========================================== =======================================================
Broken copy                         Left out                                    Fails with
=================================== =========================================== =======================================================
``sbr_pipeline-no-buffer-forward``  buffer correction of the return             JM sees a wrong order set
``sbr_pipeline-no-landing``         writes that arrive while the return is held JM sees a wrong order set
``sbr_pipeline-no-waiting-forward`` waiting write at ORET                       JM sees a wrong order set
``sbr_pipeline-order-hold-only``    DEC hold for the journal bank               JM sees a wrong journal set
``sbr_pipeline-no-check-hold``      bound-check hold                            ORET takes a waiting write that its check can refuse
``sbr_pipeline-sweep-any``          empty buffer for an unforced sweep          journal buffer overflows, or DEC holds for seven cycles
``sbr_pipeline-one-entry``          second buffer entry                         posted-write buffer overflows
``sbr_level-no-freeze``             ORET freeze                                 late level read meets an event at JM
``sbr_level-no-crowded-freeze``     freeze for outstanding writes               level buffer overflows
``sbr_level-no-loop``               level update loop at LCHK                   LCHK sees a wrong level
``sbr_level-no-occupancy-forward``  forwarding of the previous occupancy write  LUPD sees a wrong occupancy row
``sbr_level-no-reread``             second occupancy read of a held event       LUPD sees a wrong occupancy row
=================================== =========================================== =======================================================

Writing the models made us decide, or showed, these points:

- The bound-check hold is needed. Without it the event two cycles behind an
  add on the same set takes the waiting write while the check of the add can
  still refuse it.
- The sweep still reads only when the journal bank has no read, an empty
  buffer and no arriving write. A forced sweep needs only a buffer that is not
  full, and two entries are enough for it, where one overflows.
- The freeze can be raised in five cycles in a row. A late pair at JM freezes
  one cycle, and the writes of the events ahead of it in the same level bank
  can keep four writes outstanding for four more. The repeated read at OREQ
  then takes five drain slots of an order or journal bank in a row, not the
  two that *Bank ports and contention* counts, and the pipeline model finds
  that two entries still hold. The event frozen at ORET is five cycles late,
  and testbench run ``directed_c`` finds the same run in the RTL.
- A level buffer never holds more than four entries, and with three it
  overflows. Two levels of one event in one level bank at different rows are
  written a cycle apart, so a level bank takes at most one write per cycle,
  and the five entries of *Bank ports and contention* have one to spare at the
  present freeze threshold. The RTL keeps five.
- A level write can stay in its buffer for as long as its bank is read in
  every cycle, because reads without writes raise no freeze, and the macro
  word then falls behind without limit. The entry corrects every read, so the
  data stays correct, and the model leaves the macro copy undefined while an
  entry holds the word.
- A held event waits up to six cycles in which the front moves, behind a full
  journal buffer and a forced sweep.

The models leave out:

- two fills of one beat in two lanes, and so the forwarding between lanes,
  and the second fill of a split beat;
- configuration beats and the insertion rules of TIMEOUT beats, which enter as
  journal events;
- refusable modifies, which meet the same hold as adds, events that write
  nothing (every event writes its set) and the kept record of a refused write;
- the skid beyond its head, ``ev_ready``, the OUT stage and the egress;
- the data of fresh rows, the posted-write buffer of order bank 1 and fresh
  rows of level bank 1, whose rows we take as alike to those followed;
- in the level model, the bound check and the near-bound count (both outcomes
  of a check write the level), saturation, and two levels in one word, which
  use one slot;
- in the pipeline model, the level read stage. LCHK is a stage there only for
  the waiting order write and the journal write. The level read from
  registers at JM, its return at LCHK, the level update loop and the late read
  are in the level model alone, and the freeze that they raise enters the
  pipeline model as a free input;
- in the pipeline model, how the bound-check hold is decided. An add is marked
  as refusable when it arrives, and DEC holds on that mark. The RTL holds on
  the near-bound count, which is registered twice and read up to six events
  before the check that it guards. No model checks that the count is raised in
  time for every check that can fail, which rests on the argument in
  *Bound-check hold* alone.

The freeze input of the pipeline model rests on the level model, whose
arrivals at ORET are free.

Each counterexample of a broken copy is listed in the design review under its
finding, with the testbench case that covers it or a note that none does yet.

RTL freeze
----------

The RTL is frozen at commit 7c02c2c, whose RTL placed at -39.5 ps before
timing repair (run place-closure-o). From then on an RTL change needs a
reason from a report, a review finding or a failing test, and its commit
states that reason. The two functional ECOs below are such changes.

Late changes
------------

Two functional ECOs follow netlist freeze. Each adds or moves at most 250
instances, and new flops join existing clock leaves and scan chains.

- ECO 1 lets a modify that lowers an order by less than its pending fill
  confirm the matched part and keep the rest pending in the same entry. It
  changes the select inside ``sbr_journal_match``, whose registers are named
  and whose subtract remainder is already computed.
- ECO 2 adds a sticky journal-overflow flag, set when a fill finds its set
  full, and read and cleared by configuration. The base already computes the
  set-full condition (the fill applies with status ``UNJOURNALED``), and bit 0
  of ``STATUS`` is reserved for the flag and reads 0.

Estimates
---------

The macro powers, and the timing and IR figures that depend on the SRAMs,
rest on the kit's typical-only SRAM models and abstracts. They are estimates.
