Level read stage at placement
=============================

The run places the RTL of commit 5eba97a, in which the level macros are driven
from registers in JM and the bound check is made in LCHK (see the
specification, section *Pipeline*). The flow and the settings are those of the
runs record *First placements at 900 MHz*, on three threads. Timing is read at
SS with 5% OCV and 33 ps of setup uncertainty, with ideal clocks.

Tool lines
----------

.. code-block:: text

   Floorplan: cells 13393.7 um2, macros 19943.6 um2, core 72472.3 um2 at 46%
   Floorplan: core 541.188 x 133.920 um
   [INFO RSZ-0038] Inserted 8953 buffers in 1963 nets.
   [WARNING FLW-0017] worst slack -684.1 ps is beyond a tenth of the period: timing repair skipped
   tns max -1931590.5
   Design area 36038 um^2 50% utilization.
   cells 116129

================================ ====================== =======================
Figure                           place-lanes2-c         place-level-a
================================ ====================== =======================
Cells at synthesis               99,420                 107,209
WNS at synthesis (ps)            -89.7                  -111.5
WNS after placement (ps)         -678.5                 -684.1
TNS after placement (ns)         -1,471                 -1,932
Cells after placement            109,678                116,129
SLVT share                       9.0%                   6.7%
Core (um)                        534.2 x 131.8          541.2 x 133.9
================================ ====================== =======================

The synthesis figures are read with OpenSTA on the netlist of each commit,
with the specification's constraints and no wires.

Worst endpoints after placement
-------------------------------

The place-lanes2-c column comes from a placement of commit b4a82b2 (the RTL of
that run) repeated in this pass, which gave the same -678.5 ps and -1,471 ns.

========================================== ============ ================ ===============
Endpoint group                             Stage ended  place-lanes2-c   place-level-a
========================================== ============ ================ ===============
level macro pins                           ORET, now JM -678.5           -13.5
egress FIFO array                          OUT          -623.0           -393.4
level bank read correction row             ORET, now JM -618.4           +47.6
level bank buffer entries (data)           LUPD         -580.7           -684.1
levels of the update beat                  LUPD         -577.6           -663.8
occupancy best tick and valid              LUPD         (in OCC)         -643.7
near-bound flags                           LUPD         (new)            -609.5
level read registers (decision)            ORET         (new)            -563.5
lane posted-write valids                   LCHK         -555.8           -560.3
level update results                       LCHK         -532.8           -510.4
ingress skid pointers                      IN           above -520       -461.6
order bank read rows                       DEC          above -520       -446.7
========================================== ============ ================ ===============

Slacks are the worst of each group, in ps. "Above -520" means that the group is
not among the 1,000 worst endpoints of that run.

A bounded timing repair on the placed database (``repair_timing -setup
-max_passes 3``, without legalization) took the worst slack to -489.2 ps and
the TNS to -1,509 ns. The worst groups stay the same.

Diagnosis
---------

The path of the first placements, from a lane register through the tag
compare and the tick subtract to the level macro pins, is gone. Its remainder
ends at the level read registers at -563.5 ps, behind the lane forwarding and
the fan-out of the set bits along the highway. The worst slack is 5.6 ps worse
than before and the TNS 461 ns worse, because the late level read paths lost
about 100 ps and the five-entry level buffers add failing endpoints.

The worst path is now a late level read in LUPD. It runs from the level
bank's read correction through the level update's bank select, the level
arithmetic of the late word and the deposit fan-out to the posted-write
buffers of all eight level banks. The same structure sends the late word to the
update beat's levels, to the occupancy bits and the best-price encoder, and to
the near-bound count. These paths missed by 85 to 112 ps at synthesis and lost
about 560 ps to wires and buffers in placement, because the level banks stand
in two columns about 95 um long and every path crosses to the level update
logic and back.

Paths in the ingress, the issue stage, the order bank ports and the egress
FIFO miss by at most 65 ps at synthesis and by 350 to 460 ps after placement.
The ingress and order bank paths start at the level update's stage registers,
form the outstanding-write count of the ORET freeze (about 820 ps with the
fan-out buffers) and cross the core to the west edge. The egress paths carry
the update beat from ``out_report`` to the output FIFO.

Next fix
--------

- The late level read must leave LUPD. The deposit of the late word can wait
  one cycle in a staging register of its own bank, read-corrected like a
  buffer entry, and the update beat and the occupancy bits of such an event
  can take the contention cycle that the interface note allows.
- The level update's bank select and deposit decode should stand at the level
  banks, so that each path crosses the level section once.
- The outstanding-write count of the freeze can be summed one cycle ahead from
  the buffer counts and the LCHK and LUPD writers, so that only the JM
  writers are added in the freeze cycle.
- The update beat needs a register stage on its crossing to the egress, which
  the spare latency cycles allow.

Not checked: hold (before the clock tree), congestion after global route.
