Testbench of the late changes
=============================

The testbench side of ECO 1 and ECO 2 is kept as two patches,
``eco/eco1/tb.patch`` and ``eco/eco2/tb.patch``, which ``make eco1-src`` and
``make eco2-src`` apply after the specification and RTL patches of each
change. They were written from the specification as the ECOs change it, and
follow the ECO 1 rule in its final form, in which a modify at the order's
price with a pending fill and a new quantity ``n`` above ``q`` is
``CONFIRMED`` and leaves ``n - q`` pending with the entry's slot and
timestamp, also for ``n >= q + f`` (*Bushtit-SBR interface*, Event rules).
ECO 2 makes ``STATUS`` an RC register whose bit 0 is set by every fill
applied without a journal entry (*Bushtit-SBR interface*, Configuration
registers).

Reference model and tests
-------------------------

The reference model gains the kept pending quantity in ``do_modify`` and the
journal overflow flag, set in ``fill_one`` where ``COUNT_UNJOURNALED`` counts,
cleared by a write to ``STATUS`` and by reset. Two tests were added:

- ``split_fill`` (ECO 1). Modifies lowering an order by less than its fill, by
  exactly the fill and by more, raising it to ``q + f`` and past it, at a new
  price, a second and third kept quantity on one entry, then the rest
  confirmed, rolled back by a modify or a delete, confirmed by the delete of
  an emptied order, merged with later fills (also a second fill of a beat),
  both entries of one journal set and a third order that finds the set full,
  and an order outside its window. Each case is run with the events 0, 1, 2, 3
  and 8 cycles apart, so that the entry is forwarded from the event that wrote
  it or read from the journal bank, and once more behind backpressure. Then a
  level at the quantity bound (no bound check, no level write), kept
  quantities of 1 to 0xFFFFF contracts that time out at levels of their own,
  one of which saturates, a race of the modify against the sweep read that
  finds its entry expired (shifts of -24 to +6 cycles), and a check that the
  modify keeps the fill's timestamp.
- ``overflow_flag`` (ECO 2). Clear after reset, unchanged by journaled and
  refused fills, set by a full journal set through the first fill, the second
  fill and both fills of a beat, read twice, held across later fills, other
  events, writes of the other RC registers and ``TIMEOUT`` beats, cleared and
  set again, an overflow 0 to 4 cycles ahead of and behind the clearing write,
  read and clear in two adjacent beats, the same behind backpressure, and
  reset, with the flag set and with an overflow in flight.

The design check allows twelve runs, and the base bench has twelve. A run can
therefore name a second test with ``+then=``, which follows the first after a
drain and a reset. ECO 1 changes ``+test=timeout_idle`` to ``+test=timeout_idle
+then=split_fill``, and ECO 2 changes ``+test=directed_a`` to
``+test=directed_a +then=overflow_flag``.

ECO 1 changes the outcome of five base cases, whose modifies raised an order
with a pending fill at its price and expected ``ROLLED_BACK``. Each was moved
so that it keeps its rollback: a new price (``case_price_moves``,
``case_saturation_carries``, the refused modify of ``case_bound_followers``),
a quantity below ``q`` (``case_key_bit31``, ``case_level_bank_pressure``), and
one confirming modify inserted before a follow-up in ``case_bound_followers``.
With these, ``directed_a``, ``directed_b`` and ``directed_c`` pass on the base
RTL with the ECO 1 model.

Results
-------

The runs used two configuration files in the build folder, ``signoff/sbr.toml``
with ``include = "signoff/sbr_ecoN.limits.toml"`` and ``design =
"build/ecoN/design.json"``, with main at commit 7d2e0a6 and the patches of
this branch (``signoff run build/sbr_ecoN.toml --only design,bench -j 3``,
then ``--only mutants`` and ``--only coverage``, each with its own ``--out``).
The ECO 1 RTL patch then gained one comment line. Design and bench were run
again on it and pass, and mutants and coverage were not run again.

=============================== ============== ============== ==============
Check                           base (main)    ECO 1          ECO 2
=============================== ============== ============== ==============
design                          14 of 14       14 of 14       14 of 14
bench runs                      12 pass        12 pass        12 pass
RTL simulation                  16.2 s         16.5 s         20.1 s
mutants, all                    28 of 30       28 of 30       28 of 30
mutants, control                17 of 20       17 of 20       17 of 20
lines                           99.5%          99.455%        99.458%
branches                        98.7%          98.753%        98.763%
=============================== ============== ============== ==============

The base column is ``make test`` on main, run here, with the mutant and
coverage figures of the record *Mutant survivors, the guaranteed-sweep rule
and a parallel CI*. The ECO runs with a second test:

============================================ ======= ====== =============
Run                                          Cycles  Beats  TIMEOUT beats
============================================ ======= ====== =============
``directed_a`` alone (base)                  4,402   1,380  0
``directed_a`` then ``overflow_flag``        6,062   1,533  3
``timeout_idle`` alone (base)                21,742  24     5
``timeout_idle`` then ``split_fill``         52,383  921    60
============================================ ======= ====== =============

