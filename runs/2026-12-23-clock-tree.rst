Clock tree at global route
==========================

The second pass built a tree with 141 ps of skew on placement parasitics,
but on global-route parasitics the late arrivals at the slow corner spread
over 449 ps. This record traces that growth on the databases of that pass
and judges remedies at global route on copies of its tree database, with
the flow of commit 2fe67b5.

Cause
-----

A fresh global route of the tree database, without any repair, gives the
same arrivals to the picosecond as the pass's routed stage, so the repairs
at global route play no part. All 2,622 tree nets are clock nets for the
router. Of the 703 nets above the leaves, all but 19 keep to M5 to M7, but
266 are routed more than twice their half-perimeter. The router clears the crowded
middle band by detouring them, and the placement estimate cannot see that.
The 1,919 leaf nets run mostly on M2 and M3, since the router applies the
clock layers only above the leaves, but they add under 2 ps each.

The latest register, in order bank 2's port, gains 447 ps over ten stages.
The detours alone explain half of it. The rest comes from the clock gate of
that branch, an ICGx1 whose 24 um wire to its root buffer was routed over
150 um of M5 and M6. The gate stage then takes 122 ps more than on the
placement estimate, and the slow edge costs the next stages as well.

.. code-block:: text

   net                                  drive   half-perimeter  guides M5-M7  guides M2-M4  wire delay added
   clknet_2_1_0_clk                     BUFx12  142 um          266 um        130 um        77 ps
   gated_clk of an order bank 2 gate    ICGx1   24 um           223 um        3 um          50 ps
   clknet_0 of a journal bank 3 gate    BUFx24  78 um           263 um        282 um        143 ps

The routed database agrees. Its SPEF gives the gate's wire 28.7 fF, about
five times what 24 um would carry, and the project's clock report on it
read 466.7 ps of skew and 860.8 ps of insertion, latest at the same
register as at global route.

Remedies at global route
------------------------

Each remedy was routed from the tree database with the flow's settings and
read with ``estimate_parasitics -global_routing``. Spread and insertion are
over all 15,111 register and macro clock pins at the slow corner, and from
``report_clock_latency`` at the fast one.

=============================== ========= =========== ========= ===========
Run                             SS spread SS latest   FF spread FF latest
=============================== ========= =========== ========= ===========
Tree on placement parasitics    151.4     618.2       137.5     369.6
Global route, as in the pass    449.3     974.1       320.5     593.0
Tree on M4 to M7                468.0     1000.0      343.1     619.5
Clock gates as ICGx4            340.1     852.0       307.7     577.4
=============================== ========= =========== ========= ===========

Adding M4 to the tree's layers cut the detoured nets from 266 to 157 but
moved many trunks onto M4 and made the spread worse, so the layers stay M5
to M7. The gates were resized on the routes of the pass. ICGx2 gave a
spread of 351.5 ps and ICGx4 340.1 ps, with the placement spread at 163 ps.

Fix
---

The tree stage sizes every ICGx1 up to ICGx4 before legalization, so the
tree, global route and every later stage must run again. This recovers
about 110 ps of the spread and 120 ps of insertion.

Not done or not checked
-----------------------

- The trunk detours remain, and the spread at global route is still far
  over the 60 ps limit. ``global_route -resistance_aware`` with the tree
  on M4 to M7 read 210 ps, but that route, run in the same session after
  another, printed over a thousand EST-0026 warnings (missing routes), read
  below its own placement estimate and left one overflow, so its parasitics
  are not trusted. The same option on M5 to M7 was not run.
- The stage itself was not rerun with the resized gates, so the balancing
  of the gates against the free flops has not seen them. Only one balancing
  pass, which the second pass's record asks for, is not part of this fix.
- Hold buffers, setup slack and signoff's clock-pin slew after the change
  were not measured, and no detailed route was run.
