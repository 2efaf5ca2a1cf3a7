Mutant survivors, the guaranteed-sweep rule and a parallel CI
=============================================================

The mutant run on the frozen RTL with the testbench of commit bbbfcb9
(``signoff run signoff/sbr.toml --only mutants -j 4``) caught 27 of 30 and
16 of 20 in control, as before. We answered each survivor with a test or a
proof where we could, and list the rest with the reason below.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 466 s
   survivor 1 (all): rtl/sbr_ingress.sv:189: '!gap' stuck at 1, in the logic of u_ingress.ready_q
   survivor 3 (all): rtl/sbr_level_update.sv:223: u_level_update.ahead[0] stuck at 0 in 'ahead[k] >= 4'(LIMIT - 1)'
   survivor 22 (all): rtl/sbr_regfile_128x64.sv:13: u_occupancy.u_regfile.write_enable stuck at 1 at pin wen_in
   survivor 94 (control): rtl/sbr_bank_port.sv:70: g_journal_bank[0] ... buffer_valid_q[1] stuck at 0 in '!buffer_valid_q[1]'
   survivor 97 (control): rtl/sbr_bank_port.sv:81: '!event_read_q && sweep_ready' stuck at 0, g_journal_bank[1]
   survivor 99 (control): rtl/sbr_rollback_seq.sv:83: 'sweep_accept[j] || !sweep_request[j]' inverted (journal bank 0)
   survivor 109 (control): rtl/sbr_bank_port.sv:101: '!init_active' stuck at 1, g_order_bank[3] ... write_now

The deadline check was asleep
-----------------------------

The check that every pending fill sees its ``TIMEOUT`` beat by the
interface's upper bound computes the soonest deadline and looks again only
after it. When it found nothing pending, the soonest deadline stayed at the
largest integer, so the check never looked again until the next reset. Most
runs begin their checked phases with nothing pending, so it slept through
them, and it stayed awake only while pending fills remained at each of its
looks. It now wakes after every fill and every configuration beat. All twelve
runs pass with it awake, so no late ``TIMEOUT`` beat had been hidden.

Survivors killed by tests
-------------------------

The freeze threshold of level bank 0 (survivor 3) drops the ORET freeze at
exactly three writes outstanding ahead of a writing JM event. ``directed_c``
now sends six adds to six rows of one level bank in adjacent cycles, from six
order banks, for each of the eight level banks. The bank is read in every
cycle and drains nothing, so the fourth add reaches JM with three writes
outstanding and the fifth waits at ORET for three cycles: the freeze with the
fourth add's write, four writes without it, and four with the entry drained
in the cycle before, which stays valid for one cycle after its write. The
case requires the fifth add at exactly 12 cycles, and the first four at 9.
The mutant lets the fifth add through at 9. This is the three-writes case of
*Bushtit-SBR block specification*, Bank ports and contention, and it is now
reached in the testbench.

The inverted starvation count of journal bank 0 (survivor 99) clears the
count while the bank waits and counts while it does not, so a bank that is
busy in every cycle never takes its guaranteed sweep. ``timeout_load`` now
ends with a phase of 9,000 fills every second cycle into order banks 0 and 1,
which keeps journal bank 0 read or written in every cycle for longer than a
sweep pass and the timeout. The RTL gives 32 ``TIMEOUT`` beats in the phase.
With the mutant the sweep of journal bank 0 stops, and the woken deadline
check fails the run. The run now takes 108,244 cycles with generator seed 7
(87,837 with seed 1 before), so its watchdog was raised to 140,000.

Proofs
------

``make proofs`` runs ``scripts/mutant_proof.sh`` on each change in
``tests/cases/formal``. It renames the modules of a patched copy and proves
the copy against the RTL with SymbiYosys (``abc pdr``), in a wrapper that
asserts equal outputs from a cleared start. A proof that ends undecided, times
out or cannot be built fails the target.

