The base laid out from the present RTL
======================================

Run base-q lays out the base from an empty build (``make gds
ROUTE_OPEN_TIMING=1``, 14 threads) at commit f819607, whose stages up to
the ECO round's route are those of commit 63c86ba, and its final stage at
commit 63c86ba. Its RTL and constraints are those of the present
commit: the ingress's wait behind configuration beats, DEC's hold of the
head in a split fill's bubble and in a pacing cycle, and mode ``shift``
timing ``scan_en``. The flow, its settings and the floorplan are those of
run rebuild-n; the final stage now routes again the nets of any router
marker that the whole route leaves (below). The ECO round of runs round-o
and round-p is no longer needed, since the flow lays every change out at
once, and eco1 now patches this run's final database.

Stages
------

Figures are at SS, from the stage logs (``FLW-0402``, ``FLW-0501``,
``FLW-0701``, ``FLW-0850``).

============================ ======================== ==========================
Stage                        base-q                   rebuild-n
============================ ======================== ==========================
synthesis                    90,073 cells             90,023 cells
placement, after repair      setup +0.3 ps,           setup +0.5 ps
                             91,439 cells
global route                 overflow 0, setup        overflow 0, setup
                             -29.2 ps, hold -5.0 ps,  -33.1 ps, hold +1.3 ps,
                             11,314 hold buffers      8,524 hold buffers
detailed route               0 markers after eight    0 markers
                             iterations (46 min)
routed, extracted            setup -76.9 ps (283),    setup -98.5 ps (224),
                             hold -33.8 ps (43),      hold -6.7 ps (13),
                             2,257 slew misses        2,327 slew misses
ECO round after sizing       setup -22.9 ps (3),      setup -53.4 ps (8),
                             1,046 slew misses,       997 slew misses,
                             1,336 cells changed;     1,343 cells changed
                             hold repaired to +8 ps
                             with 204 buffers
ECO round's whole route      1 marker after 18        0 markers
                             iterations (43 min)
============================ ======================== ==========================

.. code-block:: text

   [INFO FLW-0402] global route: overflow 0, setup -29.2 ps, hold -5.0 ps
   [INFO FLW-0501] detailed route: 0 violations
   [INFO FLW-0701] before: setup -76.9 ps at 283 endpoints, hold -33.8 ps at 43 endpoints (scan enable free), 2257 slew and 1 load misses
   [INFO FLW-0701] sized: setup -22.9 ps at 3 endpoints, hold -34.6 ps at 43 endpoints (scan enable free), 1046 slew and 1 load misses
   [INFO FLW-0702] 1336 cells new, resized or moved (0 moved), 3144 nets to route again
   [INFO FLW-0746] whole route: wires of 118986 nets taken out
   [INFO FLW-0744] antennas: none left after 0 repairs, 1 router markers

The routed database's hold misses before the ECO round (-33.8 ps at 43
endpoints; worst ``g_order_bank[5].u_bank.u_port.return_data[61]``) are
repaired by the round's hold step, which inserts 204 buffers and ends at
its 8 ps margin.

The router marker
-----------------

The ECO round's whole route ended with one marker that its last eleven
iterations kept (45,971, 8,897, 7,128, 347, 10, 2, 2, then 1):

.. code-block:: text

   violation type: Metal Spacing
   	srcs: inst:g_order_bank\[3\].u_bank.u_sram.u_macro net:net18204
   	bbox = (165.8170, 128.9280) - (165.8880, 128.9520) on Layer M4

``net18204`` runs from a wire buffer west of order bank 3's SRAM
(x = 164.2 um) over it to four gates east of it (x = 184 um). Its guides
climb from M2 to M6 in the global-route cell next to the SRAM's west edge
(x = 165.30 to 165.87 um, the edge at 165.888 um), whose M1 to M4
obstruction covers the whole macro, so the M4 landing of the climb sits
71 nm from it.

The final stage now repairs such a marker before fill: the wires of the
nets named by the markers are taken out and those nets alone are routed
again over every other wire, with the other nets' guides set aside for the
route and put back after it. Routed again from its own guides, the net kept
the marker (first try, stopped: 7, then 1 for 19 iterations). With its
guides widened by one global-route cell (0.57 um) on each side, it routed
clean:

.. code-block:: text

   [INFO FLW-0740] 1 of 1 changed nets have guides, every other net's guides dropped
   [INFO FLW-0506] marker repair, round 1: 1 nets routed again, 0 markers left
   [INFO FLW-0502] final: 0 route violations, setup -98.0 ps, hold -2.0 ps

The repair's route took 16 minutes, most of it the router's pin access over
the whole block.

Final stage
-----------

