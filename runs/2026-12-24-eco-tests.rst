Testbench of the late changes
=============================

The testbench side of ECO 1 and ECO 2 is kept as two patches,
``eco/eco1/tb.patch`` and ``eco/eco2/tb.patch``, which ``make eco1-src`` and
``make eco2-src`` apply after the specification and RTL patches of each
change. They are written from the specification as the ECOs change it.

With ``q`` the order's quantity after the fill, ``f`` the pending fill and
``n`` the new quantity of a modify at the order's price, ECO 1 confirms
``q + f - n`` of the fill when ``q < n < q + f`` and keeps ``n - q`` pending in
the same entry, with its slot and timestamp. The status is ``CONFIRMED``, the
order and its level keep ``q``, and level A is reported unchanged. Every other
modify is applied as in the base: ``n = q`` confirms, and ``n < q`` and
``n >= q + f`` roll back, with the bound check and the counters of the base
(*Bushtit-SBR interface*, Event rules, and *Bushtit-SBR block
specification*, Partial confirmation (ECO 1)). ECO 2 makes ``STATUS`` an RC
register whose bit 0 is set by every fill applied without a journal entry
(*Bushtit-SBR interface*, Configuration registers).

The first version of the ECO 1 patch followed an earlier reading of the
change, in which every modify at the order's price with ``n > q`` was
partial. On the corrected RTL it failed 6 of 12 runs, each first miss a
modify with ``n >= q + f`` that it expected to be ``CONFIRMED``.

Reference model and tests
-------------------------

The reference model keeps ``n - q`` pending in ``do_modify`` only when
``q < n < q + f``, with the sum taken in 32 bits. The journal overflow flag of
ECO 2 is unchanged: it is set in ``fill_one`` where ``COUNT_UNJOURNALED``
counts, and cleared by a write to ``STATUS`` and by reset.

``split_fill`` (ECO 1) holds these cases:

- ``case_split_fill``, run with the events 0, 1, 2, 3 and 8 cycles apart and
  once more at 4 behind backpressure, so that the entry is forwarded from the
  event that wrote it or read from the journal bank. It lowers an order by less
  than its fill, by exactly the fill and by more, and raises it to ``q + f``
  and past it (both rolled back). It keeps a second and a third part of one
  entry, then confirms the rest, rolls it back by a modify below ``q`` or by a
  delete, and confirms it by the delete of an emptied order. It merges later
  fills into a kept entry (also a second fill of a beat), modifies a kept entry
  to its ``q + f`` and past it (rolled back), uses both entries of one journal
  set with a third order that finds the set full, and an order outside its
  window.
- ``case_modify_above_fill``, the cases of the design review of ECO 1. Orders
  of 100 take a fill of 40, and a modify to 100, 150, 80 or 60 follows the
  fill 0 or 30 cycles behind, in the window and outside it. The 20 kept by the
  modify to 80 is shown by a second modify to 80 (rolled back) on one order and
  to 79 (confirmed) on another.
- ``split_fill_bound``, the refused raise of the design review of ECO 1.
  Fifteen orders of 1,048,575, one of 1,048,000 and one of 590 hold a level at
  the quantity bound, and a fill of 100 and a modify of the second order to
  1,048,575 give ``REJ_BOUND``. Then partial modifies at the full level, which
  are never refused, and a rollback past ``q + f`` that ends exactly at the
  bound. With
  ``TIMEOUT`` at 1 the block idles for 2,176 cycles, no ``TIMEOUT`` beat comes,
  ``COUNT_SATURATE`` reads 0, and the last delete of the level reports 590
  contracts and one order.
- ``split_fill_expiries``. Kept quantities from 1 to 0xFFFFE time out at levels
  of their own, and one at a full level saturates.
- ``split_fill_races`` and ``split_fill_timestamp``, unchanged: the modify
  offered at shifts of -24 to +6 cycles around the sweep read that finds its
  entry expired, and the fill's timestamp kept by the modify.