The bank port proof (``formal/equiv_bank_port.sv``) takes every input of
``sbr_bank_port`` free, with ``scan_en`` held low as in function mode and the
macro's address, write enable and write data compared only while its enable
is high, since the macro ignores them otherwise. It covers every instance of
the module. The occupancy proof (``formal/equiv_occupancy.sv``) cuts the
register file out of both copies (``expose -evert``) and follows one row of
the map, any row, since rows meet only in equality compares. It rests on four
properties of the LUPD stage that it assumes and does not prove: the event
bits are set without a write only in the first LUPD cycle of an event with a
late level, whose second cycle writes the same row with the same mask; a row
is read before the LUPD cycle that uses it; no event is in the stages during
reset and the init sweep; and the egress reads the best tick only with its
valid bit. A probe of the testbench runs in a scratch simulation, kept out of
the repository, saw the event bits set without a write in 656 cycles, all of
them first cycles of a held event.

=================================== ============================= =============== ======
Case                                Change                        Result          Time
=================================== ============================= =============== ======
``bank_port-write-now-init``        survivor 109, width 128       proved          69 s
``occupancy-write-enable-high``     survivor 22, under the four   proved          42 s
                                    LUPD properties
``bank_port-forced-sweep-full``     survivor 94, width 64         counterexample  1 s
``bank_port-sweep-in-freeze``       survivor 97, width 64         counterexample  1 s
``occupancy-write-enable-low``      write enable held at 0        counterexample  1 s
=================================== ============================= =============== ======

The two counterexamples of the bank port and the one of the occupancy map
show that each wrapper fails on a change that is not equivalent. The first
bank port proof was run without holding ``scan_en`` low and failed: a
clock gate's test enable clocked the buffer's data registers. The first
occupancy proof kept every row of the map and had not finished after eight
minutes, so it was replaced by the one-row form.

Survivor 109 can only act while ``init_active`` is high, and the buffer's
valid bits are cleared then, so it changes nothing that is read. It is
equivalent at the bank port's outputs, and therefore at the block's ports.
Survivor 22 is equivalent at the occupancy map's outputs only under the four
properties above, which are not proved.

The guaranteed-sweep rule
-------------------------

``timeout_load`` carried a blanket exemption: in its phases with a busy
journal bank no latency was checked at all. It now applies the rule of
*Bushtit-SBR interface*, Throughput, contention and latency, as
``timeout_pair`` did, and the rule itself was narrowed. An event late past 11
cycles with no other contention is excused only when it is at most one cycle
late, at most once in 64 cycles for each journal bank, and when its journal
bank served at least half of the specification's starvation span (36 + 4j
cycles) in events in the 64 cycles before, since each event keeps the bank
busy for two cycles at most. The events behind it fall under the testbench's
usual eight-event rule. The run now uses generator seed 7, so that it no
longer repeats the first trial of ``timeout_pair``.

==================================== ================ =======================
Phase of ``timeout_load`` (seed 7)   Latency checks   Events by latency
==================================== ================ =======================
sustained fill beats                 278              9: 278
journal bank busy in every cycle     7,990            9: 7,215, 10: 775
journal bank 2 alone busy            9,736            9: 8,832, 10: 904
journal bank 0 busy for a sweep pass 8,736            9: 7,740, 10: 996
==================================== ================ =======================

One event, at 12 cycles, was excused in the run, on journal bank 2 with 31
events in the 64 cycles before it. With the guaranteed-sweep hold stretched
by one register (``tests/cases/bench/sweep-block-stretched.patch``), the
former testbench passed ``timeout_load`` on seeds 1 and 7, and the new one
fails it with 351 events at 12 cycles in the first busy phase. ``make
bench-cases`` builds the bench on each broken copy in ``tests/cases/bench``
and requires its message.

Survivors left open
-------------------