.. code-block:: text

   [INFO FLW-0850] routed: setup -98.0 ps at 222 endpoints, hold -2.0 ps at 6 endpoints (scan enable free), 1733 slew misses
   [INFO FLW-0850] setup pass 1, 910 cells swapped: setup -77.8 ps at 105 endpoints, hold -2.0 ps at 6 endpoints (scan enable free), 1728 slew misses
   [INFO FLW-0850] setup pass 10, 18 cells swapped: setup -26.3 ps at 37 endpoints, hold -1.3 ps at 6 endpoints (scan enable free), 1723 slew misses
   [INFO FLW-0850] setup pass 14, 0 cells swapped: setup -26.3 ps at 37 endpoints, hold -1.3 ps at 6 endpoints (scan enable free), 1719 slew misses
   [INFO FLW-0850] slew, 539 drivers swapped: setup -26.3 ps at 37 endpoints, hold -1.3 ps at 6 endpoints (scan enable free), 1108 slew misses
   [INFO FLW-0850] hold round 1, 1 cells swapped back, 0 swapped slower: setup -26.3 ps at 37 endpoints, hold -2.0 ps at 6 endpoints (scan enable free), 1108 slew misses
   [INFO FLW-0854] 1921 cells swapped to SLVT and 0 one flavour slower, none moved
   [INFO FLW-0855] final after the swap: setup -26.3 ps, hold -2.0 ps

The swap stopped after its fourteenth pass with no cell left to swap on a
path within its 5 ps margin, at -26.3 ps on 37 endpoints (rebuild-n:
-8.5 ps on 3 after 20 passes, still gaining). The worst path after the swap
runs from ``oret_body_q[71]`` to ``u_level_update.issue_decision[241]``,
the ORET decision path of earlier runs. Its first four cells after the
register are LVT (``place15186`` BUFx3, ``_114983_`` INVx1 at 137 ps,
``place14836`` BUFx2) and the launching register is RVT with 187 ps from
clock to QN, while every later cell is SLVT; the launch clock arrives
48 ps after the capture clock (436.6 ps against 485.0 ps less one period,
through ``u_front_gate``). Why the swap left those LVT cells was not found
in this session: the swap takes every cell on each path within its margin,
so either that path was not among the paths that it searched or its cells
were taken back by the hold round (one cell). The register is not swapped,
since the stage swaps only LVT and RVT cells that are not clock cells, and
the register is one.

Slew misses after the swap are 1,108 (swap-i 1,177, rebuild-n 1,201).

Own checks
----------

``make -k scan-shift-check x-check vt-share clock-report latency-check``
and ``make check-floorplan``, with the flow's 14 threads so that no stage
runs again:

.. code-block:: text

   SCAN SHIFT PASS: 16 chains
   X CHECK PASS: ev_ready, upd_valid and scan_out known in 416 cycles
   PASS vt_share: SLVT is 7.4% of 120671 cells
   earliest 222.9 ps at u_level_update.ahead_at_q[12]$_SDFF_PN0_/CLK
   latest   422.8 ps at g_order_bank[5].u_bank.u_port.return_data[122]$_DFF_P_/CLK
   FAIL skew 199.9 ps at SS, limit 60 ps
   PASS latency_check: bench_latency_cycles is 9.0, limit 11
   PASS utilization: 48.3% of the core
   PASS spare_room: 80.9 um2 of 84.0 free beside the journal match

The clock report stops at SS on the skew, as in every earlier run; the
latest insertion, 422.8 ps, is within the team's 450 ps (round-p 459.5 ps,
swap-i 437.8 ps).

The thread count of the base's stages up to placement is part of their
command, and so of their stage hash: a ``make`` of any later target at the
default of eight threads ran synthesis again in this build and removed its
netlist, which was made again with 14 threads (the floorplan stage's hash
then matched again) before the sign-off read it.

eco1 on base-q: patch stage
---------------------------

Run eco1-q is ``make eco1-gds ECO1_AFTER=`` on base-q's final database,
eight threads, with the patch stage of commit 63c86ba: the start's hold
paths are freed only where they miss, and the patch takes no copy of a
signal behind a hold buffer where another exists.

.. code-block:: text

   [INFO FLW-0801] start: setup -26.3 ps, hold -2.0 ps
   [INFO FLW-0845] start: 6 hold endpoints and 37 setup endpoints miss, 116 nets on their paths
   ECO CONE PASS: 110 endpoints, as listed in eco/eco1/registers.txt
   [INFO FLW-0807] 1105 cells added, 0 dead cells removed
   [INFO FLW-0847] start's misses repaired on its extraction: setup -63.8 ps, hold 0.1 ps
   [INFO FLW-0840] patch placed: setup -896.9 ps at 123 endpoints, hold 2.6 ps at 0 endpoints (scan enable free), 131 slew and 0 load misses, placement estimates
   [INFO FLW-0841] 2480 cells and 1533 nets free for the repair, 114053 cells and 120652 nets held
   [INFO FLW-0840] after the setup step: setup -5.4 ps at 2 endpoints, hold 2.6 ps at 0 endpoints (scan enable free), 0 slew and 0 load misses, placement estimates
   [INFO FLW-0840] patch repaired: setup -5.4 ps at 2 endpoints, hold 2.6 ps at 0 endpoints (scan enable free), 0 slew and 0 load misses, placement estimates
   [INFO FLW-0842] repair: 34 cells added, 383 resized
   SCAN SHIFT PASS: 16 chains
   ECO CHECK PASS: 17801 endpoints and 15329 register clocks match the new netlist, 9645 of them by proof
   [INFO FLW-0815] 1139 cells added, 0 removed, 96 resized, 0 moved; 1642 nets changed, 503 wires cleared
   [WARNING FLW-0819] 1139 cells added, over the 250 that the specification allows an ECO

