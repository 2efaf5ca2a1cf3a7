Second pass from placement to GDS
=================================

The pass carries main's RTL of commit b3de13f (the RTL of place-level-e)
from synthesis to the GDS with setup open (``make gds ROUTE_OPEN_TIMING=1``,
eight threads), and then runs the whole sign-off on it. Synthesis and
placement repeated place-level-e exactly: 89,044 cells at synthesis and a
worst setup slack of -330.9 ps after placement. The flow differs from the
first pass in three places, each from a finding of that pass:

- The tree is routed on M5 to M7 and estimated with their resistance and
  capacitance. Held to M5 and M6, a gated trunk of journal bank 3 had been
  detoured over 100 um by the global router (300 ps).
- The trunk rule has double spacing only. With double width as well, about
  370 rect-only markers on M5 had stayed through every detailed-route
  iteration.
- Detailed routing is held to 20 iterations.

Clock tree
----------

.. code-block:: text

   [INFO FLW-0305] tree as built: 172 gates, gated flops from -71.1 to 14.3 ps against the free flops
   [INFO FLW-0304] pass 2: 172 gates, gated flops from -91.4 to 54.0 ps, macros from -55.3 to 57.7 ps against the free flops (aimed at -25), 23 buffers removed
   [INFO RSZ-0046] Found 13043 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 17199 hold buffers.

The project's clock report on the tree (placement parasitics):

======= ============ ============ ============ ======== ===========
Corner  Free flops   Gated flops  SRAM pins    Skew     Insertion
======= ============ ============ ============ ======== ===========
SS      415 to 482   356 to 495   388 to 497   141.1    496.6
FF      256 to 310   221 to 310   240 to 318   97.1     317.8
======= ============ ============ ============ ======== ===========

The second balancing pass widened the gated spread from -76.8..12.8 ps to
-91.4..54.0 ps, so the pass does not converge and should stop after the
first. The skew leaves hold to buffers: 17,199 after the tree, still 105 ps
short, and 9,292 more at global route.

Global route
------------

.. code-block:: text

   [INFO FLW-0401] global route overflow 0
   [INFO RSZ-0038] Inserted 1590 buffers in 888 nets.
   [INFO RSZ-0032] Inserted 9292 hold buffers.
   Design area 37012 um^2 54% utilization.
   [INFO FLW-0402] global route: overflow 0, setup -654.1 ps, hold -337.9 ps

There is no overflow. The congestion picture shows the band below the order
banks and between the level banks near full, and the west fifth of the core
and the strip along the south edge east of the middle nearly empty: the
placement packs the logic towards the middle, where the lane crossbar meets
the banks.

Read on global-route parasitics, the clock arrivals spread far wider than on
placement parasitics: a register of order bank 2's port is clocked at
939.8 ps against 431.1 ps at its entry gate (484 ps of setup skew). The
guides of several tree nets span over 150 um and include M3 and M4 boxes.
Whether those boxes are more than pin access, and so whether the clock layer
range held, was not traced.

A second hold repair on global-route parasitics, added for this pass, reran
the global router for every buffer and had not ended after an hour. That run
was stopped and the stage was run again with the second round replaced by a
read of hold.

Detailed route and GDS
----------------------

Detailed routing ended with no marker after eight iterations (about 55
minutes on eight threads). The first try of the stage then stopped in
``filler_placement`` (DPL-0050, no filler for the RVT rows) and lost the
routed database, so detailed routing became a stage of its own that writes
``8_route.odb``, and fill takes the fillers of all three threshold flavours.
The second try, on ten threads, repeated the route exactly:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 54903.
   [INFO DRT-0199]   Number of violations = 12024.
   ...
   [INFO DRT-0199]   Number of violations = 16.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0502] final: 0 route violations, setup -756.2 ps, hold -360.9 ps

Whole sign-off
--------------

``signoff run signoff/sbr.toml -j 10 --record`` on the routed GDS (commit
4b6c0a1 of the flow, RTL b3de13f) took 52 minutes:

.. code-block:: text

   SIGNOFF FAIL sbr (not signed off): 23 passed; failed: routing, drc, clocks, electrical; open: slack;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

- Function and logic pass: bench, coverage, mutants, gate simulation of the
  synthesized and the final netlist, size, equivalence, RTL match, structure
  and crossings. Gate simulation had first failed on a race of the bench
  (rst_n changed at the edge that the monitor sampled), found on the
  stitched database before this run and fixed in the bench.
- Layout passes placement, macros, grid, power (163.5 mW on the workload)
  and IR drop, with the supply fed over the M9 pins. LVS passes.
- Routing fails only because the pending row for the first pass's markers no
  longer matches anything. The row is removed.
- DRC fails with 8,899 V6.S.1-2-3 markers in the via arrays of the macro
  grid, whose M5 to M8 stacks have no cut pitch on their M6 to M7 cuts.
- Electrical fails on slew at 1,277 pins at SS, the worst on scan-enable pins
  of the ingress (1.015 ns against 0.32 ns).
- Clocks fail on clock-pin slew at TT (361.9 ps, 99 pins over 60 ps) and on
  port-register skew (143.4 ps at SS, 81 of 668 registers).
- Slack is open: setup -756.2 ps at SS, -316.0 ps at TT, -77.9 ps at FF;
  hold -360.9 ps at SS, -274.7 ps at TT, -235.1 ps at FF.

The project's own checks on the final netlist: the scan shift simulation
passes on all 16 chains, the four-state check passes (ev_ready, upd_valid and
scan_out known in 416 cycles), SLVT is 4.8% of 127,236 cells, and the clock
report fails (skew 466.7 ps, insertion 860.8 ps at SS). The latency check and
the bad-input runs did not run in this pass, because ``make signoff-own``
stopped at the clock report.

Figures
-------

============================================ ===============
Figure                                       Second pass
============================================ ===============
cells after routing (fill aside)             127,236
hold buffers (tree, global route)            17,199 + 9,292
global route overflow                        0
router markers                               0
setup at SS, extracted                       -756.2 ps
hold at SS, extracted                        -360.9 ps
die, core                                    71,345 um2, 68,511 um2
power on the workload                        163.5 mW
============================================ ===============

Next run
--------

- Stop the balancing after its first pass, and find why tree nets route far
  longer at global route than their placement estimate.
- Give the M6 to M7 cuts of the macro grid a cut pitch, and repair the
  scan-enable tree after the tree.
- Place the RTL of the closure runs, which is not on main (below).
