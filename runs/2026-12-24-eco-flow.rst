ECO flow: the two late changes on the routed frozen base
========================================================

The two functional ECOs of the specification (*Late changes*) are built as
revisions of the routed frozen base: eco1 is the base with ECO 1, eco2 is
eco1 with ECO 2. Each revision synthesises its patched RTL with the base's
synthesis, copies the changed cones from that netlist into the previous
revision's final database, routes the changed nets, and writes the final
views and GDS (``make eco1``, ``make eco2``, ``eco/revision.mk``). The patch
is made by ``flow/eco_patch.tcl`` with ``scripts/eco_cone.py``, the route by
``flow/eco_route.tcl``, and the views by the base's ``flow/finish.tcl``.

Method
------

We compare the base's and the patched netlist endpoint by endpoint (register
next states, clock-gate enables, macro inputs and outputs) with structural
keys that see through buffers, inverter pairs, sizes, threshold flavours and
swapped pins. ABC restructures the whole design between two syntheses: 10,005
of the 17,801 endpoints of ECO 1 differ in structure, so every differing pair
goes to SAT sweeping in ABC (``fraig``), and only the unproved ones count as
changed. The changed registers must be exactly those of
``eco/ecoN/registers.txt``. A listed register is found under any name that
Yosys gives the merged register bit, from a run of Yosys's coarse stages on
the patched RTL, and a listed bit that no register of either netlist carries
is noted as removed by synthesis.

The new cone of each changed endpoint is copied into the database until it
meets a net that the database already has. Such nets are found by structure
first, then by SAT sweeping the changed cones together with the database's
own cones of the same endpoints, in either polarity. Dead gates are swept,
new cells are placed at the mean of their neighbours and legalized with every
other cell locked, a new flop hangs on the nearest leaf below its own clock
source (the root, or its clock gate and that gate's clones), and it joins the
chain of its nearest chain flop. Before any routing, the scan chains are
shifted on the patched netlist and every endpoint and register clock of the
patched database is proved against the patched netlist (``ECO CHECK``).

Routing mechanics
-----------------

The ECO stage of the fifth pass failed with DRT-0206 because the detailed
router routes every net that has guides over the wires that it already has.
We tried the sequence on the fifth pass's routed database with one buffer
inserted in one net, at 3 threads:

===================================== ========================= ==========================
probe                                 guides kept on every net  guides on the 2 changed nets
===================================== ========================= ==========================
wires given to track assignment       565,592 + 408,331         3 + 1
markers after iteration 0             not reached (stopped)     1 (an M2 short)
markers after iteration 1                                       0
detailed route                                                  3,697 s, 22.1 GB peak
nets with the same routing in the DEF                           125,073 of 125,150
===================================== ========================= ==========================

The patch stage therefore ends its incremental global route by dropping the
guides of every unchanged net. Besides the edited net, the router rewrote
parts of 75 clock nets with the ``clock_trunk`` rule (some segments lose
their TAPER flag, some are rerouted), as the sign-off notes warn.

Results
-------

.. code-block:: text

   ECO 1 (make eco1 ECO1_AFTER=, on the final database of run route-g)
   [INFO FLW-0801] start: setup -104.4 ps, hold -19.1 ps
   endpoints: 17801 in the new netlist, 131 changed (1 new registers), 10005 restructured and proved equal
   131 entries of eco/eco1/registers.txt changed, 64 removed by synthesis
   changed cones: 7612 functions not in the database by structure, 1248 found there by proof, 626 as complements
   patch: 578 cells to add, 726 database nets reused, 131 pins reconnected
   [INFO FLW-0810] g_lane\[0\].u_lane.action_q\[7\]$_SDFF_PN0_ clocked from g_lane\[0\].u_lane.u_stage_gate.u_icg_clone5_gclk, 7.2 um from its buffer
   SCAN SHIFT PASS: 16 chains
   ECO CHECK PASS: 17801 endpoints and 15329 register clocks match the new netlist, 10482 of them by proof
   [INFO FLW-0815] 578 cells added, 338 removed, 0 resized, 0 moved; 1071 nets changed, 493 wires cleared
   [WARNING FLW-0819] 578 cells added, over the 250 that the specification allows an ECO
