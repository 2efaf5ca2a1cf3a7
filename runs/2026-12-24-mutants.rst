Three mutant survivors without a test
=====================================

The mutant run on the frozen RTL with the testbench of main 1521090 caught 28
of 30 and 17 of 20 in control. Three survivors had neither a test nor a proof.
We looked for a sequence at the ports that makes each of them break a rule of
*Bushtit-SBR interface*, and found none. In every run that reaches one of
them, it changes only the timing of sweep reads or TIMEOUT beats, within what
the interface allows. The testbench is unchanged by this pass, so the score is
the same before and after, and all three stay open for the reasons below.
Unit properties written afterwards kill all three in ``make proofs`` (section
*Unit properties that kill the survivors*), and the score of ``make mutants``
is unchanged by them.

.. code-block:: text

   $ make mutants SIGNOFF_JOBS=2
   PASS  mutants      2 of 2 items passed, 633 s
   survivor 1 (all): rtl/sbr_ingress.sv:189: '!gap' stuck at 1, in the logic of u_ingress.ready_q
   survivor 94 (control): rtl/sbr_bank_port.sv:70: g_journal_bank[0].u_bank.u_port.buffer_valid_q[1] stuck at 0 in '!buffer_valid_q[1]', ...
   survivor 97 (control): rtl/sbr_bank_port.sv:81: '!event_read_q && sweep_ready' stuck at 0, in the logic of g_journal_bank[1].u_bank.u_port.sweep_read_q

How the survivors were studied
------------------------------

Each survivor was written as a change to a copy of the RTL in the build
folder, and the bench was built on it with the Verilator command of
``scripts/bench_case.sh``. The two bank port survivors act in one journal bank
only, so their copies give ``sbr_bank_port`` and ``sbr_journal_bank`` a
parameter that only the instance of that bank sets. Modules bound into the
bench counted the cycles in which each mutant's condition holds and wrote the
ingress and bank port signals of chosen cycles. The bench may not reach inside
the design, so the copies, the probes and a scratch bench with two sets of
stress runs stay in the build folder and out of the repository. The first set
has sixteen runs of fill beats and modifies on journal banks 0 and 1, and the
second has 600 runs aimed at survivor 94.

Survivor 1, the TIMEOUT gap in a freeze cycle
---------------------------------------------

``ready_after`` is expanded four times, once for each value of the accept and
the freeze, and the mutant sits in one copy. We built all four.

============================ =====================================================
Copy (accepted, frozen)      Twelve runs with ``!gap`` stuck at 1 in that copy
============================ =====================================================
no beat, no freeze           timeout_load and timeout_pair fail the deadline check
beat, no freeze              timeout_pair fails the deadline check
beat, freeze                 all runs pass with the RTL's cycle counts
no beat, freeze              all runs pass, timeout_load 108,257 cycles (RTL
                             108,244), timeout_pair 227,594 (RTL 227,384)
============================ =====================================================

The last copy gives the run lengths of the survivor, so survivor 1 acts in a
freeze cycle in which no beat was taken. Its first difference in
``timeout_load`` (seed 7) comes under sustained fill beats. A TIMEOUT beat
waits from cycle 6,073, and cycle 6,075 is a freeze cycle without an accepted
beat (v ``ev_valid``, r ``ev_ready``, f the ORET freeze, w ``insert_wait``,
n the skid count).

.. code-block:: text

   cycle   RTL                   mutant
   6074    v1 r1 f0 w1 n0        v1 r1 f0 w1 n0
   6075    v1 r0 f1 w1 n1        v1 r0 f1 w1 n1
   6076    v1 r0 f1 w1 n1        v1 r1 f1 w1 n1   (fill beat taken)
   6077    v1 r0 f0 w1 n1        v1 r0 f0 w1 n2

Without a waiting TIMEOUT beat the RTL takes the same fill beat in cycle
6,076, because ``ev_ready`` is formed without the freeze and the third skid
entry takes the beat. The mutant therefore behaves as if no beat waited, and
the TIMEOUT beat enters DEC after the skid has run empty behind the freeze's
hold, with the extra fill beat ahead of it. The interface leaves that point
free (*Bushtit-SBR interface*, Order is free in these cases). It gives no rate
under contention, and an ORET freeze comes from level bank contention. The
rule that the mutant breaks is in *Bushtit-SBR block specification*, TIMEOUT
beat insertion, where a dropped cycle that DEC cannot use is lost and the
ingress drops the next one. A check at the ports can only apply it when it
knows the cycle in which the sweep found the entry, and the interface does not
fix that cycle.

