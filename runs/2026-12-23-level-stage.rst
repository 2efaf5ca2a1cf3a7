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

Late level in the idle LCHK cycle
---------------------------------

These runs place the RTL after three groups of changes, on four threads with
the flow and settings of the runs above. The reference is the placement of
commit 84a6537 (the bound-check and freeze changes that followed
place-level-a), which gave -561.1 ps and -1,448 ns with 115,619 cells.

- place-level-b (commit dc6ca92): a late level is updated by the LCHK logic in
  the idle cycle behind its event, and the event stays one cycle longer in
  LUPD (see the specification, section *Bank ports and contention*).
- place-level-c (commit 4c24faf): the lane set is one AND-OR with the source
  priority resolved on registered selects, the update beat's window base is
  looked up in LUPD, level deposits are broadcast with only the valid decoded,
  and one adder serves the order counts.
- place-level-d (commit 575a5ba): the window test finds the next block from
  the price, so the table of next blocks is gone, the level bank registers its
  correcting entry in the read cycle, the freeze thresholds are registered one
  cycle ahead, and the output FIFO, the per-instrument registers and the level
  update's held registers are clock-gated instead of held by muxes.

Commit 1233b3d, which follows place-level-d, drops a redundant hold in the
level update and was not placed.

================================ ============== ============== ============== ==============
Figure                           84a6537        place-level-b  place-level-c  place-level-d
================================ ============== ============== ============== ==============
Cells at synthesis               107,097        104,997        103,335        89,341
WNS after placement (ps)         -561.1         -322.4         -406.7         -430.3
TNS after placement (ns)         -1,448         -196           -274           -99
Cells after placement            115,619        108,222        106,751        94,684
SLVT share                       9.0%           7.0%           7.5%           6.8%
Core (um)                        541.2 x 133.9  536.7 x 133.9  533.5 x 133.9  521.2 x 131.8
================================ ============== ============== ============== ==============

Endpoint groups of these runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================================== ============ =============== =============== ===============
Endpoint group                             Stage ended  place-level-b   place-level-c   place-level-d
========================================== ============ =============== =============== ===============
level bank buffer entries (data)           LUPD         -95.2           above -138      -82.8
level read registers (decision)            ORET         -322.4          -357.3          -297.3
lane posted-write valids                   LCHK         -315.0          -288.5          -147.1
egress FIFO array                          OUT          -301.2          above -138      above -24
level update results                       LCHK         -278.9          -273.1          -147.0
lane forwarding matches (freeze)           ORET         -203.1          -406.7          -246.3
order bank read rows (freeze)              DEC          -191.3          -395.9          -290.9
ingress credit count                       IN           -133.1          -361.0          -213.3
ingress skid pointers (freeze)             IN           -167.8          -352.8          -430.3
occupancy best tick                        LUPD         -163.5          -214.1          -39.6
========================================== ============ =============== =============== ===============

Slacks are the worst of each group, in ps. "Above" means that the group is not
among the 1,000 worst endpoints of that run.

Diagnosis of these runs
~~~~~~~~~~~~~~~~~~~~~~~

The late level paths are gone from the top of the list. With the late word
updated in the idle cycle, the worst placed slack improved by 239 ps and the
TNS by a factor of seven. The level bank buffer entries now end at -95 ps, and
the occupancy bits and the near-bound count are no longer among the worst
groups.

The LCHK level loop gained most in place-level-d. The lane posted-write valids
(the bound check) went from -315 to -147 ps and the level update results from
-279 to -147 ps, once the bank's correcting entry came from a register and the
results lost their hold muxes. The TNS is -99 ns.

The worst slack did not follow. It is now set by the freeze on its way to the
west edge: the skid pointers of the ingress (-430.3 ps), the order and journal
bank read rows and the lanes' forwarding matches. These paths start at the JM
level registers, form the late-read test (the level bank of both candidates,
their row compare and the slot valids) and the crowding test, and reach the
freeze after about 880 ps, before a crossing of most of the core with about
250 ps of buffers. In place-level-b the same groups ended at -168 to -203 ps,
and place-level-c moved them by about 200 ps without a change to their logic,
so these paths depend heavily on where the level update is placed. The
thresholds registered in place-level-d took the sum and compare off the
crowding test, and the late-read test is now the longer of the two.

The ORET remainder into the level read registers ends at -297 ps, against -322
and -357 ps before. It still carries the window base lookup of each way behind
the set select. The one-level AND-OR of the lane set saved little, because
each set bit still fans out to about 50 loads along the highway.

The egress FIFO left the 1,000 worst endpoints once the window base of the
update beat was looked up in LUPD, so no register stage is needed there. The
spare latency cycles could not take one in any case (see the specification,
section *Latency and throughput*).

The synthesized netlist dropped below the ceiling of 100,000 cells in
place-level-d, at 89,341. We did not count the cells of each change
separately. The largest changes remove the hold muxes of the output FIFO (16
beats of 128 bits), of the windows and order counts of the 32 instruments and
of the level update's held results, which are now clock-gated, and the
lookups of the next-block table in both lanes and at ORET. The five-entry
level buffers, the two-entry posted buffers and the lanes keep their
registers. The register count fell from 15,440 to 15,068.

Next fix after these runs
~~~~~~~~~~~~~~~~~~~~~~~~~

- The late-read test should come from registers. The slot valids can be taken
  from the decision's level valids, because two candidates in different rows
  never share a word, and the bank collision and row compare of the two
  candidates can be registered with the level read registers at the end of
  ORET if that path allows it.
- With the freeze from registers, the crossing to the west edge is a matter of
  repeaters, which the placement repair can handle once the worst slack is
  within -111 ps.
- The ORET remainder needs the window base lookup of both ways off the set
  select.

Not checked: hold (before the clock tree), congestion after global route,
gate-level simulation of the new netlist.

Placement of the merged RTL
---------------------------

The clean-clone run of ``.ci/run`` on commit f49e18d placed the RTL of
commit 1233b3d together with the TIMEOUT-beat change (place-level-e):

.. code-block:: text

   Floorplan: cells 11569.0 um2, macros 19943.6 um2, core 68505.7 um2 at 46%
   Floorplan: core 519.966 x 131.760 um
   [WARNING FLW-0017] worst slack -330.9 ps is beyond a tenth of the period: timing repair skipped
   tns max -180924.4
   Design area 33790 um^2 49% utilization.
   cells 95183

Synthesis gave 89,044 cells, and the SLVT share after placement is 6.0%. The
worst path starts at the level update's issue decision
(``u_level_update.issue_decision_q``) and ends at ``u_ingress.ev_ready``, the
freeze crossing to the west edge named above.

The layout picture of this run (``runs/img/placed.png``) shows the west fifth
of the core nearly empty apart from order banks 0 and 1. The placer drew the
ingress logic towards the mass of the pipeline in the middle, so the ports at
the west edge reach it over wire alone, and ``ev_ready`` is one of those
wires. A register stage at the west edge for the freeze decision, or a fence
that holds the ingress beside its pins, is the next thing to try.
