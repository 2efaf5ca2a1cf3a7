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

## Targets and results

The RTL is frozen at commit 7c02c2c (see the specification, *RTL freeze*).
Placed timing comes from that RTL (run place-closure-o). The routed figures
come from the sixth pass (run route-g, record 2026-12-24-sixth-pass), the
first routed database of the frozen RTL, with cloned clock gates that drive
their registers directly (record 2026-12-24-gate-clones). Its ECO round
stopped in detailed route, so the GDS carries the routed database without
the round's repair. Timing is at SS (0.63 V, 100 C) with 5% OCV and the
specification's uncertainty. The SRAM models have a typical view only, so
every timing figure that involves a macro is an estimate.

| target | specification | measured | run |
| --- | --- | --- | --- |
| setup after placement | >= -56 ps (5% of 1.111 ns) | -39.5 ps before the stage's repair, +2.3 ps after it, TNS -0.3 ns | runs: place-closure-o |
| setup at global route | within about 20 ps before detailed route | -20.8 ps, TNS -0.04 ns | runs: groute-g |
| setup at sign-off | slack >= 0 | -104.4 ps at SS, TNS -7.99 ns (final report, extracted) | runs: route-g |
| hold | slack >= 0 | -19.1 ps at 18 endpoints (final report, extracted) | runs: route-g |
| clock skew and insertion (team limits 60 ps, 450 ps) | | 221.9 ps and 445.6 ps at SS (`make clock-report`): skew fails, since registers that launch gate enables were moved up the tree on purpose | runs: route-g |
| clock-pin slew | `signoff` clocks, at most 60 ps | 233.8 ps at TT on 5,184 of 15,330 register clock pins, behind gates that drive 32 registers directly | runs: route-g |
| slew and load | Liberty and SDC limits | 2,185 slew misses on the extracted wires (worst 1.03 ns against 0.32 ns), no load miss | runs: route-g |
| event rate without contention | >= 1.0 per cycle | 1.0 | bench run `workload` |
| fills per cycle per lane | >= 0.5 | 0.5 (2 lanes, 1.0 fills per cycle) | bench run `workload` |
| event-to-update latency | <= 11 cycles | 9 cycles in the workload (`make latency-check`), 10 for an event with a late level read, 11 for a lone configuration beat | bench runs |
| SLVT share | <= 32% of cells | 6.0% of 118,098 cells (`make vt-share`) | runs: route-g |
| starting utilization | 46% | 46% at the floorplan, 48.2% after placement, 52% after global route | runs: route-g |
| outline at freeze | 4:1, die area <= 71,823 um2 | core 523.476 x 131.760 um, die 527.796 x 136.080 um (71,822 um2), held by `make check-floorplan` | runs: route-g |
| spare room for the late changes | 250 instances beside the journal match | 82.3 of 84.0 um2 free (`make check-floorplan`) | runs: route-g |
| size | about 50,000 instances | 90,303 cells at synthesis, 118,098 after routing (11,166 hold buffers) | runs: route-g |
| power on the workload | | 160.9 mW | runs: route-g |
| routing and DRC | no marker | 0 router markers; `signoff` drc passes in the 149 windows that the deck ran | runs: route-g |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | `make mutants` |
| RTL coverage | 90% of lines and branches | 99.5% lines, 98.7% branches | `make coverage` |
| ECO 1 and ECO 2 | at most 250 instances added or moved each | ECO 1: 536 cells added, 0 moved at the patch stage, ECO CHECK passes, not routed; ECO 2: 36 cells from its cone script alone | runs: eco1-patch-s |


## Status

The design is not signed off. What stands:

- The RTL of every unit is complete at full size with two fill lanes, and the
  self-checking testbench passes all twelve runs (`make test`). Mutants and
  coverage pass their bars, and `make proofs` proves two control survivors
  equivalent or gives their counterexamples.
- The frozen RTL is routed with no marker (run route-g). On its GDS the
  whole `signoff run` gives SIGNOFF FAIL with 25 checks passed (function,
  logic, gate simulation, equivalence, placement, grid, routing, DRC, LVS,
  power, IR drop, constraints, goals). Slack and electrical are open with
  their pending rows; clocks (clock-pin slew 233.8 ps against 60 ps at 5,184
  pins) and record (the figures moved from the fifth pass) fail and are
  listed in signoff/pending for the next run. The scan shift
  check (16 chains), the four-state check, the SLVT share and the latency
  check pass on the final netlist, and each fails on its bad input.
- The two late changes are specified, reviewed and carried as patches in
  `eco/` (`make eco1-src`, `make eco2-src`), with their own testbench
  patches: all twelve runs pass on both revisions, mutants 28 of 30 on each.

Open:

- Setup misses by 104.4 ps at SS after routing. The worst paths start at the
  order banks' return registers, whose gates drive 32 registers each with no
  tree below them and are late on their routed wires, and run through the
  ORET compare to the level update's issue registers.
- Hold misses at 18 endpoints (19.1 ps) and 2,185 pins miss their slew limit.
  The ECO stage repaired both on the extracted wires (411 slew and 117 hold
  buffers), but its detailed route stopped on DRT-1231 at an untouched
  neighbour's pin. The stage now clears the nets of abutting cells as well;
  that has not been run.
- The own clock report fails on skew (221.9 ps), because registers that
  launch failing gate enables were moved up to three levels up the tree and
  gated registers are up to 58 ps late behind their gates.
- The ECO revisions (eco1, eco2), their sign-off and the hand-off views are
  not yet built from this base.
- ECO 1's patch adds 536 cells against the specification's 250 (record
  2026-12-24-eco-small). It keeps every base cell and puts a proved mux in
  front of each changed endpoint, but the partial flag's two 20-bit compares
  and the register polarities put the floor of that form near 250.
- Three mutant survivors remain without a test or proof (`sbr_ingress.sv`
  line 189, `sbr_bank_port.sv` lines 70 and 81). In every run that reaches
  them they only move TIMEOUT beats and sweep reads within the interface's
  freedom, and the bench reaches the second in no run (runs record *Three
  mutant survivors without a test*).
- CI takes about 25 minutes against the 20-minute aim.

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
| `make eco1`, `make eco2` | the late-change revisions: the patched RTL synthesised as the base, its changed cones patched into the previous revision's final database, and only the changed nets routed again; views and GDS in `build/eco1/flow/stages` and `build/eco2/flow/stages` |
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