.. code-block:: text

   split fill races: sweep period 772 cycles, modify at shifts -24 to +6: CCCCCCCCCCCCCCCTTTTTTTTTTTTTTTT
   (C kept part pending, T after a TIMEOUT beat), closest TIMEOUT beat 2 cycles behind

Two cycles is the nearest that DEC lets a ``TIMEOUT`` beat follow an event on
its journal bank, and the test fails if no round reaches it.

Each test was run once on the RTL without its change, with a design file
whose RTL was the base (ECO 1 bench) or the ECO 1 copy (ECO 2 bench):

.. code-block:: text

   ECO 1 bench, base RTL: FAIL in split_fill, workload, random (seeds 1 and 3), holds and reset
   BENCH FAIL: cycle 21920: event taken in cycle 21910: modify id dc86b8a8 qty 80 price 1010
       expected status 1 fill2 0 inst 0 side 0 best 1/1018 A 1/1010 q70 c1 B 0/0 q0 c0
       got      status 2 fill2 0 inst 0 side 0 best 1/1018 A 1/1010 q80 c1 B 0/0 q0 c0
   ECO 2 bench, ECO 1 RTL: FAIL in overflow_flag, config, random (seeds 1 and 3), holds and reset
   BENCH FAIL: cycle 4496: event taken in cycle 4482: config addr 02 write 1 data 14fff78b
       expected status 13 addr 02 data 00000000
       got      status 14 addr 02 data 00000000

Mutants and coverage of the changed lines
-----------------------------------------

No mutant of the draw fell on a line that the ECOs change. The survivors are
those of the base bench (``sbr_ingress.sv`` line 189, ``sbr_regfile_128x64.sv``
line 13, ``sbr_bank_port.sv`` lines 70, 81 and 101), whose reasons stand in
the record *Mutant survivors, the guaranteed-sweep rule and a parallel CI*.
We therefore mutated the changed lines by hand, one edit at a time in a copy
of ``build/eco2/src``, and ran the two runs with a second test and then the
other base runs until one failed. The script was not kept.

============================================================== ==================
Edit                                                           Caught by
============================================================== ==================
``keep`` of ``sbr_journal_match`` held at 0                    ``split_fill``
kept entry takes its old quantity instead of ``n - q``         ``split_fill``
bit 19 of the remainder held at 0                              ``split_fill``
kept entry takes the current time as timestamp                 ``split_fill``
partial decision without ``!move`` (new price)                 ``split_fill``
partial decision without the fill check (``n <= q``)           ``split_fill``
rollback not cleared by the partial decision                   ``split_fill``
level A minus is the record's quantity on a kept modify        ``split_fill``
``keep`` held at 0 for an odd new quantity                     ``split_fill``
overflow never set                                             ``overflow_flag``
clear wins over a set in the same cycle                        survives
any applied write clears the flag                              ``overflow_flag``
``STATUS`` not writable                                        ``overflow_flag``
``STATUS`` reads 0                                             ``overflow_flag``
flag without reset                                             ``overflow_flag``
read of ``STATUS`` clears the flag                             ``overflow_flag``
============================================================== ==================

The timestamp edit was caught first by the race, and the timestamp check alone
also catches it (``TIMEOUT beat in cycle 6787 for a fill taken in cycle 4147:
the modify in cycle 5147 renewed its timestamp``). The surviving edit cannot
be reached from the ports. A configuration beat reaches LCHK at least three
cycles after the event ahead of it and three before the event behind it, so a
set and a clear never fall in one cycle (*Bushtit-SBR block specification*,
Journal overflow flag (ECO 2)). The test covers the nearest cases on both
sides.

Coverage lists no changed line as missed in either run. The kept-entry branch
of the journal select is reached by ``split_fill`` and by the random, reset
and workload runs, and the clear of the flag by ``overflow_flag``, ``config``
and the random, holds and reset runs.

Open and unchecked
------------------

- The patches are made against main at commit 7d2e0a6. The bench list of
  ``design.json`` is one line, so any change to it on main makes the
  ``design.json`` hunk of both patches fail, and the patches must be made
  again.
- The ECO 1 rule tested is the one the specification settled, in which a
  modify that raises the order past ``q + f`` also keeps ``n - q`` pending and
  is ``CONFIRMED``. The base rolled such a modify back and applied it.
- A set and a clear of the flag in one cycle are not tested, because the
  ports cannot make them meet, and the priority of the set is unverified.
- Modifies use fill lane 0 only, so the kept-entry select of lane 1 is never
  reached. Lane 1 reads and merges into a kept entry through second fills.
- The timestamp check assumes that an idle block sweeps a set within about
  900 cycles of its entry expiring. Its ``TIMEOUT`` beat came 1,305 cycles
  after the fill, and the check allows up to 2,216. The interface bounds the
  sweep only under load.
- The race depends on the sweep period of the RTL (772 cycles here). A change
  of that timing can move the rounds away from the two-cycle case, and the
  test then fails rather than passes.
- Gate simulation was not run on the ECO netlists.
