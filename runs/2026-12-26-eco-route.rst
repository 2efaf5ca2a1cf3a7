How the ECO round routes, and a second round
============================================

Run leaf-m's ECO round left 227 slew misses on its estimates, and its
sign-off still found 819 pins over the limit at SS (record *Leaf-level tree
routed*). This record finds where those came from, tries two other ways for
the round to route, and adds a second round. Runs are on branch
``eco-changed``, which is ``scan-leaf-margin`` plus the changes named here,
built from scan-leaf-margin's ECO-round database (setup -115.9 ps, hold
-20.4 ps and 2,212 slew misses on the extracted wires before the round;
-22.1 ps and 260 misses on estimates after its sizing, record *Hold buffers
on the shift paths and the scan order by clock leaf*).

Cause: the whole route moves untouched nets
-------------------------------------------

The round routed the block again whole: every wire was taken out and the
global route was run afresh. We looked up the driver and pins of every net
behind the 819 pins in leaf-m's sign-off slew report on its final database
(a query in OpenROAD, not kept as a script), and checked each net against
the round's list of changed nets (``8_eco_place.nets``) and against the
extracted capacitance of the round's input (``8_eco_in.spef``) and of the
final database (``8_final.spef``):

.. code-block:: text

   nets behind the 819 pins        318
   of them changed by the round     24
   drivers                         BUFx2 134, BUFx3 56, BUFx5 39, OA21x2 32, SDFHx1 18, BUFx6f 12

   net        routed before the round   after the whole route   capacitance before / after
   net13064   124.3 um                  360.5 um                23.5 / 65.8 fF
   net13041   181.8 um                  348.9 um                32.5 / 65.2 fF
   _068805_   115.9 um                  386.0 um                24.4 / 69.6 fF
   net16416   199.6 um                  371.4 um                31.6 / 64.7 fF
   _000337_   173.9 um                  457.3 um                28.9 / 77.0 fF

(routed lengths summed from the DEFs of ``8_route.odb`` and ``8_eco.odb``.)
294 of the 318 nets were not touched by the round and met their limit
before it; the new global route, which sees the round's 2,325 new buffers as
well, sent them two to three times as far round the crowded middle band.
The round's own flow figures show the same: setup -24.4 ps on estimates
after its sizing and -107.5 ps once routed whole; 227 slew misses on
estimates and 1,203 once routed.

Run eco-changed: only the changed nets routed
---------------------------------------------

``ECO_ROUTE = changed`` keeps every other net's wires and drops its guides.
The detailed route of the 6,424 changed nets stopped in its first iteration,
twelve minutes in:

.. code-block:: text

   Completing 50% with 27553 violations.
   [ERROR DRT-1231] Pin g_order_bank\[2\].u_bank.u_port.oldest_data_q\[61\]$_DFF_P_/SE does not have access point

The flop, its neighbours and its scan-enable net were all unchanged by the
round. This is the router's known stop on an ECO over routed wires (runs
route-g and post-l stopped or shorted the same way). Each such stop costs
the first iteration again, so the partial route was not pursued.

Run eco-guides: every net routed again along its guides
-------------------------------------------------------

The database that the round writes holds every net's guides: the unchanged
nets keep those of the global-route stage (the same guide boxes as in
``7_groute.odb``, checked on five nets), and the changed nets have those of
the round's incremental global route. ``ECO_ROUTE = guides`` (now the
default, ``flow/eco_droute.tcl``) takes out every signal and clock wire,
keeps the guides, and runs the detailed route. A routed net without guides
stops it (FLW-0747).

.. code-block:: text

   [INFO FLW-0748] route from the guides: wires of 103343 nets taken out, every net's guides kept
   Completing 100% with 35562 violations.    (iteration 0, 23 min at six threads)
   Completing 100% with 6543 violations.
   Completing 100% with 4834 violations.
   Completing 100% with 212 violations.
   Completing 100% with 9 violations.
   ...
   Completing 100% with 0 violations.
   [INFO FLW-0825] detailed route: 0 markers after 1 attempts
   [INFO FLW-0744] antennas: none left after 0 repairs, 0 router markers