``overflow_flag`` (ECO 2) is unchanged.

The design check allows twelve runs, and the base bench has twelve. A run can
therefore name a second test with ``+then=``, which follows the first after a
drain and a reset. ECO 1 runs ``+test=timeout_idle +then=split_fill``, and ECO 2
runs ``+test=directed_a +then=overflow_flag``.

Base cases
----------

The first version moved five base cases whose modifies raised an order with a
pending fill at its price, so that they kept their rollback. Under the
corrected rule four of them have ``n >= q + f`` and roll back as written, so
they are the base's again:

================================= ============== =========================
Case                              q, f, n        Outcome
================================= ============== =========================
``case_key_bit31``                20, 2, 25      ``ROLLED_BACK``
``case_bound_followers`` (two)    7, 3, 30       model, as in the base
                                  6, 4, 20       ``REJ_BOUND``
``case_saturation_carries``       q, f, q + f    ``ROLLED_BACK``
``case_level_bank_pressure``      q + f < n      ``ROLLED_BACK``
================================= ============== =========================

The confirming modify that the first version added to ``case_bound_followers``
is gone. In ``case_price_moves`` (``directed_a``) the modify to 7 of an order
with ``q`` 0 and ``f`` 500 is partial, so the case now expects ``CONFIRMED`` and
then rolls the 7 back with a modify to 500, after which the delete is
``APPLIED`` as before. The stimulus forgets a pending order after a modify only
when the model holds no entry for it, since a ``CONFIRMED`` modify can keep one.

Results
-------

The runs used two configuration files in the build folder, ``signoff/sbr.toml``
with ``include = "signoff/sbr_ecoN.limits.toml"`` and ``design =
"build/ecoN/design.json"``, with the patches of this branch
(``signoff run build/sbr_ecoN.toml --only design,bench``, then ``--only
mutants`` and ``--only coverage``, each with its own ``--out``). Mutants and
coverage ran on main at commit 7d2e0a6. Main then moved to commit 8350691,
which changes none of the files that the ECO copies take, and both patches
still apply with no offset. Design, bench and ``make eco-mutants`` were run
again on it and pass (``make eco-mutants`` in 12 min 24 s at 4 jobs).

=============================== ============== ============== ==============
Check                           base (main)    ECO 1          ECO 2
=============================== ============== ============== ==============
design                          14 of 14       14 of 14       14 of 14
bench runs                      12 pass        12 pass        12 pass
RTL simulation                  16.2 s         12.4 s         11.3 s
mutants, all                    28 of 30       28 of 30       28 of 30
mutants, control                17 of 20       18 of 20       19 of 20
lines                           99.5%          99.454%        99.457%
branches                        98.7%          98.755%        98.765%
=============================== ============== ============== ==============

The base column is ``make test`` on main, with the mutant and coverage figures
of the record *Mutant survivors, the guaranteed-sweep rule and a parallel CI*.
The control draw moved with the RTL: ECO 1 lost the survivor at
``sbr_bank_port.sv`` line 81 from its draw, and in ECO 2 the one at line 101
was set aside as a change of idle RAM pins only. The ECO runs with a second
test:

============================================ ======= ====== =============
Run                                          Cycles  Beats  TIMEOUT beats
============================================ ======= ====== =============
``directed_a`` alone (base)                  4,402   1,380  0
``directed_a`` then ``overflow_flag``        6,074   1,535  3
``timeout_idle`` alone (base)                21,742  24     5
``timeout_idle`` then ``split_fill``         56,223  1,041  60
============================================ ======= ====== =============

.. code-block:: text

   split fill races: sweep period 772 cycles, modify at shifts -24 to +6: CCCCCCCCCCCCCCCTTTTTTTTTTTTTTTT
   (C kept part pending, T after a TIMEOUT beat), closest TIMEOUT beat 2 cycles behind

RTL without the change
----------------------

