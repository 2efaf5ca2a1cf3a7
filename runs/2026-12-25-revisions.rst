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

eco1: sign-off
--------------

The whole ``signoff run`` of ``signoff/sbr_eco1.toml`` on eco1-i's GDS (six
jobs, recorded in ``runs/signoff.csv``):

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 1040 pins over; worst _134047_/A2 0.7728 ns (at most 0.32)
   FAIL  slack        31 of 36 items passed
         fail setup/func/SS: -0.29519 ns (at least 0), g_lane[0].u_lane.way_q$_DFF_P_/QN to g_lane[0].u_lane.u_journal_match.write_data_q[19]$_DFF_P_/D; 113 of 33431 endpoints miss
         fail hold/func/SS: -0.004173 ns (at least 0), ev_data[69] to u_ingress.g_entry[2].entry_value_q[69]$_DFF_P_/D; 2 of 33431 endpoints miss
         fail hold/func/FF: -0.002333 ns (at least 0), g_journal_bank[1].u_bank.u_port.oldest_row_q[4]$_DFF_P_/QN to g_journal_bank[1].u_bank.u_sram.u_macro/addr_in[4]; 1 of 33431 endpoints miss
   FAIL  clocks       7 of 10 items passed
         fail port_skew/func/SS/core_clk: 0.055916 ns (at most 0.05555), u_config.window_base[266]$_DFF_P_/CLK at 0.473, mean 0.4171; 1 of 668 port registers over
         fail slew/func/TT: 248.17 ps (at most 60), u_config.window_base[260]$_DFF_P_/CLK; 5114 of 15330 pins over
   figures: ... power_mw=161.6 ... setup_slack_ns=-0.29519 hold_slack_ns=-0.004173 ...
   SIGNOFF FAIL sbr_eco1 (not signed off): 26 passed; failed: slack, clocks, electrical

Equivalence (the layout against the patched RTL) and the frozen check (ports,
pins, pin order, outline, clock tree, M8, M9 and their vias against the
base) pass, as do bench, mutants, gate simulation, DRC, LVS, IR drop and the
rest. The pending rows for eco1 were written after this run, which therefore
reads FAIL rather than OPEN.

Own checks (``make eco1-checks``): 16 chains shift, the four-state check and
the latency check (9 cycles) pass, and the count fails:

.. code-block:: text

   cells_added 629
   cells_removed 0
   cells_resized 959
   cells_moved 21
   cells_added agrees with sign-off
   cells_moved agrees with sign-off
   FAIL eco_count: 629 cells added and 21 moved, over 250

The 21 moved cells are cells of the start that the patch's repair resized to
a wider cell, which legalization then shifted; 959 cells changed flavour or
size in place, most of them in the final stage's threshold swap.

eco1: hand-off views
--------------------

``make handoff-eco1`` built every view; the hand-off SDCs agree with the flow
SDC on all 18 port paths in each of the six mode and corner checks, the
Liberty model reads at most 42.6 ps better than the block, and
``scripts/pin_order.py check`` finds the abstracts of base and eco1 equal on
all 297 pins and equal to the pin table of the integration notes.

eco2: patch and route
---------------------

.. code-block:: text

   [INFO FLW-0840] patch repaired: setup -214.7 ps at 111 endpoints, hold -5.0 ps at 8 endpoints (scan enable free), 0 slew and 0 load misses, placement estimates
   [INFO FLW-0842] repair: 4 cells added, 60 resized
   [INFO FLW-0815] 40 cells added, 16 removed, 54 resized, 0 moved; 278 nets changed, 238 wires cleared

The route of the 278 changed nets went from 2,948 markers after its first
iteration to 364, 263, 99 and then 91, 91, 82, 82 in its eighth, and it
still held 80 in its fifteenth and sixteenth, the pattern of eco1-h's changed
route. It was stopped there, and the make rule's next mode, the whole
re-route, followed; that route was still in detailed route when the pass
ended. Run eco2-j below routes eco2 whole from the start.

eco2: whole route, final stage and sign-off (run eco2-j)
--------------------------------------------------------

Run eco2-j routes the patched eco2 database of eco2-i whole, as eco1 is
routed (``ECO_ROUTE_eco2 = whole``), then runs the final stage, the GDS and
the whole sign-off. The route ended clean in 59 minutes of detailed route:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0825] detailed route: 0 markers after 1 attempts
   [INFO FLW-0744] antennas: none left after 0 repairs, 0 router markers

