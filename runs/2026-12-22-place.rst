First placements at 900 MHz
===========================

The runs place the two-lane netlist on the floorplan of ``flow/floorplan.tcl``
(4:1, 46% utilization over cells and macros), with the power grid, the scan-flop
swap, timing-driven global placement with one weighting at 30% overflow,
``repair_design`` and detailed placement. Timing is read at SS with 5% OCV and
33 ps of setup uncertainty, with ideal clocks and placement parasitics.

Tool lines
----------

RTL before the level loop moved into JM:

.. code-block:: text

   Floorplan: cells 12314.3 um2, macros 19943.6 um2, core 70125.9 um2 at 46%
   [INFO RSZ-0026] Removed 11464 buffers.
   [WARNING FLW-0017] worst slack -937.7 ps is beyond a tenth of the period: timing repair skipped
   tns max -2754050.8
   Design area 35002 um^2 50% utilization.

RTL with the level update loop in JM and the shorter ORET and DEC paths:

.. code-block:: text

   Floorplan: cells 12356.9 um2, macros 19943.6 um2, core 70218.5 um2 at 46%
   Floorplan: core 532.980 x 131.760 um
   [INFO FLW-0005] 21 macros legal
   [WARNING FLW-0017] worst slack -712.6 ps is beyond a tenth of the period: timing repair skipped
   tns max -1469876.0
   Design area 34831 um^2 50% utilization.
   cells 108357   R 57.6%  L 33.8%  SL 8.6%

The third run places the final RTL of this pass (99,420 cells at synthesis,
14,343 flops, 79 clock gates) on a core of 534.2 x 131.8 um:

.. code-block:: text

   Floorplan: cells 12431.0 um2, macros 19943.6 um2, core 70379.5 um2 at 46%
   worst slack max -678.5
   tns max -1470999.9
   Design area 35042 um^2 50% utilization.
   cells 109678

======================= ============= ============ ============
Figure                  First         Second       Third
======================= ============= ============ ============
WNS (ps)                -937.7        -712.6       -678.5
TNS (ns)                -2,754        -1,470       -1,471
Cells after placement   114,109       108,357      109,678
SLVT share              10.6%         8.6%         9.0%
Utilization             50%           50%          50%
======================= ============= ============ ============

The whole flow of the third run, from synthesis to the checks, took 20 min
25 s on 8 threads. ``signoff run --early`` on its placed database passed lock,
placement, exceptions, constrained and sdc (SIGNOFF PARTIAL), and the floorplan
check passed its 12 items.

Diagnosis
---------

The worst path is the same in every run. It starts at a fill lane's JM
register, runs through the lane's forwarding, the tag compare of both ways, the
way select, the record's price, the tick subtract against the window base, the
level bank number and the level address mux, and ends at the level macro's
``we_in``, ``ce_in`` and ``addr_in`` (about 45 to 50 cells, 1,740 ps in the second run, with a 14-cell ripple
chain of a 16-bit subtract that ABC maps slowly even with an 800 ps target). The level read
is issued from ORET so that the bound check can be made in JM before the order
write is posted. Placement adds about 600 ps of wire and buffer delay to the
85 ps that the same RTL misses with an ideal clock and no wires, because the
lane registers have several hundred loads spread along the highway.

The first synthesis-only estimate of this path was 1,362 ps. Moving the
level-bank contention hold off the path (the level update is now a one-cycle
loop in JM) gained 225 ps after placement.

Next fix
--------

The level read must get a stage of its own, with the level address formed from
registered values at the level bank port, which is the architecture plan's LRD
stage. The bound check then needs the order write to wait in the bank port's
posted buffer until the level stage has decided, instead of being decided at
JM. Timing repair is skipped while the worst slack is beyond a tenth of the
period, so these runs show the RTL's depth and not what repair could recover.

Not checked: hold (before the clock tree), congestion after global route.
