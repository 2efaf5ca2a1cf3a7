Testbench cases of the second review
====================================

The testbench gained directed cases for the five cases of the second review of
the plan (design review rows 22 to 26) and a twelfth run, ``timeout_pair``.
Each case was first run on the RTL as it stood, before the fixes of this pass.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - RTL before the fixes
     - RTL after the fixes
   * - refused add or modify at a level bound, with followers 0 to 3 cycles later
     - ``directed_b``
     - pass
     - pass
   * - window write 1 to 16 cycles after an add
     - ``config``
     - pass
     - pass
   * - confirm and new fill around the sweep of the entry (-24 to +6 cycles)
     - ``directed_c``
     - pass (70 contracts in every shift)
     - pass
   * - latency of every event kind
     - every run
     - 9 cycles, a lone configuration beat 11
     - 9 cycles
   * - two TIMEOUT beats of one set, and beats of two journal banks, strict 11-cycle bound
     - ``timeout_pair``
     - FAIL: 513 of 792 events over 11 cycles, most at 17
     - pass

The first failing line on the earlier RTL:

.. code-block:: text

   cycle 200853: ... latency 15 cycles, taken in cycle 198505: modify id bf817ae7 qty 11905 price 16945

With both entries of one set expiring under contention-free traffic, the
earlier RTL stayed within 11 cycles (12 events at 10 and 6 at 11 of 4,275),
although taken events waited for the beats. The strict check did not catch
that case, and the stream from two journal banks did. The fix (ingress lowers
``ev_ready`` for each ``TIMEOUT`` beat, which enters DEC only with the skid
empty) passes all twelve runs.

``timeout_pair`` also replaces the testbench's blanket latency exemption
behind guaranteed sweeps by the interface's rule (one excused event per
journal bank and 64 cycles, and the events queued behind it). On the earlier
RTL it failed on one of two generator seeds, at 12 cycles, where other banks'
``TIMEOUT`` beats met a guaranteed sweep. ``timeout_load`` keeps the blanket
exemption, which is wider than the interface allows.

Mutants
-------

=============================================== ============ ============
RTL                                             All          Control
=============================================== ============ ============
before this pass (earlier record)               26 of 30     16 of 20
TIMEOUT-beat fix, new cases                     25 of 30     16 of 20
level read stage (commit 5eba97a)               27 of 30     17 of 20
freeze and forwarding (commit 7143231)          26 of 30     16 of 20
ready register in the ingress (commit 3804da5)  25 of 30     15 of 20
same RTL, event-rate checks (commit 3c042cf)    27 of 30     16 of 20
=============================================== ============ ============

The draw of mutants follows the RTL, so the rows are not the same mutants.
With the TIMEOUT-beat fix the run missed the bar of 26 by one survivor in
``sbr_level_bank.sv``, which the level read stage rewrote. Survivors that read
as equivalent without proof: the occupancy write enable held at 1 (the mask is
empty when idle), two mutants of the saturating carry of the level update, and
the re-check of a price-moving modify's old level, which can never fail a
bound.

Event rate and unused bits
--------------------------

With the ``ev_ready`` register back in the ingress and no mutant exemption
(commit 3804da5), the mutant run caught 25 of 30, one below the bar. Two of
the survivors changed only how often the block refused an offered event, and
no check read that. The testbench now counts, in a window of contention-free
traffic with ``upd_ready`` at 1, the cycles in which ``ev_valid`` is 1 and
``ev_ready`` is 0. A window fails when it refuses more offers than it has
``TIMEOUT`` beats, plus its fill beats with one lane pair (*Bushtit-SBR
interface*, Throughput, contention and latency).

Four phases are checked. The two unbroken-traffic phases of ``timeout_pair``
keep their traffic. A new phase at the end of ``timeout_pair`` repeats the
rounds of two ``TIMEOUT`` beats in a row 48 times with order banks 4 and 5
open to the traffic, so that the event issued just before a ``TIMEOUT`` beat
can fall in any order bank but the pair's. A new phase at the end of
``directed_b`` alternates adds to new rows of level bank 5 with deletes whose
unused price bits name a tick of level bank 5, bits that the interface says
are ignored (*Bushtit-SBR interface*, Event beat).

================================================ ============== ======= =======
Phase                                            Run            Refused Allowed
================================================ ============== ======= =======
two TIMEOUT beats in a row                       timeout_pair   24      24
TIMEOUT under unbroken traffic                   timeout_pair   2       2
TIMEOUT beats among events of order banks 0 to 5 timeout_pair   192     192
unused bits of delete beats                      directed_b     0       0
================================================ ============== ======= =======

