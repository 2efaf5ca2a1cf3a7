Threshold swap on the routed base
=================================

Run swap-i takes the routed database of run route-h (the ECO round's whole
re-route, no router marker) through the final stage again, which now ends
with a threshold swap (``flow/vt_swap.tcl``, ``make gds``, eight threads).

Cause
-----

The ECO round of run route-h sized the worst paths to -18.5 ps on the wires
of the first route, and its whole re-route moved every wire, which left the
base at -65.6 ps on 201 endpoints. The worst paths start at the order banks'
return registers, which their cloned return gates clock about 90 ps late, and
run through the ORET compare to the level update's issue registers. About
half of the cells on them were still RVT or LVT.

The three threshold flavours of each ASAP7 cell have the same outline and the
same pin shapes; their LEF macros differ only in the threshold implant layer.
A cell swapped for its own flavour therefore needs no new wire, and the
extraction of the final database stays valid.

Stage
-----

The final stage fills, writes the database and extracts it as before; a
second session then reads the database and the extracted parasitics per
corner and swaps, without moving a cell:

- every cell on a path with less than 5 ps of setup slack to SLVT, pass
  after pass;
- the driver of each net that misses its slew limit to SLVT;
- every swapped cell on a path that then misses hold back to its own flavour,
  and otherwise one cell on the path, the register included, one flavour
  slower where it has 30 ps of setup slack to spare.

Clock buffers and clock gates are never swapped. The first attempt with the
resizer's own threshold move (``repair_timing -sequence vt_swap``) crashed
in the global router's callback without an incremental global route started,
and once started it moved the worst slack from -65.6 to -44.8 ps in 500
iterations and then alternated; the own passes replace it.

.. code-block:: text

   [INFO FLW-0850] routed: setup -65.6 ps at 202 endpoints, hold -1.0 ps at 1 endpoints (scan enable free), 1711 slew misses
   [INFO FLW-0850] setup pass 1, 708 cells swapped: setup -42.5 ps at 50 endpoints, hold -2.2 ps at 2 endpoints (scan enable free), 1708 slew misses
   [INFO FLW-0850] setup pass 8, 14 cells swapped: setup -8.1 ps at 2 endpoints, hold -2.2 ps at 2 endpoints (scan enable free), 1704 slew misses
   [INFO FLW-0850] setup pass 16, 10 cells swapped: setup 0.4 ps at 0 endpoints, hold -2.2 ps at 2 endpoints (scan enable free), 1704 slew misses
   [INFO FLW-0850] setup pass 20, 6 cells swapped: setup 4.5 ps at 0 endpoints, hold -2.2 ps at 2 endpoints (scan enable free), 1704 slew misses
   [INFO FLW-0850] slew, 564 drivers swapped: setup 4.5 ps at 0 endpoints, hold -2.2 ps at 2 endpoints (scan enable free), 1183 slew misses
   [INFO FLW-0850] hold round 1, 1 cells swapped back, 0 swapped slower: setup 4.5 ps at 0 endpoints, hold -1.0 ps at 1 endpoints (scan enable free), 1183 slew misses
   [INFO FLW-0854] 1680 cells swapped to SLVT and 0 one flavour slower, none moved
   [INFO FLW-0855] final after the swap: setup 4.5 ps, hold -1.0 ps

A first run with eight setup passes stopped at -8.1 ps with 14 cells swapped
in its last pass, still converging; the stage now allows 20.

Result
------

- Setup at SS closes in the flow: +4.5 ps (was -65.6 ps at 201 endpoints).
- Slew misses fall from 1,711 to 1,183. The rest need buffers, that is new
  wires.
- The hold miss of run route-h stays: -1.0 ps at FF on the scan path from
  ``g_lane[1].u_lane.order_posted[35]`` to
  ``g_order_bank[5].u_bank.u_port.return_data[20]`` (scan input), through two
  hold buffers that are RVT already; the launching register has less than
  30 ps of setup slack, so the stage does not slow it.
- 1,680 more SLVT cells; the sign-off figures below give the share.

Sign-off
--------

The whole ``signoff run`` on the GDS of run swap-i (six jobs, 71 minutes,
recorded in ``runs/signoff.csv``) passes 25 checks and leaves three open:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 1177 pins over; worst _135444_/A 0.8656 ns (at most 0.32)
   OPEN  slack        32 of 36 items passed
         fail hold/func/SS: -0.00079 ns (at least 0), ev_data[126] to u_ingress.g_entry[0].entry_value_q[126]$_DFF_P_/D; 3 of 33431 endpoints miss
         fail hold/func/FF: -0.001045 ns (at least 0), g_lane[1].u_lane.order_posted[35]$_DFF_P_/QN to g_order_bank[5].u_bank.u_port.return_data[20]$_DFF_P_/SI; 1 of 33431 endpoints miss
   OPEN  clocks       8 of 10 items passed
         fail slew/func/TT: 243.71 ps (at most 60), u_config.window_base[359]$_DFF_P_/CLK; 4970 of 15330 pins over
   figures: ... power_mw=161.25 ... setup_slack_ns=0.004501 hold_slack_ns=-0.001045 ...

Setup passes at every mode and corner. DRC on the same GDS with seeds 2 and
3 (``--only drc --seed N``, own output folders) passes too, each run drawing
its own share of the windows; the threshold implant is the only layer that
the swap changed. Own checks on the final netlist
(``make scan-shift-check x-check vt-share clock-report check-floorplan``):
16 chains shift, the four-state check passes, SLVT is 7.9% of 118,628
cells, the floorplan check passes, and the clock report fails on skew as
before (218.2 ps at SS, latest arrival 437.8 ps): the swap touches no clock
cell.
