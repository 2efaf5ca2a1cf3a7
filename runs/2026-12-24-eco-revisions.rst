Late-change revisions on the routed base
=======================================

Run eco1-h builds the eco1 revision on the final database of run route-h
(``make eco1 ECO1_AFTER=``, eight threads): the patched RTL synthesised with
the base's synthesis and its select and cofactor variants, the patch stage,
and the route of the changed nets.

Patch
-----

.. code-block:: text

   [INFO FLW-0801] start: setup -65.6 ps, hold -1.0 ps
   endpoints: 17800 in the new netlist, 110 changed (0 new registers), 10028 restructured and proved equal
   patch: 536 cells to add, 768 database nets reused, 110 pins reconnected
   SCAN SHIFT PASS: 16 chains
   ECO CHECK PASS: 17800 endpoints and 15328 register clocks match the new netlist, 10470 of them by proof
   [INFO FLW-0815] 536 cells added, 0 removed, 0 resized, 0 moved; 853 nets changed, 317 wires cleared
   [WARNING FLW-0819] 536 cells added, over the 250 that the specification allows an ECO

The figures equal those of the patch's development run on route-g's
database (record *ECO 1 patch size*), since the patch depends on register
names and not on the base's repair buffers. The new cells were legalized with
one site clear on each side and every base cell locked.

Route of the changed nets
-------------------------

The 853 changed nets kept their guides, and every other net kept its wires
and lost its guides. The router did not converge:

============ ======= ============ =======
Iteration    Markers Iteration    Markers
============ ======= ============ =======
0            7,253   9            449
1            1,415   12           433
2            1,252   15           430
3            839     16           430
5            605     17           1,012
============ ======= ============ =======

From the eighth iteration on, the markers stay near 430, where new wires
meet unchanged ones that the router cannot move without their guides, and
the seventeenth iteration, which widens its search, made them worse. The
route ended after 20 iterations with 905 markers:

.. code-block:: text

   [INFO FLW-0825] detailed route: 905 markers after 1 attempts

The make rule then routed the whole block only when the changed-net route
stopped with an error, and a route that ends with markers does not stop.
The revisions' route stage now routes the whole block again from the start. The base's closure round met the same limit from the other side
(DRT-1231 at an unchanged pin, record *Seventh pass*) and routes whole.

Final database
--------------

The final stage carried the routed database on with its markers
(``ROUTE_OPEN_TIMING=1``) and wrote the GDS:

.. code-block:: text

   [INFO FLW-0502] final: 905 route violations, setup -2262.0 ps, hold -1.4 ps
   FAIL eco_count: 536 cells added and 0 moved, over 250

Setup fails by 2.26 ns. The patch's logic is mapped for area and placed with
no repair, so the partial flag's compares run as chains of small cells on
long wires, and they sit inside the one-cycle journal match loop:

.. code-block:: text

   Startpoint: g_lane[0].u_lane.way_q$_DFF_P_
   Endpoint: g_lane[0].u_lane.wait_data_q[0]$_DFF_P_
    287.16 1355.12 ^ eco1_cell_205/Y (NAND2x1_ASAP7_75t_R)
    190.12 1989.31 v eco1_cell_547/Y (AO221x1_ASAP7_75t_R)
    212.08 2201.38 v eco1_cell_541/Y (AO22x1_ASAP7_75t_R)
        -2261.96   slack (VIOLATED)

The ECO needs a timing step before its route: the delta mapped by ABC for
delay rather than area, and the new cells sized and buffered (which adds to
the 536). Its count is over the specification's 250 as it stands.

Sign-off checks of eco1
-----------------------

Two checks of ``signoff/sbr_eco1.toml`` were run on the GDS and database
(``--only``, own output folders):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 242 s
   PASS  frozen       9 of 9 items passed, 297 s
   figures: cells_added 536, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 1804

   FAIL  slack        29 of 36 items passed, 1559 s
           fail setup/func/SS: -2.262 ns (at least 0), g_lane[0].u_lane.way_q$_DFF_P_/QN to g_lane[0].u_lane.wait_data_q[0]$_DFF_P_/D; 322 of 33431 endpoints miss, by 242.2 ns in all
           fail setup/func/FF: -0.77566 ns (at least 0), ...; 110 of 33431 endpoints miss

The equivalence check proves the patched layout against the patched RTL,
and the frozen check holds ports, pins, pin order, outline, the clock tree
and M8, M9 with their vias to the base's final database. The first frozen
run failed on an exception for a new register that the present patch no
longer adds, and the configuration lost that exception. The sign-off's
figures agree with ``scripts/eco_count.py`` on the final DEFs.

ECO 2 patch
-----------

The patch stage of eco2 ran on eco1's final database (``make eco2-patch
ECO2_AFTER=``); it was not routed:

.. code-block:: text

   endpoints: 17801 in the new netlist, 4 changed (1 new registers), 9061 restructured and proved equal
   patch: 36 cells to add, 54 database nets reused, 4 pins reconnected
   [INFO FLW-0810] u_config.journal_overflow_q$_SDFFE_PN0P_ clocked from clknet_leaf_229_clk_regs, 8.8 um from its buffer
   [INFO FLW-0813] u_config.journal_overflow_q$_SDFFE_PN0P_ joins chain 5 at place 409 of 958
   SCAN SHIFT PASS: 16 chains
   ECO CHECK PASS: 17801 endpoints and 15329 register clocks match the new netlist, 10469 of them by proof
   [INFO FLW-0815] 36 cells added, 16 removed, 0 resized, 0 moved; 97 nets changed, 61 wires cleared

The flag's flop joins an existing leaf of the free tree and chain 5, which
grows from 958 to 959 flops, with the flop at place 409. Its 36 cells are
within the specification's 250.

Not checked or left open
------------------------

- eco1's whole sign-off and hand-off views, and eco2's route, final
  database, sign-off and views, were not built in this pass.
- The next step is to route the revisions whole as well, or to give the
  unchanged nets near the change their guides back so that the router can
  move them. A whole route costs about 90 minutes per revision and moves
  every wire, as the base's round showed (-18.5 ps before it, -65.6 ps after).
