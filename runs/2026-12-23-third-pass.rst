Third pass from synthesis to GDS
================================

The pass carries the closure RTL (commit 3804da5, the RTL of
place-closure-g) from synthesis to the GDS with setup open
(``make gds ROUTE_OPEN_TIMING=1``, eight threads), and then runs the whole
sign-off and the project's own checks on it. The flow differs from the
second pass in five places, each from a finding of that pass or of the
clock tree record:

- The macro grid's M5 to M8 stacks take a cut pitch of 80 nm, so their V6
  cuts stand 48 nm apart.
- Clock gates are sized from ICGx1 to ICGx4 as the tree is built
  (record 2026-12-23-clock-tree).
- Gate balancing after the tree stops after its first pass.
- The scan enable is left free while repair_design runs at global route.
- ``make signoff`` runs every own check past a failure.

A repair_design after the tree, added for the scan enable, stopped the
first try of the tree stage with signal 11 inside the resizer, on the tree
that the stage edits in place. It was taken out again, since stitching and
global route both repair that net.

Floorplan and placement
-----------------------

.. code-block:: text

   Floorplan: core 525.906 x 129.600 um
   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 530.226 133.920 ) um
   [WARNING FLW-0017] worst slack -223.2 ps is beyond a tenth of the period: timing repair skipped
   tns max -38336.7
   Total cells:                   89598

The placement lands 2.7 ps from place-closure-g, which placed the same RTL
on the older flow. The core is 68,157 um2 and the die 71,002 um2.

Clock tree
----------

.. code-block:: text

   [INFO FLW-0305] tree as built: 184 gates, gated flops from -77.0 to 10.6 ps against the free flops
   [INFO FLW-0304] pass 1: 184 gates, gated flops from -96.6 to 52.5 ps, macros from -14.3 to 58.2 ps against the free flops (aimed at -25), 29 buffers removed
   [INFO RSZ-0046] Found 13887 endpoints with hold violations.
   worst slack min -114.57

Even the single balancing pass widens the gated spread, so the balancing by
net choice does not converge on this tree. Hold repair after the tree took
the cell count from 93,630 to 112,783.

Before the pass started its route, the tree database of this pass was
routed twice more on four threads, with the gates at ICGx4, once with the
trunk rule and once without it. The trunk rule stays:

========================== ============ ================ ==============
Tree at global route, SS   Spread (ps)  Latest (ps)      Setup (ps)
========================== ============ ================ ==============
second pass (ICGx1)        449.3        974.1            -954.7
ICGx4, trunk rule          255.7        771.1            -866.2
ICGx4, no trunk rule       297.8        849.2            -903.5
========================== ============ ================ ==============

Setup in this table is read before any repair at global route.

Global route
------------

.. code-block:: text

   [INFO FLW-0401] global route overflow 0
   [INFO RSZ-0038] Inserted 542 buffers in 319 nets.
   [INFO RSZ-0046] Found 3223 endpoints with hold violations.
    384.62 setup skew
   Design area 36576 um^2 54% utilization.
   [INFO FLW-0402] global route: overflow 0, setup -590.5 ps, hold -109.5 ps

Setup at global route gained 63.6 ps on the second pass and hold 228.4 ps.
The worst setup paths start at the level update's issue registers and end at
the enables of clock gates (order bank 6's row gate, the issue slot gate and
the front gate), whose clock comes 335 ps before the launching register's.
Every such path also needs over 1.1 ns of logic and wire, so the RTL stays
the first cause.

Detailed route and final
------------------------

Detailed routing ended with no marker after nine iterations (50 minutes,
22.0 GB at its peak):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 45226.
   [INFO DRT-0199]   Number of violations = 8171.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0502] final: 0 route violations, setup -631.4 ps, hold -128.5 ps

The worst hold paths in the final report run from lane 0's posted-write
registers to the scan input of order bank 5's return registers. Their
capture clock comes through the bank's return gate, whose output stage takes
111.6 ps, 166 ps after the launch clock.

Whole sign-off
--------------

``signoff run signoff/sbr.toml -j 10 --record`` on the routed GDS took 78
minutes, beside other runs:

.. code-block:: text

   SIGNOFF OPEN sbr (not signed off): 24 passed; open: drc, slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

- Function, logic, layout, power (162.5 mW on the workload), IR drop, LVS
  and routing pass. Routing now passes, since the first pass's row is gone.
- DRC keeps 8,641 V6.S.1-2-3 markers, one pair every 0.54 um along the M9
  straps (for example at 235.71, 30.78 and 235.71, 31.32). They lie in the
  1x2 via arrays of the core grid's M2 to M9 stacks, whose V6 cuts stand
  34 nm apart, and not in the macro grid as the second pass's record read
  them. The flow now gives those stacks a cut pitch of 100 nm (V6 cuts 68 nm
  apart, V8 cuts 60 nm against their 57), checked on the via definitions of a
  rebuilt grid, not yet by the deck on a GDS.
- Electrical: slew on 526 pins at SS (worst 0.581 ns against 0.32 ns), down
  from 1,277 and 1.015 ns. No scan-enable pin is among them. Two pins carry
  up to 25.6 fF against 23.0 fF. Their cause is not traced.
- Clocks: clock-pin slew of 158.7 ps at TT (37 pins over 60 ps, order bank
  1's port), from 361.9 ps, and port-register skew of 100.4 ps at SS (141 of
  668 over 55.6 ps), from 143.4 ps.
- Slack: setup -631.4 ps at SS (3,968 endpoints), -199.4 ps at TT; hold
  -118.3 ps at SS, -127.8 ps at TT and -128.5 ps at FF, at order bank 5's
  return registers in both modes.

Every miss has its row in signoff/pending, rewritten with these figures.

Own checks
----------

``make -k signoff-own`` on the final database: the scan shift simulation
passes on all 16 chains, the four-state check passes, SLVT is 4.7% of
124,563 cells, the latency check passes (9 cycles against 11), and the
floorplan check passes. The clock report fails with 271.5 ps of skew and
635.3 ps of insertion at SS (466.7 and 860.8 ps in the second pass). Each
check failed on its bad input.

Figures
-------

============================================ =============== ===============
Figure                                       Second pass     Third pass
============================================ =============== ===============
setup after placement                        -330.9 ps       -223.2 ps
cells after routing (fill aside)             127,236         124,563
setup skew at global route                   484 ps          384.6 ps
setup at global route                        -654.1 ps       -590.5 ps
hold at global route                         -337.9 ps       -109.5 ps
router markers                               0               0
setup at SS, final report                    -756.2 ps       -631.4 ps
hold at SS, final report                     -360.9 ps       -128.5 ps
setup at SS, sign-off                        -756.2 ps       -631.4 ps
hold, worst corner, sign-off                 -360.9 ps       -128.5 ps (FF)
clock skew, own report, SS                   466.7 ps        271.5 ps
DRC markers                                  8,899           8,641
power on the workload                        163.5 mW        162.5 mW
die, core                                    71,345, 68,511  71,002, 68,157
============================================ =============== ===============
