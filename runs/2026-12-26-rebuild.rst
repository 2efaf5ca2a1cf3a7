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
base is 13 ps worse in setup and 13 ps worse in hold. The final stage and
the GDS stage then ended (``make gds``).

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

Sign-off
--------

The whole ``signoff run signoff/sbr.toml -j 6 --record`` on rebuild-n's GDS
and final database took 88 minutes beside the eco1 layout run:

.. code-block:: text

   SIGNOFF OPEN sbr (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail setup/func/SS: -0.008543 ns (at least 0), g_order_bank[7].u_bank.u_port.return_data[103]$_DFF_P_/QN to u_level_update.issue_read_b_q[12]$_SDFF_PN0_/D; 3 of 33433 endpoints miss, by 0.01364 ns in all
   fail hold/func/SS: -0.004655 ns (at least 0), ev_data[62] to u_ingress.g_entry[1].entry_value_q[62]$_DFF_P_/D; 1 of 33433 endpoints miss, by 0.004655 ns in all
   fail hold/func/TT: -0.004759 ns (at least 0), g_order_bank[5].u_bank.u_port.return_data[43]$_DFF_P_/QN to g_order_bank[5].u_bank.u_port.newest_data_q[43]$_DFF_P_/SI; 2 of 33433 endpoints miss, by 0.006202 ns in all
   fail hold/func/FF: -0.013998 ns (at least 0), g_order_bank[5].u_bank.u_port.return_data[43]$_DFF_P_/QN to g_order_bank[5].u_bank.u_port.newest_data_q[43]$_DFF_P_/SI; 4 of 33433 endpoints miss, by 0.02471 ns in all
   fail hold/shift/FF: -0.013998 ns (at least 0), g_order_bank[5].u_bank.u_port.return_data[43]$_DFF_P_/QN to g_order_bank[5].u_bank.u_port.newest_data_q[43]$_DFF_P_/SI; 4 of 49400 endpoints miss, by 0.02471 ns in all
   fail slew/func/SS: 1186 pins over; worst place15394/A 0.7676 ns (at most 0.32), place14036/A 0.7342 ns (at most 0.32)
   fail port_skew/func/SS/core_clk: 0.065477 ns (at most 0.05555), u_config.window_base[29]$_DFF_P_/CLK at 0.4745, mean 0.409; 1 of 667 port registers over
   fail slew/func/TT: 227.81 ps (at most 60), u_config.window_base[420]$_DFF_P_/CLK; 5022 of 15331 pins over

The sign-off's setup and hold figures equal the flow's own reading after
the swap. Mode ``shift`` now times ``scan_en``, and its hold misses are the
endpoints of mode ``func``: no path from ``scan_en`` misses at any corner.
The worst hold path is a shift path inside order bank 5's port (the return
register's QN through one RVT hold buffer into the newest-data register's
SI), where the capture clock runs through another leaf and clock gate
56 ps later than the launch clock at FF. The SS hold miss is ``ev_data``
into the ingress skid, as in swap-i. Port skew, which swap-i passed, fails
by 9.9 ps at one window-gate register (``window_base[29]``), whose clock
arrives 65 ps after the port registers' mean. Against swap-i: setup -8.5 ps
at 3 endpoints against +4.5 ps, hold -14.0 ps at FF against -1.0 ps, 1,186
slew misses against 1,177, clock-pin slew 227.8 ps on 5,022 pins against
243.7 ps on 4,970. The 25 checks that passed include equivalence against
the present RTL, LVS, DRC, IR drop and the gate-level simulation. The
figures are in ``runs/signoff.csv``.

Own checks (``make signoff-own``): the scan shift check passes on 16 chains,
the four-state check passes (``ev_ready`` rises 259 cycles after reset),
SLVT is 7.6% of 120,566 cells, the latency check reads 9 cycles, the
floorplan check passes, and each fails on its bad input. The own clock
report fails, as in swap-i: skew 221.3 ps at SS against the 60 ps team
limit (earliest 225.2 ps at ``g_lane[1].u_lane.write_banks[2]``, latest
446.5 ps at ``u_config.window_base[324]``).

eco1 and eco2 are built on this run's final database (record *ECO
revisions on the rebuilt base*).
