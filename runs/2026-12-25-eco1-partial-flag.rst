ECO 1 partial flag ahead of the late selects
============================================

The trial ran the patch stage only, and run eco1-j then routed it (section
*Routed: run eco1-j*). Run eco1-i missed setup by 295 ps at SS on 113
endpoints, and its patch stage read
-238.3 ps on placement estimates (record *Late-change revisions on the
swapped base*). We changed the form of ECO 1's partial flag in
``eco/eco1/rtl.patch``, proved the new patched RTL equal to the old, ran the
eco1 bench on it and patched it into a copy of the swap-i database (run
eco1-partial-a). The frozen RTL and every other file of the ECO are as
before.

Cause
-----

The old journal match formed ``quantity_restored = q + f`` behind the way
select of the order record and the entry select of the journal set, compared
``n`` with it, and took ``n >= q`` from the carry of the merge adder. The flag
then selects the journal write data and the quantity of the waiting order
write. ``way_q`` and ``entry_q`` are clocked behind the stage gate and drive
every bit of those selects, so a 20-bit adder and a 20-bit compare stood in
series between the late selects and the flag. The worst path of eco1-i's
patched database, read again with ``scripts/eco_patch_slack.tcl``:

.. code-block:: text

   555.7 v g_lane[0].u_lane.entry_q$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)     fanout 29
   743.1 ^ _124797_/Y (AO21x1_ASAP7_75t_R)                              entry select of f
  1415.7 v eco1_cell_1/Y (INVx1_ASAP7_75t_SL)                           the flag
  1754.5 ^ g_lane[0].u_lane.u_journal_match.write_data_q[34]$_DFF_P_/D  slack -240.5 ps

Of the 1,199 ps from the register to the endpoint, 860 ps (19 cells) lie
between the register and the flag (``eco1_cell_1``, the first term of every
select of the patch), and 339 ps in the select's AND gates and the buffers
that take it to the muxes of the 110 changed endpoints.

Form
----

- The journal match forms ``n < q + f`` for each way of the order set and each
  entry of the journal set, straight from ``set_q`` and ``journal_set_q``.
  ``n >= q`` is formed for each way from the fill quantity, which carries
  ``n`` for a modify, as the merge adder's carry was. The flag is then
  ``price_kept && way_raised[way] && way_below[way][entry]``, so the late
  registers only pick one of four finished bits.
- Each ``n < q + f`` is one carry chain: ``q``, ``f`` and ``~n`` are added in
  carry-save form, and bit 20 of the sum of the two vectors is the compare.
- The old compare reads ``quantity_restored``, which wraps at 20 bits. With
  ``S = q + f + (2^20 - 1 - n)`` and ``c`` the carry out of ``q + f``, the old
  result is ``S[20]`` when ``c`` is 0 and ``S[21]`` when ``c`` is 1. ``S`` lies
  between 2^20 and 3 * 2^20 - 3 when ``c`` is 1, so both cases are
  ``S[20] ^ c``, and ``c`` comes from a second chain beside the first. The new
  form therefore equals the old on every input, with no rule on ``q + f``.
- The merge adder lost only its unused carry out. The fill lane passes
  ``way_q`` and both records' quantities to the journal match. No register is
  added or removed, and the hunks of ``sbr.sv`` and ``sbr_level_update.sv``
  are unchanged.

Proof
-----

``make eco1-partial-proof``, which ``make proofs`` now runs first, compares
the fill lane and journal match of ``build/eco1/src`` with the ones that run
eco1-i was built from (``formal/eco1_partial_reference.patch``, the two hunks
of the old ``rtl.patch``, applied to the frozen RTL). Yosys ``equiv_make``
pairs every signal named alike in both, registers and clock gates included,
and ``equiv_simple`` proves each pair over its logic back to the pairs before
it. The clock gate latches go through ``async2sync`` in both copies. The
proof holds from any state in which the registers agree, for any number of
cycles.

.. code-block:: text

   proof eco1-partial: proved, 2798 signals equal
   proof eco1-partial-no-wrap: not proved, 2 of 2798 signals unproved: partial u_journal_match.partial

The bad input ``tests/cases/formal/eco1/partial-no-wrap.patch`` drops the
``^ c`` term, so it differs from the old form only where ``q + f`` reaches
2^20. A copy with the way and entry indices of the flag's select swapped also
left exactly the flag unproved; it was run once and not kept. The whole
``make proofs`` passed with every case as listed (145 s).

The eco1 bench does not tell the bad input apart. Built and run as
``make eco-mutants`` builds its copies, on ``build/eco1/src`` with the edit of
the bad input, it passed all twelve runs:

.. code-block:: text

   python3 -c 'import json, sys; sys.path.insert(0, "eco"); import eco_mutants as m;
     d = json.load(open("build/eco1/src/design.json")); p = d["bench"]["plusargs"];
     print(m.trial(("partial-no-wrap", "rtl/sbr_journal_match.sv", "return total[20] ^ restored[20];",
       "return total[20];"), "build/eco1/src", "build/trial/no-wrap-bench", d,
       [r for r in p if "+then=" in r] + [r for r in p if "+then=" not in r]))'
   ('partial-no-wrap', 'survived', '')

Its quantities stay far below 2^20, so only the proof covers the wrap.

Bench and hand mutants
----------------------

``signoff run signoff/sbr_eco1.toml --only lock,design,bench -j 2 --out
build/signoff/eco1-test`` after ``make eco1-src``:

.. code-block:: text

   N/A   lock         ... nothing was compared
   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        15 of 15 items passed, 60 s
   figures: bench_event_rate=1 bench_fill_rate=1 bench_fill_lanes=2 bench_latency_cycles=9

The lock check had no lock to compare with in this build, so it was not
applied. ``eco/eco_mutants.py`` edits the text of the patched RTL, so its four
partial-flag edits and its merge adder edit now name the new lines. The
at-fill edit, which the old file made as ``<=``, adds one to the carry-save
sum, which turns ``n < q + f`` into ``n <= q + f``.

``make eco-mutants`` (ECO 1 and ECO 2 applied together) caught 19 of the 21
edits, and the two that survive are the two listed as out of reach in
``eco/eco_mutants.py``. Its control copy, the eco2 bench on the new eco1,
passed every run.

Patch stage
-----------

``make eco1-patch ECO1_AFTER= BACKEND_THREADS=4`` on a copy of the base
build's ``build/flow`` (swap-i), ``build/eco1/flow/logs/8_patch.log``:

.. code-block:: text

   [INFO FLW-0801] start: setup 4.5 ps, hold -1.0 ps
   read 624 cells, base 90303, new 91833, database 129056 instances
   changed cones: 1047 functions not in the database by structure, 10 found there by proof, 126 as complements
   patch: 1158 cells to add, 1363 database nets reused, 110 pins reconnected
     by source: 72 cofactor, 2 cofactor, 153 inverter, 119 mux, 814 select
   [INFO FLW-0840] patch placed: setup -1373.7 ps at 110 endpoints, hold -5.0 ps at 7 endpoints (scan enable free), 147 slew and 0 load misses, placement estimates
   [INFO FLW-0840] patch repaired: setup -0.0 ps at 1 endpoints, hold -5.0 ps at 7 endpoints (scan enable free), 0 slew and 0 load misses, placement estimates
   [INFO FLW-0842] repair: 90 cells added, 467 resized
   SCAN SHIFT PASS: 16 chains
   ECO CHECK PASS: 17800 endpoints and 15328 register clocks match the new netlist, 10371 of them by proof
   [INFO FLW-0815] 1248 cells added, 0 removed, 112 resized, 0 moved; 1767 nets changed, 519 wires cleared

