# Bushtit-SBR

Bushtit-SBR is the speculative order-book reconciler of one market-data
channel of a futures feed-handler ASIC. It takes one decoded event per cycle
from the decoder, keeps the order table and the price levels of 32
instruments, applies trade-summary fills at once and journals them, and
confirms or rolls back each fill when the exchange's own delete or modify
arrives or its timeout expires. Every change leaves as an update beat towards
the trigger engine. The block is flat, in ASAP7, with one 900 MHz clock, 21
SRAM macros and about 90,000 standard cells.

![Routed layout of run round-p](runs/img/routed.png)

The block is not signed off. The base is run round-p: the routed base of
run rebuild-n with an ECO round that lays in the DEC stage's hold of the
head in a split fill's bubble and in a fill pacing cycle. Its whole
sign-off passes 25 checks (equivalence with the present RTL, gate
simulation, DRC, LVS and IR drop among them) and leaves slack, clocks and
electrical open. eco1 and eco2 are not laid out on the present RTL (see
*Status*).

## Revisions

| revision | content | RTL | database |
| --- | --- | --- | --- |
| base | the frozen RTL with the ingress's wait behind configuration beats and the head held at DEC in a split fill's bubble and in a pacing cycle | commit 7c02c2c, and `sbr_ingress.sv`, `sbr.sv` and `sbr_issue.sv` as of commit 6c5af81 | run round-p: `make round-gds` on run rebuild-n, which `make gds ROUTE_OPEN_TIMING=1` laid out from an empty build at commit 1ac2f56 (copied to `build/start/flow`); patch script as of commit 8098fca |
| eco1 | base with ECO 1, split-fill confirmation, its partial flag qualified by the lane's valid bit | `eco/eco1/*.patch` on the base RTL | not signed off on this RTL: `make eco1` on round-p (run eco1-p) was routed and finished (setup -145.4 ps after the swap), its patch repair having stopped on global-route errors. Run eco1-o (commit 800c518) is eco1 on round-o, without the pacing cycle's hold, and run eco1-n (commit 1e46384) eco1 on rebuild-n |
| eco2 | eco1 with ECO 2, sticky journal-overflow flag (STATUS bit 0) | `eco/eco2/*.patch` on eco1 | not laid out on this RTL. Run eco2-n (patch stage only) is on eco1-n, and run eco2-j (commit fdff826) was laid out on eco1-i |

Each revision's RTL, testbench and document changes are patches that make
applies to a copy in `build/`, so the base's sources stay as they are.

## Targets and results

The RTL was frozen at commit 7c02c2c (see the specification, *RTL freeze*).
Since then the ingress keeps `ev_ready` low behind a configuration beat
(commit 34c4cc9), mode `shift` times `scan_en`, and DEC holds the head in a
split fill's bubble (commit 95e65e8) and in a fill pacing cycle (commit
6c5af81). Run rebuild-n lays out the base with the first two, and the ECO
round of run round-p lays the last two into it.

Timing is at SS (0.63 V, 100 C) with 5% OCV and the specification's
uncertainty, as the whole `signoff run` reads it on the GDS. The SRAM models
have a typical view only, so every timing figure that involves a macro is an
estimate. Each figure names its run; the runs table is `runs/runs.rst`.