Survivor 97, the sweep of journal bank 1 in a freeze cycle
----------------------------------------------------------

A freeze cycle without an event read leaves the bank's read slot free, and
the RTL gives it to the sweep. The mutant moves that sweep read to the next
cycle that allows one. The condition is reached in seven of the twelve runs.

======================== ============================== =========================
Run                      Cycles with the condition      Run length, RTL / mutant
======================== ============================== =========================
directed_a               367                            4,402 / 4,402
directed_b               113                            41,042 / 41,042
directed_c               110                            57,408 / 57,408
timeout_pair             187                            227,384 / 227,579
timeout_load (seed 7)    3                              108,244 / 108,228
holds (seed 2)           2                              13,314 / 13,134
random (seed 1)          2                              11,081 / 11,133
other five runs          0                              unchanged
======================== ============================== =========================

Every run passes on the mutant. So do ``random``, ``holds`` and
``timeout_load`` with seeds 11 to 16, and the first set of stress runs. The
sweep takes a later cycle, and TIMEOUT beats leave at other times and at other
points among the events. At worst a bank that is idle only in freeze cycles
waits for its guaranteed sweep, 40 cycles for bank 1, and the event held for
it loses one cycle, which the interface allows. Such a bank still gets a sweep
read well within the 64 cycles that the timeout bound of *Bushtit-SBR
interface*, Pending fills and timeouts, rests on, so we expect no deadline to
be missed. This is an argument from the design and is not proved. Killing the
mutant needs a reference of the sweep schedule, which the interface leaves to
the block.

Survivor 94, a forced sweep with a full buffer
----------------------------------------------

The mutant lets a forced sweep of journal bank 0 go ahead of a full
posted-write buffer. No run of the bench reaches it, but a stress run does. In
the twelve runs journal bank 0 was forced in 1,062 cycles (66 in
``directed_c``, 996 in ``timeout_load``), never with a full buffer. Its buffer
was full in three cycles of the twelve runs, all in ``timeout_load`` and each
six to eight cycles after a sweep read, while the bank is starved only 36
cycles after one.

We expected a full buffer at the start of starvation to need a frozen read of
the bank just before it. The second stress set therefore keeps journal bank 0
busy with fill beats into order banks 0 and 1, one every second cycle, while
30% to 100% of 1,536 pending entries in journal banks 1 to 3 expire at once
(``TIMEOUT`` written to 1). Their TIMEOUT beats enter in the pacing cycles
and restore levels in the level bank of the fills, so the block freezes in
1,058 to 2,873 cycles of a run. We ran it with 600 seeds on the RTL and on the
mutant.

===================================================== ========= =========
600 stress runs                                       RTL       mutant
===================================================== ========= =========
runs with a forced sweep and a full buffer            90        90
runs that reach the mutant's condition                7         7
runs that pass                                        599       599
===================================================== ========= =========

The one failing seed fails on both copies alike, with two fill events at 12
cycles, so the mutant has no part in it. The scratch test checks latency
without the guaranteed-sweep rule of the bench. In all seven runs the
condition comes in a freeze cycle at the first cycle of starvation, with no
read in progress and an event of the bank waiting at DEC. The buffer drains
one entry in that cycle, so the mutant's sweep read finds one entry, and no
write arrives in it. The runs end 2 to 13 cycles apart, and two of them give
two TIMEOUT beats fewer, which the interface allows.

The mutant would lose a write only when a write to a new row arrives while
its sweep read holds the macro with both entries taken. In the cases above
that needs writes to journal bank 0 in adjacent cycles, or events issued to
it in adjacent cycles, and the issue stage holds adjacent events on one
journal bank (*Bushtit-SBR interface*, Throughput, contention and latency). No
run, stress runs included, sent writes to one journal bank in adjacent
cycles. This is an argument and not a proof. The proof over the bank port
alone gives a counterexample in five steps (``bank_port-forced-sweep-full``),
with writes in three adjacent cycles, and a proof over the issue stage, the
journal bank and the rollback sequencer together has not been written.

The stress also showed a thin margin in the RTL itself. A forced sweep is
started on the registered buffer state, so it can start with one entry while a
write arrives, and the buffer is then full during the sweep read (cycle 8,576
of a stress run with seed 361). A second write in the next cycle would
overflow it, and none can come while writes to one bank stay two cycles apart.

Results
-------

