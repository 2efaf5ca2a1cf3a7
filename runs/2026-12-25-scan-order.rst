Hold buffers on the shift paths and the scan order by clock leaf
=================================================================

Run leaf-m signed off its clock tree but kept 819 slew misses in the
congested middle of the block (record *Leaf-level tree routed*). We looked
for what fills that region besides the functional cells and found the hold
buffers. ``scripts/hold_buffers.tcl`` (new; it counts the cells named
``hold*`` and the pins that each chain of them drives, and stops with an error
on a database without any, seen once on a stitched database) on leaf-m's
ECO-round database:

.. code-block:: text

   pins driven       chains buffers
   SI                 10188   15220
   B+SI                1035    2729
   A+SI                 905    2092
   A                   1737    1988
   macro               1511    1710
   A1+SI                724    1549
   hold buffers 26702 of 133950 instances; shift paths from a flop through hold buffers: 1213 on one leaf, 11655 across leaves

Of 26,702 hold buffers, 15,220 drive only scan inputs, and 15,609 were put in
by the tree's hold repair.

Cause
-----

The chains were stitched by location before the tree (``flow/scan_stitch.tcl``,
strips of 6 um), so neighbouring flops of one chain hang on different clock
leaves. A shift path between two leaves carries the 5% derate of both clock
paths below their common buffer, and at the fast corner the QN-to-SI path has
no room for it. On the same leaf the path passes without a buffer; one case
from leaf-m's tree database at FF (``report_checks -through`` the SI pin,
placement parasitics):

.. code-block:: text

   245.11 ^ g_order_bank[0].u_bank.u_port.oldest_data_q[20]$_DFF_P_/CLK
   275.46 v g_order_bank[0].u_bank.u_port.oldest_data_q[22]$_DFF_P_/SI
   -33.82   clock reconvergence pessimism
     4.65   library hold time
    17.65   slack (MET)

With the tree's hold margin of 15 ps, every shift path whose clock paths part
above the leaf needs one or more buffers, and 12,932 of the 15,314 shift
paths of the location order change leaf (FLW-0312 below).

Fix
---

Once the tree is built, ``flow/cts.tcl`` now reorders each chain by clock
leaf. A chain keeps its flops, its head (the two reset-register stages where
present) and its tail (the known flop next to its scan output). From the last
flop placed it goes to the nearest leaf not yet visited and through that
leaf's flops, nearest first. The SI pins are reconnected to the new
predecessor's QN net, and buffers left without loads are removed. The order
is written to ``6_cts.chains``, which the scan shift check, the hand-off and
the ECO revisions now read instead of ``5_stitch.chains``.

.. code-block:: text

   [INFO FLW-0312] scan chains by leaf: 12932 to 2897 changes of leaf, 40716 to 55827 um of scan wire, 3 buffers removed

The reorder was first run alone on the tree database of the window-split
trial, which already held its hold buffers. It removed 8,117 of them as dead,
and ``scripts/scan_shift_check.sh`` on the written netlist with the new chain
file passed all 16 chains.

Run scan-leaf
-------------

Branch ``scan-leaf`` is the window-split trial (branch ``tree-span``, the
leaf level of ``base-k`` with the 32 window gates split by place) plus the
reorder, built from the same stitched database at eight threads.

===================================== ============= ============= =============
point                                 leaf-m        window split  scan-leaf
===================================== ============= ============= =============
hold buffers after the tree           15,609        15,533        10,417
hold buffers after global route       26,646        26,465        18,825
instances after global route          131,569       131,487       123,843
setup at global route, repaired       -32.2 ps      -47.4 ps      -23.0 ps
endpoints below 0 at global route     (not read)    (not read)    3
hold at global route                  +4.7 ps       -4.2 ps       -6.0 ps
overflow                              0             0             0
===================================== ============= ============= =============

The hold buffers that drive only SI pins after the tree fell from 8,033 to
2,371 (``scripts/hold_buffers.tcl``), and only 35 shift paths within one leaf
took any. Those on gate inputs rose (A, B and A1 pins: 2,385 to 5,190), since the
setup repair of the tree left more room on those paths; the total still fell
by a third. The three failing endpoints at global route start at the journal
match's ``write_banks[2]`` register of lane 1 and end at the enables of an
entry gate of journal bank 2 (-23.0, -15.1 ps) and at one of its return-data
registers (-6.7 ps).

At global route, though, the hold repair put 6,700 buffers on shift paths
again, 6,426 of them within one leaf:

.. code-block:: text

   SI                  7872    9064
   hold buffers 18825 of 123843 instances; shift paths from a flop through hold buffers: 6426 on one leaf, 2500 across leaves

Its margin is 20 ps, above the 17 ps that such a path has at FF.

Run scan-leaf-margin
--------------------

Branch ``scan-leaf-margin`` repeats scan-leaf's global route (six threads,
from the same tree database) with the tree's hold margin of 15 ps; the ECO
round repairs hold again on the extracted wires with 8 ps.

.. code-block:: text

   [INFO FLW-0401] global route overflow 0
   [INFO RSZ-0046] Found 129 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 174 hold buffers.
   [INFO FLW-0402] global route: overflow 0, setup 2.0 ps, hold -10.0 ps
   hold buffers 10590 of 115608 instances; shift paths from a flop through hold buffers: 37 on one leaf, 2105 across leaves

At 20 ps, 8,611 endpoints had missed; at 15 ps, 129 do. With the hold buffers
off the setup paths, setup at global route is met (TNS 0). The worst hold at
global route, -10.0 ps on global-route parasitics, is a lane's
``journal_set_q`` into the other lane's ``write_taken_q``; the repair itself
reads placement parasitics, and the ECO round repairs hold on the extracted
wires.