The slack of the written databases, after the repaired cells were legalized,
comes from ``scripts/eco_patch_slack.tcl`` (``make eco1-patch-slack``, and
with ``ECO1_PATCH_DB`` set to a copy of eco1-i's patched database).

The eco1-i column is from its patch log in the main build
(``build/eco1/flow/logs/8_patch.log``, whose FLW lines the record
*Late-change revisions on the swapped base* quotes) and from its patched
database, copied and read with the same script.

.. list-table::
   :header-rows: 1

   * - Figure
     - eco1-i
     - eco1-partial-a
   * - Cells of the whole synthesised block
     - 90,301
     - 91,833
   * - Functions of the changed cones not in the database
     - 454
     - 1,047
   * - Patch cells, of them the select cone
     - 536, 234
     - 1,158, 814
   * - Setup with the patch placed (FLW-0840)
     - -1,143.4 ps at 110 endpoints
     - -1,373.7 ps at 110 endpoints
   * - Setup after the repair (FLW-0840)
     - -238.3 ps at 110 endpoints
     - -0.0 ps at 1 endpoint
   * - Repair (FLW-0842)
     - 93 added, 269 resized
     - 90 added, 467 resized
   * - Cells added, resized, moved (FLW-0815)
     - 629, 35, 0
     - 1,248, 112, 0
   * - Nets changed, wires cleared
     - 989, 360
     - 1,767, 519
   * - Hold, scan enable free
     - -5.0 ps at 7 endpoints
     - -5.0 ps at 7 endpoints
   * - Setup of the written database
     - -240.5 ps
     - -3.0 ps
   * - Changed endpoints below 0, 25 and 50 ps
     - 110, 110, 110
     - 6, 97, 106
   * - Median slack of the changed endpoints
     - -209.2 ps
     - +11.4 ps
   * - Endpoints of the block below 0, 25, 50 and 100 ps
     - 110, 142, 278, 1,043
     - 6, 129, 274, 1,042
   * - ECO CHECK, endpoints proved
     - pass, 10,470
     - pass, 10,371

The repair swapped 602 cells to a faster threshold and sized 263 up
(``RSZ-0051``), against 371 and 282 in eco1-i.

Worst path now
--------------

The late registers are off the worst paths: the worst path from ``way_q``
has +27.1 ps and the worst from ``entry_q`` +37.6 ps. The worst path of the
block now starts at a quantity bit of journal entry 0 and runs through the
compare itself:

.. code-block:: text

   559.3 ^ g_lane[0].u_lane.journal_set_q[26]$_DFF_P_/QN (SDFHx2_ASAP7_75t_SL)
  1207.3 v eco1_cell_1/Y (INVx2_ASAP7_75t_SL)                           the flag
  1483.2 ^ g_lane[0].u_lane.wait_data_q[18]$_DFF_P_/D                   slack -3.0 ps

The flag takes 648 ps (16 cells, two of them repair buffers) after the
register, against 860 ps in eco1-i. The select then takes 276 ps, against
339 ps: three AND gates with ``price_kept``'s terms, which
``eco/eco1/select.ys`` ties inside the flag, two with the terms that refine
the select for the wait data (the way and an action bit), and the buffers to
the muxes.

Open and not checked
--------------------

- The trial did not route the revision. In eco1-i the route and the final
  stage took the worst slack from -238.3 ps at the patch stage to -323.2 ps,
  and the threshold swap back to -295.2 ps. Here 97 of the 110 changed
  endpoints lay within 25 ps of zero on placement estimates, so the routed
  revision was expected to miss by some tens of picoseconds. Run eco1-j
  below routed it.
- The patch is twice the size: 1,248 cells added against 629 in eco1-i and
  the specification's 250. The select cone grew from 234 to 814 cells, since
  it now holds four three-operand compares with their wrap carries and two
  ``n >= q`` compares, where the old flag reused the base's restore adder.
  Two smaller forms were not tried: the flag formed for the two entries only,
  with the way select left in front, and the wrap carries left out under a
  rule that ``q + f`` never reaches 2^20. That rule should hold, because a
  fill only moves quantity from the order to its entry, but it is not proved
  at the block.
- The specification's ECO 1 section, carried in ``eco/eco1/doc.patch``, was
  rewritten for the new form after the trial. The comment of
  ``eco/eco1/select.ys`` still says that tying ``price_kept`` takes the
  adder's operand mux out of the flag, which no longer holds. It is left as
  it was, because the file is an input of the patch stage and a change would
  rebuild the patch that run eco1-j routes.
- Not run: the route, the final stage, the revision's whole sign-off, its own
  checks, ``make mutants`` and coverage on eco1, and the eco2 patch stage on
  this eco1.

Routed: run eco1-j
------------------

Run eco1-j is ``make eco1 ECO1_AFTER=`` with this patch on the final database
of run swap-i: the patched database of trial eco1-partial-a (patch stage run
at four threads, every later stage at eight), routed whole, then the final
stage with the threshold swap and the GDS.

.. code-block:: text

   [INFO FLW-0830] whole route, 1767 changed nets
   [INFO DRT-0267] cpu time = 06:04:12, elapsed time = 00:50:54, memory = 21151.37 (MB), peak = 24749.67 (MB)
   [INFO FLW-0825] detailed route: 0 markers after 1 attempts
   [INFO FLW-0850] routed: setup -137.8 ps at 255 endpoints, hold -1.6 ps at 2 endpoints (scan enable free), 1508 slew misses
   [INFO FLW-0850] setup pass 1, 546 cells swapped: setup -91.1 ps at 167 endpoints, hold -1.6 ps at 2 endpoints (scan enable free), 1496 slew misses
   [INFO FLW-0850] slew, 248 drivers swapped: setup -82.0 ps at 113 endpoints, hold -1.6 ps at 2 endpoints (scan enable free), 1231 slew misses
   [INFO FLW-0854] 1053 cells swapped to SLVT and 0 one flavour slower, none moved
   [INFO FLW-0855] final after the swap: setup -82.0 ps, hold -1.6 ps

The first route of eco1-j was stopped by the kernel's out-of-memory killer in
its second detailed-route iteration, while a whole sign-off and a hand-off
build ran beside it (25 GB for the router, 15 GB for sign-off); it was run
again alone.

The whole ``signoff run`` of ``signoff/sbr_eco1.toml`` on eco1-j's GDS (six
jobs, recorded in ``runs/signoff.csv``; the verdict reads OPEN because the
eco1 rows of ``signoff/pending`` stood from eco1-i):