============================================ ============ ============
Testbench                                    All          Control
============================================ ============ ============
before this pass (main 1521090, 633 s)       28 of 30     17 of 20
after the merge of main d890f2b (700 s)      28 of 30     17 of 20
============================================ ============ ============

``make test SIGNOFF_JOBS=2`` passes, with design 14 of 14 items in 6 s and
bench 15 of 15 items in 52 s. CI time is unchanged, since no run was added or
lengthened.

Open
----

- Survivor 1 and survivor 97 are not equivalent, but each stays within the
  freedom that the interface gives the block. Only a cycle-exact reference of
  the sweep and of the ingress gap could catch them at the ports.
- Survivor 94 is reached in stress runs outside the bench with a timing
  effect only. That it can never lose a write is argued, not proved.
- The bench already has twelve runs, the most that ``signoff`` takes, so a
  future directed case must go into one of them.

Unit properties that kill the survivors
---------------------------------------

No check at the ports can see the three survivors, so we wrote the rules that
they break as assertions on the unit that holds each of them. Two harnesses
in ``formal/`` instantiate ``sbr_ingress`` and ``sbr_bank_port`` alone, read
the unit's own state (skid count, credit count, buffer valids, read register)
by hierarchical reference, and are proved with SymbiYosys in prove mode with
``abc pdr``, so every result below is unbounded. The RTL's own assertions are
removed from the model, as in the equivalence proofs. Reset is assumed in the
first cycle and ``scan_en`` is held low. The clock gates keep their latch
model, with ``multiclock on``.

=========================== =================================================== ==========
Assertion                   Rule                                                Survivor
=========================== =================================================== ==========
``timeout_gap``             *Bushtit-SBR block specification*, TIMEOUT beat      1
                            insertion. While a TIMEOUT beat waits after an
                            edge, ``ev_ready`` is 0 in the next cycle unless
                            the skid empties at that edge, two credits remain
                            and ``insert_next`` is set. ``insert_chain`` drops
                            it in any case, and a dropped cycle that DEC cannot
                            use is followed by the next drop.
``sweep_issue_allowed``     *Bushtit-SBR block specification*, Bank ports and    94
                            contention. A sweep read is registered only when
                            requested, outside the init sweep, and either
                            forced with a buffer that is not full, or with an
                            empty buffer and no arriving write.
``sweep_slot_free``         same section. A sweep read never shares its cycle    none
                            with an event read.
``sweep_takes_free_slot``   same section, sentence added in this pass. A         97
                            waiting sweep read is registered in the first cycle
                            that meets its conditions, and an ORET freeze cycle
                            whose repeated read holds no event read is one.
=========================== =================================================== ==========

The ingress harness assumes what the issue stage and the egress guarantee by
the specification: the head is popped, offered or held only when the skid
holds a beat, a held head is not popped, a TIMEOUT beat enters DEC only with an
empty skid and two credits, and no credit is returned that was not taken. The
bank port harness assumes only that a forced sweep is also requested, since a
bank is starved only while its sweep waits. All other inputs are free, and
the width is 64, as in the journal banks.

Two readings had to be fixed. The skid's emptying in ``timeout_gap`` is taken
from the early pop without the ORET freeze, because the specification forms
the ingress signals from the early DEC decisions without the freeze. Judged
after the freeze, the rule fails on the RTL in a scratch run (step 9, a
frozen head that was popped early keeps ``ev_ready`` at 1). The buffer
conditions of the sweep rules are those of the cycle in which the bank port
registers the sweep read, from the buffer's registered state and the write
that arrives in that cycle. Read in the cycle of the macro read itself, the
forced-sweep rule would fail on the RTL, since a write that arrives in the
registering cycle fills the buffer during the read (the thin margin found
above, cycle 8,576 of seed 361). That reading was not written as a property.

The specification said when a sweep read may be issued, but not that it must
take such a cycle, so survivor 97 broke no stated rule. We added the last
sentence of the sweep paragraph in *Bank ports and contention*. It describes
the RTL, where the frozen value of ``sweep_read_q`` is ``!event_read_q &&
sweep_ready``, and the bank port's comment says that both read valids are
formed for the freeze and take it at their final select. The sequencer's
comment counts the sweep as one read slot of the bank, and *Timeouts* already
has the sweep use the idle cycles of its bank. No RTL comment names the
freeze cycle's slot directly. Survivor 94 breaks the existing sentence on the
forced sweep, and survivor 1 the existing rules of TIMEOUT beat insertion.

