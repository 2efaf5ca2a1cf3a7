Clock tree at global route, second record
=========================================

The third layout run's tree had 143 ps of spread at the slow corner on
placement parasitics and 271.5 ps after routing. This record finds where
global routing adds to it, and judges remedies at global route on the
scan-stitched placement of the reference run, which repeats the third
layout run with the flow of commit 2144251 (its tree reports are the same
to the tenth of a picosecond).

Every spread and latest arrival below comes from the project's clock report
over all 15,159 register and macro clock pins, with the parasitics of
``estimate_parasitics -global_routing`` written as SPEF and read back
(``SBR_CHECK_SPEF``). Setup and hold are the worst slacks in the same
session, with scan enable held at 0. The reference run's own global-route
database (after its repairs) reads 230.1 ps of spread and 614.9 ps of
latest arrival at SS.

Cause
-----

With the capacity limit lifted (``global_route -infinite_cap``), the same tree
reads 153.6 ps and 524.2 ps, against 143.2 and 503.5 ps on placement
parasitics, so the router's detours account for about 60 ps of spread and
70 ps of latest arrival, and the estimate for the rest. On the flow's route
(run gr-ref), 32 nets above the leaves and 16 leaf nets each add more than
10 ps of wire delay to the placement estimate. Most of them belong to the
subtrees of the large gates (the bank ports' return and entry gates, the
front gate), whose flops spread over 100 to 200 um. The excess length
lies mainly in vertical runs on M5:

.. code-block:: text

   net                                     drive   half-perimeter  guides, flow's route     guides, resistance aware
   clknet_0 of journal bank 2 entry gate 1 BUFx24  82.6 um         296 um (M5 120, M6 89)   84 um (M6 54, M7 28)
   clknet_2_1_0_clk_regs                   BUFx12  96.3 um         192 um (M5 119, M6 74)   131 um (M6 69, M7 58)
   clknet_leaf_12_clk                      BUFx8   70.1 um         178 um (M5 109, M6 68)   72 um (M6 52, M7 18)
   leaf 4_10 of order bank 1's return gate BUFx24  102.1 um        183 um (M2 to M4 155)    106 um (M6 95)

The latest register, order bank 1's ``return_data[17]``, gains 124 ps over
its placement estimate. Its gate's input net (the second row) adds 24 ps and
doubles the slew at the gate to 128 ps, the gate and two branch stages add
40 ps, and the last leaf net, 102 um across on M2 to M4, adds 48.5 ps with
203 ps of slew at the flop.

The tree itself is also unbalanced. The builder hangs the gates high, so
that their flops come up to 77 ps before the free flops' mean, and the
flow's balancing pass, which moves each gate and macro buffer to another
free-running net, widens the gated range to -96.6..52.5 ps, because every
move changes the loads of the nets that it leaves and joins.

Remedies on the tree alone
--------------------------

Each run below routes the tree database before the post-tree repair (no
hold buffers), so its hold figures do not compare with those of the flow's
stages. Runs named gr- were routed after ``pin_access``, runs named np-
without it, which reads about 24 ps wider on the flow's route (np-ref
against gr-ref). The np-fixed tree keeps its gates as built. Times are in
ps.

=================================== ========= ========= ========= ========= ======== ======== ========
Run                                 SS spread SS latest FF spread FF latest Setup    Hold     Overflow
=================================== ========= ========= ========= ========= ======== ======== ========
placement estimate (tree-ref)       143.2     503.5     92.4      319.9     not read not read not run
gr-ref, flow's route                214.4     592.5     167.5     410.3     -581.6   -168.8   0
gr-infcap, no capacity limit        153.6     524.2     102.5     338.8     -353.9   -154.6   not counted
gr-m8, tree on M5 to M8             153.1     524.5     102.0     339.1     -324.1   -156.0   0
gr-res, resistance aware            149.2     511.3     98.6      327.9     -294.5   -153.3   0
np-ref, flow's route                238.2     622.4     181.0     428.5     -625.5   -193.3   0
np-fixed, gates as built            234.3     598.8     178.9     413.5     -738.9   -205.2   0
np-fixed, resistance aware          149.1     480.4     102.5     311.1     -322.0   -121.4   0
np-fixed, tree on M5 to M8          138.6     486.5     90.1      315.0     -337.2   -120.0   0
=================================== ========= ========= ========= ========= ======== ======== ========

