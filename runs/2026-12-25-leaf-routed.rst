Leaf-level tree routed
======================

Run leaf-m takes the leaf level below the clock gates (record *Leaf buffers
below the clock gates*, run tree-leaf) through detailed route and the ECO
round, with the slew repair's detour estimate of run post-l (record *Slew
misses on detoured wires and a post-route repair round*) in that round. It
was built on branch ``base-k`` (main at commit 1f0a361 with branch
``tree-leaf`` merged, and the estimate in ``flow/eco_repair.tcl``) from the
base's stitched database, at eight threads, with ``make final``. Synthesis,
floorplan, placement and stitch were kept from the base build, since their
inputs are unchanged.

Tree and global route
---------------------

The tree and global-route stages gave the figures of run tree-leaf to the
digit: 452 clones of 108 gates, 1,891 leaf buffers, setup -32.2 ps and hold
+4.7 ps at global route, no overflow.

Detailed route
--------------

0 markers after the tenth iteration, in 55 min 51 s (peak 22.2 GB); 46,655
markers after the first iteration (route-g: 44,294).

The routed database was extracted by the ECO round (its input parasitics),
and read with ``scripts/clock_pin_slew.tcl``, which now takes
``SBR_CHECK_SPEF``. On swap-i's final database with the sign-off's TT
parasitics the script gives the sign-off's own figure (4,970 pins over 60 ps,
worst 243.7 ps at ``u_config.window_base[359]``), so it stands in for the
sign-off's clocks check until a whole run reads this tree.

.. code-block:: text

   parasitics: extracted wires (build/flow/stages/8_eco_in.spef), corner TT
   group    pins  over 60  worst ps   worst pin
   gated   13238        0      35.5   g_lane[0].u_lane.write_row_q[5]$_DFF_P_/CLK
   free     2092        0      41.0   u_egress.credit_return[0]$_SDFF_PN0_/CLK
   all     15330        0      41.0   u_egress.credit_return[0]$_SDFF_PN0_/CLK

``scripts/clock_report.tcl`` at SS on the same wires, against swap-i's final
database as ``make clock-report`` read it:

============================ ================= =================
point (SS, late arrival)     swap-i            leaf-m (routed)
============================ ================= =================
free flops, min to max       219.6 to 395.6    243.9 to 415.9
gated flops, min to max      322.6 to 437.8    339.9 to 475.4
macros, min to max           308.0 to 341.5    331.2 to 365.6
skew (limit 60 ps)           218.2, fails      231.5, fails
insertion (limit 450 ps)     437.8, passes     475.4, fails
============================ ================= =================

The leaves end the clock-pin slew misses on routed wires, but the latest
register, ``u_config.window_base[454]``, a window-gate register, is now
37.6 ps later than in swap-i and breaks the insertion limit that swap-i met.
Those registers also set the sign-off's port-skew figure in swap-i
(``window_base[334]``, 53.2 ps against 55.6 ps), so port skew is at risk on
this tree; it has not been read.

The capture clock of that register on the same wires (``report_checks
-format full_clock_expanded`` to its D pin, SS, propagated clock only):

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
        4   32.4   62.4   52.9 1394.0 ^ clkbuf_leaf_155_clk/Y (BUFx8_ASAP7_75t_L)
        7   32.7  117.4   83.6 1477.6 ^ u_config.g_instrument[28].u_window_gate.u_icg/GCLK (ICGx5_ASAP7_75t_R)
        2    6.8   25.7   92.3 1569.9 ^ clkbuf_gate_leaf_491/Y (BUFx8_ASAP7_75t_L)
                  25.9    1.1 1571.0 ^ u_config.window_base[454]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The window gate spreads its 17 registers over about 137 um, so the leaf
split gives it seven leaves, and the gate drives 32.7 fF with a 117 ps edge.
The leaf below it then takes 92.3 ps for two registers. The time is lost in
the gate's edge, not in the level count: splitting such a gate by span
before its leaves are built, as gates over 32 registers are split by count,
is the next fix to try.

Trial tree-span
~~~~~~~~~~~~~~~

Branch ``tree-span`` (``base-k`` with that split: a gate whose registers
spread over more than 60 um is cloned by place as well as by count) was
built from the same stitched database to global route at eight threads and
read on placement parasitics, as leaf-m's global-route database was:

=================================== ===================== =====================
point (global route, placement      leaf-m                tree-span
parasitics; clock report at SS)
=================================== ===================== =====================
clones, gates split                 452 of 108            652 of 140
leaf buffers, delay buffers         1,891, 289            1,889, 24
latest insertion                    440.1 ps (window      418.6 ps (a level-bank
                                    gate register)        register)
skew                                184.5 ps              183.2 ps
clock pins over 60 ps at TT         0                     0 (worst 56.3 ps)
setup at global route, repaired     -32.2 ps              -52.7 ps
hold at global route                +4.7 ps               +4.7 ps
=================================== ===================== =====================

The split takes 21.5 ps off the latest insertion on the estimate, but its
worst setup endpoints at global route are the enables of four clones of one
entry gate of journal bank 2, reached from the journal match's
``write_banks`` register: each enable now drives more clones over a longer
net. It was not taken further; a split that leaves the entry gates alone
(they have no spread problem) would keep the insertion gain without this
loss, and is not yet tried.