Each mutant is applied to a copy of the RTL by ``scripts/property_proof.sh``,
which lists the labels of the failed assertions. ``make proofs`` reads the
cases from ``tests/cases/formal/properties.txt`` and requires each to be proved
or to fail at exactly its listed assertion. An undecided run, a time-out
(``PROOF_SECONDS``), a missing tool or template, a patch that does not apply
and a failure without a labelled assertion all fail the target. The bank port
cases reuse the survivors' patches of the equivalence proofs. The study above
places survivor 1 in the expansion of ``ready_after`` without a beat and with
the freeze (``ingress-gap-in-freeze``). The mutant check names the line and
not the expansion, so the other three are cases as well. No survivor breaks
``sweep_slot_free``, so its bad input is a copy whose freeze branch gives the
sweep the slot of a held event read (``bank_port-sweep-over-frozen-read``).

.. code-block:: text

   $ make proofs
   property ingress: proved, 0 s
   property ingress-gap-in-freeze: counterexample, timeout_gap (step 3)
   property ingress-gap-idle: counterexample, timeout_gap (step 3)
   property ingress-gap-beat: counterexample, timeout_gap (step 5)
   property ingress-gap-beat-in-freeze: counterexample, timeout_gap (step 7)
   property bank_port: proved, 0 s
   property bank_port-forced-sweep-full: counterexample, sweep_issue_allowed (step 7)
   property bank_port-sweep-in-freeze: counterexample, sweep_takes_free_slot (step 3)
   property bank_port-sweep-over-frozen-read: counterexample, sweep_slot_free (step 7)

==================================== ================================= ========================= ======
Case                                 Change                            Result                    Time
==================================== ================================= ========================= ======
``ingress``                          none                              proved, PDR frame 6       0 s
``ingress-gap-in-freeze``            survivor 1, no beat, freeze       ``timeout_gap``           0 s
``ingress-gap-idle``                 ``!gap`` at 1, no beat, no freeze ``timeout_gap``           0 s
``ingress-gap-beat``                 ``!gap`` at 1, beat, no freeze    ``timeout_gap``           0 s
``ingress-gap-beat-in-freeze``       ``!gap`` at 1, beat, freeze       ``timeout_gap``           0 s
``bank_port``                        none                              proved, PDR frame 4       0 s
``bank_port-forced-sweep-full``      survivor 94                       ``sweep_issue_allowed``   0 s
``bank_port-sweep-in-freeze``        survivor 97                       ``sweep_takes_free_slot`` 0 s
``bank_port-sweep-over-frozen-read`` sweep over a held event read      ``sweep_slot_free``       0 s
==================================== ================================= ========================= ======

A mutant's result is the assertion that its counterexample fails. The
whole ``make proofs`` took 92 s, of which the five equivalence cases took
about 85 s and ended as before. The counterexamples are short.

- Survivor 1. In the first cycle after reset the freeze is high, no beat is
  taken, the skid is empty and a TIMEOUT beat waits with ``insert_next`` at 0.
  The RTL keeps ``ev_ready`` at 0 in the next cycle and the mutant raises it.
- Survivor 94. An event read and a write arrive together, and a write to
  another row follows while the read holds the macro, so the buffer is full.
  The mutant then registers a forced sweep read.
- Survivor 97. A forced sweep waits with an empty buffer in a freeze cycle
  whose read register holds no read. The RTL registers the sweep read and the
  mutant does not.

Weaknesses
~~~~~~~~~~

- ``make mutants`` runs the bench only, so it still lists all three as
  survivors, 28 of 30 and 17 of 20 as before. The kill is at the unit level in
  ``make proofs``.
- The counterexamples use the unit's free inputs. They are not traces of the
  block. The block reaches each condition (survivor 1 in cycle 6,075 of
  ``timeout_load``, survivor 97 in seven of the twelve runs, survivor 94 in
  seven of the 600 stress runs), but the whole block was not proved.
- Survivor 94's counterexample sends writes in adjacent cycles, which no run
  of the block did. A scratch run that also assumed writes at least two
  cycles apart still failed ``sweep_issue_allowed`` at step 9. That
  assumption is not in the harness, and that a full buffer can never lose a
  write in the block is still argued only.
- The assertions read the unit's internal state and follow the RTL's
  decisions closely. They catch a change of these conditions, but not a rule
  that the specification and the RTL get wrong together.
- Every proof holds from reset for any input sequence within the listed
  assumptions, and nothing checks that the assumptions hold in the block.
  No cover run was made on the RTL. In each of the three survivors'
  counterexamples the mutant first differs from the RTL in the last step, so
  the RTL reaches the same premise.
