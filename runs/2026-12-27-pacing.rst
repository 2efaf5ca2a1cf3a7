ECO round of the base for the pacing cycle's hold
=================================================

DEC now also counts the head that waits in a fill pacing cycle as held
(commit 6c5af81), beside the head in a split fill's bubble (commit 95e65e8),
so the ingress empties the skid behind an ORET freeze that falls in a pacing
cycle. Run round-p lays both changes into the routed base of run rebuild-n,
as run round-o laid the first: ``make round-gds`` with ``build/start/flow``
holding rebuild-n's final database, extraction, DEF, synthesis netlist and
chains (made by ``make gds ROUTE_OPEN_TIMING=1`` at commit 1ac2f56), 14
threads. round-o and eco1-o are of the RTL before the pacing change and are
superseded.

Two changes to the patch stage go with it, both from round-o's sign-off,
whose hold misses were on ``ev_data`` into the ingress skid:

- The patch stage, the threshold swap and the base's post-route repair read
  the constraints after the extracted wires (commit 184a4b0). The port
  budgets take their reference clock pin from the clock arrivals at the time
  the SDC is read. On rebuild-n's final database the worst hold path from
  ``ev_data`` reads +6.66 ps at SS with the SDC read before the SPEF and
  -4.30 ps with it read after, as sign-off reads it; round-o's patch stage
  therefore never saw it.
- The patch stage frees the start's hold paths within its repair's 8 ps
  margin, not only its misses (commit 8098fca): on rebuild-n's extraction
  104 endpoints are within 8 ps and 5 miss. round-o's new route had moved
  the ``ev_data`` hold from -4.3 ps to -8.2 ps at sign-off.

Patch
-----

.. code-block:: text

   [INFO FLW-0801] start: setup -8.5 ps, hold -14.0 ps
   [INFO FLW-0845] start: 104 hold endpoints within 8 ps and 3 setup endpoints miss, 300 nets on their paths
   ECO CONE PASS: 1 endpoints, as listed in eco/round/registers.txt
   [INFO FLW-0807] 70 cells added, 1 dead cells removed
   [INFO FLW-0847] start's misses repaired on its extraction: setup -8.5 ps, hold 8.0 ps
   [INFO FLW-0840] patch placed: setup -172.7 ps at 1 endpoints, hold 1.0 ps at 0 endpoints (scan enable free), 7 slew and 0 load misses, placement estimates
   [INFO FLW-0840] patch repaired: setup 3.7 ps at 0 endpoints, hold 1.0 ps at 0 endpoints (scan enable free), 0 slew and 0 load misses, placement estimates
   [INFO FLW-0842] repair: 82 cells added, 5 resized
   SCAN SHIFT PASS: 16 chains
   ECO CHECK PASS: 17801 endpoints and 15329 register clocks match the new netlist, 9558 of them by proof
   [INFO FLW-0815] 152 cells added, 1 removed, 3 resized, 0 moved; 326 nets changed, 174 wires cleared

The only changed endpoint is still the ingress's ``held_q``; its new cone
takes 70 cells (6 in round-o), since the pace term leaves ``head_offer``
and enters ``head_blocked``. The hold repair on rebuild-n's extraction
brings every freed path to the 8 ps margin.

eco1-o's final stage
--------------------

