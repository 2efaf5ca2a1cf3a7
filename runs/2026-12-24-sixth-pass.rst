Sixth pass: the frozen RTL routed
=================================

Run route-g carried run groute-g (the frozen RTL of commit 7c02c2c with
cloned clock gates, record 2026-12-24-gate-clones) through detailed route
and the ECO stage to the GDS, with eight threads
(``make gds ROUTE_OPEN_TIMING=1``). It is the first routed database of the
frozen RTL.

Detailed route
--------------

The router ended with no marker after five iterations in 56.5 minutes, at a
peak of 22.1 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 06:46:25, elapsed time = 00:56:31, memory = 18332.96 (MB), peak = 22142.78 (MB)
   [INFO FLW-0501] detailed route: 0 violations

ECO stage
---------

The ECO stage now extracts the routed database in a session of its own and
clears only the changed nets. On the extracted wires it read:

.. code-block:: text

   [INFO FLW-0701] before: setup -104.4 ps at 244 endpoints, hold -19.1 ps at 18 endpoints (scan enable free), 2185 slew and 0 load misses
   [INFO RSZ-0038] Inserted 411 buffers in 773 nets.
   [INFO RSZ-0032] Inserted 117 hold buffers.
   [INFO FLW-0702] 633 cells new, resized or moved (0 moved), 1377 nets to route again

The router's first iteration held 10,000 to 13,000 markers (not the 1.9
million of the fifth pass), but it stopped on a pin that the ECO had not
touched:

.. code-block:: text

   [ERROR DRT-1231] Pin g_lane\[0\].u_lane.wait_row_q\[5\]$_DFF_P_/SE does not have access point
   [ERROR FLW-0704] DRT-1231 named no net that could be cleared: DRT-1231

The stage clears the nets of the pins that the error names and routes
again, but the message that reaches the script holds only the code, so no
net was found. The pin is a scan enable beside the cells that the repair
placed. The final stage was therefore run on the routed database (a copy of
it stood in for the ECO's), with ``make -o eco gds``, so that the whole
sign-off could run on the frozen design.

Final figures
-------------

.. code-block:: text

   [INFO FLW-0502] final: 0 route violations, setup -104.4 ps, hold -19.1 ps
   tns max -7991.46
   Design area 35749 um^2 52% utilization.

=========================== ============= ============== ================
Point                       route-e       groute-g       route-g (final)
=========================== ============= ============== ================
RTL                         3804da5       7c02c2c        7c02c2c
setup                       -334.1 ps     -20.8 ps       -104.4 ps
TNS                         not counted   -0.04 ns       -7.99 ns
hold                        -1.7 ps       +2.3 ps        -19.1 ps
slew misses (extracted)     175           not read       2,185
router markers              0                            0
=========================== ============= ============== ================

Setup lost 84 ps between global route and extraction, where the fifth pass
lost 60. The worst paths start at the order banks' return registers behind
their return gates, which drive 32 registers each with no tree below them:
the gate's output took 133 ps on its routed wire, so the return registers
launch late, and the path through the ORET compare to the level update's
issue registers (``issue_hot_b_q``) takes 1.06 ns. The slew misses are on
data nets with routed slews up to 1.03 ns, such as the inputs of placement
buffers, because slews were repaired on placement parasitics at global route
after GRT-0183 stopped their repair on routed ones. Hold misses at 18
endpoints, the worst into the return registers of order bank 5.

Not checked
-----------

- The ECO stage's repair (411 slew buffers, 117 hold buffers) is not in the
  GDS, because its detailed route stopped on DRT-1231.
- Clock gates that drive their registers directly were not checked against
  the routed clock-pin slew at this stage; the sign-off's clocks check reads
  them.

Sign-off
--------

The whole ``signoff run signoff/sbr.toml -j 12`` on the GDS took 68
minutes:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed, 3687 s
           fail slew/func/TT: 233.81 ps (at most 60), u_config.window_base[262]$_DFF_P_/CLK; 5184 of 15330 pins over
   OPEN  electrical   7 of 13 items passed, 2575 s
   OPEN  slack        29 of 36 items passed, 2578 s
   PASS  routing      6 of 6 items passed, 4067 s
   PASS  drc          3 of 3 items passed, 996 s
           note: the deck ran on 149 of the die's 742 windows; --seed draws others
   FAIL  record       15 of 19 items passed, 0 s
   SIGNOFF FAIL sbr (not signed off): 25 passed; failed: clocks, record; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Clock-pin slew is the cost of gates that drive their registers with no tree
below them: a gate of 32 registers over its routed wires gives edges of up
to 234 ps. The fifth pass passed this check. A leaf buffer level below each
gate would restore the edges and give back part of the clock gain. The own
clock report reads 221.9 ps of skew and 445.6 ps of insertion at SS, the
skew from the registers moved up the tree on purpose. DRC was not run with
further seeds.
