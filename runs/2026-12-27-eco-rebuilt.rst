ECO revisions on the rebuilt base
=================================

Run eco1-n builds the eco1 revision on the final database of run rebuild-n
(``make eco1 ROUTE_OPEN_TIMING=1``, eight threads, commit 1e46384 for the
layout), and run eco2-n the eco2 revision on eco1-n's (``make eco2
ROUTE_OPEN_TIMING=1``). Against runs eco1-j and eco2-j (records *ECO 1
partial flag ahead of the late selects* and *Late-change revisions on the
swapped base*) two inputs changed: the base is rebuild-n, with the
ingress's wait behind configuration beats and ``scan_en`` timed in mode
``shift``, and ECO 1's partial flag is qualified by the lane's valid bit.
The flow, the select and cofactor edits and the route modes are those of
eco1-j and eco2-j.

eco1: patch
-----------

.. code-block:: text

   [INFO FLW-0801] start: setup -8.5 ps, hold -14.0 ps
   ECO CONE PASS: 110 endpoints, as listed in eco/eco1/registers.txt
   [INFO FLW-0807] 1181 cells added, 0 dead cells removed
   [INFO FLW-0840] patch placed: setup -1210.9 ps at 112 endpoints, hold 1.0 ps at 0 endpoints (scan enable free), 143 slew and 0 load misses, placement estimates
   [INFO FLW-0841] 2193 cells and 1501 nets free for the repair, 114241 cells and 120780 nets held
   [INFO FLW-0840] patch repaired: setup -163.0 ps at 112 endpoints, hold 1.0 ps at 0 endpoints (scan enable free), 0 slew and 0 load misses, placement estimates
   [INFO FLW-0842] repair: 109 cells added, 521 resized
   SCAN SHIFT PASS: 16 chains
   ECO CHECK PASS: 17801 endpoints and 15329 register clocks match the new netlist, 10594 of them by proof
   [INFO FLW-0815] 1290 cells added, 0 removed, 95 resized, 0 moved; 1790 nets changed, 500 wires cleared
   [WARNING FLW-0819] 1290 cells added, over the 250 that the specification allows an ECO

The patch with the qualified flag adds 1,181 cells before repair and 1,290
after it (eco1-j: 1,248 in all), and the ECO check proves the patched
netlist against the present patches' RTL.

eco1: route
-----------

The whole block is routed again, as for eco1-j: 50,472 markers after the
first iteration, 11,670, 9,761, 588, 75, 30, 29, 29, and 0 after the
ninth, in 85 minutes of detailed route (21.6 GB).

.. code-block:: text

   [INFO FLW-0746] whole route: wires of 121561 nets taken out
   [INFO FLW-0825] detailed route: 0 markers after 1 attempts
   [INFO FLW-0744] antennas: none left after 0 repairs, 0 router markers

eco1: final stage
-----------------

.. code-block:: text

   [INFO FLW-0502] final: 0 route violations, setup -280.9 ps, hold -3.5 ps
   [INFO FLW-0850] routed: setup -280.9 ps at 334 endpoints, hold -3.5 ps at 5 endpoints (scan enable free), 1969 slew misses
   [INFO FLW-0850] setup pass 20, 16 cells swapped: setup -239.3 ps at 157 endpoints, hold -30.4 ps at 10 endpoints (scan enable free), 1951 slew misses
   [INFO FLW-0850] slew, 296 drivers swapped: setup -238.7 ps at 157 endpoints, hold -30.4 ps at 11 endpoints (scan enable free), 1686 slew misses
   [INFO FLW-0850] hold round 1, 7 cells swapped back, 0 swapped slower: setup -243.2 ps at 157 endpoints, hold -3.4 ps at 5 endpoints (scan enable free), 1689 slew misses
   [INFO FLW-0854] 1723 cells swapped to SLVT and 0 one flavour slower, none moved