Run eco1-o (ECO 1 on round-o, record *ECO round of the base for the split
fill's bubble*) finished its final stage and GDS: setup -110.8 ps at 196
endpoints routed, -89.1 ps at 116 endpoints after the threshold swap (TNS
-6.14 ns), hold -8.0 ps at 1 endpoint. It is of the RTL before the pacing
change, so it was not signed off and eco1 is laid out again on round-p.

Its worst path runs from ``g_lane[0].u_lane.set_q[10]`` through 27 of the
patch's cells, all SLVT already, to ``g_lane[0].u_lane.wait_data_q[77]``.
Read with OpenSTA on eco1-o's final database, the same endpoint has
+10.9 ps on placement estimates and -89.1 ps on the extracted wires: the
launch clock is 84 ps later than the capture clock on the extracted tree,
a hold buffer (``hold33611``, 57.6 ps) sits on the set register's output,
and the routed wires of the patch's nets are longer than estimated. Over
the 909 nets driven by the patch's cells with more than 0.5 fF estimated,
the extracted wire capacitance is 1.30 times the estimate in sum (median
1.27, 90th percentile 1.42; the worst nets 2 to 3.4 times, for example
``eco1_net_1424``, 25.6 fF against 7.5 fF).

Two ways to let the patch's repair see that were tried on the database
only, not in a run. Signal wires estimated at 1.3 times the platform's RC
per micron for every net make 1,277 endpoints of rebuild-n miss on
estimates (worst -232.0 ps, against 2 endpoints and -1.0 ps at the
platform's RC), all on held cells that the repair cannot change, so a
global scale does not serve. ``set_load -wire_load`` on one of the patch's
nets does move its paths on estimates (9.39 fF to 30 fF took the endpoint
from +10.9 ps to -31.7 ps), but the load would stay on the net's first part
after the repair buffers it. Neither is in the flow.

Route
-----

Routed whole, as round-o (``ECO_ROUTE_round = whole``): the wires of
121,886 nets taken out, and the detailed route ends with no marker after
eight iterations (48,372, 10,159, 8,400, 539, 47, 9, 9, then 0), 53 minutes
for the router at a peak of 25.0 GB, 14 threads.

.. code-block:: text

   [INFO FLW-0830] whole route, 326 changed nets
   [INFO FLW-0746] whole route: wires of 121886 nets taken out
   [INFO FLW-0825] detailed route: 0 markers after 1 attempts
   [INFO FLW-0744] antennas: none left after 0 repairs, 0 router markers

Final stage
-----------

.. code-block:: text

   [INFO FLW-0850] routed: setup -103.9 ps at 133 endpoints, hold -4.0 ps at 3 endpoints (scan enable free), 1595 slew misses
   [INFO FLW-0850] setup pass 1, 415 cells swapped: setup -56.7 ps at 75 endpoints, hold -4.0 ps at 3 endpoints (scan enable free), 1586 slew misses
   [INFO FLW-0850] setup pass 20, 8 cells swapped: setup -19.4 ps at 9 endpoints, hold -15.0 ps at 4 endpoints (scan enable free), 1580 slew misses
   [INFO FLW-0850] slew, 224 drivers swapped: setup -19.5 ps at 9 endpoints, hold -15.0 ps at 4 endpoints (scan enable free), 1299 slew misses
   [INFO FLW-0850] hold round 1, 4 cells swapped back, 0 swapped slower: setup -19.5 ps at 9 endpoints, hold -4.0 ps at 3 endpoints (scan enable free), 1299 slew misses
   [INFO FLW-0854] 1170 cells swapped to SLVT and 0 one flavour slower, none moved
   [INFO FLW-0855] final after the swap: setup -19.5 ps, hold -4.0 ps

The whole re-route again undoes rebuild-n's threshold swap where it
lengthens wires (-103.9 ps at 133 endpoints before the swap; round-o
-103.8 ps at 123). The swap passes stop at -19.5 ps on 9 endpoints, worse
than round-o's -2.8 ps: the worst path now runs from order bank 4's return
data (``return_data[125]``) to ``jm_decision[23]`` (-19.6 ps), then order
bank 7's return data into the level update's issue registers (-8.5 ps to
-1.1 ps, round-o's path). The threshold swap reads the port budgets as
sign-off does and ends at hold -4.0 ps on 3 endpoints. The final stage's
hold report, written before the swap by ``flow/finish.tcl``, which still
reads the constraints before the SPEF, lists the shift path from the
rollback sequencer's cycle counter into order bank 7's return data
(``u_rollback_seq.cycle_q[3]`` to ``return_data[6]``, -4.0 ps) and two
``ev_data`` paths into the skid (-2.3 ps, -0.2 ps). Read with OpenSTA on the
final database, constraints after the SPEF and scan enable free, only the
shift path misses (-3.99 ps). Its launching register is LVT with 447.7 ps
of setup slack through its output, yet the swap's hold round swapped no
cell slower; why was not looked into.

.. list-table::
   :header-rows: 1

   * - Flow reading at SS after the final stage
     - rebuild-n
     - round-o
     - round-p
   * - setup
     - -8.5 ps, 3 endpoints
     - -2.8 ps, 1 endpoint
     - -19.5 ps, 9 endpoints
   * - hold, scan enable free
     - -14.0 ps, 4 endpoints
     - -0.3 ps, 1 endpoint (port budgets read before the SPEF)
     - -4.0 ps, 3 endpoints
   * - slew misses
     - 1,201
     - 1,285
     - 1,299

Sign-off
--------

The whole ``signoff run`` on round-p's GDS (``-j 6``, recorded in
``runs/signoff.csv``) gives SIGNOFF OPEN: 25 checks pass, equivalence with
the present RTL, gate simulation, DRC, LVS, IR drop, mutants and bench among
them, and slack, clocks and electrical stay open.

.. code-block:: text

   OPEN  slack        31 of 36 items passed
           fail setup/func/SS: -0.019545 ns, g_order_bank[4].u_bank.u_port.return_data[125]$_DFF_P_/QN to jm_decision[23]$_SDFF_PN0_/D; 9 of 33433 endpoints miss, by 0.06359 ns in all
           fail hold/func/SS: -0.003988 ns, u_rollback_seq.cycle_q[3]$_SDFF_PP0_/QN to g_order_bank[7].u_bank.u_port.return_data[6]$_DFF_P_/SI; 1 of 33433 endpoints miss
           fail hold/func/FF: -0.000981 ns, ev_data[97] to u_ingress.g_entry[2].entry_value_q[97]$_DFF_P_/D; 1 of 33433 endpoints miss
   OPEN  clocks       6 of 10 items passed
           fail port_skew/func/SS/core_clk: 0.073057 ns (at most 0.05555), u_config.window_base[29]$_DFF_P_/CLK at 0.4891, mean 0.416
           fail port_skew/func/TT/core_clk: 0.055898 ns (at most 0.05555), u_config.window_base[29]$_DFF_P_/CLK at 0.3596, mean 0.3037
           fail slew/func/TT: 238.26 ps (at most 60), u_config.window_base[420]$_DFF_P_/CLK; 4931 of 15331 pins over
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 1286 pins over; worst _131567_/B 0.8714 ns (at most 0.32)
   SIGNOFF OPEN sbr (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The hold from ``ev_data`` into the skid, -8.2 ps at SS on 4 endpoints and
-1.7 ps at FF on 3 in round-o, is met at SS and misses by 1.0 ps at FF on 1
endpoint. The worse setup of the final stage stays. Port skew now also
misses at TT, by 0.3 ps. Own checks: scan shift (16 chains), four-state,
SLVT share (8.5%) and latency (9 cycles) pass; the own clock report fails
on skew (233.2 ps at SS) and on insertion (459.5 ps at SS against 450 ps;
round-o 454.7 ps). The floorplan check was not run again: the round moves
no cell.

eco1 on round-p: patch stage
----------------------------

Run eco1-p is ``make eco1-gds`` on round-p's final database, 14 threads.
Its first patch stage stopped the setup repair in its first iteration on
GRT-0703 (no route segment at a pin) in the incremental global route, and
went on with -211.9 ps on placement estimates; it was stopped as its
route began. The patch stage now ends and starts the incremental global route
again on that error and runs the step once more (commit c437829). In the
second run the setup repair stopped on the same error, ran again from
-210.2 ps and ended at -137.8 ps, and the chain step then stopped on
GRT-0013 (a net missing from the global router's structures):

.. code-block:: text

   [INFO FLW-0801] start: setup -19.5 ps, hold -4.0 ps
   [INFO FLW-0845] start: 107 hold endpoints within 8 ps and 9 setup endpoints miss, 414 nets on their paths
   ECO CONE PASS: 110 endpoints, as listed in eco/eco1/registers.txt
   [INFO FLW-0807] 1106 cells added, 0 dead cells removed
   [INFO FLW-0847] start's misses repaired on its extraction: setup -36.9 ps, hold 8.0 ps
   [INFO FLW-0840] patch placed: setup -1075.8 ps at 110 endpoints, hold 0.9 ps at 0 endpoints (scan enable free), 166 slew and 0 load misses, placement estimates
   [WARNING FLW-0843] the patch's setup repair stopped: GRT-0703
   [INFO FLW-0856] the patch's setup repair ran again after the global route was brought up to date
   [INFO FLW-0840] after the setup step: setup -137.8 ps at 109 endpoints, hold 0.9 ps at 0 endpoints (scan enable free), 0 slew and 0 load misses, placement estimates
   [INFO FLW-0844] 9 repair buffers in 2 chains of three or more removed
   [WARNING FLW-0843] the patch's chains repair stopped: GRT-0013
   [INFO FLW-0840] patch repaired: setup -125.5 ps at 109 endpoints, hold 0.9 ps at 0 endpoints (scan enable free), 0 slew and 0 load misses, placement estimates
   SCAN SHIFT PASS: 16 chains
   ECO CHECK PASS: 17801 endpoints and 15329 register clocks match the new netlist, 9631 of them by proof
   [INFO FLW-0815] 1230 cells added, 0 removed, 65 resized, 0 moved; 1759 nets changed, 527 wires cleared
   [WARNING FLW-0819] 1230 cells added, over the 250 that the specification allows an ECO

On round-o the same patch closed at -1.0 ps on estimates without an error.
A trial of the same patch stage with the incremental global route ended
before the repair (a copy of the script run on the database only, stopped
after the repair; not in the flow) had no global-route error, but its
setup step ended at -180.3 ps on estimates, and the chain step, which
removed 21 of the repair's buffers in 3 chains, left -63.6 ps at 107
endpoints. The errors therefore do not explain the whole gap to eco1-o: on
round-p the repair frees 2,986 cells (eco1-o 2,162), since the start's 9
setup misses and 107 hold paths within 8 ps are freed too, and it does not
converge on the patch's paths.

eco1-p's whole route ended with no marker after nine iterations (51,447,
12,296, 9,741, 596, 60, 11, 10, 10, then 0); its final stage reads setup
-183.4 ps and hold -8.8 ps routed, and -145.4 ps at 160 endpoints, hold
-8.9 ps at 3 and 1,943 slew misses after the swap (1,078 cells to SLVT).
eco1-p is not signed off and has no views: its patch is far from eco1-o's,
and the time left went to the base's sign-off and views. eco2 was not laid
out.