The first final stage stopped with a segmentation fault in
``sta::Path::vertex`` at the threshold swap's first hold round. Twelve paths
missed hold there, and the search inside ``swap_slower`` freed the path ends
of the round's own search while the loop still read them. The base and eco1
had one hold path each, so they never reached a second path end. The round
now reads the cells and output pins of every missing path before its first
swap. The second final stage ran through:

.. code-block:: text

   [INFO FLW-0850] routed: setup -320.7 ps at 198 endpoints, hold -11.2 ps at 11 endpoints (scan enable free), 1133 slew misses
   [INFO FLW-0850] slew, 109 drivers swapped: setup -320.7 ps at 130 endpoints, hold -11.2 ps at 12 endpoints (scan enable free), 961 slew misses
   [INFO FLW-0850] hold round 1, 0 cells swapped back, 0 swapped slower: setup -320.7 ps at 130 endpoints, hold -11.2 ps at 12 endpoints (scan enable free), 961 slew misses
   [INFO FLW-0854] 418 cells swapped to SLVT and 0 one flavour slower, none moved

The whole ``signoff run`` of ``signoff/sbr_eco2.toml`` (six jobs, recorded in
``runs/signoff.csv``):

.. code-block:: text

   FAIL  electrical   3 of 13 items passed
         fail slew/func/SS: 960 pins over; worst _135585_/A2 0.8172 ns (at most 0.32), place13063/A 0.817 ns (at most 0.32)
         fail capacitance/func/TT: 1 pins over; worst _117189_/Y 23.1 fF (at most 23.04)
   FAIL  slack        31 of 36 items passed
         fail setup/func/SS: -0.32073 ns (at least 0), g_lane[0].u_lane.way_q$_DFF_P_/QN to g_lane[0].u_lane.u_journal_match.write_data_q[19]$_DFF_P_/D; 130 of 33433 endpoints miss, by 31.86 ns in all
         fail hold/func/SS: -0.003285 ns (at least 0), ev_data[126] to u_ingress.g_entry[0].entry_value_q[126]$_DFF_P_/D; 2 of 33433 endpoints miss, by 0.003963 ns in all
         fail hold/func/FF: -0.011211 ns (at least 0), g_order_bank[5].u_bank.u_port.newest_data_q[57]$_DFF_P_/QN to g_order_bank[5].u_bank.u_port.return_data[57]$_DFF_P_/D; 15 of 33433 endpoints miss, by 0.03275 ns in all
   FAIL  clocks       8 of 10 items passed
         fail slew/func/TT: 228.86 ps (at most 60), u_config.window_base[262]$_DFF_P_/CLK; 5076 of 15331 pins over
   SIGNOFF FAIL sbr_eco2 (not signed off): 26 passed; failed: slack, clocks, electrical

Equivalence (the layout against the patched RTL of both ECOs) and the frozen
check (ports, pins, pin order, outline and clock tree against eco1-i, M8, M9
and their vias, with the new flop excepted) pass, as do bench, mutants, gate
simulation, DRC, LVS, IR drop and the rest. Port skew passes on eco2, where
eco1-i missed it by 0.3 ps at one register.

The worst setup path is eco1-i's, 25 ps worse after a second whole re-route,
since ECO 2 does not touch the journal match. The whole re-route also left 15
hold misses at FF between the posted-write register and the return data of
order bank 5, where eco1-i had one journal bank address. They are the
base's class of short paths whose wires the re-route changed. ECO 2's own
flop meets timing.

Own checks: 16 chains shift (``make eco2-scan-shift-check``), the four-state
check and the latency check (9 cycles) pass, and the count passes:

.. code-block:: text

   cells_added 40
   cells_removed 16
   cells_resized 462
   cells_moved 20
   cells_added agrees with sign-off
   cells_moved agrees with sign-off
   PASS eco_count: 40 cells added and 20 moved, at most 250

The 20 moved cells are registers and gates of lane 0's journal set that the
patch's repair resized, which legalization then shifted.

``make handoff-eco2`` built every view. The hand-off SDCs agree with the flow
SDC on all 18 port paths in each of the six mode and corner checks, and the
Liberty model reads at most 42.4 ps better than the block. ``make
pin-order-check`` finds the abstracts of base, eco1 and eco2 equal on all 297
pins and equal to the pin table of the integration notes.

=============================== ============== ===============
eco2                            eco2-i         eco2-j
=============================== ============== ===============
route                           stopped at 80  whole, 0 markers
setup at SS (ps)                not built      -320.7 at 130
hold (ps)                       not built      -11.2 FF at 15, -3.3 SS at 2
slew misses at SS               not built      960
register clock pins over 60 ps  not built      5,076
cells added and moved           40 and 0       40 and 20
=============================== ============== ===============
