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
come from the fifth pass (run route-e), which carried the RTL before the
freeze (commit 3804da5) to a routed GDS with setup open and ran the whole
sign-off on it, with the flow of commit 90161c1 and the final stage reading
the routed database (as the flow now does). Timing is at SS (0.63 V,
100 C) with 5% OCV and the specification's uncertainty. The SRAM models have
a typical view only, so every timing figure that involves a macro is an
estimate.

| target | specification | measured | run |
| --- | --- | --- | --- |
| setup after placement | >= -56 ps (5% of 1.111 ns) | -39.5 ps before the stage's repair, +2.3 ps after it, TNS -0.3 ns (frozen RTL) | runs: place-closure-o |
| setup at sign-off | slack >= 0 | -334.1 ps at SS, met at TT (extracted, RTL before the freeze) | runs: route-e |
| hold at SS, TT and FF | slack >= 0 | -8.6 ps at SS, -6.7 ps at TT, -9.5 ps at FF (14 input paths) | runs: route-e |
| clock skew and insertion (team limits 60 ps, 450 ps) | | 58.9 ps and 447.4 ps at SS after routing | runs: route-e |
| clock-pin slew, port-register skew | `signoff` clocks | pass | runs: route-e |
| slew and load | Liberty and SDC limits | 175 pins over at SS (worst 0.377 ns against 0.32 ns), one pin at 24.39 fF against 23.04 fF | runs: route-e |
| event rate without contention | >= 1.0 per cycle | 1.0 | bench run `workload` |
| fills per cycle per lane | >= 0.5 | 0.5 (2 lanes, 1.0 fills per cycle) | bench run `workload` |
| event-to-update latency | <= 11 cycles | 9 cycles in the workload, 10 for an event with a late level read, 11 for a lone configuration beat | bench runs |
| SLVT share | <= 32% of cells | 5.1% after routing | runs: route-e |
| starting utilization | 46% | 46% at the floorplan, 49% after placement | runs: place-closure-o |
| outline at freeze | 4:1 | core 523.5 x 131.8 um (68,973 um2), die 527.8 x 136.1 um (71,822 um2) | runs: place-closure-o |
| size | about 50,000 instances | 90,303 cells at synthesis, 90,737 after placement (frozen RTL) | runs: place-closure-o |
| power on the workload | | 162.5 mW | runs: route-e |
| static IR drop | <= 3% per rail | passes `signoff` ir, fed over the M9 pins | runs: route-e |
| routing and DRC | no marker | 0 router markers, 0 DRC markers in the 152 windows that the deck ran | runs: route-d, route-e |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 (frozen RTL); one control survivor proved equivalent by `make proofs` | `make mutants` |
| RTL coverage | 90% of lines and branches | 99.5% lines, 98.7% branches (frozen RTL) | `make coverage` |


## Status

The design is not signed off. What stands:

- The RTL of every unit is complete at full size with two fill lanes, and the
  self-checking testbench passes all twelve runs against its reference model
  (`make test`), including the cases of the second review of the plan, the
  event-rate checks under TIMEOUT beats and the level-bound carry cases.
  Mutants and coverage pass their bars.
- Placed timing meets the 5% bar on the frozen RTL (run record
  2026-12-23-closure-4).
- The three Murphi models pass (`make model`), and their decisions are in the
  specification.
- The flow runs from synthesis to the GDS. `.ci/run` places the design and
  runs `signoff run --early` and the floorplan check on it.
- The whole `signoff run` on the fifth pass's routed GDS passes 25 checks
  (function, logic, gate simulation, equivalence, placement, grid, routing,
  DRC, power, IR drop, LVS, clocks, constraints). Clocks failed only on its
  stale pending row, which is now removed. Electrical and slack miss, each
  listed in signoff/pending (run record 2026-12-23-fifth-pass). The scan
  shift, four-state, SLVT, latency and clock report checks pass on the final
  netlist, and each fails on its bad input.

Open:

- No routed database of the frozen RTL exists yet. Every routed figure above
  comes from the RTL before the freeze.
- Setup misses by 334.1 ps at SS after routing. Its worst paths are those
  that the frozen RTL reworks, and that RTL has not been routed.
- Hold (14 input paths, at most 9.5 ps) and the electrical misses need the
  scripted ECO stage (`make eco`, flow/eco.tcl) on the extracted wires. On
  the fifth pass its repair took 253 hold and 80 slew buffers, but its
  detailed route lost the wiring of untouched nets (DRT-0206), so the stage
  stands outside the chain to the GDS and has not finished on any
  database.
- The DRC deck ran on 152 of the die's 756 windows.
- The block has about 1.8 times the planned 50,000 instances, mostly
  registers in the bank ports, the lanes and the output FIFO.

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
| `make final ROUTE_OPEN_TIMING=1` | a first pass to the GDS that carries open setup and routing violations on, so that every later check runs |
| `make eco1`, `make eco2` | the late-change revisions: the patched RTL synthesised as the base, its changed cones patched into the previous revision's final database, and only the changed nets routed again; views and GDS in `build/eco1/flow/stages` and `build/eco2/flow/stages` |
| `make eco1-checks`, `make eco2-checks`, `make eco-count-fails` | scan shift, four-state and latency checks of a revision, its cells added and moved against the specification's 250, and the count on a bad DEF pair that it must reject |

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
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the runs table and a record of each run that decided something.