The RTL meets each bound exactly, on Verilator seeds 1 to 5. ``make test``
passes, and ``timeout_pair`` now takes about 5 s of the 40 s budget. The
mutant run on commit 3c042cf:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 383 s
   all: 90 % (at least 85), 27 of 30 caught (3 others proved equivalent)
   control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent, 1 set aside)

The new ``timeout_pair`` phase catches the DEC check of a ``TIMEOUT`` beat
with order bank 4 always set (``sbr_issue.sv`` line 89), which refuses 211
offers where 192 are allowed. A blocked ``TIMEOUT`` beat misses the cycle that
``ev_ready`` was lowered for, and needs another one. The ``directed_b`` phase
catches the second level read of a modify made for every kind
(``sbr_resolve.sv`` line 310). The deletes then read level bank 5 in the
cycles that it drains its posted writes in, the freeze follows, and events
reach 12 cycles. The phase of order banks 0 to 5 also catches the control
mutant that takes both writes of an event as one level bank
(``sbr_level_update.sv`` line 227).

Three survivors are left in the first set.

- ``!gap`` stuck at 1 (``sbr_ingress.sv`` line 189). The tool applies it to
  the synthesized form, in which ``ready_after`` is built once for each value
  of the accept and the ORET freeze, and the term is held only in the copy for
  a cycle with no beat taken and the freeze high. ``ev_ready`` then stays at 1
  for one more beat while a ``TIMEOUT`` beat waits, and the next beat taken
  lowers it through the other copies. The ``TIMEOUT`` beat enters one event
  later and costs no extra refused offer. Its point of insertion is free, so
  the mutant is read as equivalent at the ports, without proof. The same edit
  in the source holds all four copies and is caught by the deadline check of
  ``timeout_pair``.
- The occupancy write enable held at 1 (``sbr_regfile_128x64.sv`` line 13),
  equivalent as before, since the mask is empty when idle.
- Bit 0 of the outstanding-write count of level bank 0 held at 0 in the
  threshold of three (``sbr_level_update.sv`` line 204). It drops the freeze
  of that bank at exactly three outstanding writes. A random mix of adds,
  moves, fills and deletes all in level bank 0, 3,200 events in
  ``directed_a``, gave the same update beats with the mutant in 13,867 cycles
  against 13,769. The mix was not kept, since it caught nothing. The mutant
  only moves freezes under level bank contention, where no bound applies.

The control survivors are three sweep conditions of the journal bank ports
and the rollback sequencer, and the init term of an order bank's write. They
were not studied in this pass.

Not covered
-----------

- The testbench cannot see the ORET freeze, so that the case of three writes
  outstanding in one level bank is reached is not confirmed.
- The latency of a ``TIMEOUT`` beat cannot be measured at the ports, so only
  a loose upper bound is printed.
- The simulated timing of the sustained phase of ``timeout_load`` depends on
  the random start values of registers that reset does not clear (51,274 to
  51,516 cycles over three Verilator seeds).
- Events right behind a configuration beat are excused from the latency check
  for eight events.
- The event-rate check runs only in the four phases above. The other runs
  have ``upd_ready`` low, configuration beats or contention in their traffic.
- A window counts every ``TIMEOUT`` beat seen by its close. One that entered
  DEC in an idle cycle after the last offer loosens the bound by one.

Quantity bound at every carry length
------------------------------------

The level stage now decides the quantity bound from the carry out of the
level quantity plus the change, in binary carry trees (``sbr_level_carry``).
There is one tree in each level bank for a word read from the bank, and one in
the level update for a word forwarded from the event one cycle ahead. On this
RTL the mutant run caught 25 of 30, one below the bar. Two survivors sat in
these trees:

- ``p_low`` stuck at 1 in ``p_high & p_low`` (``sbr_carry_node.sv`` line 24),
  at the node of bits 18 and 19 of the forwarded-word tree.
- Bit 10 of ``b`` stuck at 0 in ``a | b`` (``sbr_level_carry.sv`` line 25), in
  the tree of level bank 3.

The bound cases of the testbench took levels to 7 or 16 contracts below the
bound. Every bit that their carries crossed was already 1 in the level, so a
fault in the middle of a tree changed no outcome.

