# Bushtit-SBR

Bushtit-SBR is the speculative order-book reconciler of one market-data
channel of a futures feed-handler ASIC. It takes one decoded event per cycle
from the decoder, keeps the order table and the price levels of 32
instruments, applies trade-summary fills at once and journals them, and
confirms or rolls back each fill when the exchange's own delete or modify
arrives or its timeout expires. Every change leaves as an update beat towards
the trigger engine. The block is flat, in ASAP7, with one 900 MHz clock, 21
SRAM macros and about 90,000 standard cells.

![Routed layout](runs/img/routed.png)

The block is not signed off. The whole `signoff run` gives SIGNOFF FAIL on
every revision, with setup, slew and clock-pin slew open (see *Status*).

## Revisions

| revision | content | RTL | database |
| --- | --- | --- | --- |
| base | the frozen RTL | commit 7c02c2c | run route-h, `make gds` |
| eco1 | base with ECO 1, split-fill confirmation | `eco/eco1/*.patch` on the frozen RTL | run eco1-h, `make eco1` |
| eco2 | eco1 with ECO 2, sticky journal-overflow flag (STATUS bit 0) | `eco/eco2/*.patch` on eco1 | run eco2-h, `make eco2` |

Each revision's RTL, testbench and document changes are patches that make
applies to a copy in `build/`, so the base's sources stay as they are.

## Targets and results

The RTL is frozen at commit 7c02c2c (see the specification, *RTL freeze*).
Timing is at SS (0.63 V, 100 C) with 5% OCV and the specification's
uncertainty, as the whole `signoff run` reads it on the GDS. The SRAM models
have a typical view only, so every timing figure that involves a macro is an
estimate. Each figure names its run; the runs table is `runs/runs.rst`.

