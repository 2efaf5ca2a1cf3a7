Leaf buffers below the clock gates
==================================

The sixth pass (run route-g) fails the sign-off's clocks check on register
clock-pin slew: 233.8 ps at TT against the specification's 60 ps, on 5,184
of 15,330 pins, all of them behind clock gates. Its tree is that of run
groute-g, in which every gate (an ICGx5, cloned above 32 registers) drives
its registers directly. Run tree-leaf tries one level of leaf buffers below
each gate, rebuilt from groute-g's stitched database to global route with
four threads (``make route BACKEND_THREADS=4``). Detailed route was not run.

Cause
-----

We read groute-g's tree database at TT on placement parasitics with
``scripts/clock_pin_slew.tcl`` (``SBR_CORNER=TT SBR_CHECK_DB=...
SBR_NET_LIST=...``). It finds 4,755 register clock pins over 60 ps, the
worst at the same pin as the sign-off:

.. code-block:: text

   group    pins  over 60  worst ps   worst pin
   gated   13238     4755     264.4   u_config.window_base[262]$_DFF_P_/CLK
   free     2092        0      56.3   u_level_update.issue_valid_q$_SDFF_PN0_/CLK

The 636 gate nets, grouped by the half-perimeter of the box around the gate
and its registers:

============== ====== ============== ================ ==============
span (um)      nets   mean sinks     worst edge (ps)  nets over 60
============== ====== ============== ================ ==============
under 20       81     16.6           44.7             0
20 to 40       292    19.4           66.0             10
40 to 60       172    24.4           84.8             87
60 to 100      48     24.0           116.3            42
100 and more   43     20.0           264.4            43
============== ====== ============== ================ ==============

The edge follows the wire more than the sink count. The worst nets are the
configuration's window gates, which have 17 registers and were never cloned,
but spread them over up to 137 um (``u_config.g_instrument[16]``, 264.4 ps).
The free tree's 262 leaves have 9.1 registers over 17.1 um on average, with
an edge of 16.7 ps.

Fix
---

Three fixes were weighed:

- Listing the gated nets for the tree builder gives each gate a tree of
  several levels (a root and four leaves below each clone of 37 registers in
  the trials of record 2026-12-24-gate-clones), which clocked the gates
  190 ps before their registers.
- Smaller clones would have to be split by span too, since the window gates
  fail with 17 registers, and every clone lengthens the enable net that it
  shares with its siblings.
- One level of leaves below each gate, built by the tree script, keeps the
  gate where it is and gives every register a leaf like the free tree's.

We took the third. ``flow/cts.tcl`` splits each gate's registers at the
median, as the clones are split, into groups of at most 16 registers within
a 30 um half-perimeter, and drives each group from a BUFx8_ASAP7_75t_L at
its centre, before the placement repair legalizes them. The gate is not
moved up the tree by a fixed step. The existing delay and late-gate steps
balance each gate from its registers' arrival, because a gate that drives
a few leaves is faster than one that drives 32 registers over its wire, so
that the new level costs some gates nothing and others more than a level.

Results
-------

.. code-block:: text

   [INFO FLW-0310] 1891 leaf buffers below the clock gates, at most 16 sinks within 30.0 um each
   [INFO FLW-0307] 289 delay buffers: gated flops from -20.4 to 70.3 ps, macros from -38.9 to 17.9 ps against the free flops
   [INFO FLW-0309] 5 late gates and 20 of 24 enable launchers moved up the tree: gated flops from -30.2 to 49.4 ps, macros from -46.9 to 9.9 ps against the free flops
   worst slack max -164.19          (after the tree)
   [INFO RSZ-0032] Inserted 150 hold buffers.
   [INFO FLW-0401] global route overflow 0
   worst slack max -49.81           (global route, before its repair)
   [INFO RSZ-0032] Inserted 11037 hold buffers.
   [INFO FLW-0402] global route: overflow 0, setup -32.2 ps, hold 4.7 ps

Clock-pin slew and skew were read on both global-route databases with
placement parasitics, by ``scripts/clock_pin_slew.tcl`` at TT and SS and by
``scripts/clock_report.tcl`` at SS (``SBR_CHECK_DB=.../7_groute.odb``).
The other figures are from the stage logs.