- ``!gap`` stuck at 1 (survivor 1). It is not equivalent at the ports:
  ``timeout_load`` and ``timeout_pair`` end 13 and 210 cycles later with it.
  ``ev_ready`` stays high for one more beat while a ``TIMEOUT`` beat waits in
  a freeze cycle, and the beat enters one event later. The interface leaves
  that point free, so no check drawn from it can fail, and the testbench does
  not see the ``TIMEOUT`` beat waiting.
- The forced sweep of journal bank 0 allowed with a full buffer (survivor
  94). At the bank port it gives a counterexample, so only a proof over the
  block could show it equivalent. In the twelve runs journal bank 0 was
  forced in 1,062 cycles and never with a full buffer (the scratch probe
  above), and a directed mix of fills and level-bank traffic built to reach it
  forced no sweep at all. If it is reached, the sweep is taken a cycle
  earlier, which the interface allows.
- The sweep of journal bank 1 dropped in a freeze cycle (survivor 97). It
  changes the run length of ``random``, ``holds``, ``timeout_load`` and
  ``timeout_pair`` by 16 to 195 cycles, so it is not equivalent, but every
  figure stays within the interface's bounds. Killing it needs a cycle-exact
  reference of the sweep.

Mutants and coverage
--------------------

============================================ ============ ============ ============ ============
Testbench                                    All          Control      Lines        Branches
============================================ ============ ============ ============ ============
before this pass (commit bbbfcb9)            27 of 30     16 of 20     99.5%        98.7%
this pass                                    28 of 30     17 of 20     99.5%        98.7%
============================================ ============ ============ ============ ============

The draw is the same in both rows. With survivor 109 proved, 18 of the 20
control mutants are caught or proved. The bench passes in 42 s under
``signoff``, with 16.6 s of RTL simulation against the 40 s budget
(``make test``).

============================== ============= ================
Run                            Cycles before Cycles now
============================== ============= ================
directed_c                     57,402        57,408
timeout_load                   87,837        108,244 (seed 7)
other ten runs                 unchanged     unchanged
============================== ============= ================

CI in parallel
--------------

``make ci`` now starts two makes, each with ``-k`` and ``-j 1``, under ``-j 2
--output-sync=recurse``. The function part runs test, coverage, mutants,
bench cases and proofs with 4 jobs, and the layout part runs placement, the
early sign-off and both floorplan checks with the flow's 8 threads, so the two
take 12 of the 15 cores. Each part prints its output as one block when it
ends, and a failure in either fails the target.

A clean run of the function part alone (``make ci-function``, with the
machine's other work at a load of about 13) took 12 min 27 s: bench 42 s,
coverage 57 s, mutants 401 s, bench cases and proofs about 5 min. The same
part in a fresh clone with an empty ``HOME`` (``env HOME=$(mktemp -d) make
ci-function``) passed in 12 min 38 s, at a load of 8 to 10. In a clean
sequential ``make ci`` before this change, which took 30 min 7 s, the layout
part took 24.5 min (synthesis 2.8 min, power grid 1.7 min, global placement
18.5 min, early sign-off 1.3 min). The whole parallel ``make ci``
was not run in a fresh clone, because other placement and routing runs kept
the machine's load at 8 to 15 of its 15 cores. We expect about 25 minutes,
set by the placement, which is still above the 20-minute aim. Only a shorter
flow could reach it.

Not run or not covered
----------------------

- The whole ``make ci`` in a fresh clone, as above.
- The four LUPD properties of the occupancy proof are not proved.
- The pipeline Murphi model still has no level read stage and takes the
  refusability of an add as given. The specification now says so
  (*Protocol models*), and the timing of the near-bound count rests on the
  argument in *Bound-check hold* alone.
- The ``TIMEOUT`` deadline check slept through most of every run in the
  earlier records, so their statements that a run fails on a missed deadline
  (for example in the phase of ``timeout_pair`` with unbroken traffic) held
  only while it was awake.