A second trial (same branch, commit "the split by place applies only to
gates that the count leaves whole") splits by place only the gates of at
most 32 registers, which on this netlist are the 32 window gates. Built
from the same stitched database at four threads, it gives 525 clones of 140
gates. On placement parasitics at global route the window-gate registers
move 43 ps earlier and now sit beside the ingress and egress registers:

================================== ================= =================
clock arrival at SS (global route) leaf-m            window split
================================== ================= =================
``window_base`` registers (512)    388.1 / 411.2 /   359.3 / 368.3 /
min / mean / max                   440.1 ps          389.9 ps
ingress registers, mean            375.4 ps          374.0 ps
egress registers, mean             376.7 ps          369.6 ps
latest register                    440.1 ps          431.9 ps (journal
                                                     bank 2)
setup at global route, repaired    -32.2 ps          -47.4 ps
hold at global route               +4.7 ps           -4.2 ps
================================== ================= =================

Its worst setup path is the one that led trial tree-span, the journal
match's ``write_banks`` register into an entry-gate clone of journal bank
2, now behind two hold buffers (175 ps) that the tree's hold repair put on
the register's output for its other loads. The entry gates are split as in
leaf-m, so the loss comes from the placement repair after the changed tree,
not from the split. The window split is kept for the next pass.

ECO round
---------

.. code-block:: text

   before: setup -113.8 ps at 256 endpoints, hold -12.3 ps at 16 endpoints (scan enable free), 2007 slew and 0 load misses
   Found 878 slew violations.  Resized 126 instances.  Inserted 2325 buffers in 878 nets.
   sized: setup -24.4 ps at 3 endpoints, hold -12.3 ps at 16 endpoints (scan enable free), 227 slew and 0 load misses
   Found 44 endpoints with hold violations.  Inserted 56 hold buffers.
   2960 cells new, resized or moved (0 moved), 4833 nets to route again

Against route-h's round on the old tree (2,185 misses before, 962 after its
repair, setup -104.4 to -18.5 ps), the detour estimate leaves 227 misses of
2,007 on the same reading, where the new nets carry estimates.

Whole route and final stage
---------------------------

The round's whole route (eight threads) ended with no marker in 52 minutes
at a peak of 24.4 GB. The final stage then read the extracted wires and
swapped thresholds:

.. code-block:: text

   [INFO FLW-0825] detailed route: 0 markers after 1 attempts
   [INFO FLW-0850] routed: setup -107.5 ps at 229 endpoints, hold -14.5 ps at 12 endpoints (scan enable free), 1203 slew misses
   [INFO FLW-0850] setup pass 4, 67 cells swapped: setup -24.1 ps at 21 endpoints, hold -14.5 ps at 14 endpoints (scan enable free), 1185 slew misses
   [INFO FLW-0850] slew, 388 drivers swapped: setup -24.1 ps at 5 endpoints, hold -14.5 ps at 14 endpoints (scan enable free), 840 slew misses
   [INFO FLW-0854] 1711 cells swapped to SLVT and 0 one flavour slower, none moved

The detour estimate left 227 misses on estimates before the whole route and
1,203 after it, so the route again made the repaired nets longer than the
estimate.

Sign-off
--------

The whole ``signoff run`` of ``signoff/sbr.toml`` on leaf-m's GDS (four jobs,
in the branch's own build) reads the tree for the first time:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
   OPEN  slack        30 of 36 items passed
   OPEN  clocks       9 of 10 items passed
   fail slew/func/SS: 819 pins over; worst _152070_/A 0.8177 ns (at most 0.32)
   fail hold/func/FF: -0.017544 ns (at least 0), scan_in[5] to u_config.window_base[429]$_DFF_P_/SI; 38 of 33431 endpoints miss
   fail hold/func/SS: -0.014779 ns (at least 0), ev_data[73] to u_ingress.g_entry[1].entry_value_q[73]$_DFF_P_/D; 9 of 33431 endpoints miss
   fail port_skew/func/SS/core_clk: 0.064951 ns (at most 0.05555), u_config.window_base[334]$_DFF_P_/CLK at 0.5125, mean 0.4475; 2 of 668 port registers over
   figures: setup_slack_ns=0.00513 hold_slack_ns=-0.017544 wire_length_um=1.3643e+06 cell_area_um2=16107

Setup passes at every mode and corner (+5.1 ps), and clock-pin slew passes
(no pin over 60 ps at TT, against 4,970 in swap-i). The port-skew miss and
the hold misses at FF and TT are the window-gate registers clocked late
(``check_cfg_data`` to ``window_base`` at TT, and the scan path into
``window_base[429]`` at FF). DRC, LVS, equivalence, the grid, IR drop and
every function check pass. The record check fails because the figures of
``runs/signoff.csv`` are swap-i's, since leaf-m is not on main.

============================== ============ ============
point (sign-off)               swap-i       leaf-m
============================== ============ ============
setup, worst                   +4.5 ps      +5.1 ps
hold, worst                    -1.0 ps FF   -17.5 ps FF
slew misses at SS              1,177        819
clock pins over 60 ps at TT    4,970        0
port skew at SS                53.2 ps      65.0 ps
============================== ============ ============

Verdict
-------

- The leaf level holds at sign-off: clock-pin slew passes, and setup too.
- It clocks the window-gate registers late, which breaks port skew and the
  hold of the paths into them. The split of the window gates by place
  (second trial above) is the fix.
- The slew misses fall by a third with the detour estimate but remain, since
  the whole route makes the repaired nets long again.
