Testbench, mutants and coverage on the two-lane RTL
===================================================

``signoff run signoff/sbr.toml --only lock,design,bench``, ``--only mutants``
and ``--only coverage`` on the RTL with two fill lanes.

.. code-block:: text

   PASS  bench        14 of 14 items passed, 41 s
   figures: bench_event_rate=1 bench_fill_rate=1 bench_fill_lanes=2 bench_latency_cycles=9
   PASS  mutants      2 of 2 items passed, 340 s
   PASS  coverage     3 of 3 items passed, 37 s

============================= ============= =================
Figure                        Bar           Result
============================= ============= =================
mutants caught, all modules   26 of 30      26 of 30 (86.7%)
mutants caught, control       14 of 20      16 of 20 (80%)
lines covered                 90%           99.5%
branches covered              90%           99.1%
============================= ============= =================

The first mutants run, on the bench before the directed_c run and the later
checks were added, caught 22 of 30 and failed. Its survivors were in the level
adder's carry terms, the lane pair select, the occupancy forwarding register,
the guaranteed-sweep counter and the per-instrument order count. The bench
gained the directed_c run and further checks, and the run above passed. The
directed_c run also exposed a journal posted-buffer overflow (the assertion in
the bank port fired), which the RTL fixed by holding DEC on a full buffer.

Surviving mutants that the bench does not catch are read as unreachable or
equivalent, not proved: an unused carry bit, a counter limit that never
matters, a register-file write enable whose mask is 0 when idle, and the
guaranteed-sweep wait logic, which the heaviest load in the bench never needs.
The overall figure meets its bar with no margin, so an RTL change that moves the
draw can fail it.

Not run: gate-level simulation, which needs the final netlist.
