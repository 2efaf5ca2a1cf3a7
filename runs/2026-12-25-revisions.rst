Late-change revisions on the swapped base
=========================================

Run eco1-i builds the eco1 revision on the final database of run swap-i
(``make eco1 ECO1_AFTER=``, eight threads), and run eco2-i the eco2
revision on eco1-i's (``make eco2 ECO1_AFTER=``). Against runs eco1-h and
eco2-p (record *Late-change revisions on the routed base*), three things
changed: the patch is now sized and buffered before the route, the eco1
revision is routed whole at once, and the final stage ends with the
threshold swap (record *Threshold swap on the routed base*).

eco1: patch
-----------

The patch's cells come from the synthesis of the whole RTL. In run eco1-h
they were placed without repair and the routed patch missed setup by
2.26 ns: single-strength cells drove up to 33 loads. The patch stage now
repairs slew, setup and hold on placement estimates, with every cell and net
of the start held (dont_touch) except the patch's nets and the cells on
them:

.. code-block:: text

   [INFO FLW-0801] start: setup 4.5 ps, hold -1.0 ps
   [INFO FLW-0807] 536 cells added, 0 dead cells removed
   [INFO FLW-0840] patch placed: setup -1143.4 ps at 110 endpoints, hold -5.0 ps at 7 endpoints (scan enable free), 114 slew and 0 load misses, placement estimates
   [INFO FLW-0841] 1471 cells and 853 nets free for the repair, 112322 cells and 118839 nets held
   [INFO FLW-0840] patch repaired: setup -238.3 ps at 110 endpoints, hold -5.0 ps at 7 endpoints (scan enable free), 0 slew and 0 load misses, placement estimates
   [INFO FLW-0842] repair: 93 cells added, 269 resized
   SCAN SHIFT PASS: 16 chains
   ECO CHECK PASS: 17800 endpoints and 15328 register clocks match the new netlist, 10470 of them by proof
   [INFO FLW-0815] 629 cells added, 0 removed, 35 resized, 0 moved; 989 nets changed, 360 wires cleared

Two trial sessions on the patched database of run eco1-h decided the form:
freeing four levels of the start's logic in front of the patch as well gave
-490 ps against -469 ps with the patch alone, and holding the cells of the
start on the patch's nets stopped the repair with RSZ-3006 (a buffer before a
held load) and, in the pin-swap move, with ODB-0372 (a held net). The stage
therefore frees the cells on the patch's nets and skips pin swaps.

eco1: route
-----------

The whole block is routed again (every wire out, global route afresh, then
detailed route, about 100 minutes); the route of the changed nets alone had
ended with 905 markers in run eco1-h.

.. code-block:: text

   [INFO FLW-0746] whole route: wires of 119760 nets taken out
   [INFO DRT-0199]   Number of violations = 47397.
   [INFO DRT-0199]   Number of violations = 421.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0825] detailed route: 0 markers after 1 attempts
   [INFO FLW-0744] antennas: none left after 0 repairs, 0 router markers

eco1: final stage
-----------------

.. code-block:: text

   [INFO FLW-0502] final: 0 route violations, setup -323.2 ps, hold -2.3 ps
   [INFO FLW-0850] setup pass 12, 0 cells swapped: setup -295.2 ps at 113 endpoints, hold -2.3 ps at 1 endpoints (scan enable free), 1278 slew misses
   [INFO FLW-0850] slew, 194 drivers swapped: setup -295.2 ps at 113 endpoints, hold -2.3 ps at 1 endpoints (scan enable free), 1061 slew misses
   [INFO FLW-0854] 946 cells swapped to SLVT and 0 one flavour slower, none moved

Setup misses by 295 ps at 113 endpoints, against 2,262 ps in run eco1-h. The
worst path runs from ``g_lane[0].u_lane.way_q`` (clocked 95 ps late behind
the stage gate) through two cells of the start and 20 cells of the patch,
every one SLVT now, to ``g_lane[0].u_lane.u_journal_match.write_data_q``:
the partial flag's adder and compare lie in series in front of the write
data's mux, inside the one-cycle journal match loop, and the flag then fans
out to every bit of the entry through chains of repair buffers. What is left
is the patch's logic depth: closing it needs the partial flag computed
beside the merge adder instead of after it, that is a change of ECO 1's RTL,
or a patch synthesised for the arrival times of its inputs.
