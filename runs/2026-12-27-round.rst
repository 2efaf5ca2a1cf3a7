ECO round of the base for the split fill's bubble
=================================================

The DEC stage now holds the head in the bubble of a split fill, so the
ingress empties the skid behind the split (commit 95e65e8). Run round-o lays
that change into the routed base of run rebuild-n instead of laying the block
out again: ``make round-gds`` with ``build/start/flow`` holding rebuild-n's
final database, extraction, DEF, synthesis netlist and chains (made by
``make gds ROUTE_OPEN_TIMING=1`` at commit 1ac2f56). The round runs the
revisions' patch stage on the present RTL, routes the block again and runs
the final stage with its threshold swap. The same patch stage now also
repairs what its start misses on its extraction, and removes chains of the
repair's own buffers (used by eco1, where the patch is large).

Patch
-----

.. code-block:: text

   [INFO FLW-0801] start: setup -8.5 ps, hold -14.0 ps
   [INFO FLW-0845] start: 4 hold and 3 setup endpoints miss, 71 nets on their paths
   ECO CONE PASS: 1 endpoints, as listed in eco/round/registers.txt
   [INFO FLW-0807] 6 cells added, 1 dead cells removed
   [INFO FLW-0847] start's misses repaired on its extraction: setup -8.5 ps, hold 0.4 ps
   [INFO FLW-0840] patch placed: setup -1.0 ps at 2 endpoints, hold 1.0 ps at 0 endpoints (scan enable free), 0 slew and 0 load misses, placement estimates
   [INFO FLW-0842] repair: 5 cells added, 0 resized
   SCAN SHIFT PASS: 16 chains
   ECO CHECK PASS: 17801 endpoints and 15329 register clocks match the new netlist, 10314 of them by proof
   [INFO FLW-0815] 11 cells added, 1 removed, 0 resized, 0 moved; 26 nets changed, 15 wires cleared

The only changed endpoint is the ingress's ``held_q``: six cells form its
new input, and one cell of the old cone is left without a load. The hold
repair on rebuild-n's extraction puts five buffers on the four shift paths
inside order bank 5's port that missed by 14.0 ps at FF, and leaves 0.4 ps.
The three setup misses (order bank 7's return data to the level update's
issue read registers) are freed for the setup repair too, which found
nothing to change on placement estimates (-1.0 ps there).

Route
-----

The route of the 26 changed nets alone, with every other net's wires kept,
stopped in its first iteration on DRT-1231 at the scan-enable pins of two
unchanged flops (``g_order_bank[0].u_bank.u_port.newest_data_q[30]`` and
``g_order_bank[4].u_bank.u_port.oldest_data_q[13]``), as the changed-net
routes of earlier rounds did. The round is therefore routed whole
(``ECO_ROUTE_round = whole``), with 14 threads.

The whole route ends with no marker after eight iterations (47,541, 9,530,
7,833, 496, 16, 7, 7, 7, then 0), in 106 minutes for the stage at a peak of
24.8 GB. With 14 threads the router kept about eight cores busy.

.. code-block:: text

   [INFO FLW-0746] whole route: wires of 122045 nets taken out
   [INFO FLW-0825] detailed route: 0 markers after 1 attempts
   [INFO FLW-0744] antennas: none left after 0 repairs, 0 router markers

Final stage
-----------

.. code-block:: text

   [INFO FLW-0850] routed: setup -103.8 ps at 123 endpoints, hold -0.4 ps at 1 endpoints (scan enable free), 1580 slew misses
   [INFO FLW-0850] setup pass 1, 305 cells swapped: setup -49.2 ps at 57 endpoints, hold -0.4 ps at 1 endpoints (scan enable free), 1572 slew misses
   [INFO FLW-0850] setup pass 20, 7 cells swapped: setup -2.8 ps at 1 endpoints, hold -0.3 ps at 1 endpoints (scan enable free), 1572 slew misses
   [INFO FLW-0850] slew, 225 drivers swapped: setup -2.8 ps at 1 endpoints, hold -0.3 ps at 1 endpoints (scan enable free), 1285 slew misses
   [INFO FLW-0854] 913 cells swapped to SLVT and 0 one flavour slower, none moved
   [INFO FLW-0855] final after the swap: setup -2.8 ps, hold -0.3 ps

