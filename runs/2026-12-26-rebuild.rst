Base laid out again with the configuration wait
===============================================

Run rebuild-n lays out the base from an empty build (``make gds
ROUTE_OPEN_TIMING=1``, eight threads) at commit 34c4cc9. Against run swap-i
the inputs differ in two places:

- the ingress keeps ``ev_ready`` low from the cycle after a configuration
  beat is taken until the beat has left ORET (``config_skid_q``,
  ``config_ahead`` and ``config_last`` in ``sbr_ingress.sv``), so no event
  waits in the skid behind it;
- mode ``shift`` sets no case analysis on ``scan_en``, so the pin and its
  tree are timed at ``scan_clk`` against the port budget.

The flow, its settings and the floorplan are those of runs route-h and
swap-i. The flow's own repairs already treat ``scan_en`` as free at the
global route and in the ECO round, so the mode change alters only what the
sign-off and the hand-off SDCs time.

Stages
------

Figures are at SS, from the stage logs (``FLW-0402``, ``FLW-0501``,
``FLW-0701``).

============================ ======================== ==========================
Stage                        rebuild-n                route-h and earlier runs
============================ ======================== ==========================
synthesis                    90,023 cells             90,282 cells
placement, after repair      setup +0.5 ps            +2.3 ps (place-closure-o)
global route                 overflow 0, setup        overflow 0, setup
                             -33.1 ps, hold +1.3 ps   -20.8 ps (groute-g)
detailed route               0 markers                0 markers
routed, extracted            setup -98.5 ps (224),    setup -104.4 ps (244),
                             hold -6.7 ps (13),       hold -19.1 ps (18),
                             2,327 slew misses        2,185 slew misses
ECO round after sizing       setup -53.4 ps (8),      setup -18.5 ps (4),
                             997 slew misses,         962 slew misses,
                             1,343 cells changed      1,193 cells changed
============================ ======================== ==========================

.. code-block:: text

   [INFO FLW-0402] global route: overflow 0, setup -33.1 ps, hold 1.3 ps
   [INFO FLW-0501] detailed route: 0 violations
   [INFO FLW-0701] before: setup -98.5 ps at 224 endpoints, hold -6.7 ps at 13 endpoints (scan enable free), 2327 slew and 0 load misses
   [INFO FLW-0701] sized: setup -53.4 ps at 8 endpoints, hold -6.7 ps at 14 endpoints (scan enable free), 997 slew and 0 load misses
   [INFO FLW-0702] 1343 cells new, resized or moved (0 moved), 3210 nets to route again
   [INFO FLW-0746] whole route: wires of 118807 nets taken out

The ECO round's sizing ends 35 ps further from closure than route-h's on
about as many changed cells, and the global route 12 ps worse than
groute-g's. Neither worst path runs through the ingress: at the global
route it is ``init_active`` to the entry gate of journal bank 3
(-33.1 ps), with ``rst_n`` to ``ev_ready`` fourth (-10.4 ps, its port
budget), and in the ECO round's sizing it ends at
``u_level_update.issue_decision[252]`` (-53.4 ps), the ORET decision
path of earlier runs. Only the worst endpoints were read, not the spread
of the 224.

The ECO round's whole route converged more slowly than route-h's (48,087
markers after its first iteration, 9,804 after the second, 8,257 after the
third) and ended with 0 markers after 80 minutes, against 59. The final
stage's threshold swap then ran its 20 setup passes:

.. code-block:: text

   [INFO FLW-0850] routed: setup -79.4 ps at 216 endpoints, hold -14.1 ps at 4 endpoints (scan enable free), 1831 slew misses
   [INFO FLW-0850] setup pass 1, 836 cells swapped: setup -65.6 ps at 82 endpoints, hold -14.1 ps at 4 endpoints (scan enable free), 1808 slew misses
   [INFO FLW-0850] setup pass 20, 10 cells swapped: setup -8.5 ps at 3 endpoints, hold -14.0 ps at 4 endpoints (scan enable free), 1803 slew misses
   [INFO FLW-0850] slew, 546 drivers swapped: setup -8.5 ps at 3 endpoints, hold -14.0 ps at 5 endpoints (scan enable free), 1201 slew misses
   [INFO FLW-0850] hold round 1, 1 cells swapped back, 0 swapped slower: setup -8.5 ps at 3 endpoints, hold -14.0 ps at 4 endpoints (scan enable free), 1201 slew misses

Setup was still gaining 2 to 3 ps a pass at the 20-pass limit. Against
swap-i (+4.5 ps, hold -1.0 ps, 1,183 slew misses at the same point) the
base is 13 ps worse in setup and 13 ps worse in hold; the hold endpoints
were not read. The final stage and the GDS stage then ended (``make gds``).
The whole sign-off, the own checks and the hand-off views of rebuild-n are
not done; a run of the sign-off's timing checks alone had not ended when the
work stopped.

Scan enable in mode shift
-------------------------

The shift mode's SDC read with OpenSTA on the routed database and its
extraction before the ECO round (``8_route.odb``, ``8_eco_in.spef``), at SS
and at FF, gives every path from ``scan_en``:

.. code-block:: text

   SS hold   u_config.window_base[322]$_DFF_P_/SE   3.67 (MET)
   SS setup  u_egress.upd_data[20]$_DFF_P_/SE    6094.36 (MET)
   FF hold   u_config.window_base[159]$_DFF_P_/SE   9.62 (MET)

The hold margin at SS is thin, and the ECO round and the whole route move
this tree, so the figure stands only for this database. The query was a
scratch script, not kept in the project.

Not done
--------

- The whole ``signoff run``, the own checks and the hand-off views of
  rebuild-n.
- eco1 and eco2 are not laid out on this base, with or without the
  qualified partial flag.