=================================== ===================== =====================
Point                               groute-g              tree-leaf
=================================== ===================== =====================
clock-pin slew at TT, pins over 60  4,755 of 15,330       0 of 15,330
worst clock-pin slew at TT          264.4 ps (gated)      56.3 ps (free), 37.1 ps (gated)
clock-pin slew at SS, pins over 60  8,618                 1 (free)
worst clock-pin slew at SS          290.3 ps              60.6 ps (free), 53.4 ps (gated)
skew, flops and macros (SS)         209.7 ps              184.5 ps
latest arrival (SS)                 444.7 ps              440.1 ps
setup after the tree                -155.3 ps             -164.2 ps
setup after tree repair             +4.3 ps               -0.3 ps
setup at global route, unrepaired   -43.4 ps              -49.8 ps
setup at global route, repaired     -20.8 ps              -32.2 ps
TNS at global route                 -0.04 ns (3 ends)     -0.03 ns (1 end)
hold at global route                +2.3 ps               +4.7 ps
hold buffers (tree, global route)   65, 11,166            150, 11,037
delay buffers in the tree           63                    289
cells at global route (no taps)     118,119               121,162
design area                         35,749 um2            36,170 um2
global route overflow               0                     0
=================================== ===================== =====================

The leaves end the slew misses. Their 1,891 nets have 7.0 registers over
15.9 um on average, the worst with an edge of 26.7 ps at TT. The worst
gated pin left (37.1 ps, ``g_lane[0].u_lane.write_row_q[3]``) belongs to an
enable launcher that was moved up from its leaf onto the gate's own net.
The worst pin overall is a free register, unchanged from groute-g. The
global route's own ``report_clock_skew`` reads 235.9 ps (213.7 ps in
groute-g), between a return register of journal bank 0 and a return gate
clone whose enable it launches, since a gate's clock pin stands ahead of
its registers by design.

Setup is worse. The single failing endpoint at global route is the write
data of level bank 0's SRAM:

.. code-block:: text

   Startpoint: g_level_bank[0].u_bank.overwritten_q$_SDFF_PP0_
   Endpoint: g_level_bank[0].u_bank.u_sram.u_macro
     512.69 ^ g_level_bank[0].u_bank.overwritten_q$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
     1528.94 ^ g_level_bank[0].u_bank.u_sram.u_macro/wd_in[7] (fakeram_256x64)
     -32.20   slack (VIOLATED)

The launcher is a free register on a late leaf, clocked 78 ps after the
SRAM, and the path carries six hold buffers (216 ps), which the repair put
in on placement parasitics for the SRAM's 50 ps input hold. It is the same kind of
miss as groute-g's three, which were the inputs of level banks 1 and 3.
Every other endpoint meets (the next at +1.3 ps). The tree change does not
touch this path directly, but it moved the hold repair's choices.

Verdict
-------

The leaf level is better on clock-pin slew (no pin over 60 ps at TT, from
4,755), on skew (184.5 from 209.7 ps) and on hold, for 3,043 more cells. It
loses 11.4 ps of setup at global route (-32.2 against -20.8 ps), and so
does not meet the condition of better slew without lost setup. TNS is
slightly better, but -32.2 ps is outside the specification's aim of about
20 ps before detailed route, though inside the stage's own limit of -56 ps.
A second try, with setup repaired again on routed parasitics after the hold
repair, was not run for lack of time.

Not checked
-----------

- No detailed route, extraction or ``signoff run`` was made on this tree, so
  the sign-off's clocks check has not read it. On groute-g the placement
  parasitics read 264.4 ps where the extracted routed wires of route-g read
  233.8 ps, so the estimate is taken as close but not exact.
- Guides read back from the global route (``SBR_CHECK_GUIDES``) gave a worst
  of 63.3 ps on groute-g and were not used.
- The FF corner and the own clock report's insertion limit were not read.
  The free register ``u_level_update.issue_valid_q`` stands at 56.3 ps at
  TT and 60.6 ps at SS on placement parasitics in both runs.
- About 900 of the 3,043 added cells are not traced to a step. The leaves
  account for 1,891, the extra delay buffers for 226 and the tree's hold
  repair for 85.
- The 20 enable launchers moved up the tree were weighed on setup only, as
  before, and their hold was not read.
- The committed tree script differs from the one that ran only in the
  wording and wrapping of one comment, so a rebuild runs the tree stage
  again. The merge of main changed no input of the tree or route stages.
- ``scripts/clock_pin_slew.tcl`` is a report and passes or fails nothing,
  so it has no bad input in ``tests/cases``. It exits with an error only
  when it has no database or finds no register clock pin.

Use in this pass
----------------

The leaf level is not in the flow on main. The base that the two ECO
revisions start from was routed with groute-g's tree, and routing a new
tree, its ECO round and both revisions again did not fit the pass. The
change to ``flow/cts.tcl`` stays on branch ``tree-leaf`` as the fix for the
clock-pin slew of the next pass, together with a setup repair on routed
parasitics after the hold repair for the level bank inputs.