On the extracted wires (the second round's first report, below):

========================== ================== ==================
point                      leaf-m (whole)     eco-guides
========================== ================== ==================
slew misses before round   2,007              2,212
after sizing, estimates    227                260
routed, extracted          1,203 (flow)       351 and 1 load
setup after sizing         -24.4 ps           -22.1 ps
setup routed, extracted    -107.5 ps          -440.5 ps (666 endpoints)
hold routed, extracted     -14.5 ps           -10.9 ps (113 endpoints)
setup, slew after swap     -24.1 ps, 840      -228.6 ps (201), 248
========================== ================== ==================

(The final stage's figures, FLW-0502 and FLW-0850 to FLW-0855 of
``8_final.log``; eco-guides's final stage ran on a copy of its build with
``ECO_ROUNDS = 1``.)

The untouched nets now keep their paths, and the slew misses fall to a
sixth. Setup, though, is far worse. The worst path (``8_final_setup.rpt`` of
the round's final database, SS) runs from ``oret_body_q[64]`` through two
chains of three ``wire*`` buffers (BUFx2) that the round's slew repair put in
on its estimate of three times the wire resistance and capacitance, to
``u_level_update.issue_decision_q[185]``:

.. code-block:: text

   107.06  568.46 v oret_body_q[64]$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)
    86.54  703.08 v wire30273/Y (BUFx2_ASAP7_75t_L)
   121.29  824.38 v wire30272/Y (BUFx2_ASAP7_75t_L)
   130.09  954.47 v wire30271/Y (BUFx2_ASAP7_75t_L)
    ...
   171.91 1337.52 ^ wire29723/Y (BUFx2_ASAP7_75t_L)
   -440.47   slack (VIOLATED)

The buffers stand about 43 um apart, and the incremental global route gave
their new nets 130 to 173 um of wire (``net30272`` 131.6 um for a 43.5 um
step, most of it on M6 and M7). The whole route shares the band among all
nets again and so spreads that cost; the route from the guides leaves the
new nets the detours of a full band. Both ways, the cause is the same band:
the global route reaches no overflow only by sending nets two to three
times their pin box round it.

Run scan-leaf-margin signed off
-------------------------------

For a figure beside the trials, scan-leaf-margin's own round (whole route,
one round, the branch as it stands) was routed at eight threads, taken
through the final stage and the GDS, and read by the whole ``signoff run``
and ``make signoff-own``:

.. code-block:: text

   [INFO FLW-0830] whole route, 6424 changed nets
   [INFO FLW-0825] detailed route: 0 markers after 1 attempts
   [INFO FLW-0502] final: 0 route violations, setup -118.0 ps, hold -9.3 ps
   [INFO FLW-0850] slew, 356 drivers swapped: setup -8.0 ps at 2 endpoints, hold -9.3 ps at 4 endpoints (scan enable free), 785 slew misses
   [INFO FLW-0855] final after the swap: setup -8.0 ps, hold -9.3 ps

   OPEN  electrical   fail slew/func/SS: 785 pins over; worst _129116_/A2 0.814 ns (at most 0.32)
   OPEN  slack        fail setup/func/SS: -0.008031 ns, g_order_bank[7].u_bank.u_port.return_data[104]$_DFF_P_/QN to
                        u_level_update.issue_read_a_q[12]$_SDFF_PN0_/D; 2 of 33504 endpoints miss
                      fail hold/func/SS: -0.009116 ns, ev_data[104] to u_ingress.g_entry[2].entry_value_q[104]$_DFF_P_/D; 6 miss
                      fail hold/func/TT: -0.005088 ns, ev_data[104] to u_ingress.g_entry[1].entry_value_q[104]$_DFF_P_/D; 6 miss
                      fail hold/func/FF: -0.009328 ns, g_journal_bank[2].u_bank.u_port.oldest_data_q[36]$_DFF_P_/QN to
                        g_order_bank[4].u_bank.u_port.ret_row_q[7]$_DFFE_PP_/SI; 11 miss

Every clock check passes, clock-pin slew and port skew among them:

.. code-block:: text

   FAIL  clocks       10 of 11 items passed, 3540 s
           fail pending/*: nothing fails under the pending row sbr:clocks: remove the row

(the one failing item is the pending row of main's base, which this run no
longer needs). Against run swap-i, main's base, slew misses fall from 1,177
to 785 and the clock checks pass, but
setup (-8.0 against +4.5 ps) and hold (-9.3 against -1.0 ps) are worse, so
the branch chain is not merged. The own checks pass on its final netlist
(scan shift on the reordered chains, four-state, SLVT share 9.1% of 108,307
cells, latency, floorplan) but for the own clock report's skew, 196.6 ps
against its 60 ps (218.2 ps in swap-i; the enable launchers are moved up the
tree on purpose).

A second round
--------------

``ECO_ROUNDS = 2`` (now the default on the branch) runs the round again on the
first round's extracted wires (``8_eco_r2_*``), and repairs hold at the
typical corner as well (``flow/corners_typical.tcl``), since sign-off times
TT and leaf-m missed hold there at 12 endpoints (-8.8 ps) that the slow and
fast corners had not shown. On eco-guides's routed database:

.. code-block:: text

   [INFO FLW-0701] before: setup -440.5 ps at 666 endpoints, hold -10.9 ps at 113 endpoints (scan enable free), 351 slew and 1 load misses
   [INFO FLW-0701] sized: setup -89.7 ps at 57 endpoints, hold -14.9 ps at 113 endpoints (scan enable free), 60 slew and 0 load misses
   [INFO FLW-0702] 1942 cells new, resized or moved (0 moved), 3950 nets to route again

Its route was stopped in its first minutes, for the whole route of
scan-leaf-margin's round below, which needed the memory. Sizing alone leaves
-89.7 ps on estimates, and the new nets of this round would meet the same
band; the second round is not taken further until the band is relieved.

Trial gr-adjust: a tenth of the tracks held back at global route
----------------------------------------------------------------

The detours come from the global route, which holds back a quarter of the
tracks of M2 to M7 (``set_global_routing_layer_adjustment M2-M7 0.25``) and
reaches no overflow only by sending the band's nets round it. The detailed
routes of these runs cleared their markers by the fourth iteration (leaf-m's
ECO route: 38,466, 9,663, 7,792, 510, 58), so the detailed router has room to
spare. Branch ``gr-adjust`` holds back a tenth, from scan-leaf-margin's tree
database at four threads; its stage now also counts slew misses on its own
parasitics.

.. code-block:: text

   [INFO FLW-0402] global route: overflow 0, setup -2.9 ps, hold -8.8 ps, 502 slew misses on its parasitics

Guide length, summed over each net's guide boxes as ``scripts/guide_detour.py``
counts it (longer side less one routing cell), from the two runs' guide
files:

========================================== =============== ===============
point                                      quarter held    tenth held
========================================== =============== ===============
guide length, all 106,667 nets             1,321.0 mm      1,218.6 mm
guide length, 649 nets missing slew        126.5 mm        89.8 mm
setup at global route                      +2.0 ps         -2.9 ps
hold at global route                       -10.0 ps        -8.8 ps
========================================== =============== ===============

The 649 nets that missed slew after scan-leaf-margin's detailed route take
29% less guide, and the block 8% less. The
slew count on the stage's own parasitics has no match in the quarter-held
run (run gr-slew counted 1,867 there, before the stage's repair on placement
parasitics, and stopped). Whether the detailed route converges with the
smaller reserve was then tried: the detailed route (eight threads) ends at
its 20-iteration limit with 15 markers, where scan-leaf-margin's had none:

.. code-block:: text

   gr-adjust           46958, 13200, 11513, 1793, 829, 569, 395, 356, 241, 147, 82, 68, 34, 27, 27, 26, 26, 26, 26, 17, 15
   scan-leaf-margin    36889, 8884, 7279, 389, 74, 36, 22, 22, ... 1, 0

The ECO round's whole route, which routes every net again, would clear
them or stop. On the extracted wires of the routed database (the ECO round's
first report, branch ``gr-adjust``):

.. code-block:: text

   [INFO FLW-0701] before: setup -100.8 ps at 382 endpoints, hold -17.7 ps at 147 endpoints (scan enable free), 1139 slew and 0 load misses
   [INFO FLW-0701] sized: setup -19.5 ps at 4 endpoints, hold -17.7 ps at 147 endpoints (scan enable free), 117 slew and 0 load misses
   [INFO FLW-0702] 2324 cells new, resized or moved (0 moved), 4188 nets to route again

============================= ================== ==================
routed, extracted             scan-leaf-margin   gr-adjust
============================= ================== ==================
slew misses before the round  2,212              1,139
setup before the round        -115.9 ps (416)    -100.8 ps (382)
hold before the round         -20.4 ps (226)     -17.7 ps (147)
slew misses after sizing      260                117
setup after sizing            -22.1 ps (3)       -19.5 ps (4)
cells the round changes       3,811              2,324
nets it routes again          6,424              4,188
============================= ================== ==================

With a tenth of the tracks held back, the routed block has half the slew
misses and the round has two fifths fewer cells and nets to change. The
round's own incremental global route still holds back a quarter
(``flow/eco_repair.tcl``), so its new nets are routed on the old reserve.