The setup repair ran without a global-route error and ended at -5.4 ps on
placement estimates (eco1-p: -125.5 ps after two errors, eco1-o: -1.0 ps).
The hold repair of the start's six misses on its extraction made its setup
-63.8 ps before the patch's repair, which freed those paths' cells too. The
patch adds 1,139 cells against the specification's 250.

Sign-off
--------

The whole ``signoff run signoff/sbr.toml -j 6 --record`` on base-q's GDS
and final database, beside eco1-q's patch and route and the hand-off views,
took 96 minutes:

.. code-block:: text

   SIGNOFF OPEN sbr (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 25 checks that passed include equivalence with the present RTL, the
bench, gate simulation, mutants, DRC, LVS, routing, IR drop and power
(161.4 mW at TT). Its failing items, each under a row of
``signoff/pending``:

.. code-block:: text

   fail setup/func/SS: -0.026311 ns (at least 0), oret_body_q[71]$_DFF_P_/QN to u_level_update.issue_decision[241]$_SDFF_PN0_/D; 37 of 33433 endpoints miss, by 0.4389 ns in all
   fail hold/func/SS: -0.001353 ns (at least 0), ev_data[26] to u_ingress.g_entry[0].entry_value_q[26]$_DFF_P_/D; 5 of 33433 endpoints miss, by 0.004668 ns in all
   fail hold/func/FF: -0.002015 ns (at least 0), g_order_bank[7].u_bank.u_port.newest_data_q[116]$_DFF_P_/QN to g_order_bank[7].u_bank.u_port.return_data[116]$_DFF_P_/D; 1 of 33433 endpoints miss, by 0.002015 ns in all
   fail slew/func/SS: 1106 pins over; worst _133772_/A2 0.7489 ns (at most 0.32), _130409_/A2 0.7457 ns (at most 0.32)
   fail port_skew/func/SS/core_clk: 0.12049 ns (at most 0.05555), u_level_update.ahead_at_q[12]$_SDFF_PN0_/CLK at 0.2942, mean 0.4146; 1 of 667 port registers over
   fail slew/func/TT: 322.25 ps (at most 60), g_order_bank[5].u_bank.u_port.return_data[122]$_DFF_P_/CLK; 4984 of 15331 pins over

The sign-off's setup figure equals the flow's reading after the swap. The
port-skew miss is a chain end: ``u_level_update.ahead_at_q[12]``, the
earliest-clocked register of the block (222.9 ps at SS in the own clock
report), drives ``scan_out[10]`` and so counts as a port register (round-p
missed at ``u_config.window_base[29]``). Clock-pin slew is worse than in
every earlier base (swap-i 243.7 ps, round-p 238.3 ps).

Hand-off views
--------------

``make handoff-base`` on base-q's final database (three threads):

.. code-block:: text

   PASS port_timing: 20 port paths of build/handoff/base/work/handoff_func_SS.rpt agree with build/handoff/base/work/flow_func_SS.rpt within 0.02 ps
   SS shift hold  scan_en        24.11     24.11  scan_en -> u_config.window_enable[9]$_DFF_P_/SE
   FF shift hold  scan_en        13.15     13.16  scan_en -> u_config.window_base[151]$_DFF_P_/SE
   SS clock tree path 217.73 to 422.76 ps
   hold   scan_out       45.35     37.68       -7.67  u_level_update.ahead_at_q[12]$_SDFF_PN0_/QN -> scan_out[10]

All six port-timing checks pass (each mode at SS, TT and FF). The Liberty
model reads at most 45.1 ps better than the block and worse only at
``scan_out`` hold: 7.67 ps at SS and 0.84 ps at TT (round-p 1.25 ps at SS).
The pin-order check across the revisions did not run: eco1 and eco2 have no
views on base-q.

Against swap-i
--------------

============================= ================= =================
figure                        swap-i            base-q
============================= ================= =================
setup at SS                   +4.5 ps           -26.3 ps (37)
hold                          -0.8 ps SS,       -1.4 ps SS (5),
                              -1.0 ps FF        -2.0 ps FF (1)
Liberty slew misses at SS     1,177             1,106
clock-pin slew at TT          243.7 ps          322.3 ps
port skew                     met               120.5 ps at SS
own clock skew, insertion     218.2, 437.8 ps   199.9, 422.8 ps
============================= ================= =================

base-q is worse than swap-i in setup, hold, clock-pin slew and port skew,
and better in Liberty slew and the own clock report.

eco1-q's whole route was started after its patch stage and had not ended
when this record was written; it is not in the repository's results.