.. code-block:: text

   fail slew/func/SS: 1223 pins over; worst _133710_/A2 0.8324 ns (at most 0.32), _132137_/A2 0.8299 ns (at most 0.32)
   fail setup/func/SS: -0.081991 ns (at least 0), g_lane[0].u_lane.journal_set_q[60]$_DFF_P_/QN to g_lane[0].u_lane.wait_data_q[71]$_DFF_P_/D; 113 of 33431 endpoints miss, by 5.825 ns in all
   fail hold/func/SS: -0.004304 ns (at least 0), ev_data[127] to u_ingress.g_entry[1].entry_value_q[127]$_DFF_P_/D; 8 of 33431 endpoints miss, by 0.01982 ns in all
   fail hold/func/FF: -0.001638 ns (at least 0), u_config.window_base[264]$_DFF_P_/QN to u_config.window_base[456]$_DFF_P_/SI; 2 of 33431 endpoints miss, by 0.00278 ns in all
   fail slew/func/TT: 237.27 ps (at most 60), g_order_bank[5].u_bank.u_port.return_data[60]$_DFF_P_/CLK; 5281 of 15330 pins over
   SIGNOFF OPEN sbr_eco1 (not signed off): 26 passed; open: slack, clocks, electrical

Equivalence (the layout against the patched RTL) and the frozen check pass,
and port skew passes. The own checks: 16 chains shift, the four-state and
latency checks (9 cycles) pass, and the count fails:

.. code-block:: text

   cells_added 1248
   cells_resized 1033
   cells_moved 77
   cells_added agrees with sign-off
   cells_moved agrees with sign-off
   FAIL eco_count: 1248 cells added and 77 moved, over 250

``make handoff-eco1`` built every view of eco1-j: the hand-off SDCs agree
with the flow SDC on all 18 port paths in each of the six checks, the model
reads at most 42.4 ps better than the block, and ``make pin-order-check``
finds the abstracts of base, eco1 (eco1-j) and eco2 (eco2-j) equal on all
297 pins.

The worst path now starts at the journal set register and runs through the
carry-save compare to the flag (813 ps from the clock pin), then through the
flag's select gates and their buffers to the waiting order's write data. Its
launching register sits behind the stage gate and its capturing register
behind the wait gate, and the capture clock arrives 69 ps earlier than the
launch clock at SS, which the path cannot afford:

.. code-block:: text

    453.41 ^ g_lane[0].u_lane.journal_set_q[60]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_SL)
   1266.62 v eco1_cell_1/Y (INVx2_ASAP7_75t_SL)                  the flag
   1551.74 ^ g_lane[0].u_lane.wait_data_q[71]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)
   1495.02 ^ g_lane[0].u_lane.wait_data_q[71]$_DFF_P_/CLK, capture edge 1111.00
    -81.99   slack (VIOLATED)

The next step is a shorter select behind the flag (the flag drives 110
endpoints through three levels of AND gates and buffers) or a later capture
clock at the waiting order's write data.

=================================== ============ ============
eco1                                eco1-i       eco1-j
=================================== ============ ============
patch stage setup (ps)              -238.3       -0.0
routed, before the swap (ps)        -323.2       -137.8
final, after the swap (ps)          -295.2       -82.0
endpoints missing setup (final)     113          113
cells added (patch)                 629          1,248
hold, worst (ps)                    -4.2 SS      -4.3 SS
slew misses at SS                   1,040        1,223
cells added and moved (count)       629 and 21   1,248 and 77
=================================== ============ ============

eco2 on eco1-j, patch stage (run eco2-k)
----------------------------------------

``make eco2-patch`` on eco1-j's final database (four threads) patched ECO 2
as on eco1-i. It was not routed in this pass.

.. code-block:: text

   [INFO FLW-0840] patch placed: setup -420.8 ps at 3 endpoints, hold -5.0 ps at 8 endpoints (scan enable free), 8 slew and 0 load misses, placement estimates
   [INFO FLW-0840] patch repaired: setup 3.2 ps at 0 endpoints, hold -5.0 ps at 8 endpoints (scan enable free), 0 slew and 0 load misses, placement estimates
   SCAN SHIFT PASS: 16 chains
   ECO CHECK PASS: 17801 endpoints and 15329 register clocks match the new netlist, 9547 of them by proof
   [INFO FLW-0815] 50 cells added, 18 removed, 4 resized, 0 moved; 149 nets changed, 99 wires cleared
