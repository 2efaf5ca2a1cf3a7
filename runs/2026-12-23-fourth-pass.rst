Fourth pass from synthesis to GDS
=================================

The pass rebuilds the third pass (RTL of commit 3804da5) on the flow of
commit 2144251, whose only change against the third pass is the cut pitch of
100 nm in the core grid's M2 to M9 stacks. It was run with
``make gds BACKEND_THREADS=8`` and then with ``ROUTE_OPEN_TIMING=1``, and
signed off whole with ``signoff run signoff/sbr.toml -j 4 --record``
(75 minutes, beside other runs). It answers one question left by the third
pass: whether the V6.S.1-2-3 markers in the grid stacks are gone.

Placement and tree
------------------

Synthesis, placement and the tree repeat the third pass to the last figure,
since none of their inputs changed:

.. code-block:: text

   [WARNING FLW-0017] worst slack -223.2 ps is beyond a tenth of the period: timing repair skipped
   Total cells:                   89598
   [INFO FLW-0305] tree as built: 184 gates, gated flops from -77.0 to 10.6 ps against the free flops
   [INFO FLW-0304] pass 1: 184 gates, gated flops from -96.6 to 52.5 ps, macros from -14.3 to 58.2 ps against the free flops (aimed at -25), 29 buffers removed

Global and detailed route
-------------------------

.. code-block:: text

   [INFO FLW-0401] global route overflow 0
   [INFO FLW-0402] global route: overflow 0, setup -576.8 ps, hold -114.8 ps
   [ERROR FLW-0404] setup slack -576.8 ps at global route is worse than -56 ps
   [INFO DRT-0267] cpu time = 06:06:13, elapsed time = 00:50:29, memory = 19691.54 (MB), peak = 22220.09 (MB)
   [INFO FLW-0501] detailed route: 0 violations
   [INFO FLW-0502] final: 0 route violations, setup -554.7 ps, hold -124.7 ps

The first call was made without ``ROUTE_OPEN_TIMING=1``, so the global
route stopped at its own setup judgement after it had written its database
and guides. Its stamp was then written from the stage's unchanged inputs, by
the same digest that the stage runner uses, and the run went on from the
detailed route. The new grid vias changed the routing resources a little:
setup at global route is 13.7 ps better than in the third pass and hold
5.3 ps worse. The router ended with no marker after eight iterations.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL sbr (not signed off): 24 passed; failed: drc; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  drc          3 of 4 items passed, 3139 s
           fail pending/*: nothing fails under the pending row sbr:drc: remove the row
           note: the deck ran on 152 of the die's 756 windows; --seed draws others

The deck found no marker in the windows that it ran, so the grid fix holds
there. The check failed only because the pending row for the old markers
still stood, and that row is now gone. The deck judges a sample of windows,
so markers in the other 604 windows are not excluded.

================================ ================= =================
Figure                           Third pass        Fourth pass
================================ ================= =================
setup at SS                      -631.4 ps         -554.7 ps (3,800 endpoints)
setup at TT                      -199.4 ps         -150.9 ps (93 endpoints)
hold at SS                       -118.3 ps         -124.7 ps (806 endpoints)
hold at TT                       -127.8 ps         -119.2 ps (1,119 endpoints)
hold at FF                       -128.5 ps         -115.5 ps (1,497 endpoints)
clock-pin slew at TT             158.7 ps          195.7 ps (33 pins over 60 ps)
port-register skew at SS         100.4 ps          90.2 ps (4 of 668 over 55.6 ps)
slew misses at SS                526               547 (worst 0.445 ns)
load misses at TT                2                 1 (23.11 fF against 23.04)
DRC markers                      8,641             0 in 152 windows
power on the workload            162.5 mW          162.6 mW
================================ ================= =================

Hold and the clock-pin slew both still come from the tree. The worst hold
paths end at scan inputs of order bank 5's registers behind its gates, and
the slowest clock pins are order bank 1's return registers. Function, logic,
layout, mutants, power, IR drop, LVS and routing pass as before.

Slew misses
-----------

A timing of the final database on its SPEF traced the 547 slew misses at SS
to 152 nets. Every one of the worst is driven by a buffer from the
placement's repair, either with many loads (75 on a BUFx6f, 65 on a BUFx24,
57 on a BUFx10) or over a long wire on a small buffer (130 um on BUFx2 to
BUFx5). Their routed wires are longer than the estimate that sized them,
and no repair reads the extracted wires before the ECO stage.

Own checks
----------

``make -k signoff-own`` on the final database: the scan shift simulation
passes on all 16 chains, the four-state check passes, SLVT is 4.7% of
124,575 cells, latency is 9 cycles against 11, and the floorplan check
passes. The clock report fails with 249.6 ps of skew and 612.1 ps of
insertion at SS.

ECO stage tried
---------------

A scripted ECO stage (flow/eco.tcl) was run on this routed database. It
extracts the routed wires, repairs slew and load, then hold with the scan
enable free, legalizes only new and resized cells with the rest locked,
takes out the wires of every net whose pins changed and routes again.

.. code-block:: text

   [INFO FLW-0701] before: setup -554.7 ps at 3796 endpoints, hold -124.7 ps at 1621 endpoints (scan enable free), 547 slew and 0 load misses
   [INFO RSZ-0038] Inserted 125 buffers in 255 nets.
   [INFO RSZ-0032] Inserted 14 hold buffers.
   [INFO FLW-0702] 7662 cells new, resized or moved (0 moved), 12352 nets to route again

The resizer's count is wrong. A probe of the same repair on the same
database, comparing instance lists before and after, found 7,508 new hold
buffers (BUFx2) where RSZ-0032 reported 14. The tree stages show the same
gap (424 hold buffers reported while the cell count rose from 93,630 to
112,783). With 12,352 nets to route again, the detailed router had done 10%
of its first iteration after about 20 minutes, and the kernel then ended it
for memory at 25.5 GB resident, beside the sign-off run. Hold of this size
is the tree's, so the stage was set aside until a tree with less skew is
routed (record *Clock tree at global route, second record*).

Not checked
-----------

- The DRC deck's other 604 windows.
- The ECO stage has not finished on any database.