The ECO 1 bench was run once on the base RTL. Every run whose traffic holds a
partial case fails, and the runs without one pass:

.. code-block:: text

   ECO 1 bench, base RTL: FAIL in split_fill, directed_a, workload, random (seeds 1 and 3), holds and reset
   BENCH FAIL: cycle 514: event taken in cycle 503: modify id 6ddab410 qty 7 price 1011
       expected status 1 fill2 0 inst 3 side 1 best 1/1011 A 1/1011 q0 c1 B 0/0 q0 c0
       got      status 2 fill2 0 inst 3 side 1 best 1/1011 A 1/1011 q7 c1 B 0/0 q0 c0

The design review cases give the same outcome on the base RTL for
``n >= q + f``, so they fail there only where they hold a partial case. They
were therefore also run on the RTL of the first ECO 1 patch, which took every
``n > q`` as partial. The whole bench fails 8 of 12 runs on it (``split_fill``,
``directed_a``, ``directed_b``, ``workload``, random seeds 1 and 3, holds and
reset), each first miss a modify with ``n >= q + f``. ``directed_b`` fails on the
raise of ``case_bound_followers`` that is the base's again. A scratch copy of the
bench that starts ``split_fill`` with one of the new cases gives these first
misses:

.. code-block:: text

   case_modify_above_fill, RTL of the first ECO 1 patch
   BENCH FAIL: cycle 375: event taken in cycle 365: modify id 706e674a qty 100 price 1030
       expected status 2 fill2 0 inst 6 side 1 best 1/1030 A 1/1030 q100 c1 B 0/0 q0 c0
       got      status 1 fill2 0 inst 6 side 1 best 1/1030 A 1/1030 q60 c1 B 0/0 q0 c0
   split_fill_bound, RTL of the first ECO 1 patch
   BENCH FAIL: cycle 383: event taken in cycle 373: modify id fb164e9f qty 1048575 price 1040
       expected status 9 fill2 0 inst 3 side 1 best 1/1040 A 0/0 q0 c0 B 0/0 q0 c0
       got      status 1 fill2 0 inst 3 side 1 best 1/1040 A 1/1040 q16777115 c17 B 0/0 q0 c0
   case_modify_above_fill, base RTL
   BENCH FAIL: cycle 415: event taken in cycle 405: modify id 81ee40aa qty 80 price 1032
       expected status 1 fill2 0 inst 6 side 1 best 1/1030 A 1/1032 q60 c1 B 0/0 q0 c0
       got      status 2 fill2 0 inst 6 side 1 best 1/1030 A 1/1032 q80 c1 B 0/0 q0 c0
   split_fill_bound, base RTL
   BENCH FAIL: cycle 399: event taken in cycle 388: modify id fb164e9f qty 1047950 price 1040
       expected status 1 fill2 0 inst 3 side 1 best 1/1040 A 1/1040 q16777215 c17 B 0/0 q0 c0
       got      status 2 fill2 0 inst 3 side 1 best 1/1040 A 1/1040 q16777165 c17 B 0/0 q0 c0

The ECO 2 bench was not run again on the ECO 1 RTL alone, since its patch
changed only in line numbers.

Mutants and coverage of the changed lines
-----------------------------------------

Two mutants of the ECO 1 draw fall on changed lines, both caught: the journal
write of the partial and merge branch in ``sbr_journal_match.sv`` held at 1
(by ``workload``) and the modify bit of ``price_kept`` in ``sbr_fill_lane.sv``
held at 0 (by ``directed_a``). The ECO 2 draw adds the ``STATUS`` select of
``writable`` in ``sbr_config.sv``, caught by ``directed_a`` then
``overflow_flag``. The survivors are those of the base bench
(``sbr_ingress.sv`` line 189, ``sbr_regfile_128x64.sv`` line 13,
``sbr_bank_port.sv`` lines 70 and 101), whose reasons stand in the record
*Mutant survivors, the guaranteed-sweep rule and a parallel CI*.

