Seventh pass: the ECO round of the frozen base routed
=====================================================

Run route-h takes the routed database of run route-g (frozen RTL 7c02c2c)
through the closure ECO round, which now routes, and on to the final
database and the GDS (``make gds``, eight threads). This database is the
base from which the two late-change revisions start.

Repair
------

The round reads the routed wires extracted in a session of its own. Besides
slew and hold, it now repairs setup by cell sizes and threshold flavours
only, with no buffering:

.. code-block:: text

   [INFO FLW-0701] before: setup -104.4 ps at 244 endpoints, hold -19.1 ps at 18 endpoints (scan enable free), 2185 slew and 0 load misses
   [INFO RSZ-0038] Inserted 411 buffers in 773 nets.
   [INFO RSZ-0051] Resized 601 instances: 61 up, 0 up match, 0 down, 540 VT
   [INFO FLW-0701] sized: setup -18.5 ps at 4 endpoints, hold -19.1 ps at 18 endpoints (scan enable free), 962 slew and 0 load misses
   [INFO RSZ-0032] Inserted 119 hold buffers.
   [INFO FLW-0702] 1193 cells new, resized or moved (0 moved), 2930 nets to route again

New and resized cells were legalized with every other cell locked and with
one site kept clear on each side.

Route
-----

Two partial routes failed the same way. With guides on the changed nets
only (every other net kept its wires and lost its guides), the router's
first iteration held 10,000 to 25,000 markers and stopped at 80% of it:

.. code-block:: text

   Completing 80% with 25447 violations.
   [ERROR DRT-1231] Pin g_lane\[0\].u_lane.wait_row_q\[5\]$_DFF_P_/SE does not have access point

The pin belongs to an unchanged scan flop whose scan-enable net
(``net17403``, 68 pins) had no guides, and no new cell stands within 2 um of
it in the row, so the cause is not a new neighbour. It stopped the round of
run route-g in the same place, with and without guides kept on every net.
Reconnecting the pin did not give its net guides from an incremental global
route. The round's changes lie all over the block, and the first iteration
of a partial route walks the whole block anyway, so the stage now routes the
block again whole: every wire out, global route afresh with the global-route
stage's settings, then detailed route.

.. code-block:: text

   [INFO FLW-0746] whole route: wires of 117155 nets taken out
   [INFO DRT-0199]   Number of violations = 46108.     (iteration 0, 20 min)
   [INFO DRT-0199]   Number of violations = 9026.
   [INFO DRT-0199]   Number of violations = 7509.
   [INFO DRT-0199]   Number of violations = 374.
   [INFO DRT-0199]   Number of violations = 31.
   [INFO DRT-0199]   Number of violations = 12.
   [INFO DRT-0199]   Number of violations = 12.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 07:49:35, elapsed time = 01:04:22, memory = 20834.54 (MB), peak = 24277.47 (MB)
   [INFO FLW-0744] antennas: none left after 0 repairs, 0 router markers

Final figures
-------------

.. code-block:: text

   [INFO FLW-0502] final: 0 route violations, setup -65.6 ps, hold -1.0 ps
   tns max -5721.78
   Design area 35794 um^2 52% utilization.

=========================== ================ ================
Point                       route-g (final)  route-h (final)
=========================== ================ ================
setup                       -104.4 ps        -65.6 ps
TNS                         -7.99 ns         -5.72 ns
hold                        -19.1 ps         -1.0 ps
router markers              0                0
design area                 35,749 um2       35,794 um2
=========================== ================ ================

The sizing reached -18.5 ps on the old extraction with estimates for the
changed nets, but the whole route moved every wire, and setup came back to
-65.6 ps. The worst paths are the same class as before: the return registers
of order banks 5 and 1, behind their return gates, through the ORET compare
to the level update's issue registers (``issue_decision_q``) and to
``jm_decision``. The one hold miss ends at a return register of order bank
5.

Not checked or left open
------------------------

- A second sizing round on the new extraction was not run. Threshold swaps
  keep every cell's outline and pins, so such a round needs no new wires and
  is the cheapest next step for these paths.
- DRC ran with two further seeds on the GDS (``--only drc --seed 2`` and
  ``--seed 3``, own output folders): both pass, each on 149 of the 742
  windows, so about 40% of the windows have been drawn in all.

Sign-off
--------

The whole ``signoff run signoff/sbr.toml -j 6 --record`` on the GDS took 81
minutes beside the revision builds, and its figures are in
``runs/signoff.csv``:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 2641 s
           fail slew/func/SS: 1711 pins over; worst _135444_/A 0.8921 ns (at most 0.32)
   OPEN  slack        31 of 36 items passed, 2647 s
           fail setup/func/SS: -0.065638 ns (at least 0), g_order_bank[5].u_bank.u_port.return_data[44]$_DFF_P_/QN to u_level_update.issue_decision_q[176]$_SDFF_PN0_/D; 201 of 33431 endpoints miss, by 5.721 ns in all
           fail hold/func/SS: -0.000703 ns (at least 0), ev_data[126] to u_ingress.g_entry[0].entry_value_q[126]$_DFF_P_/D; 3 of 33431 endpoints miss
           fail hold/func/FF: -0.001045 ns (at least 0), g_lane[1].u_lane.order_posted[35]$_DFF_P_/QN to g_order_bank[5].u_bank.u_port.return_data[20]$_DFF_P_/SI; 1 of 33431 endpoints miss
   OPEN  clocks       8 of 10 items passed, 3981 s
           fail slew/func/TT: 243.71 ps (at most 60), u_config.window_base[359]$_DFF_P_/CLK; 4963 of 15330 pins over
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row sbr:record: remove the row
   SIGNOFF FAIL sbr (not signed off): 25 passed; failed: record; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The record row was removed, since the run wrote its figures. Power on the
workload is 161.1 mW. The own checks on the final netlist: scan shift passes
on 16 chains, the four-state check passes, SLVT is 6.5% of 118,628 cells, the
latency check reads 9 cycles, the floorplan check passes, and the own clock
report fails on skew (218.2 ps at SS, latest arrival 437.8 ps).
