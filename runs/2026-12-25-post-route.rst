Slew misses on detoured wires and a post-route repair round
==========================================================

Run swap-i, the base, leaves 1,177 pins over their slew limit at SS in the
whole sign-off (worst 0.87 ns against 0.32 ns). Run post-l tried a second
repair round after the ECO round's whole route, with its own extraction,
repair and a route of the changed nets only. The repair worked; the route did
not converge, so the round is kept on branch ``post-route`` and is not in the
flow. The slew repair's estimate was taken into the ECO round of the leaf-level
tree's pass instead (branch ``base-k``, run leaf-m).

Cause
-----

The figures below were read on swap-i's final database with
``scripts/slew_nets.tcl`` (the sign-off's SS parasitics, effective SDC and
``max_slew`` report) and ``scripts/route_detour.py`` (the final DEF). Both
are reports that pass or fail nothing; each stops with an error on an empty
input, as seen once on an empty report and an empty DEF.

- The 1,177 pins lie on 401 nets. 343 of the drivers are buffers that the
  placement and global-route repairs put in (238 ``place*``, 89 ``wire*``,
  16 ``load_slew*``), 195 of all drivers BUFx2 and 89 BUFx3, in SLVT after
  the swap; 36 are logic cells and 22 flops.
- Their wires are far longer than their pin boxes. Four examples, routed
  length against the box's half-perimeter:

  ============ ============= ============ ============ ============ ==========
  net          driver        box (um)     routed (um)  wire at SS   worst pin
  ============ ============= ============ ============ ============ ==========
  net16757     BUFx3, fo 28  97.6         339.9        59.9 fF      0.866 ns
  net43914     BUFx3, fo 4   101.0        282.0        55.7 fF      0.709 ns
  net43965     BUFx2, fo 4   76.8         336.9        58.9 fF      0.674 ns
  net44069     BUFx2, fo 3   78.2         226.6        42.9 fF      0.539 ns
  ============ ============= ============ ============ ============ ==========

- Over the whole block the routed length is 1,353,086 um against
  1,064,626 um of pin boxes (1.27; boxes from component origins). Of the
  16,551 nets with a box over 20 um, 2,443 are routed more than twice their
  box, and 1,521 of those have at most six pins; 1,426 of the 1,521 have
  their box centre at x 100 to 350 um, and 1,328 at y 40 to 100 um, the
  middle of the block, where the routed picture is densest.
- The ECO round (``flow/eco_repair.tcl``) reads the extracted wires and found
  2,185 misses, but ``repair_design`` sizes and buffers a net on a Steiner
  estimate at the platform's signal resistance and capacitance per micron.
  For a net routed three times its box that estimate is short enough, and
  962 misses were left in the same session. The whole route after the round
  then gave 1,711, and the final stage's threshold swap of the drivers 1,177.

Run post-l
----------

A stage between the ECO round and the final stage, on swap-i's ECO database
(branch ``post-route``, ``flow/post_extract.tcl``, ``flow/post_repair.tcl``,
``flow/post_route.tcl``), eight threads:

- Extraction in a session of its own, then ``repair_design -slew_margin 10
  -cap_margin 10`` with the signal resistance and capacitance per micron
  taken three times the platform's for that command only, then hold repair
  with an 8 ps margin and the scan enable free.
- Only the changed nets routed again; the unchanged nets keep their wires
  and lose their guides. Where markers remained, each unchanged net that a
  marker names lost its wires and got back the guides of the whole route,
  and the route ran again (six iterations a round, up to four rounds).

.. code-block:: text

   before: setup -65.6 ps at 202 endpoints, hold -1.0 ps at 1 endpoints (scan enable free), 1711 slew and 0 load misses
   Found 850 slew violations.  Resized 90 instances.  Inserted 1946 buffers in 850 nets.
   slew: setup -61.4 ps at 187 endpoints, hold -1.0 ps at 1 endpoints (scan enable free), 74 slew and 0 load misses
   Found 23 endpoints with hold violations.  Inserted 24 hold buffers.
   hold: setup -61.4 ps at 187 endpoints, hold 8.2 ps at 0 endpoints (scan enable free), 74 slew and 0 load misses
   2060 cells new, resized or moved (0 moved), 3045 nets to route again

The 74 misses left are read with the new nets on estimates, not on wires.

========= ========================== ======================================
round     nets routed                markers after each iteration
========= ========================== ======================================
1         3,045 changed              32,396, 788, 393, 208, 210, 208 (202)
2         and 164 named by markers   2,397 ... 209
3         and 2 more                 215 at every iteration
========= ========================== ======================================

The fourth round was stopped. An earlier try of the same route with 20
iterations and no freed nets held 196 to 199 markers from its seventh
iteration to its tenth. Of the 209 markers after round 2, 184 are shorts, 19
end-of-line keep-outs, 4 spacing and 2 end-of-line spacing; 207 lie on M2.
193 name one changed net and one unchanged net that round 2 had freed, and
16 name no changed net. At the five we read, a new BUFx2 of the repair stands
one site from locked cells in the lanes column (x 185 to 256 um), and the
short is an M2 stub at its pin's row edge.

Verdict
-------

- The detour estimate does what it is for: 850 missing nets buffered in one
  repair, with 74 misses left on estimates against 962 in the ECO round.
- A route of about 3,000 changed nets in the congested middle does not
  converge, even with the nets that markers name freed: those nets keep the
  guides of the whole route, and guides of 0.57 um cells leave them no other
  way past the new pins. The same limit held ECO 2's changed-net route at 80
  markers (run eco2-i).
- The estimate therefore goes into the ECO round, ahead of its whole route
  (next pass). A whole route can make new misses on nets that it routes
  longer than before; the final stage's swap of the drivers remains for
  those.

Not checked
-----------

- No database of the round was routed clean, so it was not extracted, and
  its slew, setup and hold after routing are unknown.
- The factor of three was taken from the examples above and the 2-to-3.5
  range of the missing nets; no other factor was tried.
- The markers were not read one by one beyond the five named; the cause
  given for them is inferred from those five and the M2 count.