Two mutants are too few for the changed lines, so they are also edited by
hand, one edit at a time, by ``make eco-mutants`` (``eco/eco_mutants.py``). It
copies ``build/eco2/src``, applies each edit to the RTL, builds the bench and
runs the twelve runs, those with an ECO test first, until one fails. The
unchanged copy must pass every run, every edit must match the patched RTL
exactly once, and every edit but the one listed as out of reach must be caught.

=========================================== =============================================
Edit                                        Caught by
=========================================== =============================================
partial decision held at 0                  ``directed_a`` (modify to 7, q 0, f 500)
partial also for ``n >= q + f``             ``directed_a`` (modify to 500)
partial also for ``n = q + f``              ``split_fill`` (modify to 100, q 70, f 30)
partial also for ``n < q``                  ``directed_a``
partial also at a new price                 ``directed_a``
remainder without its carry-in (n - q - 1)  ``split_fill``
bit 19 of the remainder held at 0           ``split_fill`` (``TIMEOUT`` beat)
entry cleared by a partial case             ``directed_a``
partial takes the current timestamp         ``split_fill`` (race, closest beat 772 cycles)
order write takes ``n`` on a partial case   ``directed_a``
status ``ROLLED_BACK`` on a partial case    ``directed_a``
partial decision from lane 1 only           ``directed_a``
level A written on a partial case           ``directed_a``
bound check kept on a partial case          survives (no input can show it)
overflow never set                          ``overflow_flag``
clear wins over a set in the same cycle     survives (no input can show it)
any applied write clears the flag           ``overflow_flag``
``STATUS`` not writable                     ``overflow_flag``
``STATUS`` reads 0                          ``overflow_flag``
flag without reset                          ``overflow_flag``
read of ``STATUS`` clears the flag          ``overflow_flag``
=========================================== =============================================

``directed_a`` then ``overflow_flag`` is the first run in the list, so it
catches most ECO 1 edits with the two modifies that ``case_price_moves`` now
holds. The bound check that a partial case drops can never refuse it. The case
has ``n < q + f``, so the level plan of its rollback (restore ``f``, change
``n - q``) either stays below the bound or saturates on the restore and is then
clipped below it. The gate is therefore redundant, and the edit is listed in
the script as out of reach, with the flag's set and clear in one cycle
(*Bushtit-SBR block specification*, Journal overflow flag (ECO 2)).

Coverage lists no changed line as missed in either revision. The points left
uncovered are ``sbr.sv`` lines 706 to 709, ``sbr_bank_port.sv`` lines 181 and
183 and ``sbr_level_update.sv`` line 409, none of which the ECOs change.

Open and unchecked
------------------

- A set and a clear of the flag in one cycle are not tested, because the
  ports cannot make them meet, and the priority of the set is unverified.
- Modifies use fill lane 0 only, so the partial decision of lane 1 is never
  reached. Lane 1 reads and merges into a kept entry through second fills.
- ``split_fill_bound`` waits 2,176 idle cycles for a ``TIMEOUT`` beat that must
  not come. That is the wait of ``wait_timeout``, and the idle block sweeps a
  set every 772 cycles, but the interface bounds the sweep only by 16,384
  cycles, so a stray entry could in principle time out after the wait.
- The timestamp check assumes that an idle block sweeps a set within about
  900 cycles of its entry expiring. The interface bounds the sweep only under
  load.
- The race depends on the sweep period of the RTL (772 cycles here). A change
  of that timing can move the rounds away from the two-cycle case, and the
  test then fails rather than passes.
- The patches are made against main. The bench list of ``design.json`` is one
  line, so any change to it on main makes the ``design.json`` hunk of both
  patches fail, and the patches must be made again.
- Gate simulation was not run on the ECO netlists, and the ECO netlist has not
  been timed with placement parasitics.
- The journal model with the partial modify was not run here.