The present base is run round-p (record *ECO round of the base for the
pacing cycle's hold*): `make round-gds`, with 14 threads for its route, on
the final database of run rebuild-n. Its patch stage adds 152 cells (70 for
the ingress's `held_q`, 82 from its repair, most of them hold buffers on
rebuild-n's 104 hold paths within 8 ps) and removes 1, the ECO check proves
the patched netlist against the present RTL, and the block is routed again
whole. Signed off whole (`signoff run`, recorded in `runs/signoff.csv`):

| target | specification | round-p |
| --- | --- | --- |
| patch | | 152 cells added, 1 removed, 3 resized, none moved; ECO CHECK passes (17,801 endpoints, 9,558 by proof); 16 chains shift |
| routing | no marker | 0 markers after the whole route (eight iterations) |
| final stage after the threshold swap, flow's own reading at SS | slack >= 0, Liberty slew limits | setup -19.5 ps (9 endpoints), hold -4.0 ps (3, scan enable free), 1,299 slew misses (round-o: -2.8 ps, -0.3 ps, 1,285) |
| whole sign-off | SIGNOFF PASS | open: slack, clocks, electrical; 25 passed, DRC, LVS, equivalence, IR drop and gate simulation among them |
| setup and hold at sign-off | slack >= 0 | setup -19.5 ps at SS on 9 endpoints (order bank 4's return data to `jm_decision[23]`, then order bank 7's return data to the level update's issue registers); hold -4.0 ps at SS on 1 (the shift path from `u_rollback_seq.cycle_q[3]` into order bank 7's `return_data[6]`) and -1.0 ps at FF on 1 (`ev_data[97]` into the ingress skid; round-o: -8.2 ps at SS on 4) |
| slew and load at sign-off | Liberty and SDC limits | 1,286 slew misses at SS (worst 0.87 ns against 0.32 ns), no load miss |
| clock-pin slew, port skew at sign-off | at most 60 ps at TT; the port budget | 238.3 ps on 4,931 of 15,331 register clock pins; port skew 73.1 ps at SS and 55.9 ps at TT against 55.6 ps at `u_config.window_base[29]` |
| own checks | | scan shift (16 chains), four-state, SLVT share (8.5%) and latency (9 cycles) pass; the own clock report fails on skew (233.2 ps at SS) and insertion (459.5 ps at SS against 450 ps); the floorplan is rebuild-n's |
| `scan_en` in mode `shift` | slack >= 0 | hold +11.18 ps at SS and +14.59 ps at FF, setup +5,992 ps at SS (`make handoff-base`, flow SDC) |
| hand-off views | | built (`make handoff-base`): 20 port paths agree in each of six checks, the model reads at most 43.1 ps better than the block and 1.25 ps worse in one group (hold at `scan_out`, SS), and the abstract agrees with eco1-n's and with the pin table |
| power | | 161.5 mW at TT on the workload |

Run round-o, the same round without the pacing cycle's hold (record *ECO
round of the base for the split fill's bubble*), signed off with setup
-2.8 ps at SS on 1 endpoint and hold -8.2 ps at SS on 4 (`ev_data` into the
skid), with the same open checks; it is superseded.

Its start, run rebuild-n (record *Base laid out again with the
configuration wait*), was laid out from an empty build with `make gds
ROUTE_OPEN_TIMING=1` on eight threads, with the flow of run swap-i, and
signed off whole:

| target | specification | rebuild-n |
| --- | --- | --- |
| size | about 50,000 instances | 90,023 cells at synthesis, 91,931 after placement |
| setup after placement | >= -56 ps | +0.5 ps after the stage's repair |
| setup and hold at global route | setup within about 20 ps | overflow 0, setup -33.1 ps, hold +1.3 ps (8,524 hold buffers) |
| routing | no marker | 0 markers after the detailed route |
| routed, on extracted wires before the ECO round | | setup -98.5 ps (224 endpoints), hold -6.7 ps (13), 2,327 slew misses (route-h: -104.4 ps, -19.1 ps, 2,185) |
| ECO round after its sizing, on estimates | | setup -53.4 ps (8), 997 slew misses, 1,343 cells changed (route-h: -18.5 ps, 962, 1,193) |
| ECO round's whole route | no marker | 0 markers; on extracted wires setup -79.4 ps (216), hold -14.1 ps (4), 1,831 slew misses (route-h: -65.6 ps, 1,711) |
| final stage after the threshold swap, flow's own reading at SS | slack >= 0, Liberty slew limits | setup -8.5 ps (3 endpoints), hold -14.0 ps (4, scan enable free), 1,201 slew misses (swap-i: +4.5 ps, -1.0 ps, 1,183) |
| whole sign-off | SIGNOFF PASS | open: slack, clocks, electrical; 25 passed, DRC, LVS, equivalence, IR drop and gate simulation among them |
| setup and hold at sign-off | slack >= 0 | setup -8.5 ps at SS (3 endpoints: order bank 7's return data to the level update's issue read registers); hold -14.0 ps at FF (4, shift paths inside order bank 5's port), -4.8 ps at TT (2), -4.7 ps at SS (1, `ev_data` into the ingress skid) |
| slew and load at sign-off | Liberty and SDC limits | 1,186 slew misses at SS (worst 0.77 ns against 0.32 ns), no load miss |
| clock-pin slew, port skew at sign-off | at most 60 ps at TT; the port budget | 227.8 ps on 5,022 of 15,331 register clock pins; port skew 65.5 ps against 55.6 ps at one window-gate register |
| own checks (`make signoff-own`) | | scan shift (16 chains), four-state, SLVT share (7.6%), latency (9 cycles) and floorplan pass; the own clock skew fails (221.3 ps at SS against the team's 60 ps), as in swap-i |
| `scan_en` in mode `shift` | slack >= 0 | no path from the pin misses in the whole sign-off; before the ECO round, hold +3.7 ps at SS and +9.6 ps at FF, setup +6,094 ps at SS, from the pin to every scan-enable and test-enable pin (OpenSTA on the routed database and its extraction, not the whole sign-off) |
| outline, utilization, spare room | as below | `make check-floorplan` passes: 48.4% after placement, 81.0 of 84.0 um2 free beside the journal match |
| event rate, fills per lane | >= 1.0, >= 0.5 | 1.0 and 0.5 (bench run `workload`, `make test`) |
| event-to-update latency | <= 11 cycles | 9 in the workload, 11 for a configuration beat right behind an event, 9 for events behind a configuration beat (bench run `config`) |
| mutants caught, RTL coverage | 26 of 30 and 14 of 20; 90% | 28 of 30 and 17 of 20; 99.6% of lines, 99.0% of branches (`make mutants`, `make coverage`) |

The base of the frozen RTL (run swap-i: the routed database of run route-h
through the final stage with the threshold swap, flow at commit edcd1b4;
whole sign-off recorded in `runs/signoff.csv`, records *Seventh pass* and
*Threshold swap on the routed base*):

| target | specification | measured | run |
| --- | --- | --- | --- |
| setup after placement | >= -56 ps (5% of 1.111 ns) | -39.5 ps before the stage's repair, +2.3 ps after it | place-closure-o |
| setup at global route | within about 20 ps before detailed route | -20.8 ps, TNS -0.04 ns | groute-g |
| setup at sign-off | slack >= 0 | +4.5 ps at SS, every mode and corner passes (-65.6 ps at 201 endpoints in route-h, before the swap) | swap-i |
| hold at sign-off | slack >= 0 | -1.0 ps at FF (1 endpoint), -0.8 ps at SS (3) | swap-i |
| slew and load | Liberty and SDC limits | 1,177 slew misses at SS (worst 0.87 ns against 0.32 ns), no load miss | swap-i |
| clock-pin slew | `signoff` clocks, at most 60 ps at TT | 243.7 ps on 4,970 of 15,330 register clock pins, behind gates that drive up to 32 registers directly | swap-i |
| clock skew and insertion (team limits 60 ps, 450 ps) | | 218.2 ps and 437.8 ps at SS (`make clock-report`): skew fails, since registers that launch gate enables were moved up the tree on purpose | swap-i |
| event rate without contention | >= 1.0 per cycle | 1.0 | bench run `workload` |
| fills per cycle per lane | >= 0.5 | 0.5 (2 lanes, 1.0 fills per cycle) | bench run `workload` |
| event-to-update latency | <= 11 cycles | 9 cycles in the workload (`make latency-check`), 10 for an event with a late level read, 11 for a lone configuration beat, 13 to 15 for an event right behind a configuration beat | bench runs |
| SLVT share | <= 32% of cells | 7.9% of 118,628 cells (`make vt-share`) | swap-i |
| starting utilization | 46% | 46% at the floorplan, 48.2% after placement, 52% after routing | route-h |
| outline at freeze | 4:1, die area <= 71,823 um2 | core 523.476 x 131.760 um, die 527.796 x 136.080 um (71,822 um2), held by `make check-floorplan` | route-h |
| spare room for the late changes | 250 instances beside the journal match | 82.3 of 84.0 um2 free (`make check-floorplan`) | route-h |
| size | about 50,000 instances | 90,282 cells at synthesis, 118,628 after routing | route-h |
| power on the workload | | 161.3 mW at TT | swap-i |
| routing and DRC | no marker | 0 router markers; `signoff` drc passes in the 149 windows that the deck drew (swap-i), and again with seeds 2 and 3 | swap-i |
| IR drop | at most 3% per rail | passes (`signoff` ir) | swap-i |
| scan | every chain shifts | 16 chains pass (`make scan-shift-check`), four-state check passes | swap-i |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | `make mutants` |
| RTL coverage | 90% of lines and branches | 99.5% lines, 98.7% branches | `make coverage` |

The last eco1 signed off is run eco1-n (record *ECO revisions on the
rebuilt base*), of the RTL before the holds in the split fill's bubble and
the pacing cycle: `make eco1 ROUTE_OPEN_TIMING=1` on rebuild-n's final
database, eight threads, signed off whole (`signoff run`, recorded in
`runs/signoff.csv`). eco2 on it (run eco2-n) has run its patch stage only:

| target | specification | eco1 (run eco1-n) | eco2 (run eco2-n) |
| --- | --- | --- | --- |
| instances added or moved | at most 250 per ECO | 1,290 added, 54 moved, 0 removed, 1,748 resized (`make eco1-count`, agreeing with `signoff` frozen): fails | patch stage: 37 added, 17 removed, 0 moved, 42 resized: within 250 |
| patched netlist against the new RTL, before routing | every endpoint | ECO CHECK passes (17,801 endpoints, 10,594 by proof) | ECO CHECK passes (17,802 endpoints, 10,445 by proof) |
| scan chains | shift | 16 chains pass on the final netlist (`make eco1-checks`) | 16 chains pass on the patched netlist; the flag's flop joins chain 6 |
| routing | no marker | 0 markers (whole re-route, nine iterations) | not routed |
| setup and hold at sign-off | slack >= 0 | setup -243.3 ps at SS on 157 endpoints; hold -3.4 ps at FF (4), -2.4 ps at SS (2) | not signed off |
| slew and load | Liberty limits | 1,676 slew misses at SS; one load miss (46.2 fF against 46.08 fF) | |
| clock-pin slew, port skew | as the base | 222.7 ps on 5,195 clock pins; port skew 70.3 ps against 55.6 ps at `window_base[29]`, as in rebuild-n | |
| equivalence and frozen layout | `signoff` equiv and frozen pass | both pass | |
| gate simulation and mutants | `signoff` gatesim and mutants | both failed in the whole run on a race in the bench's `start_block`, now mended; with it mended, `--only bench,gatesim` passes 24 of 24 and `--only mutants` passes (93.3% and 85.0% caught) | |
| four-state and latency | as the base | pass; 9 cycles | |
| hand-off views | every revision | built (`make handoff-eco1`), 20 port paths agree in each of six checks, the model reads at most 43.0 ps better than the block; pins agree with the base's | not built |
| whole sign-off | SIGNOFF PASS | fails: mutants and gate simulation (both on the bench's reset race, before the mend), open: slack, clocks, electrical; 24 passed | not run |

Late-change revisions (records *ECO 1 partial flag ahead of the late
selects*, *Late-change revisions on the swapped base* and *Late-change
revisions on the routed base*). Run eco1-j was built at commit 856e8ae and
run eco2-j at commit fdff826, on eco1-i. Both are layouts of the frozen RTL
with ECO 1's partial flag not yet qualified by the lane's valid bit and with
`scan_en` untimed, so they are not the revisions that the present patches
give; the figures below are theirs:

| target | specification | eco1 (run eco1-j) | eco2 (runs eco2-i, eco2-j) |
| --- | --- | --- | --- |
| instances added or moved | at most 250 per ECO (`make eco1-count`) | 1,248 added, 77 moved, 0 removed, 1,033 resized (`scripts/eco_count.py` on the final DEFs, agreeing with `signoff` frozen): fails (eco1-i: 629 and 21) | 40 added, 16 removed, 20 moved, 462 resized (`make eco2-count`, agreeing with `signoff` frozen): passes |
| patched netlist against the new RTL, before routing | every endpoint | ECO CHECK passes (trial eco1-partial-a); the new flag is proved equal to the first form (`make proofs`) | passes |
| scan chains | shift | 16 chains pass on the final netlist (`make eco1-checks`) | 16 chains pass on the final netlist; the flag's flop joins chain 5 and a free-tree leaf |
| routing | no marker | 0 markers (whole re-route) | 0 markers (whole re-route, eco2-j); the route of the changed nets alone had kept 80 (eco2-i) |
| setup and hold | slack >= 0 | setup -82.0 ps at SS on 113 endpoints (eco1-i: -295.2), hold -4.3 ps at SS (8), -1.6 ps at FF (2) (`signoff` slack) | setup -320.7 ps at SS on 130 endpoints (eco1-i's path), hold -11.2 ps at FF (15), -3.3 ps at SS (2) |
| slew, clock-pin slew, port skew | as the base | 1,223 slew misses; 237.3 ps at 5,281 clock pins; port skew passes | 960 slew misses and one load miss (23.4 fF against 23.04); 228.9 ps at 5,076 clock pins; port skew passes |
| equivalence and frozen layout | `signoff` equiv and frozen pass | both pass in the whole run: the layout against the patched RTL, and ports, pins, pin order, outline, clock tree and M8/M9 against the base | both pass: against the RTL of both ECOs, and against eco1-i with the new flop excepted |
| four-state and latency | as the base | pass; 9 cycles | pass; 9 cycles |
| hand-off views | every revision | built, 18 port paths agree in each of six checks; pins agree with the base's | built, 18 port paths agree in each of six checks; the three abstracts agree on all 297 pins |
| whole sign-off | SIGNOFF PASS | open: slack, electrical, clocks, 26 passed (run eco1-j) | fails: slack, electrical, clocks, 26 passed (run eco2-j) |

## Status

Closed:

- The RTL of every unit is complete at full size with two fill lanes, and the
  self-checking testbench passes all twelve runs (`make test`). Mutants and
  coverage pass their bars, and `make proofs` proves two control survivors
  equivalent or gives their counterexamples.
- An event taken right behind a configuration beat meets the latency
  bound: the ingress keeps `ev_ready` low from the cycle after a
  configuration beat is taken until it has left ORET. The bench run
  `config` ends with every latency case around configuration beats held to
  11 cycles (each beat takes 9, and 11 for a read right behind an add); the
  bench case `config-hold-open` puts the old ready back and fails with
  latency 13 (`make bench-cases`).
- Fill beats behind a split fill keep the full rate without its wait: the
  head waiting in the split's bubble counts as held at DEC, so the ingress
  empties the skid behind the split as after a bank hold. The bench run
  `config` ends with a split fill, seven fill beats on other banks and a
  `VERSION` read after 0, 1 and 2 idle cycles, each held to 11 cycles (the
  beat taken in the bubble takes 11, the later fill beats 9, the read 10);
  the bench case `split-bubble-unheld` puts the old DEC outputs back and
  fails with latency 12 (`make bench-cases`).
- Fill beats after an ORET freeze in DEC's pacing cycle keep the full rate
  without its wait: the head waiting in a pacing cycle counts as held too.
  The bench run `config` ends with a modify whose two levels sit at two rows
  of one level bank among fill beats at the full fill rate, then 17 fill
  beats, an add and a `VERSION` read, with 0 to 3 idle cycles after the fill
  beat behind the modify, each held to 11 cycles; the bench case
  `pacing-freeze-unheld` puts the pace term back and fails with latency 12
  on the read (`make bench-cases`).
- ECO 1's partial flag is qualified by the lane's valid bit, so a rollback
  or split no longer leaves the idle lane's registers acting on later
  events, across a reset and from power-up state too. The other lane
  outputs that reach shared logic are qualified by their own valid bits or
  read only under them. In the eco1 and eco2 benches the sequence
  `modify_followers` (rollback, split, across resets of 16 to 500 cycles)
  and six runs from random power-up state fail on the unqualified flag and
  pass now, and `make eco-four-lanes` runs them at four fill lanes, where
  the lost event sits on the other lane pair (`make eco-test`, in CI). The
  hand mutant `partial-idle-lane` is caught (`make eco-mutants`: 20 of 22,
  the 2 listed survivors aside), and `make proofs` proves the flag equal to
  its first form with the same qualification.
- Mode `shift` times `scan_en`: it sets no case analysis on the pin, so its
  input delay is timed at `scan_clk` to every scan-enable and test-enable
  pin, and the hand-off SDCs, written from the flow's, do the same. On run
  round-p's final database no path from the pin misses in the whole
  sign-off, and the hand-off check reads its hold at +11.18 ps at SS and
  +14.59 ps at FF.
- The frozen base is routed with no marker (run route-h) and its cells are
  threshold-swapped on the routed wires (run swap-i). On its GDS the whole
  `signoff run` passes 25 checks, setup at every mode and corner among them,
  besides function, logic, gate simulation, equivalence, placement, grid,
  routing, DRC (also with seeds 2 and 3), LVS, power, IR drop, macros,
  constraints, goals and record. The scan shift check (16 chains), the
  four-state check, the SLVT share, the latency check and the floorplan check
  pass on its final netlist, and each fails on its bad input.
- The two late changes are specified, reviewed and carried as patches in
  `eco/`, with their own testbench patches: all twelve runs pass on both
  revisions, mutants 28 of 30 on each.
- The hand-off views of the base build (`make handoff-base`, run round-p):
  GDS, abstract, Liberty at SS, TT and FF each from a session of its own,
  netlists, SPEF, and SDCs with numeric port delays that agree with the flow
  SDC on all 20 port paths of every mode and corner, `scan_en` among them
  (timed in mode `shift`, hold +11.18 ps at SS). The Liberty model, of mode
  `func`, reads up to 43.1 ps better than the block, and 1.25 ps worse at
  `scan_out` hold at SS (integration notes). The views of eco1 (run eco1-n,
  on rebuild-n) build the same way: 20 port paths agree in each check, and
  its abstract agrees with the base's on all 297 pins and with the pin table
  (`scripts/pin_order.py check`). eco1 and eco2 have no views of the present
  RTL, so `make handoff` and `make pin-order-check` stop at eco2.
- ECO 2 adds 40 cells and moves 20 (run eco2-j), within the specification's
  250, and its flop meets timing.

Open, each with a row in `signoff/pending` that names its attempts. The
trial branches that this section and the run records name (`base-k`,
`tree-span`, `scan-leaf`, `scan-leaf-margin`, `post-route`, `eco-changed`,
`gr-adjust`) are not in the repository; their records give their changes.

- The present base (run round-p) is signed off whole with slack (setup
  -19.5 ps at SS on 9 endpoints; hold -4.0 ps at SS on one shift path and
  -1.0 ps at FF on `ev_data[97]` into the ingress skid), electrical (1,286
  slew misses at SS) and clocks (clock-pin slew 238.3 ps, port skew 73.1 ps
  at SS and 55.9 ps at TT against 55.6 ps at `u_config.window_base[29]`)
  open (record *ECO round of the base for the pacing cycle's hold*). The
  whole re-route undoes rebuild-n's threshold swap where it lengthens wires
  (-103.9 ps before the final stage's swap), and the swap brings it back to
  -19.5 ps, against round-o's -2.8 ps. The own clock report fails on skew
  (233.2 ps at SS against the team's 60 ps) and on insertion (459.5 ps at SS
  against 450 ps; rebuild-n 446.5 ps). The rows below that name swap-i are
  of the layout of the frozen RTL.
- eco1 and eco2 are not laid out on the present RTL, so neither is signed
  off again. eco1's patch stage on round-p (run eco1-p) added 1,230 cells
  and proved them, but its setup repair stopped on an error of the
  incremental global route (GRT-0703), ran again, and its chain step
  stopped on another (GRT-0013), leaving -125.5 ps on placement estimates.
  Routed whole with no marker, it ends at setup -145.4 ps on 160 endpoints
  and hold -8.9 ps after its threshold swap; it is not signed off and has
  no views. Run eco1-o, the same patch
  on round-o (without the pacing cycle's hold), was routed whole and
  finished at setup -89.1 ps after its threshold swap on 116 endpoints; its
  worst path reads +10.9 ps on placement estimates, its new nets' routed
  wires carry 1.30 times their estimated capacitance, and its launch clock
  arrives 84 ps after the capture clock. Runs eco1-n and eco2-n are eco1
  and eco2 on rebuild-n, and their rows below are of those runs: eco1-n
  fails setup (-243.3 ps), and on mutants and gate simulation, which both
  stopped on a race in the bench's `start_block` that is now mended; eco2-n
  ran its patch stage only.

- Hold misses by 1.0 ps on the base at one scan path at FF (two RVT hold
  buffers between two registers) and by 0.8 ps at SS on `ev_data` into the
  ingress skid. Setup passes on the base since the threshold swap on the
  routed database (run swap-i, +4.5 ps; -65.6 ps before it).
- 1,177 pins miss their slew limit on the base after the ECO round's whole
  re-route (1,711 before the swap of their drivers). They sit on 401 nets,
  343 of them driven by repair buffers, in the congested middle of the
  block, routed two to three and a half times their pin box, which the
  repair's Steiner estimate reads as short. A repair round after the whole
  route, with new wires estimated three times longer, left 74 misses on
  estimates, but the route of its 3,045 changed nets alone held about 210 M2
  shorts (run post-l, record *Slew misses on detoured wires and a post-route
  repair round*, branch `post-route`). The same estimate in the ECO round of
  the leaf-level tree's pass (run leaf-m) left 819 misses at sign-off. The
  band is also where 26,702 of leaf-m's 133,950 instances are hold buffers,
  15,220 of them on scan inputs alone, because the chains were stitched by
  location and change clock leaf at 12,932 of 15,314 shift paths. Chains
  reordered by clock leaf after the tree, with the global route's hold
  margin at the tree's 15 ps, took the hold buffers at global route from
  26,465 to 10,590 and met setup there (+2.0 ps; run scan-leaf-margin,
  branch `scan-leaf-margin`, record *Hold buffers on the shift paths and the
  scan order by clock leaf*). Routed, it still has 2,212 slew misses on
  extracted wires before its ECO round (leaf-m 2,007). Their routes follow
  the global route's guides to within 3%, and the guides take them around
  the band at 2.1 times their pin box (median, `scripts/guide_detour.py`),
  while the global-route stage repairs slew on placement parasitics, which
  do not see that length. The ECO round's whole route adds to them: 294 of
  the 318 nets still missing at leaf-m's sign-off were untouched by the
  round and came out two to three times as long as in the database that it
  repaired. Routing every net again along its guides instead kept them, and
  left 351 misses on extracted wires (248 after the swap), but the round's
  new wire buffers, routed round the band, cost setup (-228.6 ps after the
  swap); routing only the changed nets stopped on DRT-1231 (runs
  eco-changed and eco-guides, branch `eco-changed`, record *How the ECO
  round routes, and a second round*). A global route that holds back a
  tenth of the tracks instead of a quarter gives the missing nets 29% less
  guide (trial gr-adjust, branch `gr-adjust`), and routed it has 1,139 slew
  misses on extracted wires against 2,212 (15 router markers left after 20
  iterations); its ECO round is not finished. scan-leaf-margin itself,
  with its round's whole route, signs off with 785 slew misses, but setup
  -8.0 ps (2 endpoints) and hold -9.3 ps (11 endpoints at FF), worse than
  swap-i, so its branch chain is not merged (record *How the ECO round
  routes, and a second round*).
- Clock-pin slew (243.7 ps against 60 ps) and the own clock skew (218.2 ps):
  the cloned gates drive up to 32 registers with no tree below them. A leaf
  level below each gate removed every slew miss at global route for 11.4 ps
  of setup (record *Leaf buffers below the clock gates*). Routed and signed
  off whole (run leaf-m, branch `base-k`, record *Leaf-level tree routed*),
  it passes clock-pin slew and setup (+5.1 ps), but the window-gate
  registers are clocked late: port skew is 65.0 ps against 55.6 ps, hold
  -17.5 ps at FF into them, and the latest insertion 475.4 ps at SS against
  the 450 ps limit. The 32 window gates split by place bring those registers
  43 ps earlier at global route (branches `tree-span` and `scan-leaf`).
  With them, run scan-leaf-margin passes every clock check of the whole
  sign-off, clock-pin slew and port skew among them (record *How the ECO
  round routes, and a second round*).
- ECO 1 adds 1,290 cells and moves 54 against the specification's 250
  (eco1-n; eco1-j 1,248 and 77). Its partial flag is formed for both ways
  and both entries ahead of the late selects, which took setup from
  -295.2 ps (eco1-i) to -82.0 ps (eco1-j) and doubled the patch (629 cells
  in eco1-i; record *ECO 1 partial flag ahead of the late selects*).
- eco1 misses setup by 243.3 ps at 157 endpoints (eco1-n; -82.0 ps in
  eco1-j). The path runs from the lane's set register through the flag's
  compare and select cells to the journal match's write data, its capture
  clock arrives 97 ps before the launch clock, and ten single-fanout
  repair buffers in series (176 ps), made by the patch stage's repair, sit
  on the flag's net (record *ECO revisions on the rebuilt base*). The patch
  stage now removes every run of three or more of its repair's own buffers
  in series; in eco1-o's patch stage the repair made none and closed the
  patch on placement estimates, which is not yet known routed. Its hold (3.4 ps), slew and clock-pin slew misses are
  the base's classes after its whole re-route, with one load miss
  (46.2 fF against 46.08 fF).
- eco2 (run eco2-j, on eco1-i) is routed whole with no marker, and its whole
  sign-off fails on eco1-i's setup path (-320.7 ps), hold (-11.2 ps at FF on
  15 endpoints after its re-route) and the base's slew and clock-pin slew
  classes; its own flop meets timing, and its count of 40 added and 20 moved
  passes. On eco1-j, which `make eco2` now starts from, only its patch stage
  has run (eco2-k: 50 added, 18 removed, proved, chains shift); its route,
  sign-off and views there are not done.
- Three mutant survivors (`sbr_ingress.sv` line 191, `sbr_bank_port.sv`
  lines 70 and 81) only move TIMEOUT beats and sweep reads within the
  interface's freedom, so the bench cannot catch them and `make mutants`
  still counts them. Each breaks a rule of the specification that a unit
  property states, and `make proofs` proves the three rules on the RTL with
  `abc pdr` and gives each mutant a counterexample at the unit's pins, not in
  the whole block (runs record *Three mutant survivors without a test*,
  section *Unit properties that kill the survivors*). The same study found a
  thin margin in the RTL: a forced sweep can start with one buffer entry
  while a write arrives, and only the two-cycle spacing of writes to one bank
  keeps the buffer from overflowing.
- CI took 21.5 minutes in a clean-clone run of `.ci/run` on commit 856e8ae
  (beside a routing run, at lower priority), 24 minutes on commit 981f3fe
  (beside a repair run) and 32.5 minutes on commit 1e46384, against the
  20-minute aim; the placement stage is 16 of them.

## Release 1.0

Release 1.0 is commit ae9dce9, tagged `v1.0`. The commits after it add the
threshold swap of the final stage (run swap-i, where the base's setup
passes), the repaired ECO 1 patch and the eco1 revision routed, signed off
and handed off (run eco1-i), the eco2 revision routed, signed off and handed
off (run eco2-j), the partial flag of ECO 1 formed ahead of its late
selects, the unit properties that kill the three mutant survivors, and the
records and report scripts of runs post-l and leaf-m (the base's slew and
clock-pin slew studied, with their flow changes on branches); they are not a
release. A clean-clone `.ci/run` passed on commit 5716cc0 (29 minutes),
which differs from the release in documents, `signoff/pending` and the
revisions' route recipe only, on commit e0b9ab0 (29 minutes), on commit
856e8ae (21.5 minutes), on commit 779800e (25 minutes, beside a routing run)
and on commit 981f3fe (24 minutes, with an empty environment, beside a
repair run). The release holds the frozen RTL, the flow that routes it (run
route-h), the two late changes as patches with the scripts that build their
revisions, and the hand-off views' build. It is not signed off: the misses
of *Status* stand in `signoff/pending`. From a clean checkout of that
commit:

| command | result |
| --- | --- |
| `make signoff` | the base to GDS, its whole `signoff run` and the own checks |
| `make eco1-signoff`, `make eco2-signoff` | each revision to GDS from the previous one's final database, its whole `signoff run` and its own checks |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and SDCs of every revision in `build/handoff/`, and the pin-order check across the three |
| `.ci/run` | the CI run: function checks beside placement and the floorplan checks |

## Building and testing

The project needs these installed tools:

| tool | use |
| --- | --- |
| `signoff` (1.6) | the sign-off command: bench, mutants, coverage, timing, layout, decks; only `SIGNOFF PASS` is signed off |
| Verilator, Yosys (with `read_slang`), OpenROAD, OpenROAD-flow-scripts with the ASAP7 platform, KLayout | simulation, synthesis, layout |
| Icarus Verilog | the four-state check of the netlist |
| rumur (Debian package) | the protocol models, `make model`, outside CI |
| SymbiYosys (`sby`) | the mutant proofs and unit properties, `make proofs` |

| command | what it does |
| --- | --- |
| `make test` | the test command: `signoff run signoff/sbr.toml --only lock,design,bench` |
| `make mutants`, `make coverage` | mutation testing and coverage of the testbench |
| `make bench-cases` | the bench on broken copies of the RTL in `tests/cases/bench`, each of which must fail with its check's message |
| `make proofs` | equivalence proofs of surviving mutants against the RTL, and the changes in `tests/cases/formal` that must give a counterexample; the unit properties of `formal/props_*.sv`, proved on the RTL and failed by each mutant in `tests/cases/formal/properties.txt` |
| `make place` | synthesis, floorplan, power grid, scan-flop swap and global placement, each stage rebuilt only when its inputs' content changes |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan`, `make check-floorplan-fails` | the floorplan and scan check on the placed design, and on a bad floorplan that it must reject |
| `make model` | the Murphi models and their broken copies |
| `make signoff` | the base's ECO round to GDS, then the sign-off command and the own checks; from a clean checkout it needs the round's start in `build/start/flow` |
| `make gds ROUTE_OPEN_TIMING=1` | a pass to the GDS that carries open setup, routing violations and a failed ECO route on, so that every later check runs |
| `make eco1-src`, `make eco2-src` | the late changes' patches in `eco/` applied to a copy in `build/` |
| `make eco-mutants` | hand mutations of the lines that the late changes touch, each of which the patched bench must catch |
| `make eco-test` | the benches of eco1 and eco2 (`signoff run` on their configurations, lock, design and bench), then `make eco-four-lanes` |
| `make eco-four-lanes` | each revision's bench built again with four fill lanes, where the late change's tests of events after a modify and of the first events after power-up must pass |
| `make round-gds` | the base's ECO round: the present RTL synthesised, its changed endpoints patched into the routed base held in `build/start/flow` (final database, extraction, DEF, synthesis netlist and chains of run rebuild-n, which `make gds ROUTE_OPEN_TIMING=1` lays out at commit 1ac2f56) with the start's own timing misses repaired, the block routed again whole, and the final stage; the base's sign-off, own checks, picture and views read its final database in `build/round/flow/stages`. Run round-p was made with the patch script of commit 8098fca; the later rerun of a repair step after GRT-0703 changes the stage's inputs, so the round's stages run again on a build made before it |
| `make eco1`, `make eco2` | the late-change revisions: the patched RTL synthesised as the base, its changed endpoints patched into the previous revision's final database and repaired, the block routed again whole, and the final stage's threshold swap; views and GDS in `build/eco1/flow/stages` and `build/eco2/flow/stages` |
| `make eco1-signoff`, `make eco2-signoff` | a revision's whole `signoff run` on `signoff/sbr_eco1.toml` or `sbr_eco2.toml`, then its own checks |
| `make eco1-checks`, `make eco2-checks`, `make eco-count-fails` | scan shift, four-state and latency checks of a revision, its cells added and moved against the specification's 250, and the count on a bad DEF pair that it must reject |
| `make eco-select-fails` | the patch of `tests/cases/eco_select`, whose wrong cofactor must leave its endpoint to be copied whole |
| `make handoff`, `make handoff-base` (`-eco1`, `-eco2`) | the hand-off views of each revision in `build/handoff/`: GDS, abstract, netlists, scan chains, and SPEF, Liberty model and SDCs at SS, TT and FF, with the SDCs' port timing checked against the flow's |
| `make pin-order-check`, `make pin-order-check-fails` | the revisions' abstracts agree pin for pin with the pin table of the integration notes, and two swapped pins fail |

`.ci/run` installs what it uses and runs `make ci`. The function checks (test,
the revisions' benches, coverage, mutants, bench cases and mutant proofs, at 6 jobs) run beside the
placement, the early sign-off and the floorplan checks, which keep the flow's
8 threads. Each part prints its output as one block when it ends, and a
failure in either fails the target. Build results go to `build/`.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and the
  derivations of sizes and margins.
- `doc/interface.rst`: ports, beat layouts, event rules, registers and
  contention, written to verify from.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/integration.rst`: notes for chip integration, with the pin order
  (`doc/pin_order.inc`, generated by `make pin-order-table`).
- `runs/`: the runs table and a record of each run that decided something.