============================= ============= ============= ================
point (global route)          window split  scan-leaf     scan-leaf-margin
============================= ============= ============= ================
hold margin                   20 ps         20 ps         15 ps
hold buffers                  26,465        18,825        10,590
instances                     131,487       123,843       115,608
design area                   36,186 um2    35,628 um2    35,028 um2
setup, repaired               -47.4 ps      -23.0 ps      +2.0 ps
hold                          -4.2 ps       -6.0 ps       -10.0 ps
============================= ============= ============= ================

Scan-leaf's detailed route was stopped in its second iteration (47,082
violations after the first, against 46,655 in leaf-m) to give the machine to
scan-leaf-margin's.

Routed, and the ECO round read on extracted wires (eight threads; the route
took 47 minutes at a peak of 21.5 GB and ended with no violation):

.. code-block:: text

   [INFO FLW-0501] detailed route: 0 violations
   [INFO FLW-0701] before: setup -115.9 ps at 416 endpoints, hold -20.4 ps at 226 endpoints (scan enable free), 2212 slew and 0 load misses
   [INFO FLW-0701] sized: setup -22.1 ps at 3 endpoints, hold -20.4 ps at 227 endpoints (scan enable free), 260 slew and 0 load misses
   [INFO RSZ-0032] Inserted 618 hold buffers.
   [INFO FLW-0702] 3811 cells new, resized or moved (0 moved), 6424 nets to route again

==================================== ============= =================
routed, extracted (ECO round input)  leaf-m        scan-leaf-margin
==================================== ============= =================
router violations after iteration 0  46,655        47,209
setup                                -113.8 ps     -115.9 ps
                                     (256 ends)    (416 ends)
hold, scan enable free               -12.3 ps (16) -20.4 ps (226)
slew misses                          2,007         2,212
after the round's sizing: setup,     -24.4 ps,     -22.1 ps,
slew misses                          227           260
hold buffers of the round            56            618
==================================== ============= =================

A third fewer cells did not shorten the routed nets: the slew misses and the
router's first-pass violations are as many as in leaf-m. On the 649 nets of
the pins that miss at SS on extracted wires (one-off OpenROAD query of
``report_check_types -max_slew -violators`` and each net's wire capacitance),
the median net has 34.2 fF of extracted wire against 15.8 fF on placement
parasitics. Read with its guides read back (``estimate_parasitics
-global_routing``), 483 of those nets had no wire capacitance at all, so that
reading (10 slew misses on the whole block) is not a measure of the global
route, as the record *Leaf buffers below the clock gates* found for clock
nets. The guides themselves were then measured against the routed DEF with
the new ``scripts/guide_detour.py`` (it stops with an error when no named net
is both guided and routed, seen once):

.. code-block:: text

   649 of 649 nets; median pin box 89.2 um, guide 188.7 um, routed 190.9 um
   routed over guide (10, 25, 50, 75, 90%): 1.00 1.01 1.01 1.02 1.03
   guide over pin box (10, 25, 50, 75, 90%): 1.63 1.81 2.11 2.61 3.16

The detailed route follows the guides to within 3%. The length is made by the
global route, which takes these nets around the band at twice their pin box.
The global-route stage repairs slew on placement parasitics
(``flow/route.tcl``), so it never sees that length; the ECO round sees it on
extracted wires, and its whole route makes new detours for the nets that it
buffers. The next fix is therefore a slew repair that reads the global
route's own parasitics in the stage that made them (the earlier attempt there
stopped on GRT-0183 inside the incremental route, run groute-g), or one that
estimates the nets of the band at the measured detour. The hold that the global route left
(-10.0 ps on its parasitics) arrives at -20.4 ps on extracted wires at 226
endpoints, and the round's repair took 618 buffers for it.

.. image:: img/scan_leaf_groute_congestion.png

The congestion picture at global route still shows the full band under the
macro rows; the count of cells in it fell, not its shape. Whether the routed
nets there come out shorter is read after the detailed route.

Trial gr-slew (stopped by the global router)
--------------------------------------------

Branch ``gr-slew`` (scan-leaf-margin's, six threads, from the same tree
database) adds ``repair_design`` with the 20% margins right after the setup
repair of the global-route stage, while the router's own parasitics are
loaded. There the missing nets are seen:

.. code-block:: text

   [INFO FLW-0404] before the slew repair on global-route parasitics: 1867 slew and 0 load misses
   [ERROR GRT-0183] Net _068647_: heap underflow during 3D maze routing.

The repair re-routes each net that it buffers, and the router stopped on
``_068647_``, one of the missing nets, with the error that stopped the same
repair in run groute-g. The stage wrote no database. A repair that only
resizes drivers (no new net), or one on placement parasitics with the band's
nets estimated at the measured detour, is what remains to try.

Trial spread (not taken)
------------------------

Branch ``place-spread`` lowered the placement target density from 0.62 to 0.50
on the window-split branch, so that cells would fill the empty south-west of
the core. The cells moved south but the band stayed as congested (picture not
kept), and the placement's worst path grew to -228.4 ps on the window gates'
enables from ``check_report``, which skips the placement's timing repair
(a tenth of the period). At global route it gave setup -40.3 ps and hold
-13.4 ps with 11,109 hold buffers. It was not routed.

Not checked
-----------

- Scan-leaf-margin's whole route after the ECO round, its final stage and
  its sign-off were started in this record's time and are not in it.
- The detour was measured on the missing nets only, not on the whole block.
- The reorder raises the scan wire by 37% (by Manhattan distance between
  flops). Setup in the shift mode has 10 ns, so only the slew of the longer
  shift nets matters; it is repaired at global route like any other.
- The reorder has no bad input of its own. A chain that lost or gained a
  flop stops the stage (FLW-0311), and the scan shift check on the final
  netlist is the test of the new order.