Base (run swap-i: the routed database of run route-h through the final
stage with the threshold swap, flow at commit edcd1b4 on the frozen RTL;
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
| event-to-update latency | <= 11 cycles | 9 cycles in the workload (`make latency-check`), 10 for an event with a late level read, 11 for a lone configuration beat | bench runs |
| SLVT share | <= 32% of cells | 7.9% of 118,628 cells (`make vt-share`) | swap-i |
| starting utilization | 46% | 46% at the floorplan, 48.2% after placement, 52% after routing | route-h |
| outline at freeze | 4:1, die area <= 71,823 um2 | core 523.476 x 131.760 um, die 527.796 x 136.080 um (71,822 um2), held by `make check-floorplan` | route-h |
| spare room for the late changes | 250 instances beside the journal match | 82.3 of 84.0 um2 free (`make check-floorplan`) | route-h |
| size | about 50,000 instances | 90,282 cells at synthesis, 118,628 after routing | route-h |
| power on the workload | | 161.3 mW at TT | swap-i |
| routing and DRC | no marker | 0 router markers; `signoff` drc passes in the 149 windows that the deck drew (swap-i), and with seeds 2 and 3 on the route-h GDS, which has the same wires | swap-i |
| IR drop | at most 3% per rail | passes (`signoff` ir) | swap-i |
| scan | every chain shifts | 16 chains pass (`make scan-shift-check`), four-state check passes | swap-i |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | `make mutants` |
| RTL coverage | 90% of lines and branches | 99.5% lines, 98.7% branches | `make coverage` |

Late-change revisions (record *Late-change revisions*):

| target | specification | eco1 | eco2 |
| --- | --- | --- | --- |
| instances added or moved | at most 250 per ECO (`make eco1-count`) | 536 added, 0 moved, 0 removed (`scripts/eco_count.py` on the final DEFs, run eco1-h): fails | 36 added, 16 removed, 0 moved (patch stage on eco1, not routed) |
| patched netlist against the new RTL, before routing | every endpoint | ECO CHECK passes: 17,800 endpoints and 15,328 register clocks, 10,470 by proof | passes: 17,801 endpoints, 15,329 register clocks |
| scan chains after the patch | shift | 16 chains pass | 16 chains pass; the flag's flop joins chain 5 (959 flops) and a free-tree leaf |
| routing | no marker | the route of the 853 changed nets ended with 905 markers after 20 iterations (run eco1-h) | not built |
| setup and hold | slack >= 0 | setup -2,262 ps at SS on 322 endpoints (`signoff` slack: the patch logic is mapped for area and not repaired), hold -1.4 ps (run eco1-h) | not built |
| equivalence and frozen layout | `signoff` equiv and frozen pass | both pass (`--only`, run eco1-h): the layout against the patched RTL, and ports, pins, pin order, outline, clock tree and M8/M9 against the base | not built |
| whole sign-off | SIGNOFF PASS | not run in this pass | not run |

## Status

Closed:

- The RTL of every unit is complete at full size with two fill lanes, and the
  self-checking testbench passes all twelve runs (`make test`). Mutants and
  coverage pass their bars, and `make proofs` proves two control survivors
  equivalent or gives their counterexamples.
- The frozen base is routed with no marker (run route-h). On its GDS the
  whole `signoff run` passes 25 checks: function, logic, gate simulation,
  equivalence, placement, grid, routing, DRC, LVS, power, IR drop, macros,
  constraints, goals and record. The scan shift check (16 chains), the
  four-state check, the SLVT share, the latency check and the floorplan check
  pass on its final netlist, and each fails on its bad input.
- The two late changes are specified, reviewed and carried as patches in
  `eco/`, with their own testbench patches: all twelve runs pass on both
  revisions, mutants 28 of 30 on each.
- The hand-off views of the base build (`make handoff-base`, run swap-i):
  GDS, abstract, Liberty at SS, TT and FF each from a session of its own,
  netlists, SPEF, and SDCs with numeric port delays that agree with the flow
  SDC on all 18 port paths of every mode and corner. The Liberty model reads
  up to 42 ps better than the block (integration notes).

Open, each with a row in `signoff/pending` that names its attempts:

- Setup misses by 65.6 ps at SS on the base. The worst paths start at the
  order banks' return registers behind their return gates and run through the
  ORET compare to the level update's issue registers. The ECO round's sizing
  reached -18.5 ps on the previous wires, and its whole re-route lost the
  rest. A threshold-swap round on the routed database, which needs no new
  wires, is the next step.
- 1,711 pins miss their slew limit after that re-route, and hold misses by
  1.0 ps at one endpoint.
- Clock-pin slew (243.7 ps against 60 ps) and the own clock skew (218.2 ps):
  the cloned gates drive up to 32 registers with no tree below them. A leaf
  level below each gate removed every slew miss at global route for 11.4 ps
  of setup (record *Leaf buffers below the clock gates*); it is not in this
  base.
- ECO 1's patch adds 536 cells against the specification's 250 (record
  *ECO 1 patch size*). It keeps every base cell and puts a proved mux in
  front of each changed endpoint, and the partial flag's two 20-bit compares
  and the register polarities put the floor of that form near 250.
- The eco1 revision is patched and proved (equivalence and frozen checks
  pass), but its route of the changed nets alone ended with 905 markers
  against the unchanged nets' wires, which keep no guides. The revisions now
  route the whole block again, as the base's round does, which takes about
  90 minutes a revision. Its setup fails by 2.26 ns, because the patch's
  compares are mapped for area, placed without repair and sit in the
  one-cycle journal match loop.
- eco1's whole sign-off, eco2's route and sign-off, and both revisions'
  hand-off views are not built in this pass. eco2's patch (36 cells) is
  proved at every endpoint and its chains shift.
- Three mutant survivors remain without a test or proof (`sbr_ingress.sv`
  line 189, `sbr_bank_port.sv` lines 70 and 81). In every run that reaches
  them they only move TIMEOUT beats and sweep reads within the interface's
  freedom (runs record *Three mutant survivors without a test*). The same
  study found a thin margin in the RTL: a forced sweep can start with one
  buffer entry while a write arrives, and only the two-cycle spacing of
  writes to one bank keeps the buffer from overflowing.
- CI takes about 27 minutes against the 20-minute aim.

## Release 1.0

Release 1.0 is commit ae9dce9, tagged `v1.0`. A clean-clone `.ci/run`
passed on commit 5716cc0 (29 minutes), which differs from it in documents,
`signoff/pending` and the revisions' route recipe only. It holds the frozen RTL, the flow
that routes it (run route-h), the two late changes as patches with the
scripts that build their revisions, and the hand-off views' build. It is not
signed off: the misses of *Status* stand in `signoff/pending`. From a clean
checkout of that commit:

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
| SymbiYosys (`sby`) | the mutant proofs, `make proofs` |

| command | what it does |
| --- | --- |
| `make test` | the test command: `signoff run signoff/sbr.toml --only lock,design,bench` |
| `make mutants`, `make coverage` | mutation testing and coverage of the testbench |
| `make bench-cases` | the bench on broken copies of the RTL in `tests/cases/bench`, each of which must fail with its check's message |
| `make proofs` | equivalence proofs of surviving mutants against the RTL, and the changes in `tests/cases/formal` that must give a counterexample |
| `make place` | synthesis, floorplan, power grid, scan-flop swap and global placement, each stage rebuilt only when its inputs' content changes |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan`, `make check-floorplan-fails` | the floorplan and scan check on the placed design, and on a bad floorplan that it must reject |
| `make model` | the Murphi models and their broken copies |
| `make signoff` | rebuilds to GDS from a clean checkout, then runs the sign-off command and the own checks |
| `make gds ROUTE_OPEN_TIMING=1` | a pass to the GDS that carries open setup, routing violations and a failed ECO route on, so that every later check runs |
| `make eco1-src`, `make eco2-src` | the late changes' patches in `eco/` applied to a copy in `build/` |
| `make eco-mutants` | hand mutations of the lines that the late changes touch, each of which the patched bench must catch |
| `make eco1`, `make eco2` | the late-change revisions: the patched RTL synthesised as the base, its changed endpoints patched into the previous revision's final database, and the block routed again whole; views and GDS in `build/eco1/flow/stages` and `build/eco2/flow/stages` |
| `make eco1-signoff`, `make eco2-signoff` | a revision's whole `signoff run` on `signoff/sbr_eco1.toml` or `sbr_eco2.toml`, then its own checks |
| `make eco1-checks`, `make eco2-checks`, `make eco-count-fails` | scan shift, four-state and latency checks of a revision, its cells added and moved against the specification's 250, and the count on a bad DEF pair that it must reject |
| `make eco-select-fails` | the patch of `tests/cases/eco_select`, whose wrong cofactor must leave its endpoint to be copied whole |
| `make handoff`, `make handoff-base` (`-eco1`, `-eco2`) | the hand-off views of each revision in `build/handoff/`: GDS, abstract, netlists, scan chains, and SPEF, Liberty model and SDCs at SS, TT and FF, with the SDCs' port timing checked against the flow's |
| `make pin-order-check`, `make pin-order-check-fails` | the revisions' abstracts agree pin for pin with the pin table of the integration notes, and two swapped pins fail |

`.ci/run` installs what it uses and runs `make ci`. The function checks (test,
coverage, mutants, bench cases and mutant proofs, at 4 jobs) run beside the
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