We added a phase to ``directed_b``, after the refused events with followers.
For each of the eight level banks, one level of instrument 2 holds 15 full
orders, an order of 15 contracts and a top order. The top order is raised
step by step, so that the level stands at 2^24 - 1 - 2^k for k = 19 down to 0.
The cases at each k are listed below. An add holds at most 1,048,575
contracts, so k stops at 19.

================================== ================ ============== ===========
Event                              Level before     Change         Status
================================== ================ ============== ===========
raise of the top order             2^24-1-2^(k+1)   2^k            applied
add                                2^24 - 1 - 2^k   1              applied
add                                2^24 - 1 - 2^k   2^k + 1        REJ_BOUND
add                                2^24 - 1 - 2^k   2^k            applied
add                                2^24 - 1         1              REJ_BOUND
add                                2^24 - 2^k       2^k            REJ_BOUND
add                                2^24 - 2^k       2^k - 1        applied
modify of an order of 1 contract   2^24 - 2^k       2^k            REJ_BOUND
modify of an order of 1 contract   2^24 - 2^k       2^k - 1        applied
================================== ================ ============== ===========

The carry of the first case stops at bit k + 1 and that of the second at bit
k. Cases with a change of 0 are left out at k = 0. Every case except the
raise is taken twice, once one cycle behind another event on the same level,
so that the level update forwards its word, and once after eight idle cycles,
so that the word is read from the level bank. The event in front of a
forwarded case is mostly a refused add of a full order, which leaves the level
unchanged. Adjacent events use different order and journal banks, so that DEC holds
none of them. The statuses follow the level bounds of the specification
(*Bushtit-SBR block specification*, Level bounds), and every update beat is
compared with the reference model as in the other runs.

A probe of the level update in a scratch simulation, kept out of the
repository, showed that all 1,424 cases meant to be forwarded took the
forwarded word. ``directed_b`` now takes 41,042 cycles (5,183 before) and
0.6 s, so its watchdog was raised to 60,000 cycles. The twelve runs take
about 9.9 s together, and ``make test`` passes.

The first failing lines with each mutant on, for ``p_low`` of the forwarded
tree at bit 18, then bit 10 of ``b`` in level bank 3:

.. code-block:: text

   BENCH FAIL: cycle 4890: event taken in cycle 4880: add id 69a2fc0c inst 2 side 0 price 1004 qty 1
       expected status 0 fill2 0 inst 2 side 0 best 1/1004 A 1/1004 q16515072 c18 B 0/0 q0 c0
       got      status 9 fill2 0 inst 2 side 0 best 1/1004 A 0/0 q0 c0 B 0/0 q0 c0
   BENCH FAIL: cycle 20258: event taken in cycle 20248: add id e2d17e2d inst 2 side 0 price 1019 qty 1025
       expected status 9 fill2 0 inst 2 side 0 best 1/1019 A 0/0 q0 c0 B 0/0 q0 c0
       got      status 0 fill2 0 inst 2 side 0 best 1/1019 A 1/1019 q0 c18 B 0/0 q0 c0

With the second mutant the level takes the add and wraps to 0 contracts.

The mutant run on commit 19de1d2:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 442 s
   all: 90 % (at least 85), 27 of 30 caught (4 others proved equivalent)
   control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent, 1 set aside)

============================================== ============ ============
Testbench on the same RTL                      All          Control
============================================== ============ ============
before the phase (commit 1009067)              25 of 30     16 of 20
quantity bound phase (commit 4de4329)          27 of 30     16 of 20
both paths for every case (commit 19de1d2)     27 of 30     16 of 20
============================================== ============ ============

Survivors in the whole draw:

- ``!gap`` stuck at 1 (``sbr_ingress.sv`` line 189), read as equivalent at
  the ports as before.
- Bit 0 of ``ahead[0]`` stuck at 0 in ``ahead[k] >= 4'(LIMIT - 1)``
  (``sbr_level_update.sv`` line 223), the freeze threshold of level bank 0.
- The occupancy write enable held at 1 (``sbr_regfile_128x64.sv`` line 13).

The control survivors are unchanged: ``sbr_bank_port.sv`` lines 70, 81 and
101, and ``sbr_rollback_seq.sv`` line 83. Coverage is also unchanged at
99.5% of lines (1,455 of 1,463) and 98.7% of branches (472 of 478).

Not covered:

- A level whose missing bit is 20 to 23. Only a rollback with a new quantity
  changes a level by more than 2^20 contracts.
- Each level bank is tried with one half of its word and one instrument.
- The freeze threshold survivor was not studied in this pass.