The whole re-route undoes rebuild-n's threshold swap where it lengthens
wires (setup -103.8 ps at 123 endpoints before the swap, -79.4 ps in
rebuild-n's own round), and twenty swap passes bring it to -2.8 ps at one
endpoint.

.. list-table::
   :header-rows: 1

   * - Flow reading at SS after the final stage
     - rebuild-n
     - round-o
   * - setup
     - -8.5 ps, 3 endpoints
     - -2.8 ps, 1 endpoint
   * - hold, scan enable free
     - -14.0 ps, 4 endpoints
     - -0.3 ps, 1 endpoint
   * - slew misses
     - 1,201
     - 1,285

eco1 on round-o: patch stage
----------------------------

Run eco1-o is ``make eco1-gds`` on round-o's final database, with the patch
stage's chain removal and its repair of the start's misses. Its first whole
route was stopped in its first minutes to leave the cores to round-o's
sign-off; the route was started again later with 12 threads and ended with
no marker (50,290, 11,382, 9,228, then down to 0), and the final stage reads
setup -110.8 ps and hold -8.0 ps before its threshold swap (eco1-n:
-280.9 ps and -3.5 ps). The final stage had not ended when this was
written, so eco1-o has no final database, sign-off or views here.

.. code-block:: text

   [INFO FLW-0801] start: setup -2.8 ps, hold -0.3 ps
   ECO CONE PASS: 110 endpoints, as listed in eco/eco1/registers.txt
   [INFO FLW-0807] 1090 cells added, 0 dead cells removed
   [INFO FLW-0840] patch placed: setup -1125.9 ps at 112 endpoints, hold 0.9 ps at 0 endpoints (scan enable free), 127 slew and 0 load misses, placement estimates
   [INFO FLW-0840] after the setup step: setup -1.0 ps at 2 endpoints, hold 0.9 ps at 0 endpoints (scan enable free), 0 slew and 0 load misses, placement estimates
   [INFO FLW-0844] 0 repair buffers in 0 chains of three or more removed
   [INFO FLW-0842] repair: 47 cells added, 407 resized
   SCAN SHIFT PASS: 16 chains
   ECO CHECK PASS: 17801 endpoints and 15329 register clocks match the new netlist, 10693 of them by proof
   [INFO FLW-0815] 1137 cells added, 0 removed, 106 resized, 0 moved; 1653 nets changed, 516 wires cleared
   [WARNING FLW-0819] 1137 cells added, over the 250 that the specification allows an ECO

The synthesis of eco1 on the present RTL gives a patch of 1,090 cells
(eco1-n: 1,181), and the setup repair closes it on placement estimates to
the base's own -1.0 ps, against -163.0 ps in eco1-n, without any chain of
its own buffers, so the chain removal had nothing to do here. Whether the
routed revision keeps that is not known: eco1-n read -163.0 ps on estimates
and -280.9 ps after its whole route.

Sign-off
--------

The whole ``signoff run`` on round-o's GDS (``-j 10``, recorded in
``runs/signoff.csv``) gives SIGNOFF OPEN: 25 checks pass, equivalence with
the present RTL, gate simulation, DRC, LVS, IR drop, mutants and bench among
them, and slack, clocks and electrical stay open.

.. code-block:: text

   OPEN  slack        31 of 36 items passed
           fail setup/func/SS: -0.00281 ns, g_order_bank[7].u_bank.u_port.return_data[103]$_DFF_P_/QN to u_level_update.issue_read_b_q[12]$_SDFF_PN0_/D; 1 of 33433 endpoints miss
           fail hold/func/SS: -0.008243 ns, ev_data[62] to u_ingress.g_entry[0].entry_value_q[62]$_DFF_P_/D; 4 of 33433 endpoints miss
           fail hold/func/FF: -0.001733 ns, ev_data[47] to u_ingress.g_entry[0].entry_value_q[47]$_DFF_P_/D; 3 of 33433 endpoints miss
   OPEN  clocks       7 of 10 items passed
           fail port_skew/func/SS/core_clk: 0.070232 ns (at most 0.05555), u_config.window_base[29]$_DFF_P_/CLK
           fail slew/func/TT: 227.88 ps (at most 60), u_config.window_base[468]$_DFF_P_/CLK; 4944 of 15331 pins over
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 1243 pins over; worst _133458_/B 0.855 ns (at most 0.32)
   SIGNOFF OPEN sbr (not signed off): 25 passed; open: slack, clocks, electrical

The four shift-path hold misses of rebuild-n are closed. The hold misses
left are on ``ev_data`` into the skid entries at the west edge, which the
patch stage's own reading did not show, since it freed only what missed on
the start. Own checks: scan shift (16 chains), four-state, SLVT share
(8.3%) and latency (9 cycles) pass; the own clock report fails on skew
(228.3 ps at SS) and on insertion (454.7 ps at SS at
``u_config.window_base[324]`` against 450 ps; rebuild-n 446.5 ps), the
whole re-route having lengthened that gate's leaf. The floorplan check was
not run again: the round moves no cell.