The resistance-aware route (``global_route -resistance_aware``) leaves 3
nets above the leaves at more than twice their half-perimeter, against 24
on the flow's route, and no clock net adds more than 6.1 ps to its
placement estimate. It takes 655 s against 261 s. The tree on M5 to M8 did
about as well, since M8 carries no signal routing, but it needs an M8
resistance that the platform does not give (8.4e-3 from the extraction
rules, with M7's capacitance) and a detailed route that has never run with
M8 guides, so it was not taken.

The balancing was judged on placement parasitics, which the resistance-aware
route now meets within 8 ps (gr-res against tree-ref):

======================================================== ========= =========
Tree (placement parasitics, SS)                          Spread    Latest
======================================================== ========= =========
gates as built                                           132.8     468.3
one balancing pass (the flow)                            143.2     503.5
pass with 15 ps tolerance, 0.5 ps/um, 40 um at most      152.7     495.4
pass with 20 ps tolerance, 1 ps/um, 30 um at most        152.6     512.9
pass on early gates only                                 149.6     495.4
pass on macro buffers only                               133.2     468.8
early gates delayed                                      78.8      468.5
early leaves and gates delayed                           64.0      468.5
early leaves, gates and macros delayed                   57.9      456.0
======================================================== ========= =========

Delaying is predictable where moving is not, because a BUFx4 in front of a
gate's clock pin leaves the load of its net nearly as it was. It is done in
rounds, each on a fresh estimate, until no leaf, gate or macro buffer has its sinks more than 20 ps
before the free flops' mean. For the SRAMs, which are aimed 25 ps early,
each macro buffer now hangs one level above its nearest leaf, so that it
starts early enough to be delayed to its lead.

Fix
---

- The global route and the incremental route after hold repair are
  resistance aware.
- The balancing pass after the tree is gone. Early leaves, gates and macro
  buffers get BUFx4 delay stages instead (191 on this tree).

Stages of the flow
------------------

The tree and global-route stages were run from the reference run's
scan-stitched placement on three threads, with ``SBR_ROUTE_OPEN_TIMING=1``,
and read as above. Setup and hold are the stage's own JUDGEMENT figures,
after its repairs. Clock-pin slew is at TT over the same pins, from the
same SPEF.

============================ ============ ============ ============ ============
Figure at global route       reference    groute-a     groute-b     groute-c
============================ ============ ============ ============ ============
tree stage                   2144251      2144251      no balancing delay stages
global route                 2144251      resistance   resistance   resistance
SS spread (ps)               230.1        150.6        151.9        54.5
SS latest (ps)               614.9        513.7        483.1        459.5
FF spread (ps)               168.2        100.1        104.7        36.5
FF latest (ps)               416.2        330.5        313.6        289.2
setup WNS (ps)               -576.8       -297.0       -317.3       -274.4
setup TNS (ns)               -422.1       -124.9       -110.5       -82.5
hold WNS (ps)                -114.8       -7.1         -4.4         -0.4
overflow                     0            0            0            0
clock-pin slew, TT (ps)      212.2        41.1         41.1         41.1
pins over 60 ps at TT        31           0            0            0
instances                    134,910      134,662      131,758      125,159
============================ ============ ============ ============ ============

.. code-block:: text

   [INFO FLW-0305] tree as built: 184 gates, gated flops from -77.0 to 10.6 ps, macros from -38.0 to -24.9 ps against the free flops
   [INFO FLW-0307] 191 delay buffers: gated flops from -20.0 to 7.1 ps, macros from -33.8 to 10.3 ps against the free flops
   [INFO FLW-0401] global route overflow 0
   [INFO FLW-0402] global route: overflow 0, setup -274.4 ps, hold -0.4 ps

   free flops     1870     419.6     437.3     459.5
   gated flops   13267     406.9     433.5     452.7
   macros           22     405.0     426.7     446.8   (ps, SS, late arrival, groute-c)

On groute-c the spread meets the 60 ps limit at both corners, and the
latest arrival misses the 450 ps limit by 9.5 ps at SS, at order bank 1's
``ret_row_q[4]``. The SRAMs come 10.6 ps before the free flops' mean on
average instead of the 25 ps aimed at, since a macro within 20 ps of its
aim is left alone.

The hold repairs report very different buffer counts (``RSZ-0032``):

=========================== ========= ======== ======== ========
Hold buffers                reference groute-a groute-b groute-c
=========================== ========= ======== ======== ========
tree stage                  424       424      13       10,157
global route                142       133      10,073   4,249
=========================== ========= ======== ======== ========

They do not add up to the instance counts of the databases (groute-c has
the most hold buffers and the fewest instances), and the cause was not
traced. The global-route stage took 37 to 42 minutes on three threads.

What failed
-----------

- Routing the tree nets first and holding their guides. ``grt::add_net_to_route``
  with the 2,735 clock nets alone routes them straight. Touching every other
  instance in the same session, to mark its nets for
  ``global_route -end_incremental``, stopped the router with signal 11 in
  ``addDirtyNet``. Read back in a fresh session with ``read_guides``, the
  incremental route after the same touch left all 91,387 other nets
  without guides. No figure was produced.
- Every variant of the balancing pass (table above).

Not done or not checked
-----------------------

- No detailed route was run, so the spread after routing and sign-off's
  clock-pin slew and port-register skew are not known for the fix.
- The tree figures of the remedies table come from the tree before the
  post-tree repair. Only the stage runs include the hold buffers.
- Rebalancing on global-route parasitics was not tried, since with the
  resistance-aware route they read within a few picoseconds of the
  placement estimate that the tree stage balances on.
- The tree on M5 to M8 was not combined with the delay stages, and its M8
  capacitance is an assumption.
- SRAM input hold with the new macro lead was read only as the worst hold
  slack of the stage.