Setup after the swap is -243.2 ps at 157 endpoints, against -82.0 ps in
eco1-j. The worst path before the swap (``8_final_setup.rpt``) runs from
``g_lane[0].u_lane.set_q[7]`` (launched 472 ps after the clock edge at the
pin, behind the lane's stage gate) through the flag's compare and select
cells to ``g_lane[0].u_lane.u_journal_match.write_data_q[11]``, captured
97 ps earlier (374 ps, behind the journal match's write gate). Between
``eco1_cell_1867`` and ``eco1_cell_1881`` the path crosses ten
``BUFx6f`` repair buffers in series (``rebuffer46342`` to
``rebuffer46354``), each driving only the next, all placed within 1 um of
each other at about (54.8, 24.7) um: 176 ps of the 1,262 ps from the
launch register's clock pin. They are not in rebuild-n's database, so the patch stage's
repair made them. 23 such buffers lie on the ten worst paths. Removing
chains of single-fanout repair buffers after the patch's repair is the
next change to the patch stage; it has not been run.

eco1: sign-off
--------------

The whole ``signoff run signoff/sbr_eco1.toml -j 6 --record`` on eco1-n's
GDS, beside the eco2 layout run:

.. code-block:: text

   SIGNOFF FAIL sbr_eco1 (not signed off): 24 passed; failed: mutants, gatesim; open: slack, clocks, electrical; not applicable: antenna, rebuilt, levels, faults, record
   error run: with no mutant on, run test=random,seed=1,power_up,... of sbr_tb does not pass on the RTL as Yosys reads it: BENCH FAIL: cycle 602: ev_ready is high in cycle 2 of reset
   fail setup/func/SS: -0.24325 ns (at least 0), g_lane[0].u_lane.set_q[75]$_DFF_P_/QN to g_lane[0].u_lane.u_journal_match.write_data_q[9]$_DFF_P_/D; 157 of 33433 endpoints miss, by 21.55 ns in all
   fail hold/func/SS: -0.002445 ns (at least 0), u_rollback_seq.cycle_q[3]$_SDFF_PP0_/QN to g_order_bank[7].u_bank.u_port.return_data[6]$_DFF_P_/SI; 2 of 33433 endpoints miss, by 0.002491 ns in all
   fail hold/func/FF: -0.003428 ns (at least 0), g_order_bank[3].u_bank.u_port.return_data[77]$_DFF_P_/QN to g_order_bank[3].u_bank.u_port.oldest_data_q[14]$_DFF_P_/SI; 4 of 33433 endpoints miss, by 0.008348 ns in all
   fail slew/func/SS: 1676 pins over; worst _131557_/A2 0.8156 ns (at most 0.32), _153736_/B 0.8106 ns (at most 0.32)
   fail capacitance/func/SS: 1 pins over; worst g_journal_bank[3].u_bank.u_port.oldest_data_q[28]$_DFF_P_/QN 46.2 fF (at most 46.08)
   fail port_skew/func/SS/core_clk: 0.070271 ns (at most 0.05555), u_config.window_base[29]$_DFF_P_/CLK at 0.4816, mean 0.4113; 1 of 667 port registers over
   fail slew/func/TT: 222.73 ps (at most 60), u_config.window_base[420]$_DFF_P_/CLK; 5195 of 15331 pins over

Equivalence against the patched RTL and the frozen check against rebuild-n
(ports, pins, pin order, outline, clock tree, M8 and M9) pass. The gate
simulation failed on the bench's reset race described below; with the
mended bench, ``signoff run signoff/sbr_eco1.toml --only bench,gatesim``
on the same netlists gives ``PASS  gatesim      24 of 24 items passed`` (and the bench 15 of 15).
The mutants check stopped on the same race, in its run with no mutant on
(the RTL as Yosys reads it); with the mended bench, ``--only mutants``
passes (``PASS  mutants      2 of 2 items passed``: 93.3% of the
mutants and 85.0% of the control mutants caught; the survivors are at
``sbr_ingress.sv`` line 191 and ``sbr_regfile_128x64.sv`` line 13, and in
control at ``sbr_bank_port.sv`` lines 70, 81 and 101).

Own checks (``make eco1-checks``): 16 chains shift, the four-state check
passes, the latency check reads 9 cycles, and the count fails:

.. code-block:: text

   cells_added 1290
   cells_removed 0
   cells_resized 1748
   cells_moved 54
   FAIL eco_count: 1290 cells added and 54 moved, over 250

The 54 moved cells are cells of rebuild-n that the patch's repair resized
and legalization shifted; most of the 1,748 resized cells changed flavour in
the final stage's threshold swap.

eco1: gate simulation and the bench's reset
-------------------------------------------

The whole sign-off of eco1-n failed its gate simulation on the six runs
that pass ``+power_up`` (added with ECO 1's qualified flag), on the
synthesised and the routed netlist alike and for every register
initialisation, while the same runs pass in RTL simulation:

.. code-block:: text

   FAIL  gatesim      12 of 24 items passed, 1100 s
         fail final/test=config,power_up,...: fails from seed1, seed2, seed3, ones: BENCH FAIL: cycle 602: ev_ready is high in cycle 2 of reset

The failing reset is the third of these runs, the one that the test itself
starts with ``start_block`` right after the power-up sequence. That task
wrote ``rst_n`` low at the rising edge (``rst_n <= 0``, which Verilator runs
as a blocking write, INITIALDLY). At gate level the ``ev_ready`` register
took its D input before the cone from ``rst_n`` was evaluated again in that
time step, so it stayed high for one more cycle than in RTL, where the
register reads ``rst_n`` directly; the block's internal reset registers
behaved the same in both. The bench's ``apply_reset`` already changes
``rst_n`` a quarter period after the edge for this reason, and
``start_block`` does the same now. In the base bench ``start_block`` only
runs at time 0, with ``rst_n`` already low, so the base never met it; the
base's synthesised netlist with eco1's bench and ``+power_up`` fails in the
same way before the change. With the change, scratch builds of eco1's
synthesised netlist passed ``config`` (seed 1 and all ones) and
``directed_b`` with ``+power_up``.

eco2: patch
-----------

.. code-block:: text

   [INFO FLW-0801] start: setup -243.2 ps, hold -3.4 ps
   ECO CONE PASS: 4 endpoints, as listed in eco/eco2/registers.txt
   [INFO FLW-0807] 34 cells added, 17 dead cells removed
   [INFO FLW-0813] u_config.journal_overflow_q$_SDFFE_PN0P_ joins chain 6 at place 160 of 958
   [INFO FLW-0840] patch repaired: setup -167.4 ps at 112 endpoints, hold -5.3 ps at 2 endpoints (scan enable free), 0 slew and 0 load misses, placement estimates
   SCAN SHIFT PASS: 16 chains
   ECO CHECK PASS: 17802 endpoints and 15330 register clocks match the new netlist, 10445 of them by proof
   [INFO FLW-0815] 37 cells added, 17 removed, 42 resized, 0 moved; 248 nets changed, 211 wires cleared

ECO 2 adds 37 cells and removes 17 on eco1-n (eco2-j: 40 and 16), within
the specification's 250. The setup figure on placement estimates is eco1's
path, which the patch's repair shortened since some of its cells lie on the
changed nets; the routed figure decides.

eco2's whole route was stopped at 70% of its first detailed-route
iteration (24,334 markers so far), about an hour in, to leave the cores to
eco1's sign-off and views. At that rate the route and the final stage
would have ended well after the time left for this work.

Not done
--------

- eco2-n's route, final stage, sign-off, own checks and hand-off views.
- A patch stage that removes chains of single-fanout repair buffers, and
  eco1 laid out again with it.
- The base's hold and setup misses (rebuild-n) by an ECO on its routed
  database; any such ECO changes the database that eco1 and eco2 start
  from, so both would be laid out again after it.
